Struma-BEV integration notes
============================

Struma-BEV is delivered as a hardened macro, ``struma_bev``, of 199.422 x
320.49 um in ASAP7 in releases 1.0 to 1.2, 193.428 x 311.85 um in release 1.3
and 200.394 x 312.93 um in release 1.4, with its load stream on the west
edge, its output stream on the east edge, AXI4-Lite at the west end of the
north edge and scan at the west end of the south edge. These notes give what you must provide around it. The
ports and registers are given in the Struma-BEV interface, and the design in
the Struma-BEV specification.

Pins
----

Every signal pin sits on the die edge, on M4 and M6 on the west and east edges
and on M5 and M7 on the north and south edges. Positions are counted from the
lower left corner of the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
   * - west
     - ``s_axis_load_*``, ``clk``, ``rst_n``
     - 517
     - y 44.5 to 274.3
   * - east
     - ``m_axis_bev_*``
     - 515
     - y 97.4 to 217.9
   * - north
     - ``s_axil_*``, ``axil_clk``, ``axil_rst_n``
     - 100
     - x 2.0 to 11.2
   * - south
     - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 49
     - x 2.0 to 11.2

Along each edge the pins are ordered by the logic behind them, to keep the
wires short, and not by bit number, so the bits of a bus are not in sequence.
``clk`` (y 205.8 um), ``rst_n`` and the load stream's ``tvalid``, ``tready``
and ``tlast`` lie together near y 203.6 to 205.8 um on the west edge, and
``axil_clk`` (x 8.08 um) lies among the AXI4-Lite pins. Take every position
from the LEF of the revision that you integrate. The revisions of releases 1.0
to 1.2 have the same pins.

Release 1.3 keeps every port on the same edge and in the same order along it,
but its die is 5.994 um narrower and 8.64 um lower, so its pins moved with
their edges and its LEF differs from release 1.2's:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span in release 1.3 (um)
   * - west
     - 517
     - y 40.0 to 269.9, ``clk`` at y 201.42
   * - east
     - 515
     - y 92.9 to 213.5
   * - north
     - 100
     - x 2.0 to 10.8, ``axil_clk`` at x 7.70
   * - south
     - 49
     - x 2.0 to 10.8

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Functional
     - Scan shift
     - Requirement
   * - ``clk``
     - ``core_clk``
     - 1.0 GHz, 1.2 GHz in release 1.4
     - 100 MHz
     - core clock
   * - ``axil_clk``
     - ``lite_clk``
     - 500 MHz, 600 MHz in release 1.4
     - 100 MHz
     - ``clk`` divided by two, synchronous to it

You must derive ``axil_clk`` from ``clk`` by dividing it by two, with its rising
edges aligned to every other rising edge of ``clk`` at the block's pins. The
block's constraints declare ``lite_clk`` as a clock generated from ``clk`` and
time the paths between the two domains as synchronous, with one core period and
no synchronizer. The 272 committed coefficient bits and the 32 bits of read
data cross between them. Skew between the two clocks at the pins is not
covered by the block's uncertainty (30 ps on ``clk``, 60 ps on ``axil_clk``)
and must be budgeted by the chip's clock tree, within what the paths between
the domains leave. The table gives, for each revision, how far ``axil_clk``
may lead or lag ``clk`` at the pins. A later ``axil_clk`` spends the hold
slack from ``core_clk`` into ``lite_clk`` and the setup slack the other way,
an earlier one the reverse. The figures are the worst of these slacks at SS
and FF in the flat timing of the signed-off layouts, on sign-off's
parasitics (runs 39 and 40). Hold binds in both directions, at FF, and the
figures count the revision's own hold uncertainty (5 ps, or 10 ps in the ECO
revisions) as spent.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``axil_clk`` may lead ``clk`` by (ps)
     - ``axil_clk`` may lag ``clk`` by (ps)
   * - ``base``, ``fix``
     - 13.6
     - 11.6
   * - ``eco``, ``fix_eco``
     - 8.6
     - 6.7
   * - ``lp``
     - 10.9
     - 12.4
   * - ``lp_eco``
     - 7.2
     - 7.4
   * - ``area``
     - 9.5
     - 14.1
   * - ``area_eco``
     - 6.1
     - 9.1
   * - ``speed``
     - 3.5
     - 13.3
   * - ``speed_eco``
     - 6.2
     - 8.3

A free-running or phase-shifted ``axil_clk`` is not supported. In scan
shift, ``axil_clk`` runs at the shift rate in phase with ``clk``.

