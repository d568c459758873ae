Struma-BEV interface
====================

This document gives everything that can be seen at the ports and registers of
``struma_bev`` and of its two partitions, ``bev_lane`` and ``bev_grid``. You can
verify the block from it. The arithmetic of the rotation pipe, the bank layout
and the timing budgets are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz in functional mode, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``.
   * - ``axil_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two outside the block. Its rising
       edges coincide with every other rising edge of ``clk``.
   * - ``axil_rst_n``
     - in
     - AXI4-Lite reset, active low, asynchronous to ``axil_clk``.

Each reset is sampled by a two-stage synchronizer of its own domain, which
synchronizes both its assertion and its release. The domain enters reset on the
second rising edge of its clock at which the input is seen low, and leaves it
on the second rising edge at which the input is seen high. The top's
registers are reset synchronously from that edge, and the partitions' registers
from their reset registers, up to two edges later. Because assertion is
synchronized too, no register samples an asynchronous edge, and every port of
the domain changes only on a clock edge.

Each reset must be held low for at least 8 cycles of its own clock (8 ns for
``rst_n`` and 16 ns for ``axil_rst_n`` in functional mode). This covers the two
synchronizer stages, the top's reset register for each partition and the
partition's own, and one cycle of reset at every flip-flop.

While a domain is in reset, every ready and valid output of its ports is held
low, so no transfer completes. A transfer that completed before the domain
entered reset is part of the state that the reset clears. A load beat accepted
then is discarded with the rest of its tile, and an AXI4-Lite write accepted
then may lose its response. The ports are released together with the logic
behind them. The first cycle after release can carry a transfer.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect in its domain
     - Seen by the other domain
   * - ``rst_n`` alone
     - Discards the tile being loaded, scattered and drained, clears all
       counters and status, and starts the 128-cycle grid clear after release.
       ``s_axis_load_tready`` and ``m_axis_bev_tvalid`` are low throughout.
     - AXI4-Lite transfers go on. The staging and committed coefficient
       registers keep their values. Reads of counters and STATUS return 0 while
       the core domain is in reset.
   * - ``axil_rst_n`` alone
     - Aborts any AXI4-Lite transfer and sets every staging and committed
       coefficient register to its reset value (identity rotation, no
       translation). All 272 committed bits change on one ``axil_clk`` edge.
     - The core domain goes on. A tile whose first beat is accepted while the
       lite domain is in reset takes the reset values of the committed set. A
       first beat accepted on the edge at which the lite domain enters reset
       takes the set from before.

Load stream, AXI4-Stream slave
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_axis_load_tdata``
     - 512
     - One beat of a tile. Bits 128s+127 to 128s carry sweep s.
   * - ``s_axis_load_tvalid``
     - 1
     -
   * - ``s_axis_load_tready``
     - 1
     -
   * - ``s_axis_load_tlast``
     - 1
     - Last beat of a tile.

A tile is 3G beats for G pillar groups, 1 to 128. Within each 128-bit slice,
beat 3g holds the positions of pillars 4g to 4g+3 of that sweep, 32 bits each:

.. list-table::
   :header-rows: 1

   * - Bits of the 32-bit field
     - Content
   * - 13:0
     - x, two's complement, in 1/16 cell (-512 to +511.9375 cells)
   * - 29:16
     - y, two's complement, in 1/16 cell
   * - 31
     - valid
   * - 30, 15:14
     - ignored

Pillar 4g+i sits in bits 32i+31 to 32i of the slice. Beat 3g+1 holds the
features of pillars 4g (bits 63:0) and 4g+1 (bits 127:64), and beat 3g+2 those
of pillars 4g+2 and 4g+3. Channel k of a pillar is in bits 8k+7 to 8k of its
64-bit field, unsigned.

``s_axis_load_tready`` falls in the cycle after a ``tlast`` handshake and rises
again when the scatter of that tile has issued its last sweep-buffer read. The
first tile after ``rst_n`` can load at once, while the grid clears.

