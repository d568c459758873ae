Struma-BEV specification
========================

Struma-BEV merges four lidar sweeps into one bird's-eye-view grid, one tile of
32 x 16 cells at a time. The NPU's DMA streams the pillars of a tile in, four
lane partitions rotate and translate each sweep into the tile's frame, and the
grid partition keeps the channel-wise maximum of every cell for each sweep.
The finished tile streams out to the backbone while the next tile loads. The
block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 24 SRAM macros
and about 113,000 placed cells.

What you can see at the ports and registers is given in the Struma-BEV
interface.

Levels and partitions
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimate
     - Macros
   * - top
     - ``struma_bev``
     - 1
     - 9,000 cells of its own
     - none of its own
   * - lane partition
     - ``bev_lane``
     - ``u_lane0`` to ``u_lane3``
     - 20,000 cells
     - ``fakeram_256x128`` (features), ``fakeram_256x64`` (positions)
   * - grid partition
     - ``bev_grid``
     - ``u_grid``
     - 24,000 cells
     - 16 x ``fakeregfile_128x64``

Each partition is hardened once and placed as a macro. The lane is placed
four times, so the design has about 53,000 unique cells and 113,000 placed.
Lane s serves sweep s.

Size
~~~~

The parameter that moves the size most is ``NUM_BANKS`` of ``bev_grid``. Both
8 and 4 use the same sixteen macros. At 4 banks the scatter floor doubles to
512 cycles and the steady tile period rises to about 904 cycles, above the
goal of 660 (see Tile period).

The first synthesis at the slow corner gave the figures below (run
``runs/01_first_synthesis``). ``NUM_BANKS`` stays at 8. The grid is 25% over
its estimate at 8 banks and 5% over at 4, but the design as a whole is closest
to the plan at 8 (52,500 unique cells against 53,000), and only 8 banks keep
the tile period within its goal. The lane came out at 59% of its estimate,
because its two pipes and FIFOs need fewer cells than planned. Nothing was
added to make up the difference, so synthesis gives about 88,000 cells over
the four lanes, the grid and the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - First synthesis (cells)
     - SLVT share
   * - ``bev_lane``
     - 20,000
     - 11,711
     - 9.6%
   * - ``bev_grid`` at 8 banks
     - 24,000
     - 30,085
     - 4.4%
   * - ``bev_grid`` at 4 banks (trial)
     - 24,000
     - 25,215
     - 5.0%
   * - ``struma_bev``, own cells
     - 9,000
     - 10,752
     - 0.9%
   * - unique, at 8 banks
     - 53,000
     - 52,548
     -
   * - all instances, at 8 banks
     - 113,000
     - 87,681
     -

Layout adds the clock trees, timing repair, buffers at the partitions' ports,
hold buffers and tie cells, while scan insertion swaps flip-flops without
adding cells. The count of placed cells after layout is thus the planned size
to compare with the 113,000 of the requirement, and it comes out at about
120,000, 6% over. The table gives the base revision as built in run 21,
measured by ``checks/figures`` on the final databases. Tap cells and fill are
counted apart, and the lane is counted four times in the total.

.. list-table::
   :header-rows: 1

   * - Level
     - From synthesis
     - Clock tree
     - Timing repair
     - Port buffers
     - Hold buffers
     - Tie cells
     - Placed
     - Taps
   * - ``bev_lane``, each
     - 11,568
     - 95
     - 1,860
     - 187
     - 959
     - 0
     - 14,669
     - 984
   * - ``bev_grid``
     - 29,359
     - 294
     - 5,200
     - 292
     - 3,267
     - 1,024
     - 39,436
     - 2,724
   * - ``struma_bev``, own cells
     - 10,601
     - 637
     - 8,153
     - 629
     - 1,799
     - 1
     - 21,820
     - 6,224
   * - all instances
     - 86,232
     - 1,311
     - 20,793
     - 1,669
     - 8,902
     - 1,025
     - 119,932
     - 12,884

"From synthesis" counts the cells of the synthesized netlist that stand in the
final database by name, which is fewer than synthesis wrote (11,711 in the
lane), since the layout removes or replaces some of them. The ECO revision
adds 304 cells, for 120,236 placed. Release 1.1 adds 8 cells and removes 3 in
each lane, for 119,952 placed in fix and 120,256 in fix_eco (run 21).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 5 ps (10 ps in the ECO)
     - every flip-flop but the AXI4-Lite registers
   * - ``lite_clk``
     - ``axil_clk``
     - 2.0 ns
     - 10 ns
     - 60 ps
     - 5 ps (10 ps in the ECO)
     - AXI4-Lite slave and the staging and committed coefficient registers,
       in the top only

``lite_clk`` is made outside the block by dividing ``core_clk`` by two, and its
rising edges coincide with every other rising edge of ``clk`` at the block's
pins. The constraints declare it as a clock generated from ``core_clk``, so
paths between the two domains are timed as synchronous, with one core period
in each direction, and need no synchronizer. The partitions see ``core_clk``
alone.

The modes are func and shift. In shift, ``scan_en`` is 1 by case analysis and
both clocks run at 100 MHz. Every mode is timed at SS for setup and at SS and
FF for hold, with 5% on-chip variation.

Resets
------

``rst_n`` resets the core domain and ``axil_rst_n`` the lite domain. Each
passes through a reset synchronizer of its own domain in the top, made of two
plain flip-flops that are on no scan chain. The synchronizer samples the
assertion of its input as well as the release. The domain enters reset on the
second clock edge at which the input is seen low and leaves it on the second
edge at which it is seen high.

Assertion is synchronized for two reasons. The committed coefficient set is
272 flip-flops with synchronous reset, and an asynchronous assertion reaching
them in the middle of a lite cycle could clear some of them on one edge and the
rest on the next, which the running core domain would copy as a torn set. An
asynchronous fall of ``m_axis_bev_tvalid`` could also land in the backbone's
setup window. With a synchronized assertion every register and every port of
the domain changes only on its own clock edge.

The top's own logic takes the synchronizer output directly. The top
re-registers the core reset once for each partition, and each partition
registers it again before any of its logic, so the partitions enter and leave
reset two core cycles after the top. The ready and valid outputs of
every port are gated by the synchronizer output, so no handshake completes in a
cycle in which the domain is in reset.

Flip-flops with a reset value reset synchronously, since the ASAP7 scan
flip-flops have no asynchronous reset. Data registers whose contents are
qualified by a valid flag have no reset. Where a flip-flop with a reset value
sits behind a clock gate, the gate is enabled while its domain is in reset,
because the flip-flop would otherwise miss its synchronous reset.

The minimum length of each reset is 8 cycles of its own clock. The input is
asynchronous, so one edge can be lost in sampling, and the synchronizer output
is then low for at least 7 cycles. The partitions see the same 7 cycles two
edges later. A gated flip-flop loses one more edge while its clock gate opens
and still sees 6 reset edges, where one clears it. A shorter pulse is outside
this specification. One of a cycle or two can reset the ungated flip-flops and
miss the gated ones.