Each clock reaches the block's registers through the block's own tree, so its
arrival at the registers lags the pin. The port budgets below count from that
arrival, not from the pin. For each clock the reference point is the mean
arrival over the top's own rising-edge registers, midway between early and late
arrival. The partitions, the macros and the clock gates are left out of the
mean. In the base layout the mean arrivals after the pin are these.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 466.8
     - 346.6
     - 277.7
   * - ``lite_clk``
     - 497.7
     - 371.5
     - 297.6

The SDC of each revision refers every port delay to the clock pin of one
register (``-reference_pin``), the one nearest the mean at SS, TT and FF
together, and its header names that register and gives the mean and its own
arrival at each corner. They were within 0.2 ps of each other in the base
layout. The Liberty views time the ports against the clock pins instead, with
the block's clock latency inside their arcs. Balance the chip's tree so that
the registers that exchange data with the block are clocked at the reference
point, or time them against it.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and independent. You can assert
either alone, at any time and asynchronously, and the other domain keeps
running. Each must be held low for at least 8 cycles of its own clock, 8 ns for
``rst_n`` and 16 ns for ``axil_rst_n`` in functional mode. A shorter pulse can
leave the domain partly reset. The assertion is sampled by the domain's own
clock as well as the release, so that clock must run while its reset is low.