A malformed tile is handled as follows, and counts once in MALFORMED:

* Beats after the 384th, up to and including the one with ``tlast``, are
  accepted and discarded.
* If ``tlast`` ends a partial group (beat count not a multiple of 3), the
  partial group is discarded. The tile has G = floor(beats / 3) groups.
* A tile of one or two beats has no groups. It is still a tile: its output is a
  grid of zeros.

Output stream, AXI4-Stream master
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_axis_bev_tdata``
     - 512
     - Two cells of the grid.
   * - ``m_axis_bev_tvalid``
     - 1
     -
   * - ``m_axis_bev_tready``
     - 1
     -
   * - ``m_axis_bev_tlast``
     - 1
     - Beat 255 of a tile.

Every tile gives exactly 256 beats, in cell order. Beat j carries cell 2j in
bits 255:0 and cell 2j+1 in bits 511:256. A cell is four 64-bit fields, sweep
slot 0 in the lowest, each the channel-wise maximum of the features of every
pillar of that sweep that fell in the cell, or zero if none did. Cell
c = 32 * row + col. No beat is lost or repeated under any pattern of
``m_axis_bev_tready``.

In release 1.4 the beats of a tile follow each other at one a cycle while
``tready`` is high, under any pattern of stalls. In releases 1.0 to 1.3 a stall
that fills the two-entry output buffer costs the grid's 7-cycle resend loop
(section Partition ports), and up to six cycles with ``tready`` high and no
beat can follow it.

AXI4-Lite slave
---------------

The slave has 8-bit addresses and 32-bit data, on ``axil_clk``. The ports are
``s_axil_awaddr[7:0]``, ``_awvalid``, ``_awready``, ``s_axil_wdata[31:0]``,
``_wstrb[3:0]``, ``_wvalid``, ``_wready``, ``s_axil_bresp[1:0]``, ``_bvalid``,
``_bready``, ``s_axil_araddr[7:0]``, ``_arvalid``, ``_arready``,
``s_axil_rdata[31:0]``, ``_rresp[1:0]``, ``_rvalid`` and ``_rready``. There are
no protection signals. Every response is OKAY.

The write address and the write data are each taken while no write response
is waiting, in either order, and the write takes effect on the edge at which
both have arrived. One write and one read can be outstanding at a time. Only
addresses with bits 1:0 at zero are decoded. ``wstrb`` selects bytes of the
staging registers and of CONTROL. Reads of unused addresses return 0, and
writes to them or to read-only registers are ignored. If a read and a write of
one register are taken in the same cycle, the read returns the value from
before the write.