A reset of one domain alone leaves the other running. The effect of each reset
on its own domain and what the other domain sees meanwhile are tabled in the
Struma-BEV interface, section Clocks and resets. In short, ``rst_n`` discards
every tile in flight and starts the grid clear, the coefficient registers keep
their values, and an AXI4-Lite read of a counter or of STATUS returns 0 while
the core domain is in reset. ``axil_rst_n`` sets the staging and committed sets to
the identity rotation on one ``axil_clk`` edge, and a tile that starts
meanwhile takes those reset values.

Tile format and phases
----------------------

A tile is 3G beats of 512 bits for G pillar groups (1 to 128). Beat 3g carries
the positions of pillars 4g to 4g+3 of each sweep, and beats 3g+1 and 3g+2
their features. The bit layout and the outcome of a malformed tile are given in
the Struma-BEV interface, section Load stream. A full tile of 512 pillars a
sweep is 384 beats.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles, full tile without conflicts
   * - load
     - 3G beats into the four sweep buffers
     - 384
   * - scatter
     - 2G reads of each sweep buffer, eight updates a cycle into the grid
     - 256
   * - drain
     - 256 beats out, grid words cleared after each beat is accepted
     - 256, overlapped with the next load

Load and scatter share the single-port sweep buffers, so they never overlap in
a lane. ``s_axis_load_tready`` falls in the cycle after a ``tlast`` handshake
and rises once the scatter of that tile has issued its last read. Tile n+1
scatters when its load is complete and the drain of tile n has ended.

Tile period
~~~~~~~~~~~

The steady tile period is the interval between the first accepted beats of two
consecutive tiles, on full tiles without bank conflicts and without a stall on
either stream. Load and scatter run one after the other in each lane, and the
drain of the previous tile runs under the load.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - load of the tile, 3 x 128 beats
     - 384
   * - last beat through the ingress registers into the sweep buffers, and
       ``ctl_start`` to the lanes
     - about 4
   * - scatter reads, 2 x 128
     - 256
   * - ``ctl_reads_done`` to the sequencer, ``s_axis_load_tready`` register,
       first beat of the next tile accepted
     - about 4
   * - period
     - about 648

The goal is at most 660 cycles, which leaves about 12 cycles for the hand-offs
that this estimate does not see. The drain does not lie on this path. It can
start about 15 cycles after the last scatter read (11 cycles of pipeline and the
``ctl_done`` and ``ctl_lanes_done`` pulses) and takes 256 cycles and the 3-cycle
accept loop, so it ends about 275 cycles after the last read. The next scatter
cannot start before about 392 cycles after it (4 + 384 + 4), so the backbone can
stall the output stream for about 115 cycles in each tile without lengthening
the period. In release 1.4 this holds for stalls in pieces of any length. In
releases 1.0 to 1.3 each stall that fills the skid buffer costs the resend
loop (see Top), so the budget holds only for stalls in few, long pieces.

The workload run of the testbench prints ``FIGURE tile_cycles N``, the largest
such interval in its steady part. Measured figure: see runs/.

After ``rst_n`` the grid clears all its words in 128 cycles. The clear counts as
the drain of tile -1, so the first scatter waits for it. The first load
overlaps it.

Lane partition
--------------

Load writer
~~~~~~~~~~~

Word k of each sweep buffer holds pillars 2k and 2k+1.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Word
     - Bits
     - Content
     - Written from
   * - feature, 256 x 128
     - 2g
     - 63:0, 127:64
     - features of pillars 4g, 4g+1
     - beat 3g+1, whole slice
   * - feature
     - 2g+1
     - 63:0, 127:64
     - features of pillars 4g+2, 4g+3
     - beat 3g+2, whole slice
   * - position, 256 x 64
     - 2g
     - 31:0, 63:32
     - positions of pillars 4g, 4g+1
     - beat 3g, slice bits 63:0
   * - position
     - 2g+1
     - 31:0, 63:32
     - positions of pillars 4g+2, 4g+3
     - beat 3g, slice bits 127:64, held one cycle

The writer writes word 2g of the position buffer in the cycle of beat 3g and
holds word 2g+1 for the next cycle, which the feature beat leaves free in the
position buffer. The lane counts its beats from ``load_last`` to
``load_last``.

Scatter reader and rotation pipes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``ctl_start`` the lane copies ``coef_cos``, ``coef_sin``, ``coef_tx`` and
``coef_ty`` into its own registers and reads words 0 to 2G-1 of both sweep
buffers, one word of each per cycle. Pillar 2k goes to pipe 0 and pillar 2k+1
to pipe 1. Pipe p of lane s drives update stream 2s+p of the grid, and the
stream's sweep slot is s. The pillars in flight are turned by the copy taken at
``ctl_start``, never by the next tile's set.

A pipe has five stages: an input register, two multiply stages, the sum, and
the cell index with its bounds check. A pillar with valid = 0, or whose column
or row falls outside the tile, is dropped. Release 1.0 counts every dropped
pillar on ``ctl_dropped`` one cycle after the bounds stage. Release 1.1 counts
only valid pillars outside the tile, and takes the count from the sum stage,
whose registers already hold the valid bit and the column and row that the
bounds stage compares. The count then reaches ``ctl_dropped`` one cycle
earlier than in 1.0 (6 cycles after the sweep-buffer read rather than 7)
without a new register, so the gated pipe clock keeps its sinks. The Struma-BEV
interface, section Dropped pillars, gives both.

Each pipe ends in an output FIFO of 8 entries. The reader issues a read only
while the free entries of both FIFOs exceed the reads in flight (up to 6: the
SRAM read and the five pipe stages), so the pipes never stall. A FIFO sends an
update to the ``upd_`` port register while the stream holds a credit.

Rotation arithmetic
~~~~~~~~~~~~~~~~~~~

Every quantity is two's complement. Positions x and y are 14 bits in 1/16 cell,
centred on the ego vehicle (-512 to +511.9375 cells on each axis). ``cos`` and
``sin`` are Q1.14 in 16 bits, and ``tx`` and ``ty`` are 18 bits in 1/16 cell.

.. code-block:: text

   u_full = cos * x - sin * y + tx * 2^14      34-bit signed, exact
   v_full = sin * x + cos * y + ty * 2^14      34-bit signed, exact
   col    = u_full >>> 18                      arithmetic shift, so floor
   row    = v_full >>> 18

The pillar is kept when it is valid, 0 <= col <= 31 and 0 <= row <= 15. It then
updates cell = 32 * row + col (9 bits). Nothing is rounded, so the reference
model and the RTL agree bit for bit.

You can check the reference model and the RTL against a worked example. It
uses a rotation of 30 degrees (cos = 14189 = 0x376D, sin = 8192 = 0x2000),
tx = -128 (-8 cells, 0x3FF80) and ty = 64 (4 cells, 0x00040), for the pillar
x = 480 (30 cells, 0x01E0), y = -100 (-6.25 cells, 0x3F9C):

.. list-table::
   :header-rows: 1

   * - Term
     - u
     - v
   * - ``cos * x``, ``sin * x``
     - 6,810,720
     - 3,932,160
   * - ``-sin * y``, ``cos * y``
     - 819,200
     - -1,418,900
   * - ``tx * 2^14``, ``ty * 2^14``
     - -2,097,152
     - 1,048,576
   * - sum
     - 5,532,768 (0x546C60)
     - 3,561,836 (0x36596C)
   * - ``>>> 18``
     - col 21
     - row 13