A domain enters and leaves reset within four edges of its own clock after its
reset input falls or rises (two synchronizer stages, the top's reset register
for each partition and the partition's own), and no port of that domain completes a transfer while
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

The block's constraints set the external delays below, counted from the
reference point of the port's clock. It is timed at SS for setup and at SS and
FF for hold, with 5% on-chip variation. Every port lands in a register or leaves
from one inside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Max input and output delay
     - Min input and output delay
   * - ``s_axis_load_*``
     - ``core_clk``
     - 500 ps
     - 0 ps
   * - ``m_axis_bev_*``
     - ``core_clk``
     - 400 ps
     - 0 ps
   * - ``s_axil_*``
     - ``lite_clk``
     - 1.0 ns
     - 0 ns

An input must therefore arrive at its pin no later than its max input delay
after the clock edge at the reference point, and must not change before that
edge. An output is valid at its pin no later than one period less its max
output delay after the launching edge at the reference point, and does not
change before that edge. The budgets
stay the same in scan shift. The scan ports have 500 ps and 0 ps on
``core_clk``, and ``rst_n`` and ``axil_rst_n`` are bounded to one period of
their own clock with no hold check.

The load inputs meet hold with a minimum input delay of 0 ns, with delay
cells inside the block on most data bits (411 of 512 in the base layout and
492 in speed). The NPU's source can therefore change its data at the block's
pins as early as the clock edge that launches it, but not before. The output stream is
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

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. Its
mesh is on M8 and M9, with straps of 2.0 um every 8.64 um for each rail, and
the block routes signals up to M7. You must feed each rail at the pads below,
or more densely. The block's static IR drop is within 3% per rail from these
points, 2.0% in the top and 1.0% in each partition, and the chip's own drop up
to the pads comes on top of it. The analysis takes 48.8 mW of macro power
(1.8 mW for each of the sixteen grid macros and 2.5 mW for each of the eight
sweep-buffer macros), so its figures are estimates. From the pads below,
sign-off read 0.62% on VDD and 0.84% on VSS in the top, 0.97% in the grid
and 0.30% in each lane (run 18).

Each pad is 16 um square and centred on an M9 strap of its rail. Positions are
the pad centres, from the lower left corner of the block.

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Pads
   * - VDD
     - 7.98, 51.18, 94.38, 137.58, 180.78
     - 30, 80, 130, 180, 230, 280
     - 30
   * - VSS
     - 29.58, 72.78, 115.98, 159.18
     - 30, 80, 130, 180, 230, 280
     - 24

The pads are 43.2 um apart across and 50 um apart up each rail, and the VDD
and VSS columns alternate 21.6 um apart. The sign-off analysis takes three
points along the strap under each pad, at the centre and 6 um above and below
it.

Revisions
---------

Each release is delivered in two revisions, and each revision has its own
sign-off at every level.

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

The ECO adds margin for aging over the mission profile. Take the ``eco``
revision once the aging qualification is approved, and the ``base`` revision
until then. The ECO is a scripted stage on the routed base database. It adds
hold buffers, resizes cells and moves a few cells, at most 3% of the instances
of each level, and changes nothing else. The RTL and logic, macros, pins,
outline, power grid and clock tree are the same in both, so the floorplan of
the chip and the feed points do not change. The GDS, netlist, SPEF, Liberty and
SDC do change, and you must take all of them from one revision. Resized cells
can move the clock arrival at the registers by a few picoseconds, so take the
reference points from the header of that revision's SDC. The LEF is expected to
be the same in both, and the hashes in the two revisions' ``MANIFEST.txt`` show
whether it is. The setup WNS, worst hold slack and hold-buffer area of both
revisions are tabled with the run records.

Release 1.1 adds two revisions, ``fix`` and ``fix_eco``, which carry the new
meaning of DROPPED(s): only valid pillars whose cell falls outside the tile are
counted, and padding with valid = 0 no longer is (Struma-BEV interface,
section Dropped pillars). ``fix`` stands beside ``base`` and ``fix_eco`` beside
``eco``, with the same rules. What you see change from release 1.0 is the value
of DROPPED(s) when the DMA pads a sweep, nothing else: pins, register map,
latency, throughput, outline, power grid and feed points are the same. Inside
the block, the lane's ``ctl_dropped`` pulses one cycle earlier, which no port
shows. The lane's GDS, netlist, SPEF and Liberty change, and with them the
top's GDS in ``fix`` and the top's own views in ``fix_eco``, so take every file
from one revision. Software that reads DROPPED(s) as a count of dropped
pillars of every kind must take the padding from its own DMA descriptors from
release 1.1 on.

Release 1.2 adds ``lp`` and ``lp_eco``, a new layout of every level with the
function of release 1.1 and less power: on the testbench's workload at TT the
block draws 147 mW in ``lp`` against 206 mW before, and the grid 80 mW
against 133 mW (run 26). ``lp`` stands beside ``fix`` and ``lp_eco`` beside
``fix_eco``, with the same rules. Each macro port's clock is gated by that
port's access inside the block, which no port shows. Pins, pin order,
outline, register map, latency, throughput, power grid and feed points are
those of release 1.0, so the floorplan of the chip does not change, but every
level's GDS, netlist, SPEF and Liberty do, and you must take every file from
one revision. The lower power lowers the drop on the chip's supply too, and
the figures of the ECO revisions of release 1.0 no longer apply to it.

Release 1.3 adds ``area`` and ``area_eco``, a new layout of every level with
the function and macro clock gating of release 1.2 on smaller outlines: the
top is 193.428 x 311.85 um (60,320 um2, 1.61:1) against 199.422 x 320.49 um
(63,913 um2), a lane 80.514 x 94.77 um and the grid 171.072 x 98.01 um
(Pins above). ``area`` stands beside ``lp`` and ``area_eco`` beside
``lp_eco``, with the same rules. Ports, pin order, register map, latency,
throughput and the pad map are those of release 1.2, but the outline, the pin
positions and the LEF of every level are not, so the chip's floorplan must
make room for the new outline and take every file from one revision.

Release 1.4 adds ``speed`` and ``speed_eco``, the block for the NPU's
1.2 GHz grade. ``speed`` stands beside ``area`` and ``speed_eco`` beside
``area_eco``, with the same rules. Function, ports, pin order, register map
and the pad map are those of release 1.3, and what changes for you is this:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - ``clk``, functional
     - 1.0 GHz
     - 1.2 GHz (833 ps)
   * - ``axil_clk``, ``clk`` divided by two
     - 500 MHz
     - 600 MHz (1666 ps)
   * - Port delays, max (load, output stream, AXI4-Lite)
     - 500 ps, 400 ps, 1.0 ns
     - the same in ns, so the time inside falls to 303, 403 and 606 ps
   * - Scan ports in functional mode
     - 500 ps
     - 100 ps, a nominal budget; 500 ps in scan shift as before
   * - AXI4-Lite read
     - ``s_axil_arready`` high while no read response waits
     - ``s_axil_arready`` high in the cycle after one with
       ``s_axil_arvalid`` high, while no read response waits (Struma-BEV
       interface, section AXI4-Lite slave)
   * - Tile period, read-to-write latency, ``ctl_dropped``
     - 649 cycles, 11 cycles, 6 cycles after the read
     - the same in cycles
   * - Output stream under stalls of ``m_axis_bev_tready``
     - a stall that fills the two-entry buffer costs the grid's 7-cycle
       resend loop, so short stalls can lengthen the tile period
     - one beat a cycle while ``tready`` is high, under any pattern, and
       about 115 stalled cycles a tile leave the period at 649 cycles
       (Struma-BEV specification, section Top)
   * - Top outline
     - 193.428 x 311.85 um
     - 200.394 x 312.93 um (62,709 um2, 1.56:1), with an east strip of
       16 um for the eight-entry output buffer
   * - Lane and grid outlines
     - 80.514 x 94.77 um, 171.072 x 98.01 um
     - 80.514 x 95.31 um, 171.072 x 98.01 um

The die is 1.08 um taller and 6.966 um wider. The north pins moved up with
the north edge, the west and east pins were re-centred on the taller edges,
the east pins moved out with the east edge, and the north and south pins
spread with the width from the west corner, each pin on the same edge and in
the same order as in release 1.3:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span in release 1.4 (um)
   * - west
     - 517
     - y 40.6 to 270.4, ``clk`` at y 202.0
   * - east
     - 515
     - y 93.5 to 214.0
   * - north
     - 100
     - x 2.0 to 11.2, ``axil_clk`` at x 8.08
   * - south
     - 49
     - x 2.0 to 11.2

The LEF differs from release 1.3's in the outline and these positions. The
Liberty views are timed at the 1.2 GHz constraints, with the new clock
latencies inside their arcs, and the SDC of each revision gives its
reference registers and mean arrivals in its header, as before. Take every
file from one revision.

Hand-off
--------

``make hand-off`` builds the views of every revision into
``build/handoff/<revision>/<level>/``, where ``<revision>`` is ``base``,
``eco``, ``fix``, ``fix_eco``, ``lp``, ``lp_eco``, ``area``, ``area_eco``,
``speed`` or ``speed_eco`` and ``<level>`` is ``struma_bev``, ``bev_lane`` or
``bev_grid``. Use ``make hand-off-base``, ``hand-off-eco``,
``hand-off-fix``, ``hand-off-fix_eco``, ``hand-off-lp``, ``hand-off-lp_eco``,
``hand-off-area``, ``hand-off-area_eco``, ``hand-off-speed`` or
``hand-off-speed_eco`` for one revision. The speed revisions' timing views
and SDC are at 833 ps. The ECO revisions'
views need the sign-off runs whose parasitics their ECOs read, so build them
after ``make signoff``. The targets otherwise build each level's layout and
ECO through the make targets of the flow. The views are written again only when the
content of their inputs changes (the final database, GDS and netlist, the
partitions' views, the sign-off configuration and its SDC files, and the
scripts). ``LAYOUT_THREADS`` and ``LAYOUT_CPUS`` set the threads and cores of
the layout tool, as for the layout stages. Once the final databases exist, one
revision takes about a minute and a half on two threads.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``<level>.gds``
     - layout of the level, with the partitions merged into ``struma_bev``
   * - ``<level>.lef``
     - abstract with pins, obstructions and supply pins
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the ports, one corner each
   * - ``<level>.v``
     - gate-level netlist of the level
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics extracted from the final database
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of the functional and scan shift modes

Each Liberty view is written in a session that loads only its own corner, from
the functional SDC without its driving cells, because the model would otherwise
fold the driver into every arc. The partitions' views are the routed views that
the top was built and signed off on. ASAP7 has one set of extraction rules, so
the three SPEF files of a level hold the same parasitics. Each SDC is written
from the constraints with which the level is signed off in that revision and
mode, after the parasitics are read, and it sources no other file.

The top's netlist and SPEF hold the top alone. For flat timing or gate-level
simulation, read the partitions' netlists beside it, and each partition's SPEF
for each of its instances (``u_lane0`` to ``u_lane3`` and ``u_grid``). A net
that crosses a partition's pin is split between the two files. OpenSTA does
not join the halves when it reads a SPEF for an instance, and leaves the
driver of each such net partly annotated with almost no load, which reads
hold up to 46 ps too pessimistic and setup up to 92 ps too optimistic across
the grid's pins (run 23). Join them before timing, as the project's flat
timing check does (``checks/flat_timing/join_parasitics.py``), and check
that no driver is left partly annotated. Each level's shift SDC holds
``scan_en`` at 1 by case analysis. In shift mode, a timer that honours the case
value passes no clock through a clock gate whose SE is held at 1, so every
register behind a gate is left without a clock and its paths look clean. Hold
the SE pin of every ICG at 0 instead, which leaves its clock arcs as they are,
and check that every register clock pin has a clock. The
memory macros (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeregfile_128x64``) are empty cells in the GDS, since the kit gives them no
layout. Their layout must be merged in before the chip is released.

``MANIFEST.txt`` in each revision's folder lists every file with its sha256,
the commit it was built from and whether the work tree matched that commit.
It is written only after every level's files have passed a check of their
content. The netlist and the LEF must carry the same ports, the Liberty files
must name the level and their corner and the SPEF files the level, each SDC
must stand alone with its clocks and port delays, and the GDS must have the
level as its one top cell. ``make hand-off-fault`` shows that this check fails on a copy of the
lane's views with one fault made in each.
