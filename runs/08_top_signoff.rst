Top sign-off checks and the partition views
===========================================

The routed top was judged with the sign-off command, limited to
``slack``, ``electrical``, ``placement``, ``routing`` and ``clocks`` (r1).
Placement and routing passed. Slack and electrical failed on the clock pins of
the partitions:

.. code-block:: text

   fail slew/func/SS: 29 pins over; worst u_grid/clk 10.34 ns (at most 0.14), clkbuf_leaf_0_clk/Y 10.3 ns (at most 0.14)
   fail capacitance/func/SS: 5 pins over; worst clkbuf_leaf_0_clk/Y 3162 fF (at most 184.3), ...
   fail setup/func/SS: -3.8085 ns (at least 0), u_grid/ctl_conflict to u_counters.conflict_q$_SDFF_PP0_/D
   fail hold/func/SS: -4.2417 ns (at least 0), partition_reset_n[4]$_DFF_P_/QN to u_grid/rst_n

The sign-off configuration of the top names the partitions' placed views
(``build/<partition>/layout/<partition>_SS.lib`` and the rest). A placed
partition has no clock tree yet, so its ``clk`` pin carries every register
clock pin and its wire:

.. list-table::
   :header-rows: 1

   * - View
     - ``clk`` capacitance of ``bev_lane`` at SS (fF)
     - ``clk`` capacitance of ``bev_grid`` at SS (fF)
   * - placed
     - 769.95
     - 3,161.25
   * - routed (``routed/``)
     - 7.34
     - 2.82

The top itself is built against the routed views. To judge the layout
against the views it was made with, the routed views were copied over the
placed ones for one run (r2), and the placed views were put back, byte for
byte, right after it. With the routed views, ``slack`` passed (36 of 36) and
``electrical`` failed only on three output ports:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: s_axil_arready, s_axil_awready, s_axil_wready

``flow/route.tcl`` now gives each output port of the top that logic drives,
or that shares its net with other loads, a buffer of its own after the repair
on global routes. The sign-off configuration must name the routed views for
the top to pass with the files as they stand.

With buffers on 246 output ports the top has setup +18.2 ps (core) and
+140.8 ps (lite) at SS and hold +6.4 ps (core) and +12.3 ps (lite) at FF on extracted wires,
no overflow and no router marker. The worst transition in the clock network
is 91.3 ps at SS.

The next run (r3, routed views copied in and put back in the same way) passed
``slack`` and ``electrical`` and failed ``clocks`` on the early taps:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.067961 ns (at most 0.05), u_ingress.tile_coef[99]$_DFFE_PP_/CLK at 0.2751, mean 0.3431; 6 of 1819 port registers over

One level of the tree moved some load registers 68 ps ahead of the mean,
where a port register may stand 50 ps from it. ``flow/clock_tree.tcl`` now
takes back every tap whose registers lie more than 35 ps ahead of the mean of
the top's registers at SS, on placement estimates. Four of the 36 taps went
back. The top then routed with setup +54.2 ps (core) and +143.2 ps (lite) at
SS, hold +8.8 ps (core) and +12.4 ps (lite) at FF, and 7,346 hold buffers
(594 um2, 18.2% of the top's own cell area, against 10,102 and 24.3% before).
The worst transition in its clock network is 85.4 ps at SS.

The last run (r4, all five checks, routed views copied in and put back as
before) passed every one of them:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   figures: ... cell_area_um2=3260.6 ... setup_slack_ns=0.055514 hold_slack_ns=0.009338

The sign-off configuration of the top still names the placed views, so a run
with the files as they stand fails as r1 did. Power, IR drop, DRC, LVS and the
remaining checks were not run, and the hold buffers of the top (18.2% of its
cell area) stay far above the 8% that the ECO must meet.

Many of the top's hold buffers are more than the final layout needs. On
extracted wires the worst hold path at FF from the grid's drain outputs into
``u_egress`` meets hold by 56.1 ps, with three hold buffers (52 ps) on it, so
the estimates of those paths in ``7_cts`` were pessimistic by about that
much. Taking such buffers out by slack on the routed top, in a round of
repair and incremental routing, was not tried.