The pillar updates cell 32 * 13 + 21 = 437. Had the pillar been at x = -1
(0x3FFF), y = 0 with the identity set, u_full would be -16,384 and col -1, and the
pillar would be dropped. Reading the same code as unsigned would give col 1023,
also dropped, which is why the testbench adds a translation that brings the
signed reading into the tile (see the Struma-BEV integration notes, section
Positions).

Grid partition
--------------

Input FIFOs and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight streams lands in an input FIFO of ``UPD_FIFO_DEPTH`` (8)
entries, which is the input register of the port. The grid returns a credit, a
one-cycle pulse on ``upd_credit``, for each entry that the crossbar takes. The
credit loop is 5 cycles long:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - t
     - the lane's ``upd_`` register holds the update, the credit is spent
   * - t+1
     - the update is in the grid's input FIFO
   * - t+2
     - the crossbar takes it and the credit register pulses
   * - t+3
     - the credit is in the lane's input register
   * - t+4
     - the lane's credit count rises
   * - t+5
     - the lane can send again with that credit

A depth of 5 is enough for one update a cycle on a stream that never waits. The
three further entries hold updates that wait for a bank before the lane has to
hold back.

Crossbar and banks
~~~~~~~~~~~~~~~~~~

The crossbar sends an update to bank ``cell mod NUM_BANKS``. Each bank has a
round-robin arbiter over the eight streams and takes one update a cycle, so
eight updates a cycle pass when no two target one bank. A cycle in which an
update waits because another stream won its bank is counted in CONFLICTS.

A bank keeps one 64-bit word for each of its cells and each sweep slot.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - Macros per bank
     - Macro of slot
     - Word address
   * - 8
     - 2
     - slots 0, 1 in the first, 2, 3 in the second
     - {cell / 8, slot[0]}
   * - 4
     - 4
     - one per slot
     - cell / 4

For the worked example above, cell 437 from sweep 2 goes to bank 5 and, at 8
banks, to the second macro at address {54, 0} = 108.

Read-modify-write and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update that wins at edge e is read from its macro at edge e+1, and the
channel-wise maximum of the stored word and the update is written back at edge
e+2. The macro returns an unknown word when a read and a write of the same word
fall on one edge. A second update to the same word that wins at e+1 reads at
e+2, the edge on which the first one writes. It therefore takes the maximum
being written at e+2 from a forwarding register instead of the SRAM output. The
loop from the forwarding register through the eight byte compares and back is
one cycle long, and it is estimated at about 550 ps of the 970 ps at SS in
LVT.

.. list-table::
   :header-rows: 1

   * - Hits on one word
     - Source of the stored value
   * - one
     - SRAM
   * - two on consecutive cycles
     - the second takes the first's maximum from the forwarding register
   * - three on consecutive cycles
     - the second takes the first's, the third the second's, which already
       holds the first
   * - two with one idle cycle between them
     - SRAM, because the first write is one edge older than the read

One level of forwarding is therefore enough. Both streams of one lane carry the
same slot, so two pillars of one sweep in one cell in one cycle meet in the
same bank and are taken in turn.

Drain
~~~~~

The drain starts once ``ctl_lanes_done`` has arrived and the FIFOs and banks are
empty. Beat j carries cells 2j and 2j+1, which sit in different banks. At 8
banks a cell needs two reads from each of its two macros, so each cell is read
over two cycles and consecutive beats overlap. Beats j to j+3 use the four
bank pairs in turn, each pair reads on two cycles out of four, and the drain
sends one beat a cycle. At 4 banks a cell is read in one cycle from its four
macros, and each bank pair reads on every other cycle.

Each beat leaves the grid with its number on ``drain_beat``. The top accepts a
beat only when it carries the next number that the top expects and the output
buffer has room, and returns ``drain_accept`` for accepted beats only. The
handshake loop and its timing are given in the Struma-BEV interface, section
Partition ports. When the accept for a beat is missing three cycles after it
was sent, the grid sends that beat again and every beat after it. Without the
number, a beat sent after a refused one could be accepted ahead of it (beats 3,
4, 6, 5, 6).

A beat's words are cleared, by writing zero through the write port, only after
its accept arrives. A replayed beat is therefore read from words that still hold
their data. Clears use the write port and drain reads the read port. The next
scatter does not start before the drain has ended, so a clear never meets an
update.

``ctl_drain_done`` pulses when the last beat of the tile has been accepted and
its words cleared. After ``rst_n`` the grid writes zero to all 128 words of every
macro in 128 cycles and pulses ``ctl_drain_done`` once at the end. The
sequencer treats this as the drain of tile -1.

Read-to-write latency
---------------------

The latency of an update is counted in clock edges, from the edge at which the
sweep-buffer SRAM samples the read (``ce`` high, write enable low) to the edge
at which the grid bank's register file samples the write of that update. The
SRAM's access time falls in the first of these cycles, which ends at the input
register of the rotation pipe, so the read has no row of its own. Each row
below is the number of register stages that a block adds.

.. list-table::
   :header-rows: 1

   * - Stage, sweep-buffer read to grid write
     - Cycles
   * - rotation pipe
     - 5
   * - lane output FIFO and port register
     - 2
   * - grid input FIFO
     - 1
   * - crossbar, into the bank's input register
     - 1
   * - bank read, then maximum and write
     - 2
   * - total
     - 11

The requirement of at most 16 cycles is read as the depth of this pipeline for
an update that meets no conflict, and the total meets it. No arbiter can bound
the latency under conflicts. When all eight streams send to one bank in one
cycle, the last waits 7 cycles more, for 18 between the same two edges. When
the streams keep aiming at one bank until the FIFOs are full, each stream is
served once in 8 cycles and an update can queue behind about 15 others in the
lane and grid FIFOs, for roughly 8 x 15 + 11 = 131 cycles. The latency test
(``tests/latency``) counts the same edges. In run 21 it measured 11 cycles
over 2,048 conflict-free updates, 18 for eight updates from one read to one
bank, and 126 for a full tile aimed at one bank.

Top
---

The load ingress is a registered skid buffer on ``s_axis_load`` followed by a
register stage for each lane's 130-bit slice (data, valid and last). The
sequencer counts beats, raises and lowers ``s_axis_load_tready``, pulses
``ctl_start`` with ``ctl_groups`` when a tile's load is complete and the
previous drain has ended, and collects ``ctl_reads_done``, ``ctl_done`` and
``ctl_drain_done``.

Software writes a whole coefficient set into the staging registers and then
writes COMMIT, which moves all 16 registers (272 bits) into the committed set
on one ``axil_clk`` edge. On the edge that accepts a tile's first beat, the top
copies the committed set into core-domain registers and drives it to the lanes
on ``coef_``. SETS counts the set on the next core edge. A COMMIT on that same edge is not
seen by the copy and applies to the next tile. Each copy stays stable until the
lanes take it at ``ctl_start``. The next copy is made on the first beat of the
following tile, and ``s_axis_load_tready`` keeps that beat out until the
scatter, which begins with ``ctl_start``, has issued its last read.