In release 1.4 the slave takes a read one ``axil_clk`` cycle after it first
sees ``s_axil_arvalid``: ``s_axil_arready`` is high in the cycle after one in
which ``s_axil_arvalid`` was high, while no read response waits. A read that
is held through ``axil_rst_n`` is taken in the first cycle after release, as
before, and the read data is the register's value at the edge of the take.
Apart from this read take and the output stream under stalls (section Output
stream), every cycle count of this document is the same in release 1.4.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00 + 16s
     - COS(s)
     - RW
     - 0x4000
     - Staging cosine of sweep s, Q1.14, bits 15:0.
   * - 0x04 + 16s
     - SIN(s)
     - RW
     - 0
     - Staging sine of sweep s, Q1.14, bits 15:0.
   * - 0x08 + 16s
     - TX(s)
     - RW
     - 0
     - Staging x translation of sweep s, two's complement in 1/16 cell, bits 17:0.
   * - 0x0C + 16s
     - TY(s)
     - RW
     - 0
     - Staging y translation of sweep s, bits 17:0.
   * - 0x40
     - CONTROL
     - W
     - 0
     - Writing 1 to bit 0 (COMMIT) moves all 16 staging registers to the
       committed set on one ``axil_clk`` edge. Reads return 0.
   * - 0x44
     - STATUS
     - R
     - 0
     - Bit 0 a tile is loading, from the core edge after its first beat is
       accepted to the edge after its ``tlast`` handshake. Bit 1 scatter, from
       the edge at which ``ctl_start`` rises to the second edge after the last
       lane's ``ctl_done``. Bit 2 drain, from that edge to the second edge after
       the tile's ``ctl_drain_done``. Bit 3 the grid is clearing, from reset to
       the second edge after the clear's ``ctl_drain_done``. STATUS can
       therefore read 0 for two cycles between a tile's load and its scatter,
       and while the tile's last beats wait in the output buffer.
   * - 0x48
     - SETS
     - R
     - 0
     - Coefficient sets taken, one for each tile started, counted on the core
       edge after the one that accepts the tile's first beat.
   * - 0x4C
     - MALFORMED
     - R
     - 0
     - Malformed tiles, counted on the second core edge after the tile's
       ``tlast`` handshake.
   * - 0x50 + 4s
     - DROPPED(s)
     - R
     - 0
     - Pillars of sweep s dropped. Release 1.0 counts every dropped pillar,
       padding with valid = 0 included. From release 1.1 only pillars with
       valid = 1 whose cell falls outside the tile are counted.
   * - 0x60
     - CONFLICTS
     - R
     - 0
     - Core cycles in which an update waited because another stream won its bank.
   * - 0x64
     - TILES
     - R
     - 0
     - Tiles whose last output beat has been accepted, counted on the core
       edge after that handshake.

Read-only counters are 32 bits, wrap around, and are cleared only by
``rst_n``. Staging registers read back what was written, with unused bits 0.

The committed set when a tile's first beat is accepted applies to that whole
tile. A COMMIT on the same ``axil_clk`` edge as that beat applies to the next
tile. A set is never torn, since it moves in one cycle and is copied in one.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable. Also the test enable of every clock gate.
   * - ``scan_in``
     - 24
     - Chain inputs.
   * - ``scan_out``
     - 24
     - Chain outputs.

Chains 0 to 3 lie in ``u_lane0``, 4 to 7 in ``u_lane1``, 8 to 11 in
``u_lane2``, 12 to 15 in ``u_lane3`` and 16 to 19 in ``u_grid``. Chains 20 to 22
are the top's own core-clock chains and 23 its AXI4-Lite chain. The reset
synchronizers are on no chain.

Partition ports
---------------

Every partition output is driven by a register and every input lands in one,
apart from ``clk``, ``scan_en`` and the scan chains. The top wires the update
streams from the lanes to the grid with no logic between them. Times below are
rising edges of ``clk``.

``bev_lane``, one per sweep s:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top's reset register, active low.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     -
   * - ``load_valid``
     - in
     - 1
     - One 128-bit slice of a load beat.
   * - ``load_data``
     - in
     - 128
     -
   * - ``load_last``
     - in
     - 1
     - Last slice of the tile. The lane's beat count restarts after it.
   * - ``coef_cos``, ``coef_sin``
     - in
     - 16, 16
     - The tile's coefficients, stable from the tile's first beat to its
       ``ctl_start``.
   * - ``coef_tx``, ``coef_ty``
     - in
     - 18, 18
     -
   * - ``ctl_start``
     - in
     - 1
     - One-cycle pulse: copy ``coef_`` and start the scatter of ``ctl_groups``
       groups.
   * - ``ctl_groups``
     - in
     - 8
     - Groups in the tile, 0 to 128.
   * - ``ctl_reads_done``
     - out
     - 1
     - One-cycle pulse after the scatter's last sweep-buffer read.
   * - ``ctl_done``
     - out
     - 1
     - One-cycle pulse in or after the cycle in which the lane's last update of
       the tile is in its ``upd_`` register. Sent once for every ``ctl_start``.
   * - ``ctl_dropped``
     - out
     - 2
     - Pillars counted in this cycle, 0 to 2 (see Dropped pillars).
   * - ``upd_valid``
     - out
     - 2
     - Stream p of this lane is stream 2s+p of the grid.
   * - ``upd_cell``
     - out
     - 18
     - Cell of stream p in bits 9p+8 to 9p.
   * - ``upd_data``
     - out
     - 128
     - Features of stream p in bits 64p+63 to 64p.
   * - ``upd_credit``
     - in
     - 2
     - One-cycle pulse for each grid FIFO entry freed on stream p.

