Struma-BEV design review
========================

The plan was reviewed against the requirements before design work began, and
again when later work changed the architecture (DR-11 to DR-14), for the
release 1.1 change of DROPPED (DR-15 to DR-18), for the release 1.2 power
recovery (DR-19 to DR-21), for the release 1.3 area recovery (DR-22 to
DR-25), for the release 1.4 speed grade (DR-26 to DR-29) and for release
1.4's eight-entry output buffer (DR-30 to DR-32). Each finding below was shown
with a concrete failing case. The fixes are part of the Struma-BEV
specification, and the last column names the test or run in this repository
that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The four coefficient registers of a sweep were written one at a time. A
       tile whose first beat was accepted between the COS and SIN writes was
       rotated by the torn set (0.866, 0), so a pillar at x = 480 (30 cells)
       landed in row 0 instead of row 15. With a registered ``tready``, the
       first beat of tile n+1 could also be accepted one cycle after the
       ``tlast`` of tile n and overwrite its set before the lanes took it.
     - Staging registers and a COMMIT that moves the whole set on one lite
       edge. The committed set is copied on the tile's first accepted beat.
       ``tready`` falls in the cycle after ``tlast`` and stays low until that
       tile's scatter has issued its last read. A COMMIT on the first beat's
       edge applies to the next tile.
     - bench ``test=commit``
   * - DR-2
     - high
     - The 128-cycle clear after ``rst_n`` did not hold back the first
       scatter. A first tile of up to about 35 groups scattered during the
       clear, so an update written at cycle 50 was zeroed at cycle 103, and
       the clear and an update claimed one write port in the same cycle.
     - The clear counts as the drain of tile -1, and the first scatter waits
       for it.
     - bench ``test=first_tile``
   * - DR-3
     - high
     - The kit's Verilog models of the three macros OR new data into the old
       word, and the register file's model is single-port with pins that its
       LEF lacks. A pad pillar of tile 2 read back a valid position of tile 1,
       the drain's zero write cleared nothing, and a missing forward could not
       show as an unknown.
     - The project's own behavioral models behind the wrappers, with the
       Liberty's pin names, plain overwrite, the write mask at all ones and an
       unknown word on a read of the word written on the same edge. The kit's
       models are not used.
     - ``tests/unit/grid``, bench ``test=random`` and the mutant run
   * - DR-4
     - medium
     - The read-to-write latency is 11 cycles without conflicts, but when all
       eight pipes send to one bank the last update waits 7 more (18), and
       with full FIFOs it exceeds 100 cycles.
     - None possible in an arbiter. The 16-cycle requirement is read as the
       uncontended pipeline depth, and the specification states the worst
       case under conflicts.
     - ``tests/latency``
   * - DR-5
     - high
     - At 8 banks a cell's four words sit two to a macro, so a beat needed two
       read cycles and the drain took 512 cycles, for a tile period of about
       782 against the goal of 660.
     - Each cell is read over two cycles and consecutive beats overlap, so
       each bank reads on two cycles of four and 256 beats take about 256
       cycles.
     - bench ``test=workload``, figure ``tile_cycles``
   * - DR-6
     - high
     - The drain zeroed each word as soon as it read it, and a ``tready``
       stall takes about 2 cycles to reach the grid through the registered
       boundary. The four beats already read were lost on every stall.
     - A word is cleared only after its beat is accepted (``drain_accept``),
       and a stall makes the drain read again from the oldest beat not yet
       accepted.
     - bench ``test=drain_stall``
   * - DR-7
     - high
     - The reset synchronizers were scan flip-flops without a reset, so
       ``tready`` and the AXI4-Lite readies stayed high for about three cycles
       after reset was asserted. Three beats, or a write and its response,
       were accepted and then lost.
     - Dedicated synchronizer flip-flops off the scan chains, whose registered
       output gates the ready and valid of every port of the domain (see also
       DR-11).
     - bench ``test=reset_core``, ``test=reset_lite``, ``test=reset_both``
   * - DR-8
     - high
     - The two sweep-buffer SRAMs stacked on the lane's east edge need
       84 + 42 = 126 um, 130 um with halos, of a 107 um lane.
     - Feature SRAM on the east edge with pins west, position SRAM mirrored on
       the northern part of the west edge with pins east, lane ports on the
       rest of the west edge and on the south edge.
     - placement of ``bev_lane`` and the floorplan check
   * - DR-9
     - high
     - Sixteen macros in one row of the 174 um grid left gaps of about 5 um,
       1 um of rows after halos, for about 200 um2 of logic per bank, and
       about 284 nets through each gap against 243 tracks.
     - Two rows of eight macros, each row four mirrored pairs around gaps of
       about 27 um, each gap serving the bank above and the bank below, and the
       crossbar on M5 and M6 over the macros.
     - global route of ``bev_grid`` and its congestion map
   * - DR-10
     - medium
     - A 4 um east strip offers 324 um2 beside the grid's drain edge against
       about 415 um2 of output skid buffer before clock buffers and taps.
     - East strip of 12 um, die about 198 x 315 um (1.59 to 1).
     - top placement
   * - DR-11
     - high
     - With asynchronous assertion, the reset could reach the synchronous
       resets of the 272 committed coefficient bits in mid-cycle and clear
       some on one edge and the rest on the next, a torn set seen by the
       running core domain. An asynchronous fall of ``m_axis_bev_tvalid``
       could also land in the backbone's setup window.
     - Each synchronizer samples assertion as well as release with two plain
       flip-flops. The domain enters reset on the second edge at which the
       input is seen low, ports are gated from the registered reset, and the
       minimum length is 8 cycles of the domain's clock.
     - bench ``test=reset_core``, ``test=reset_lite``, ``test=reset_both``
   * - DR-12
     - high
     - The plan left the sign of positions open. The code 0x3FFF is -1/16
       cell when signed and 1023.9 cells when unsigned, so a DMA and a block
       that read it differently drop pillars behind the vehicle or put them in
       the wrong cells.
     - Positions are two's complement, ego-centred, -512 to +511.9375 cells,
       and the integration notes require the DMA to produce that format.
     - bench ``test=boundary`` (0x1FFF, 0x2000, 0x3FFF on both axes)
   * - DR-13
     - high
     - Drain beats carried no identity. After a refused beat, a beat already
       in flight behind it could be accepted, so the output ran 3, 4, 6, 5, 6.
     - Each drain beat carries its 8-bit number. The top accepts only the next
       expected number, discards the rest, and returns ``drain_accept`` for
       accepted beats only.
     - bench ``test=drain_stall`` and ``test=random``
   * - DR-14
     - medium
     - With a minimum input delay of 0 ns against the top's clock latency,
       each of the 514 load inputs needed a hold buffer at its first register.
       Raising the hold uncertainty to 10 ps would then have sent the ECO to
       the same paths, more than the 3% of the top's instances (about 270)
       that it may change.
     - The load input registers stand on the balanced tree and take about one
       delay cell each, repaired with 6 ps of margin, so that the ECO's 5 ps
       of extra uncertainty leaves them met. The top's clock gates are copied
       for every 32 registers, so that the ingress and egress stages share
       their clock paths and need no buffer. An early tap for the load
       registers was tried and dropped (specification, Hold at the top's
       registers).
     - top layout hold report, hold-buffer share in ``checks/figures``
   * - DR-15
     - high
     - The fix revisions named the release 1.0 synthesized netlist as their
       own. About 8% of a random tile's pillars have valid = 0 inside the
       tile. The 1.0 netlist counts them on ``ctl_dropped`` and the ECO netlist
       does not, so equivalence fails at ``ctl_dropped``, gate simulation fails
       DROPPED against the patched model, and a frozen check that keeps logic
       fails on the new gates.
     - The patched RTL is synthesized with the frozen script and is the fix
       revisions' synthesized netlist. Their design files name the patched
       RTL, model and bench, and the fix's frozen check does not keep logic.
     - sign-off of ``bev_lane_fix`` and ``struma_bev_fix`` (equivalence, gate
       simulation, bench, levels, frozen)
   * - DR-16
     - medium
     - The valid bit stops at the sum stage, so counting valid pillars outside
       the tile at the last stage needs a new flip-flop per pipe. These are two
       new sinks of the gated pipe clock, which break the frozen clock tree and
       must also join a scan chain.
     - The count is taken at the sum stage from its valid bit and bounds into
       the existing ``ctl_dropped`` register. No flip-flop is added, and
       ``ctl_dropped`` pulses one cycle earlier, as the specification states.
     - frozen clock tree and scan shift of ``bev_lane_fix``, bench
       ``test=dropped_pair`` and ``test=dropped_read``, the lane unit test's
       cycle check
   * - DR-17
     - high
     - The project's own checks read only the release 1.0 files, so a full
       sign-off would pass them without judging fix or fix_eco. No revision
       with 10 ps of hold uncertainty had been timed flat, and paths between
       partitions read 2 to 15 ps worse flat than through the views
       (``u_lane0/u_reader.reads_done`` to ``u_sequencer.reads_done_q[0]`` at
       -1.9 ps flat with 10 ps). The lane unit test counts invalid pillars as
       dropped and fails on the patched copy.
     - Every check that judges a revision takes the revision and runs for
       eco, fix and fix_eco, flat timing with each revision's own
       constraints. The lane unit test is patched with the RTL.
     - ``make signoff``: flat timing, scan shift, figures, four-state check
       and unit tests for each of the four revisions
   * - DR-18
     - low
     - CI ran only the base configurations on ``rtl/`` and ``tb/``, so an edit
       to the base bench or model that moves a patch's context stayed green
       until hours into a full sign-off.
     - CI applies the ``eco/fix`` patches to a copy and runs the fix
       revisions' lock, design and bench checks.
     - CI (``make test``)
   * - DR-19
     - high
     - Driven straight by its port's ICGx1, each macro clock pin (25 fF, about
       50 register clock pins) breaks the 100 ps clock-pin target at SS and
       sign-off's 60 ps clock slew at TT, and the frozen tree keeps the ECO
       from repairing it. A buffer that the tree builder adds under the gate
       clocks the macro a stage later, which costs hold at about 1,280
       register-file inputs that need 50 ps each. The release 1.0 tree
       script also stops on a macro behind a gate.
     - The lp revision has its own copy of the tree script. Each port's gate
       is hung on the net that fed the macro's buffer in release 1.0, and the
       macro keeps that BUFx8 between its gate and its pin. The gate's enable
       is timed at the gate's own clock pin.
     - ``make lp-clock-report`` before routing (slew of every macro clock pin
       at SS, FF and TT, arrival against the registers that it times
       against), sign-off clocks and slack of ``bev_lane_lp`` and
       ``bev_grid_lp``, the clock-pin figures of ``checks/figures``
   * - DR-20
     - medium
     - The plan gave about 110 mW to idle macro ports, which is all of the
       macros' Liberty power, leakage and access cycles included. In a steady
       tile the grid's ports are used on 39% of their pin-cycles and each
       sweep buffer on 79% of its cycles, so about 57 mW is idle.
     - The figure was restated from the access counts, with an expected
       80 mW in the grid and 149 mW at the top after gating. The goals of
       105 and 165 mW stand.
     - power by component of release 1.1 and of lp per level, and the energy
       of a tile, from the sign-off power figures (``checks/power``)
   * - DR-21
     - medium-high
     - Size or Vt recovery held only to lp's 140 ps transition and 5 ps hold
       would leave nets between 100 and 140 ps and grid paths near zero setup,
       each costing lp_eco a change within its 3% and its 100 ps limit. A Vt
       swap gains mostly leakage, which is small at TT.
     - Any recovery after the tree runs against lp_eco's limits (95 ps signal
       slew, hold with 10 ps) with a setup floor on the paths it changes, and
       no Vt is swapped. No recovery was run in release 1.2, because the
       goals were met without it (run 26).
     - cells changed by lp_eco (at most 3%) and SIGNOFF PASS of the three
       lp_eco levels
   * - DR-22
     - high
     - The top's floorplan script rounds the core height up to a row, the
       grid's origin up and the north lanes' origin down to the partition
       grid, so the remainder lands in the north channel. With gated lanes
       (grid 94.50 um, lane 92.07 um) that channel is 10.140 um, and 24 of
       30 lane heights between 88.56 and 96.39 um fail with the grid at
       94.50 um.
     - With ``TOP_STACK=south`` the top stacks its rows from the south edge:
       each row starts one channel above the row below, rounded down to the
       partition grid, and the core is rounded up above the north lanes.
       The earlier revisions keep their stacking.
     - ``make stack-range`` feeds the stacking every lane height from 85 to
       100 um and grid height from 88 to 104 um (3,360 cases, channels 9.810
       to 9.996 um); the channel check of ``checks/figures`` on the area top
       (runs 29, 30)
   * - DR-23
     - medium
     - The die-area goals did not follow from one another through the top's
       stack, and a lane near 89.9 um with the grid at 94.5 um puts the die
       at 1.499:1, under the figures' 1.5.
     - Goals derived through the stack: grid at most 17,000 um2, lane at
       most 7,850 um2, top at most 61,600 um2. The die is kept in 1.5 to 1.7
       by the partitions' own sizing; the grid's pair gaps stay at 27 um,
       because the area lanes came out at 91.8 um and the die at 1.52:1.
     - ``die_area_um2`` of the six area runs, the aspect-ratio and
       utilization figures of ``checks/figures`` (run 30)
   * - DR-24
     - medium
     - The top's extra 15 ps of hold margin on the registers behind the
       grid's drain outputs is set in the hold repair that the ECO script
       also sources. An area top repaired with 5 ps and then ECO'd with the
       margin back would need about 690 changes, 3.3% of its instances.
     - ``TOP_GRID_HOLD_MARGIN`` sets the margin, and the area revision reads
       0 in its route stage and in its ECO; the earlier revisions keep 15.
       The ECO room check runs on the area top before its ECO.
     - ``make check-eco-room-area``, cells changed by
       ``struma_bev_area_eco``, flat hold across the pins at FF and SS with
       joined wires (run 30)
   * - DR-25
     - low
     - Release 1.2 copies absolute pin shapes from the base floorplan. At a
       94.5 um grid the base's north-edge grid pins lie 8.64 um outside the
       die, and placing pins from the netlist moved 335 lane pins and
       changed the order of 323, so the update pins of lanes and grid would
       no longer face each other across the channels.
     - With ``PIN_PLACEMENT_MOVE`` the floorplan moves lp's pin shapes with
       their edges: north pins by the change of height, south pins not at
       all, west and east pins re-centred on whole tracks where they keep
       2 um from the corners, else compressed so that each end keeps its
       distance from its edge (the lane's west pins stay below its position
       SRAM). The frozen check holds ports and pin order, not shapes or
       outline.
     - ``frozen`` (ports, pin order) of every area level, the pin-side check
       of the floorplan check, global route of the top with no overflow in
       the channels (runs 29, 30)
   * - DR-26
     - high
     - The lane reader takes an output FIFO slot at its read and gets it back
       when the update pops: with five pipe stages the loop is 8 cycles for
       8 slots, exactly one read a cycle. A sixth stage makes it 9 cycles,
       so 256 reads take 288 cycles and the tile period rises from 649 to
       about 681 cycles against 660, with no other check failing.
     - The trial at 833 ps showed no lane or grid path that needs a stage
       (run 32), so the pipe, the crossbar and the drain keep their depth,
       and the slot loop (8 of 8) and the credit loop (5 of 8 entries) stay
       as in release 1.3. A stage added later must deepen the FIFOs with it.
     - ``bench_tile_cycles`` of the speed levels (649, run 36); the latency
       check (11 cycles); the lane unit test's full-rate tile, 256 reads in 256
       cycles, which fails with the slot returned a cycle late (287 cycles),
       the FIFO cut to 4 entries or 4 credits a stream
       (``check-speed-units-fault``)
   * - DR-27
     - medium
     - The outline goals did not follow from one another. A lane of
       8,100 um2 and a grid of 18,500 um2 both passed release 1.0's ceilings
       (8,200 and 18,800), but stack to a top of 193.4 x 333.7 um
       (64,540 um2, 1.73:1), over 64,000 um2 and 1.7; no pair-gap setting
       passes both.
     - Lane at most 8,000 um2 and grid at most 18,000 um2, which stack to
       63,500 um2 at 1.70:1 at release 1.3's widths; the top keeps
       64,000 um2. The speed levels are sized at 56% from their own cells
       with release 1.3's 25.5 um pair gaps.
     - ``die_area_um2`` of the six speed runs, the aspect-ratio, channel and
       utilization figures of ``checks/figures`` (run 36: 7,673.8, 16,766.8
       and 60,529.4 um2, 1.62:1, channels of 9.86 to 9.92 um)
   * - DR-28
     - medium
     - The grid's own run times the update ports with a minimum input delay
       of zero from the mean clock arrival of its registers, most of them
       FIFO entries, so about half the entries see a launch earlier than any
       real one; clocking the entries earlier moves the reference with them
       (run 28). Release 1.3 already spent 8.13% and 8.45% of cell area on
       hold buffers before its ECO, above 8%.
     - The speed grid's minimum input delay on ``upd_valid``, ``upd_cell``
       and ``upd_data`` is 15 ps, below the 26.4 ps measured flat from the
       lanes' output registers at FF (``speed/upd_launch.py``), and its
       sign-off configuration takes the same minimum budget. The grid's hold
       repair uses the delay cells, the lane's does not (run 35), and the
       port pads were timed again at 833 ps (run 33).
     - Hold ends before repair and hold-buffer share per level (runs 33 and
       34; 6.68%, 7.22% and 4.21% in run 36); flat hold across every pin at
       FF and SS with joined wires (+6.4 and +18.2 ps, run 36); cells
       changed by each ``_speed_eco`` run (1.97%, 2.10% and 1.60%)
   * - DR-29
     - low
     - The figures left inside the top's ports omitted the setup
       uncertainty: 303, 403 and 606 ps, not 333, 433 and 666 ps. The
       coefficient copy's gate is enabled from ``s_axis_load_tvalid``, and a
       gate leaf is clocked ahead of its registers, which leaves little of
       the 303 ps.
     - Table corrected in the specification. The gate's leaf ran 190 ps
       ahead of its registers in the speed top, and its enable missed by
       42 ps on the global routes; a hold multiplexer with ``tvalid`` as
       select missed by 108 ps at placement. The copy's gate now opens on
       registers alone while a first beat is awaited (run 34). The egress
       gates on ``m_axis_bev_tready`` keep their enables, which the route
       stage closes.
     - The trial's list of gate enables (run 32); setup and gating checks of
       ``struma_bev_speed`` (run 36); the top unit test's edge counts for the new
       enable and its faults
   * - DR-30
     - medium
     - An output buffer that counts the beat leaving in the same cycle needs
       only seven entries, so an eighth is spare, and it puts
       ``m_axis_bev_tready`` behind the accept: the ``drain_accept``
       register, the expected beat number, the pointers and every entry's
       gate enable, none of which the plan named.
     - The buffer accepts while fewer than eight beats are held, whatever
       ``tready`` does, so eight entries are the fewest that keep the rate
       (over every ``tready`` pattern of 16 cycles, seven leave a gap in
       8,577 of 65,536 and eight in none). The entries' gates open on every
       accepted beat, because their enables through ``tready`` missed setup
       by 82 ps at global route (run 37).
     - The ``stall_beats`` and ``stall_period`` runs, which fail on the
       two-entry buffer (``check-speed-stall-fault``); setup and gating
       checks of ``struma_bev_speed`` (run 39); the top unit test's edge
       counts for each entry's gate and its faults
   * - DR-31
     - high
     - The 9 um east strip cannot hold the buffer near 56%. Nine scan
       flip-flops and an 8:1 read multiplexer a bit take about 69% of the
       strip before gates, buffers and taps, and the top's own cells come to
       about 77% of both strips.
     - An east strip of 16 um in release 1.4. At 9 um the placer spread
       1,672 of the buffer's cells into the channels beside the grid and the
       global route overflowed on 322 gcell edges (run 37). The die becomes
       200.39 x 312.93 um (62,709 um2, 1.56:1) with the east pins moved
       with their edge.
     - Global route of the speed top with no overflow; ``die_area_um2`` and
       the aspect-ratio and channel figures of ``struma_bev_speed``
       (run 39)
   * - DR-32
     - low
     - The Top section cited Drain for the 7-cycle resend, which the
       interface's Partition ports gives, and said that a stall of n cycles
       lengthens the drain by n, which holds at the port but not for
       ``ctl_drain_done``. The count of new flip-flops counted the skid
       register twice (3,078 more, not 3,600).
     - Texts corrected: the Top section cites the interface and states the
       delay of the tile's last beat at the port, and the release 1.4
       section gives the strip and the buffer's flip-flops. STATUS bit 2
       and TILES are tied to their edges in the register map.
     - The stall runs' drains of 256 + S cycles at the port

The following were recomputed and found sound: the beat and word layout, the
rotation arithmetic and cell index, one level of forwarding for two and three
consecutive hits, the bank loop (about 550 of 970 ps at SS in LVT), 384 load
beats, a tile period of about 648 cycles with the fixes, the pin counts per
edge, the channel tracks (about 215 load wires against 364 tracks), the split
of the IR drop, the 24 scan chains and the cell totals. For the eight-entry
buffer, a cycle model of the handshake kept every beat once and in order,
``drain_accept`` for taken beats only and ``tlast`` with its entry under
single, clustered and long stalls and stalls across a tile's first and last
beats; 100 and 115 stall cycles a tile lengthened the drain by at most 98 and
112 cycles, within the 117 that the tile period leaves; the entries need no
reset; and the added power is under 2 mW at TT.
