Struma-BEV integration notes
============================

Struma-BEV is delivered as a hardened macro, ``struma_bev``, about 198 x 315 um
in ASAP7, with its load stream on the west edge, its output stream on the east
edge, AXI4-Lite at the west end of the north edge and scan at the west end of
the south edge. These notes give what you must provide around it. The ports and
registers are given in the Struma-BEV interface, and the design in the
Struma-BEV specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
     - Requirement
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - core clock
   * - ``axil_clk``
     - 500 MHz
     - 100 MHz
     - ``clk`` divided by two, synchronous to it

You must derive ``axil_clk`` from ``clk`` by dividing it by two, with its rising
edges aligned to every other rising edge of ``clk`` at the block's pins. The
block's constraints declare ``axil_clk`` as a clock generated from ``clk`` and
time the paths between the two domains as synchronous, with one core period and
no synchronizer. Skew between the two clocks at the pins is not covered by the
block's uncertainty (30 ps on ``clk``, 60 ps on ``axil_clk``) and must be
budgeted by the chip's clock tree. A free-running or phase-shifted
``axil_clk`` is not supported.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and independent. You can assert
either alone, at any time and asynchronously, and the other domain keeps
running. Each must be held low for at least 8 cycles of its own clock, 8 ns for
``rst_n`` and 16 ns for ``axil_rst_n`` in functional mode. A shorter pulse can
leave the domain partly reset. The assertion is sampled by the domain's own
clock as well as the release, so that clock must run while its reset is low.

A domain enters and leaves reset within three edges of its own clock after its
reset input falls or rises (two synchronizer stages, and a reset register in
front of each partition), and no port of that domain completes a transfer while
the logic behind it is in reset. After ``rst_n`` the grid clears itself for 128
cycles, and the first tile can load meanwhile. What each reset clears, and what
the other domain sees, is tabled in the Struma-BEV interface, section Clocks
and resets.

Positions
---------

The NPU's DMA must write each position as 14-bit two's complement in 1/16
cell, centred on the ego vehicle, so that each axis spans -512 to +511.9375
cells. The block reads bit 13 as the sign. A DMA that writes an unsigned or
offset code gives wrong cells without any error flag, since the pillars that
land outside the tile are only counted in DROPPED.

.. list-table::
   :header-rows: 1

   * - Code
     - Value (1/16 cell)
     - Cells
   * - 0x1FFF
     - 8191
     - +511.9375
   * - 0x2000
     - -8192
     - -512.0
   * - 0x3FFF
     - -1
     - -0.0625

These three codes are the directed values of the testbench's position test, and
you can use them to check the DMA. The translations TX and TY are 18-bit two's
complement in the same unit, and COS and SIN are Q1.14, as given in the
Struma-BEV interface, section AXI4-Lite slave.

Port timing
-----------

The block meets timing with the external delays below, at SS for setup and at
SS and FF for hold, with 5% on-chip variation. Every port lands in a register or
leaves from one inside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Max input and output delay
     - Min input and output delay
   * - ``s_axis_load_*``
     - ``clk``
     - 500 ps
     - 0 ps
   * - ``m_axis_bev_*``
     - ``clk``
     - 400 ps
     - 0 ps
   * - ``s_axil_*``
     - ``axil_clk``
     - 1.0 ns
     - 0 ns

The load inputs meet hold with a minimum input delay of 0 ns and no hold
buffers. The NPU's source can therefore change its data at the block's pins as
early as the clock edge that launches it, but not before. The output stream is
meant for a backbone that abuts the east edge.

Scan
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Description
   * - ``scan_en``
     - shift enable and test enable of every clock gate
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - 24 chains, 20 of them in the partitions and 4 in the top

Chains 0 to 22 are clocked by ``clk`` and chain 23 by ``axil_clk``. No chain
leaves its clock domain. The assignment of chains to partitions is in the
Struma-BEV interface, section Scan. Both clocks shift at 100 MHz. The four
flip-flops of the reset synchronizers are on no chain, so you must hold
``rst_n`` and ``axil_rst_n`` high through shift and capture.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. The
mesh is on M8 and M9, and the block is fed at points on M9 that stand for the
chip's supply. Each net is fed under a 16 um pad every 43.2 um across and
50 um up its M9 straps, with the VDD and VSS pads interleaved, and the chip
must connect its supply there or more densely. The block's static IR drop is within 3% per rail from those
points (2.0% in the top and 1.0% in each partition). The chip's own drop up to
the feed points comes on top of it. The macro power taken for that analysis
is 48.8 mW (1.8 mW for each of the sixteen grid macros and 2.5 mW for each of
the eight sweep-buffer macros). The block routes signals up to M7.

Hand-off
--------

The Makefile builds the hand-off views of each revision from a clean checkout
into ``build/handoff/<revision>/``, where ``<revision>`` is ``base`` or
``eco``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the block, with the partitions and macros merged in
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model of the ports
   * - netlist
     - gate-level Verilog of the top and the partitions
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints of the functional and scan shift modes

Revisions
---------

Two revisions are delivered, and each has its own sign-off at every level.

.. list-table::
   :header-rows: 1

   * - Rule
     - ``base``
     - ``eco``
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - max transition on signal nets
     - 140 ps
     - 100 ps
   * - setup WNS at SS
     - 0 or better
     - 0 or better

The ECO adds margin for aging over the mission profile. It adds, resizes or
moves at most 3% of the instances of each level and changes nothing else. The
RTL, macros, pins, power grid and clock tree are the same in both, so the LEF
abstract and the floorplan of the chip do not change. The GDS, netlist, SPEF and
Liberty do change, and you must take all four of one revision together. The
setup WNS, worst hold slack and hold-buffer area of both revisions are tabled
with the run records. Measured figure: see runs/.
