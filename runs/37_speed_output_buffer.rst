Speed top with the eight-entry output buffer
============================================

Release 1.4's two-entry output buffer kept the drain's data but not its
rate. With ``m_axis_bev_tready`` low for one cycle, the next beat found the
skid register full and was refused, although the output register moved in
that cycle, and the grid's resend loop then left 6 cycles without a beat at
the port. The stall tests written for it (``stall_beats`` and
``stall_period`` in the speed bench) fail on that buffer, on the speed RTL
with release 1.3's egress (``make check-speed-stall-fault``):

.. code-block:: text

   ERROR [stall_beats] cycle 755: tile 0 (conflict-free, 9 stalls): tvalid low with tready high at beat 3, the first gap of the drain
   ERROR [stall_beats] tile 0: drain of 256 beats with 9 stalled cycles took 293 cycles, expected 265
   [stall_period] steady tile period 937 cycles with 100 stalled cycles in each drain
   ERROR [stall_period] cycle 7896: tile period 937 cycles exceeds 660 with 100 stalled cycles a drain

The top now has an output register and seven entries behind it, and accepts
a beat while fewer than eight are held. Both runs pass on it, in the
testbench's own simulator runs and in the four-state simulator: drains of
265, 267 and 276 cycles for 9, 11 and 20 stalls, 356 cycles for 100, and a
tile period of 649 cycles with 100 single-cycle stalls a drain. The other
sixteen runs pass as before, and the workload still measures 649 cycles.

These layouts were made in a clone of the project, with the partitions laid
out and signed off from the same inputs as run 36 (``bev_lane_speed`` and
``bev_grid_speed`` SIGNOFF PASS with run 36's figures, +31.9 and +18.8 ps of
setup). Each trial changed the top alone.

Top in the 9 um east strip
--------------------------

The first buffer counted the beat leaving in the same cycle as room. The top
synthesized to 14,091 cells against 9,881 and placed with +73 ps, but its
global route overflowed:

.. code-block:: text

   Total          3533821        672008           19.02%             3 /  0 / 322
   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 144% near (126.5, 107.2) um.
   [INFO GRT-1286] Routing has little room in the area from (181.8, 107.7) to (193.4, 180.7) um: 1092 nets must cross its edge

Of the 299 gcells in the congestion report, 251 held three ``scan_en``
buffer nets that the router had pushed across the grid, where the top has no
track, and the other 48 lay in the channel between the grid and
``u_lane3``. The placement showed why. The buffer's 4,617 scan flip-flops,
its read multiplexer and gates fill about 70% of a 9 um strip, so the placer
put 1,672 of its cells into the channels north and south of the grid, where
the update wires and the loads of ``u_lane1`` and ``u_lane3`` run.

The east strip was widened to 16 um (``TOP_EAST_STRIP``), where the buffer
takes about 40%. The die becomes 200.394 x 312.93 um (62,709 um2, 1.56:1,
against 64,000 um2 and 1.5 to 1.7), the east pins move with their edge, and
the west strip, channels and partitions stay where they were.

Gate enables through tready
---------------------------

With the wider strip, and with the accept taken while fewer than eight
beats are held (the design review's DR-30), global route had no overflow,
but setup missed after the route stage's repair:

.. code-block:: text

   Startpoint: m_axis_bev_tready (input port clocked by core_clk)
   Endpoint: u_egress.g_entry[1].u_entry_gate.u_icg_copy4
   582.11  582.11   clock network delay (propagated)
   400.00  982.11 v input external delay
   ...
   411.04 1244.04   clock network delay (propagated)
   -43.78 1170.26   library setup time
           -81.95   slack (VIOLATED)

Each entry's gate was enabled by the push, which follows ``tready`` when the
entries are empty. With one gate copy for every 32 registers, 112 copies hang
on that enable, and their clock arrives 171 ps ahead of the mean arrival
that the port budget counts from. The entries' gates now open on every
accepted beat and the write pointer, and a beat counts as held only when it
is pushed, so ``tready`` reaches the output register's gate, the flags and
the pointers alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top trial
     - Global route
     - Setup after repair (ps)
     - Hold, flow (ps)
   * - 9 um strip, room counted with the leaving beat
     - 322 edges short, tightest 144%
     - not routed
     - not routed
   * - 16 um strip, entries' gates on push
     - no overflow, tightest 113%
     - -82.0 at global route
     - not routed
   * - 16 um strip, entries' gates on accept
     - no overflow, tightest 117%, 0.5% of the die over 100%
     - +27.1 at global route, +32.3 routed
     - +8.7 core, +9.1 lite

The flow's figures of the last trial are not sign-off figures. The closing
run (run 38) laid the top out again from a clean checkout with this RTL
and strip.