The output buffer on ``m_axis_bev`` has eight entries of 513 bits (data and
last): the output register, which drives the port, and seven entries behind
it, each written through a clock gate of its own. Every accepted beat is
written into the tail entry, and it counts as held there only when it cannot
go straight to the output register. It accepts the expected drain
beat while fewer than eight beats are held, whatever ``m_axis_bev_tready``
does in that cycle. A refused beat reaches the top's input register again 7
cycles after it first arrived (Struma-BEV interface, section Partition ports).
The eight beats held take at least eight cycles to leave, counting the cycle
of the refusal, and the returned beat is accepted in the last of them and
leaves in the next. Eight entries are thus the fewest that keep
``m_axis_bev_tvalid`` high in every cycle with ``m_axis_bev_tready`` high
inside a tile, under any pattern of stalls, and a stall of n cycles delays the
tile's last beat at the port by n cycles. This is the buffer of release 1.4.

Releases 1.0 to 1.3 have a two-entry skid buffer (the output register and one
skid register, 1,028 scan flip-flops), which refuses a beat while its skid
register is full even in a cycle in which the output register moves, so each
stall that fills it costs the whole resend loop: a one-cycle stall lengthens
the drain by 7 cycles in place of 1.

The top also holds the AXI4-Lite slave and its registers, the counters, the
two reset synchronizers and the reset registers of the partitions.

Timing budgets
--------------

Every port of the top lands in a register or leaves from one. The external
delays below are taken from the requirements, and the time left inside holds
the clock latency to the port register, its clock-to-q or setup, and the wire
to the pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay, max and min
     - Left inside
   * - ``s_axis_load_*``, both directions
     - ``core_clk``
     - 500 ps, 0 ps
     - 1000 - 500 - 30 = 470 ps
   * - ``m_axis_bev_*``, both directions
     - ``core_clk``
     - 400 ps, 0 ps
     - 1000 - 400 - 30 = 570 ps
   * - ``s_axil_*``, both directions
     - ``lite_clk``
     - 1.0 ns, 0 ns
     - 2000 - 1000 - 60 = 940 ps

Partition ports are registered on both sides, so inside a partition a port path
is only clock-to-q plus wire, or wire plus setup. Each partition therefore
keeps 250 ps at its side of a boundary, for the port buffer and up to about
100 um of wire, and gives the rest of the period outside. That share holds
the register at the other end and the top's wire between them, which is up
to about 150 um long for the load slices of ``u_lane1`` and ``u_lane3``.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Input delay, max and min
     - Output delay, max and min
     - Left inside
   * - func, ``core_clk``
     - 750 ps, 0 ps
     - 750 ps, 0 ps
     - 1000 - 750 - 30 = 220 ps
   * - shift
     - 750 ps, 0 ps
     - 750 ps, 0 ps
     - 10000 - 750 - 30 = 9220 ps

The partition budgets are a means of closing each partition alone. The flat
timing of the top, with each partition's own clock latency, is the check that
counts.

Hold at the top's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 514 load inputs (``s_axis_load_tdata``, ``_tvalid`` and ``_tlast``) have a
minimum input delay of 0 ns against the mean clock arrival at the top's own
registers. Their first registers stand on the balanced core tree, within a few
ps of that mean. The hold check at each of them pays the 5% derates on its
whole capture clock path, since the reference register earns it no credit for
the shared part, which at FF is about 10% of 264 ps, or 26 ps. The input
buffer and the register's negative hold time cover part of that, and each load
input takes about one delay cell. The delay cells (``HB1xp67`` to ``HB4xp67``)
are freed for the top's hold repair, because they give about twice the delay of
a ``BUFx2`` for the same area. The output stream's registers face the same
check against the 0 ns minimum output delay. The 524 registers that capture
the grid's outputs are repaired with 15 ps more hold uncertainty, because
flat timing with the grid's own netlist read the drain outputs about 10 ps
earlier at FF than the grid's timing view, and the flow's extraction reads
the top's clock about 5 ps earlier than sign-off's (runs 14 and 17). That
flat reading left out the wires of the nets across the grid's pins. With
them, flat timing reads those paths within 1 ps of the view (run 23), so
the extra margin is more than the top needs. It stays, because the top's
layout and its hold buffers are frozen for the ECO.

Between two registers of the top, the capture clock may arrive later than the
launch clock by at most the launch register's clock-to-output delay at FF, less
the hold margin, before the path needs a buffer:

.. list-table::
   :header-rows: 1

   * - Term, at FF
     - Base (ps)
     - ECO (ps)
   * - clock-to-output of ``SDFHx1``
     - 29
     - 29
   * - hold uncertainty
     - -5
     - -10
   * - repair margin
     - -6
     - -6
   * - derates on the unshared clock path, 10% of about 30 ps
     - -3
     - -3
   * - largest clock step between two stages
     - 15
     - 10

The unshared clock path is this short only because every clock gate of the top
is copied for each 32 of its registers (see Clock tree), so that two stages of
one bit slice share the tree down to the last buffer above their gate copies. A
single gate in front of 512 registers along the 316 um strip parts from the
rest of the tree near the root. Its unshared branch of about 150 ps then cost
15 ps of derates on every path between two gates, and a buffer on most bits of
the ingress and egress pipelines (run 13). The load registers once had an early
tap of their own (run 09). A tap that stood 35 ps early at SS stood 85 ps early
at FF, and it moved the step to the next ingress stage, so it was dropped.

Floorplan
---------

In ASAP7, M7 is vertical and M8 and M9 carry power, so the top has no
horizontal signal layer over a partition. The top's east-west wires run only in
the strips and channels, and its north-south wires may cross the partitions on
M7. The floorplan follows from this.

The die stands upright, about 1.6 times as tall as it is wide, so the two
512-bit streams get the long edges. A west strip runs the full height and holds
the load ingress, the sequencer, the AXI4-Lite slave and the synchronizers. An
east strip holds the output skid buffer beside the grid's drain edge. Between
the strips, from north to south, stand ``u_lane0`` and ``u_lane1`` side by side
in orientation R0, a channel, ``u_grid``, a second channel, and ``u_lane2`` and
``u_lane3`` mirrored about the x axis (MX), so that every lane's update edge
faces the grid. A 10 um gap separates the two lanes of each row.

The outline is sized from the partitions as laid out. Each partition is at 56%
utilization (see below), and the two strips are sized for the top's own cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Derivation
   * - ``bev_lane``
     - 83.48
     - 96.39
     - cells, taps and both SRAMs at 56%
   * - ``bev_grid``
     - 177.07
     - 103.14
     - cells, taps and sixteen register files at 56%
   * - west and east strips
     - 9
     - 316
     - the top's own cells at about 56%, see below
   * - channels north and south of the grid
     - 177.07
     - 9.95 to 9.98
     - at most 10 um, on the 0.192 um partition grid
   * - gap between the lanes of a row
     - 9.83
     - 96.39
     - at most 10 um
   * - margin ring
     - 2.16
     - 2.16
     -
   * - die
     - 2.16 + 9 + 177.07 + 9 + 2.16 = 199.42
     - 2 x 96.39 + 2 x 10 + 103.14 + 2 x 2.16 = 320.24, 320.49 on the rows
     - 63,913 um2 against the goal of 64,000, and 320.49 / 199.42 = 1.61