A lane starts with ``UPD_FIFO_DEPTH`` (8) credits on each stream after reset,
sends an update only while it holds a credit, and gains one for each
``upd_credit`` pulse.

Dropped pillars
~~~~~~~~~~~~~~~

A pillar is dropped when its valid bit is 0 or its cell falls outside the
tile (column outside 0 to 31 or row outside 0 to 15). A dropped pillar sends
no update and frees its output FIFO slot, so it never holds up the reader.
What ``ctl_dropped`` counts, and when, depends on the release:

.. list-table::
   :header-rows: 1

   * - Release
     - Counted on ``ctl_dropped`` and in DROPPED(s)
     - ``ctl_dropped`` pulses, counting from the cycle of the sweep-buffer read
   * - 1.0
     - Every dropped pillar, valid = 0 included
     - 7 cycles later
   * - 1.1 to 1.4
     - Only pillars with valid = 1 whose cell falls outside the tile
     - 6 cycles later

Both pipes of a lane take their pillars from one sweep-buffer word in the
same cycle, so ``ctl_dropped`` carries 0, 1 or 2 in that cycle. In release
1.1 a word with one padding pillar and one valid pillar outside the tile
counts 1. The top adds ``ctl_dropped`` of lane s into DROPPED(s) two cycles
after the pulse, so in both releases DROPPED(s) holds the whole count of a
tile by the cycle in which the scatter bit of STATUS falls for that tile.

``bev_grid``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - As for the lane.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     -
   * - ``upd_valid``, ``upd_cell``, ``upd_data``
     - in
     - 8, 72, 512
     - The eight update streams, stream t in bits 9t+8 to 9t of the cell and
       64t+63 to 64t of the data. Sweep slot = t / 2.
   * - ``upd_credit``
     - out
     - 8
     - One-cycle pulse for each input FIFO entry freed.
   * - ``ctl_lanes_done``
     - in
     - 1
     - One-cycle pulse once every lane has sent ``ctl_done`` for the tile, at
       least one cycle after the tile's last update on ``upd_valid``. The grid
       drains the tile when its FIFOs and banks are empty after this.
   * - ``ctl_drain_done``
     - out
     - 1
     - One-cycle pulse when a tile's last beat is accepted and its words are
       cleared, and once when the clear after reset ends. The next tile's
       updates may follow from the next cycle.
   * - ``ctl_conflict``
     - out
     - 1
     - High in each cycle counted in CONFLICTS.
   * - ``drain_valid``
     - out
     - 1
     - A drain beat.
   * - ``drain_beat``
     - out
     - 8
     - Its number in the tile, 0 to 255.
   * - ``drain_data``
     - out
     - 512
     - As on ``m_axis_bev_tdata``.
   * - ``drain_last``
     - out
     - 1
     - Beat 255.
   * - ``drain_accept``
     - in
     - 1
     - One-cycle pulse for each beat that the top accepted.

The drain handshake has a fixed loop. A beat that leaves the grid's ``drain_``
register at edge t reaches the top's input register at t+1. The top accepts it
in that cycle if ``drain_beat`` is the next number that it expects and its
output buffer has room, and it then drives ``drain_accept`` from its register
at t+2, which reaches the grid's input register at t+3. Any other beat is
discarded by the top. When the grid sees no accept at t+3 for the beat sent at
t, it sends nothing at t+4 to t+6 and sends that beat again from its
``drain_`` register at t+7, followed by every beat after it. A refused beat
therefore reaches the top's input register again 7 cycles after it first
arrived. A beat's words are
cleared only after its accept arrives.