The strips hold the ingress, the sequencer, the AXI4-Lite slave and the
counters in the west and the output skid buffer in the east. Two strips of
9 um by 316 um offer 5,690 um2, and 56% of that is 3,190 um2, against the top's
2,949 um2 of own cells in the routed layout (run 13), hold buffers and clock
cells included. Strips of 12 um held these cells at about 21% of the area that
the partitions leave, and made the die 65,834 um2. The channels take the
repeaters of the wires between partitions.

Utilization
~~~~~~~~~~~

Utilization is taken as standard cells, taps and macros over the core area at
placement, and it is 56% in each partition.

.. list-table::
   :header-rows: 1

   * - Area (um2)
     - ``bev_lane``
     - ``bev_grid``
   * - core
     - 82 x 107 = 8,774
     - 174 x 81 = 14,094
   * - 56% of the core
     - 4,913
     - 7,893
   * - macros
     - 16.72 x 84 + 16.72 x 42 = 2,107
     - 16 x 8.36 x 33.6 = 4,494
   * - left for cells and taps
     - 2,807
     - 3,399
   * - estimated cells
     - 20,000
     - 24,000
   * - area per cell
     - 0.140
     - 0.142

The outlines hold when a cell averages about 0.14 um2 with its share of taps.
The first synthesis gives the real figure, and the outlines are resized to it.

The east strip holds the 1,536 scan flip-flops of the output pipeline along the
full height of the die, 9 x 316 = 2,844 um2, and not only beside the grid's
103 um drain edge.

Macro placement
~~~~~~~~~~~~~~~

The macros have their pins on the west edge in orientation R0.

In each lane the feature SRAM (16.72 x 84 um) stands against the east edge in
R0 with its pins facing west. The position SRAM (16.72 x 42 um) is mirrored
(MY) against the northern part of the west edge with its pins facing east.
Stacked on one edge they would need 84 + 42 = 126 um, 130 um with halos, of a
107 um lane.

The grid has two rows of eight macros. Each row is four pairs of a mirrored
(MY) and an unmirrored (R0) macro with their pins facing a gap of about 27 um,
and each gap holds the logic of the bank above and the bank below it. The
macros block M1 to M4 only, so the crossbar runs east and west on M5 and M6
over them. One row of sixteen would leave gaps of about 5 um, about 1 um of
rows after halos, for about 200 um2 of logic per bank.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Pins
   * - ``struma_bev``
     - west
     - ``s_axis_load_*``, ``clk``, ``rst_n``
     - 517
   * - ``struma_bev``
     - east
     - ``m_axis_bev_*``
     - 515
   * - ``struma_bev``
     - north, west end
     - ``s_axil_*``, ``axil_clk``, ``axil_rst_n``
     - 100
   * - ``struma_bev``
     - south, west end
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 49
   * - ``bev_lane``
     - west, southern part
     - ``load_``, ``coef_``, ``ctl_``, ``clk``, ``rst_n``, scan
     - 222
   * - ``bev_lane``
     - south
     - ``upd_``
     - 150
   * - ``bev_grid``
     - north
     - streams 0 to 3 and their credits
     - 300
   * - ``bev_grid``
     - south
     - streams 4 to 7 and their credits
     - 300
   * - ``bev_grid``
     - east
     - ``drain_``
     - 523
   * - ``bev_grid``
     - west
     - ``ctl_``, ``clk``, ``rst_n``, scan
     - 14

The lane's west edge has about 63 um below the position SRAM and its halo, or
about 1,300 M4 tracks at 0.048 um, for 222 pins. The grid's east edge is the
densest at 523 pins in 81 um (0.155 um a pin), so its pins are spread over M4
and M6. The grid's stream pins face the ``upd_`` pins of their lanes across the
channel, so the 600 update wires cross each channel in 10 um on the vertical
layers.

The loads of ``u_lane1`` and ``u_lane3``, about 215 wires each, run east in the
channel next to the grid and turn north or south into the gap between the
lanes. A 10 um channel has 208 tracks on M4 and 156 on M6, 364 in all, so the
load wires take about 60% of them. The gap has the same count on M5 and M7.

Clock tree
----------

Each partition builds its own tree. The SRAM clock pins are balanced on the
register tree, and the clock wires run on M5. The top's core tree balances its
registers against the insertion delay given by each partition's timing view.
Before the tree is built, each clock gate of the top is copied for every 32 of
its registers, and each copy stands at the centre of its registers (see Hold at
the top's registers). A top tree wire runs at most 60 um between two cells. The
lite tree is then delayed at its root until its registers' mean arrival at SS
reaches that of the core registers that exchange data with it. Every tree aims
at 80 ps on the register pins and meets 100 ps of transition at every pin at
the slow corner as built, because the trees are frozen for the ECO.

Clock gates (``ICGx1`` behind the ``clock_gate`` wrapper) stop the rotation
pipes, the load writer, the bank logic, the drain and the top's datapath when
they are idle. Their test enable is ``scan_en``.

Power
-----

Partitions have M1 and M2 rails, M5 and M6 straps and their supply pins on M6,
and route signals on M1 to M6. The top routes signals up to M7 and carries
power on M8 and M9. It draws M7 straps over each partition at the pitch of the
partition's M6 supply pins, 5.4 um, with cuts at every crossing, and its M8 and
M9 straps are 2.0 um wide, the widest that the kit allows, every 8.64 um for
each rail. The top is fed at points on M9 that stand for the NPU's supply: a
16 um pad every 43.2 um across and 50 um up each rail's straps, with the VDD
and VSS columns interleaved 21.6 um apart. The integration notes give the pad
map.

Static IR drop is within 3% per rail. A partition's straps carry only its own
current, while the top's mesh carries the current of every partition from the
feed points, so the top takes the larger share.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the drop
     - At 0.7 V, the analysis's supply
   * - each partition
     - 1.0%
     - 7 mV
   * - top
     - 2.0%
     - 14 mV
   * - total, per rail
     - 3.0%
     - 21 mV

The analysis takes 1.8 mW for each ``fakeregfile_128x64`` (28.8 mW in the
grid) and 2.5 mW for each sweep-buffer macro (5.0 mW in each lane), 48.8 mW of
macro power in all, on top of the typical-only power in the macros' timing
views. The standard cells take the activity of the testbench's workload run.
Every figure of the drop is therefore an estimate.

The top's mesh is sized for the grid, which draws 133 mW of the block's
205 mW (run 12) on 177 x 103 um, or 7.3 W/mm2 and 10.4 mA for each 1,000 um2 at
0.7 V. A pad of one rail serves 43.2 x 50 = 2,160 um2, so about 22.5 mA over
the grid. Spread outward from a pad of 16 um (radius about 8 um) to the middle
between pads (about 25 um) through a mesh of sheet resistance R, the current
drops I R / (2 pi) x ln(25 / 8) = 0.18 I R. Each rail's M9 (or M8) straps of
2.0 um every 8.64 um at 0.401 ohm a square give R = 0.401 x 8.64 / 2.0 =
1.7 ohm a square, so the mesh drops about 7 mV, or 1.0%. The M7 straps and the
cuts add about 0.3 mV at the 0.3 mA of each M6 crossing over the grid, and the
estimate for the top is about 1.1% of its 2.0%. The earlier mesh of 1.6 um
straps every 21.6 um had R = 5.4 ohm a square and about 3% from the mesh
alone.

Each partition publishes every M6 supply strap as pin segments, one around
each of its own M5 straps of the net and cut midway between them, 5.4 um
long. The metal is one strap; the segments say where the partition takes its
current from it, at its M5-to-M6 cuts. The top's M7 straps cross each segment
clear of its ends. The sign-off analysis joins all of a partition's pin
shapes into one node that draws the partition's whole current, so it now
draws it along every strap. With each strap published whole, it drew the
grid's current at the 19 midpoints in one column, which read 3.8% on VDD and
5.9% on VSS on its own (run 17), against 0.6% and 0.8% with the segments
(run 18).

Because that node joins every segment, the analysis also lets current pass
through a partition without resistance, which may flatter the top's mesh.
The project's own check (``check-top-ir``) solves the same network with each
segment drawing its own share of the partition's current and no path through
the partition, and holds the top to the same 2.0%: it reads 1.1% on VDD and
1.5% on VSS (run 18).

Scan
----

Every flip-flop but the four of the reset synchronizers is a scan flip-flop.
No chain leaves its clock domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - each ``bev_lane``
     - 4
     - ``core_clk``
   * - ``bev_grid``
     - 4
     - ``core_clk``
   * - ``struma_bev``, own flip-flops
     - 3
     - ``core_clk``
   * - ``struma_bev``, own flip-flops
     - 1
     - ``lite_clk``
   * - total
     - 24
     -

The chain numbers at the ports are given in the Struma-BEV interface, section
Scan. A shift simulation runs through every chain.

Threshold voltage
-----------------

LVT is the default. SLVT is held to 32% of the cells of each level and is
spent mostly on the rotation products and the bank's forwarding loop.
Measured figure: see runs/.

ECO revision
------------

Each release has two revisions. The base revision closes with the figures in the
first column, and the ECO, a script on the base database, raises the margin for
aging that automotive qualification asks for.

.. list-table::
   :header-rows: 1

   * - Rule
     - Base
     - ECO
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - max transition on signal nets
     - 140 ps
     - 100 ps
   * - setup WNS at SS
     - 0 or better
     - 0 or better
   * - instances added, resized or moved
     -
     - at most 3% of each level
   * - hold-buffer area
     -
     - at most 10% of cell area in each partition, 8% in the top

The RTL, macros, pins, power grid and clock tree are frozen. Measured on the
routed base (run 15), 3% is 440 standard cells in a lane, 1,183 in the grid
and 731 in the top, and the ECO's work is far smaller: a few dozen nets over
100 ps in the partitions and none in the top, and no clock pin over 100 ps
once the top's tree was rebuilt (run 13). The base leaves this room on
purpose in three ways. Every tree is built and repaired to 100 ps at every
pin, because the ECO may not touch it. Hold is repaired with 6 ps of margin in
the partitions and 9 ps in the top, so that the ECO's 5 ps of extra
uncertainty leaves most ends met and the repair reaches only the few that
fall under it. The top's hold repair uses delay cells, so that its hold
buffers take about 3% of the top's cell area before the ECO, against the 8%
allowed after it. Setup WNS, worst hold slack and hold-buffer area before and
after the ECO are tabled in run 16.

Release 1.1: functional ECO of the lane
---------------------------------------

Release 1.1 changes what DROPPED(s) counts (Struma-BEV interface, section
Dropped pillars). The change arrives after sign-off, so it is made as a
functional ECO on the routed lane, and release 1.0 stays buildable as it was.
Nothing else changes at any port: the same ``ctl_dropped[1:0]`` pins, the same
register map, read-to-write latency and throughput.

.. list-table::
   :header-rows: 1

   * - Revision
     - Lane
     - Grid
     - Top
   * - fix
     - functional ECO on the base lane
     - base
     - base top with the fix lane's views
   * - fix_eco
     - hold and transition ECO on the fix lane
     - ECO revision
     - hold and transition ECO of the base top with the fix_eco lane's views

The RTL, model, bench and lane unit-test changes are patches in ``eco/fix``
that make applies to a copy of the sources in ``build/fix/src``. The patched
RTL is synthesized with the release 1.0 script, and that netlist is the fix
revisions' synthesized netlist, against which the ECO netlist is proved. The
fix revisions' design files name the patched RTL, model and bench.

The new count needs the valid bit and the bounds of the sum stage, which
already feed the last stage's keep register. It is taken from the sum stage's
registers into the existing ``ctl_dropped`` register, qualified by the
reader's record of a read in the sum stage, so no flip-flop is added and the
gated pipe clock keeps its sinks. A form that kept the 1.0 cycle would need
the valid bit one stage further, which is a new flip-flop in each pipe.

The ECO copies the fan-in of the changed registers (``ctl_dropped[0]`` and
``ctl_dropped[1]``) from the new netlist into the routed base lane. A net
whose fan-in has the same structure down to registers and ports as a net of
the 1.0 netlist, and whose driver still stands in the routed database, is
reused, so only the gates that are really new are added. The old count's
gates, which then drive nothing, are removed. The new cells are placed in the
whitespace next to the cells they connect to, every other cell is locked, and
only the nets whose pins changed are routed again. Pins, outline, power grid
and clock tree stay as they are. The fix lane is held to at most 0.5% of the
base lane's instances changed and setup WNS of 0 or better at SS, and its
hold and transition ECO to the 3% and the limits of the ECO revision.

Release 1.2: power recovery
---------------------------

Release 1.2 is a new implementation of all three levels, the revision ``lp``,
with the function of release 1.1 and less power, and its hold and transition
ECO, ``lp_eco``. Ports, register map, latency, throughput, the 24 macros,
outline, partition outlines, pins, floorplan and supply plan are those of the
base. The goals are at most 165 mW at the top and 105 mW in the grid on the
testbench's workload at TT, against 206.0 and 132.9 mW in release 1.1.

The macros' Liberty charges 1.345 pJ at every edge of a clock pin, whether or
not the port is enabled, so each pin on the free clock draws 2.69 mW. In
release 1.1 the 40 macro clock pins draw 107.6 mW, and 56.7 mW of it on
cycles without an access (run 22). In a steady tile of 649 cycles the grid's
32 register-file pins are used on 8,192 of 20,768 pin-cycles (each bank reads
and writes 512 words a tile, half for the scatter and half for the drain and
clear), and each sweep buffer on 512 of 649 cycles. With every idle edge
removed, the grid would draw about 80 mW and the top about 149 mW.

Each macro port's clock therefore passes through a clock gate enabled by
that port's access in the same cycle:

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - Gate enable
   * - ``fakeregfile_128x64``
     - ``rclk``, ``wclk``
     - read enable, write enable
   * - ``fakeram_256x128``, ``fakeram_256x64``
     - ``clk``
     - chip enable

The gate is the ``clock_gate`` wrapper (ICGx1) with ``scan_en`` as test
enable, so every macro clock runs in scan shift. The enable is the signal
that the macro samples at the same edge, and the gate latches it while the
clock is low, so a macro sees exactly the edges on which it is read or
written, and its outputs hold between reads as they did before.

A macro clock pin is 25 fF, about the load of 50 register clock pins, so it
keeps its own BUFx8 as in the base tree. The gate sits above that buffer,
hung on the net that fed the macro's buffer in the base, which is the parent
of the leaf buffer nearest to the pin. The pin then sees the same driver,
and the gate and buffer take 63 to 67 ps at SS against 48 to 61 ps for the
leaf buffer beside them. Every macro clock pin stays within 100 ps at SS and
sign-off's 60 ps at TT (37.6 and 26.3 ps worst), and before routing the
macros are clocked up to 26 ps after the registers that they time against,
which gives the register files' inputs more hold (run 24).

Further gates were weighed against the breakdown. The crossbar's FIFO entries
are 62% of the grid's registers, and seven of eight hold on every cycle, but
a gate for each entry also removes its hold multiplexer and would leave the
grid at about 53% utilization on its outline, outside the 56 +- 2% that the
plan holds every level to, so it was not built (run 25). No size or Vt
recovery was run after the tree. The lp flow chooses the port budgets'
reference register on the stage's wires and aims at 20 ps of setup in its
last repair, and the partitions' views are timed on their sign-off runs'
extraction (runs 23 and 25).


Release 1.3: area recovery
--------------------------

Release 1.3 is a new implementation of all three levels, the revision
``area``, with the function, ports, register map, latency, throughput,
macros and macro clock gating of release 1.2 on smaller outlines, and its
hold and transition ECO, ``area_eco``. The goals are at most 7,850 um2 for a
lane, 17,000 um2 for the grid and 61,600 um2 for the top, which follow from
one another through the top's stack, with the die in 1.5 to 1.7:1 and every
partition at 56 +- 2% utilization, and no more power than release 1.2 (80 mW
in the grid, 150 mW at the top).

The kit has no flip-flop with an enable, so a register that holds its value
is a flip-flop behind a multiplexer from its own output. In release 1.2 such
multiplexers take 766 um2 of the grid's 4,313 um2 of standard cells, 98% of
them in front of the crossbar's FIFO entries, and 213 um2 of a lane's (run
27). Every held group of at least 16 bits with one enable now has a clock
gate of its own, the ``clock_gate`` wrapper with ``scan_en`` as test enable:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Gate enable
   * - grid
     - each input FIFO entry, 8 of 73 bits in each of 8 FIFOs
     - write pointer on the entry and FIFO not full
   * - lane
     - each output FIFO entry, 8 of 73 bits in each of 2 FIFOs
     - push with the write pointer on the entry
   * - lane
     - the update port register, 73 bits in each of 2 streams
     - pop, or reset
   * - lane
     - the tile's coefficients, 68 bits
     - scatter start
   * - top
     - the egress output register and its skid register, 512 bits each
     - output register moving, beat accepted into a stalled buffer
   * - top
     - the ingress copy of the coefficients, 272 bits
     - first beat of a tile
   * - top
     - the committed coefficient set (272 bits), the read data, the held
       write data
     - COMMIT or reset, read handshake, write data handshake

A grid entry still loads the update port on every cycle in which the write
pointer is on it and the FIFO has room, valid or not, so the entries remain
the input registers of the ``upd_`` ports with nothing between pin and D.
The staging registers of the AXI4-Lite slave are written byte by byte, so
each of their enables covers 8 bits, and they keep their multiplexers, as do
all narrower groups. Synthesis gives 9,060 cells in a lane, 20,170 in the
grid and 9,757 at the top, against 11,733, 29,946 and 10,752 in release 1.2.

Floorplan
~~~~~~~~~

Each partition is sized at 56% from its own cells, as before. With the
release 1.2 pair gaps of 27 um the grid falls from 103.14 to 94.50 um and a
lane from 96.39 to 91.26 um at the same widths, and the top comes to
1.51:1, at the edge of the range (run 28). The grid's pair gaps are
therefore 25.5 um, which the gated grid's smaller logic allows. The grid is
171.07 um wide, the lanes 80.51 um, and the top about 1.61:1.

The top stacks its rows from the south edge: the south lanes on the core's
lower edge, the grid one channel above them, the north lanes one channel above
the grid, each rounded down to the 0.192 um partition grid, and the core
rounded up to a row above the north lanes. No rounding then lands in a
channel. Over every lane height from 85 to 100 um and grid height from 88 to
104 um the channels lie between 9.810 and 9.996 um.

The pins are release 1.2's, moved with their edges, so ports and pin order
are unchanged and the update pins of lanes and grid still face each other
across the channels. North pins move with the north edge and east pins with
the east edge; along the north and south edges the pins spread with the
width from the west corner; west and east pins are re-centred on the shorter
edge, or, where they would then come within 2 um of a corner, their span is
compressed so that each end keeps its distance from its own edge. Every
offset is a whole number of tracks, and the change is taken out of the gaps
wider than two tracks, so no two pins of a layer come closer than that.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

A gate of 73 registers left to the tree builder sat high in the tree with a
subtree of its own, and two entries of one stream arrived 35 ps apart at FF.
The partitions' gates therefore get a copy for every 32 registers, each at
the centre of its registers, as the top's have had since release 1.0. The
grid's entries are most of its registers, so about half of them are clocked
after the register that the port budgets count from, and with nothing
between pin and D they miss hold at FF. Each update port that feeds register
D pins alone is padded once, after its port buffer, with a delay cell
(HB2xp67) and a BUFx4 that drives its 8 entries; the hold repair then adds
what the individual entries still need (run 28).

The macros' clock gates hang where they do in release 1.2, but each sits at
the leaf buffer beside which it hangs and is an ICGx3, so that the gate, not
the tree, drives the wire to its macro's BUFx8; with the gate copies the
nearest leaf lies up to 60 um from a register file's pins (run 30). The
partitions' last repair keeps 8 ps of hold, so that their ECO stays well
inside its 3% of the cells (run 29).

The top's extra 15 ps of hold uncertainty on the registers behind the grid's
drain outputs is left out of the area top, in its route stage and in its
ECO, because the grid's views are timed on sign-off's extraction and read
those paths within 1 ps of flat timing with the wires across the pins joined.
Flat timing must show hold met across every pin at FF and SS. No size or Vt
recovery is run after the tree.

Release 1.4: speed grade 1.2 GHz
--------------------------------

Release 1.4 is the block for the NPU's faster grade, whose core clock runs at
1.2 GHz: the revision ``speed`` and its hold and transition ECO,
``speed_eco``. Function, ports, register map, macros, clock gating,
floorplan plan, pin edges and pin order, scan plan and supply plan are
release 1.3's, apart from the top's eight-entry output buffer and its wider
east strip. The goals are at most 8,000 um2 for a lane, 18,000 um2 for the
grid and 64,000 um2 for the top, release 1.0's slot in the NPU, with the die
in 1.5 to 1.7:1 and every partition at 56 +- 2% utilization, at most 90 mW in
the grid and 165 mW at the top on the workload at TT at 833 ps, and the
static drop shared as 1.2% in each partition and 1.8% in the top.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.3
     - Release 1.4
   * - ``core_clk``
     - 1000 ps
     - 833 ps
   * - ``lite_clk``, ``core_clk`` divided by two
     - 2000 ps
     - 1666 ps
   * - Setup uncertainty, hold uncertainty, transition
     - 30 and 60 ps, 5 ps, 140 ps (10 ps and 100 ps after the ECO)
     - the same
   * - Load stream, left inside
     - 1000 - 500 - 30 = 470 ps
     - 833 - 500 - 30 = 303 ps
   * - Output stream, left inside
     - 1000 - 400 - 30 = 570 ps
     - 833 - 400 - 30 = 403 ps
   * - AXI4-Lite, left inside
     - 2000 - 1000 - 60 = 940 ps
     - 1666 - 1000 - 60 = 606 ps
   * - Partition port delays, func and shift
     - 750 ps
     - 583 ps
   * - Grid's minimum input delay on ``upd_valid``, ``upd_cell``, ``upd_data``
     - 0 ps
     - 15 ps
   * - Scan ports in functional mode, external delay
     - 500 ps
     - 100 ps (500 ps in shift)
   * - Port registers about their mean clock arrival, every corner
     - 50 ps
     - 41.7 ps

The top's port budgets stay in nanoseconds, because they are the neighbours'
own delays. Each partition keeps 250 ps at its side of a boundary, as at
1.0 GHz, which leaves the top 333 ps for its wires between two partitions,
303 ps after the uncertainty. The tile period and the read-to-write latency
stay in cycles: at most 660 cycles per full conflict-free tile (550 ns) and at
most 16 cycles from sweep-buffer read to grid write.

The grid's update ports are timed from the real launch. Their source is a
lane's output register, so the earliest update reaches a grid pin one lane
clock-to-output and one channel wire after the lane's clock, which the top's
tree brings about 16 ps ahead of the mean arrival at the grid's registers.
Measured flat on release 1.3's routed top at FF, the earliest update arrives
26.4 ps after that mean. The grid's minimum input delay of 15 ps keeps 11.4 ps
of it for the speed top's own tree, and flat timing of the top with the wires
across the pins joined must show hold met at every pin. A minimum delay of 0
times the FIFO entries clocked after the mean against a launch that never
comes, and pads them for it.

The scan ports carry data only while ``scan_en`` is high, when the tester
drives ``scan_in`` and samples ``scan_out`` at the shift clock. The shift mode
times them with the tester's 500 ps. The functional mode keeps a nominal
100 ps outside, so that every port stays timed, because 500 ps of an 833 ps
cycle leaves too little for the wire from the northern lanes' chains to the
scan pins on the south edge.

RTL
~~~

The reason for each RTL change is a path at placement. Release 1.3's RTL,
synthesized and placed at 833 ps, meets 833 ps at placement in the lane
(+18.6 ps) and in the grid (+42.4 ps), and the top fails only on the
AXI4-Lite read address and on the scan ports in functional mode (run 32).
The lane and the grid therefore keep release 1.3's RTL, and no register stage
is added to the rotation pipes, the crossbar or the drain. The read-to-write
latency stays 11 cycles and the tile period 649 cycles, and the output FIFO's
slot loop and the grid's credit loop stay as in release 1.3: 8 cycles for 8
slots, and 5 of 8 entries.

The AXI4-Lite slave takes a read one ``axil_clk`` cycle after it first sees
``s_axil_arvalid``. It registers ``s_axil_araddr`` on every edge and raises
``s_axil_arready`` in the next cycle, so the register map's read multiplexer
starts from a register and has the whole lite cycle, and the read data is
still captured at the take. The address is stable while ``arvalid`` waits,
and ``rvalid`` stays high for at least one cycle after each take, so the
registered address always belongs to the request that ``arready`` accepts.
The two registers are not reset, so a read held through ``axil_rst_n`` is
still taken in the first cycle after release.

The output buffer on ``m_axis_bev`` has eight entries in place of two (see
Top), because a beat that the two-entry buffer refused while its output
register moved cost the grid's 7-cycle resend loop, and single-cycle stalls
then lengthened the tile period far beyond the stated 115 cycles of stall. The
empty and full flags and the one-hot read and write pointers are registers,
since they select all 513 bits in front of the output register, and each
entry is written through a clock gate of its own, so the entries hold no
feedback multiplexer. As in the two-entry buffer, the accept decision does
not depend on ``m_axis_bev_tready``, which reaches only the occupancy flags,
the pointers and the output register and its gate. The entries' gates open on
every accepted beat for the same reason: enabled through ``tready``, with 112
gate copies behind it and their clock about 170 ps ahead of the port
registers, they missed setup by 82 ps at global route (run 37).

Floorplan
~~~~~~~~~

The floorplan is release 1.3's with the top's east strip widened from 9 to
16 um for the output buffer. The drain input register, the output register
and the seven entries are 4,617 scan flip-flops, and with the read
multiplexer and the gates they take about 1,950 um2, about 70% of a 9 um
strip along the whole die. At 9 um the placer spread 1,672 of their cells
into the channels beside the grid, where the update wires run, and the top's
global route overflowed (run 37). At 16 um they take about 40% of the strip.
The die is 200.394 x 312.93 um (62,709 um2, 1.56:1), the west strip, the
channels and the partitions stay where they were, and the east pins move
with their edge.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The tree keeps release 1.3's structure and 100 ps at every clock pin at SS.
The grid's hold repair uses the kit's delay cells, as the top's always has,
because they give about twice a ``BUFx2``'s delay for the same area (run 33).
The lane's uses buffers alone, because its ECO's 100 ps transition limit
swapped its delay cells for buffers and took it over 3% of cells changed
(run 35). The speed base must leave room for its ECO: hold buffers at
most 8% of a partition's cell area and 6% of the top's before the ECO, 10%
and 8% after it.

The top's scan chains are stitched by distance with a 30 um penalty on a
step to a register of another clock net. The output buffer's nine registers
lie bit by bit behind eight clock gates, and stitched by distance alone a
chain stepped from one gate's leaf to another's on about 1,400 hops, each a
hold path with no logic and the skew of two gated branches. They met the
base's 5 ps of hold uncertainty, but the ECO's 10 ps padded 1,676 of them
and changed 6.02% of the top's cells (run 38). With the penalty the chains
keep to one gate's registers where they can.

Verification
------------

A reference model computes the output of every tile from this specification.
The top-level testbench checks every output beat against it, with random tiles
that include bank conflicts and same-cell hits, back-pressure on both streams,
partial and malformed tiles, coefficient writes during traffic, and each reset
alone and both together in mid-traffic, at their minimum length, with an access
in the first cycle after release. The workload run measures the tile period and
gives the activity for power, and the latency test measures the read-to-write
latency. The cases that each test covers are listed in the Struma-BEV design
review.
