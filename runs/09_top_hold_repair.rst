Top hold repair on extracted wires, lane channel and load taps
==============================================================

Runs ``final-struma_bev`` with the partitions' routed views. The partitions
were rebuilt alongside each run and came out byte for byte as in run
``06_partition_signoff``, so every figure below is of the top alone.

Lane channel
------------

The east lanes stood on a grid position rounded down from the grid's east
edge, which left 10.02 um between the two lanes of each row. They now stand one
channel east of the west lanes, rounded down to the 0.192 um partition grid,
and the floorplan stops if any channel between partitions exceeds 10 um. The
floorplan stage reports:

.. code-block:: text

   channels: 9.828 um between the lanes, 9.978 um south and 9.948 um north of the grid

Where the hold buffers came from
--------------------------------

Run ``08_top_signoff`` left 7,346 hold buffers in the top, 18.2% of its own
cell area. Each was traced to the registers and ports that it joins:

.. list-table::
   :header-rows: 1

   * - From, to
     - Hold buffers, run 08
   * - load inputs to ``u_ingress`` (``in_data``)
     - 2,478
   * - ``u_grid`` drain outputs to ``u_egress`` (``drain_data_q``)
     - 1,787
   * - ``u_egress`` to ``u_egress``
     - 1,300
   * - ``u_egress`` and ``m_axis_bev_tready`` to ``u_egress``
     - 755
   * - ``u_ingress`` to ``u_ingress``
     - 755

The same path was then timed at FF on each database of run 08. From
``u_grid/drain_data[100]`` to ``u_egress.drain_data_q[100]``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Capture clock at the register (ps)
     - Data out of ``u_grid`` (ps)
     - Hold buffers on the path
     - Slack (ps)
   * - ``7_cts``
     - placement estimate
     - 243.6
     - 229.4
     - 0
     - -19.6
   * - ``8_global_route``
     - global route estimate
     - 269.0
     - 232.3
     - 6
     - +35.6
   * - ``final``
     - extracted
     - 209.2
     - 220.6
     - 6
     - +82.0

The grid's pin hangs two cells below the root, so its arrival hardly moves
between estimates. The egress registers hang nine cells down,
behind the long trunk nets of the tree. The estimates make those nets slow
(``clkbuf_1_0__f_clk`` took 44.7 ps on placement estimates, 63.8 ps on global
routes and 37.2 ps extracted), so the capture clock came out 34 ps late at
placement and 60 ps late on global routes. On extracted wires the path meets
hold by 4 ps without a buffer and needed one for the 6 ps margin, and it
carried six. The load input ``s_axis_load_tdata[44]`` showed the same, with six
buffers and 35 ps of slack.

Changes
-------

#. The top repairs hold only on extracted wires (``flow/clock_tree.tcl`` and
   ``flow/route.tcl``), with the 6 ps margin of that repair. The partitions
   keep their hold repair in ``7_cts`` and on global routes.
#. The load registers' early taps did not clock them early. A tap was a copy
   of the leaf buffer left at the leaf's place, and it took 46 to 52 ps at FF
   to reach its registers, so ``in_data`` stood 10 to 23 ps after the port
   reference at FF. Each tap now stands at the centre of its registers. Only
   the 512 ``in_data`` registers move to taps, because ``tile_coef`` on taps
   took the setup path from ``s_axis_load_tvalid`` to -57.7 ps on global
   routes. The buffers behind the load inputs fell from 1,508, with hold
   repaired on extracted wires alone, to 1,009, but some taps still take
   45 ps (``clkbuf_load_5``).
#. The registers behind the load inputs get 30 ps of hold uncertainty, 25 ps
   more than the rest, for the repair on extracted wires (see Sign-off below).

Results
-------

The last column is the layout now in ``build/struma_bev/layout``. Figures are
on extracted wires, from the flow's own report. Cell area is the top's own
logic without fill and taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Hold on extracted wires only
     - And taps at their registers
     - And 30 ps on the load registers
   * - Setup WNS at SS, core and lite (ps)
     - +54.2, +143.2
     - +42.9, +114.8
     - +37.2, +114.0
     - +36.2, +110.7
   * - Hold at FF, core and lite (ps)
     - +8.8, +12.4
     - +7.0, +11.0
     - +10.0, +11.7
     - +10.3, +6.4
   * - Hold at SS, core (ps)
     - +19.3
     - +9.7
     - +8.6
     - +24.1
   * - Hold buffers
     - 7,346
     - 5,158
     - 5,077
     - 5,261
   * - Hold buffer area, share of the top's cell area
     - 594 um2, 18.2%
     - 425 um2, 13.5%
     - 400 um2, 12.8%
     - 446 um2, 14.1%
   * - Worst transition in the clock network at SS (ps)
     - 85.4
     - 113.9
     - 118.1
     - 121.4
   * - Channel between the lanes (um)
     - 10.02
     - 9.83
     - 9.83
     - 9.83

Global routing ends with no overflow. The incremental route after the repair
reported an overflow of 7 and rerouted those nets, and the detailed route has
no marker. The buffers left sit on these paths:

.. list-table::
   :header-rows: 1

   * - From, to
     - Hold buffers, taps at their registers
     - Hold buffers, kept layout
   * - ``u_ingress`` to ``u_ingress``
     - 1,441
     - 2,105
   * - load inputs to ``u_ingress``
     - 1,009
     - 1,352
   * - ``u_egress`` to ``m_axis_bev_tdata``
     - 1,275
     - 844
   * - ``u_lite`` to ``u_ingress``
     - 245
     - 443
   * - ``u_grid`` to ``u_egress``
     - 576
     - 150
   * - ``u_egress`` to ``u_egress``
     - 282
     - 128

Sign-off
--------

The sign-off command was run on the top with the checks ``slack``,
``electrical``, ``placement``, ``routing`` and ``clocks``, on the routed
views of the partitions. With taps at their registers (r09) it failed hold on
the load inputs:

.. code-block:: text

   fail hold/func/SS: -0.02249 ns (at least 0), s_axis_load_tdata[161] to u_ingress.in_data[161]$_DFF_P_/D; 29 of 9052 endpoints miss, by 0.1431 ns in all
   fail hold/func/FF: -0.005478 ns (at least 0), s_axis_load_tlast to u_ingress.in_last$_SDFF_PP0_/D; 17 of 9052 endpoints miss, by 0.02835 ns in all

The port budgets count from one register near the mean clock arrival. The
flow loads both corners and takes one register for both, while sign-off
times one corner at a time and takes the register nearest that corner's mean.
At SS it took ``u_ingress.in_data[54]`` on an early tap, at 363.9 ps, and
``in_data[161]`` stands 49 ps later on another tap, so its input missed hold
by 22 ps where the flow had left it 6 ps of margin. Run 08 passed only
because its estimates had put six buffers on such paths. The registers behind
the load inputs now get 30 ps of hold uncertainty in the repair on extracted
wires, and the next run (r09b) passed all five checks:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 16 s
   PASS  routing      6 of 6 items passed, 97 s
   PASS  electrical   13 of 13 items passed, 115 s
   PASS  slack        36 of 36 items passed, 115 s
   PASS  clocks       16 of 16 items passed, 245 s
   figures: ... cell_area_um2=3167.6 ... setup_slack_ns=0.050422 hold_slack_ns=0.004675

Attempts that were not kept
---------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Why it was dropped
   * - Taps fed from the highest net of their branch, stepped down while more
       than 35 ps ahead of the mean
     - 30 taps on the clock gate's output, registers at about 870 ps on
       estimates, setup -294.8 ps on global routes
     - The gate's output could not drive 30 taps
   * - ``BUFx16f`` taps at their registers
     - 1,752 buffers on the load inputs, 165.9 ps at ``clkbuf_load_6/A``
     - The larger input loaded the net above and made the taps late
   * - A second pass of the tree's slew repair after the taps
     - setup +23.0 (core), +66.7 (lite), 115.3 ps in the clock network
     - It rebalanced 154 clock cells and cost setup
   * - Clock routed on M4 to M7
     - setup -35.6 ps on global routes, stopped before the detailed route
     - Setup
   * - One delay buffer on the leaves of the output stream registers
     - 5,093 hold buffers, 12.8%
     - The buffers moved to the paths from ``drain_data_q`` and
       ``m_axis_bev_tready`` into the delayed registers

What is left
------------

The top's own hold buffers stay at 14.1% of its cell area, above the 8% that
the ECO must meet, and at 12.8% before the load registers were held to
sign-off's reference. The cause is the depth of the core tree. Its registers
are balanced against the partitions' insertion delay, so they sit about 380
to 450 ps after the root at SS. At FF, the branches whose delay is mostly
wire keep more of their delay than the branches of cells, and the 5% derates
add about 25 ps between the early and the late arrival on branches that share
only the root. On the layout with taps at their registers, at FF,
``m_axis_bev_tdata[100]`` is clocked at 209.4 ps against a late arrival of
278.6 ps at the port reference register, and ``in_data[138]`` at 193.3 ps
against 282.1 ps at ``slice_q[10]``, which it feeds. Every stage whose clock
steps by more than a clock-to-output delay less 18 ps takes a buffer for each
bit, and the ingress and egress pipelines are 512 bits wide. Setting the
latency of each ingress and egress stage apart, as the specification's Timing
budgets section asks for the load path, is the next step. One buffer a leaf
does not do it, because it moves the step to the stage before.

Five clock pins exceed the 100 ps that the trees must meet for the ECO, though
all stay within the 140 ps limit:

.. code-block:: text

   clkbuf_load_13/A                      100.00  121.36  -21.36 (VIOLATED)
   clkbuf_5_0__f_clk/A                   100.00  114.91  -14.91 (VIOLATED)
   clkbuf_load_8/A                       100.00  113.12  -13.12 (VIOLATED)
   clkbuf_load_7/A                       100.00  111.40  -11.40 (VIOLATED)
   clkbuf_3_3__f__04943_/A               100.00  100.93   -0.93 (VIOLATED)

``clkbuf_5_0__f_clk`` stands in the channel north of the grid, at the end of
a trunk net that runs 107 um to it from its driver in the west strip. The tree
builder made that net after the lanes moved, and it reads 78 ps on placement
estimates. The taps load the nets above them from the centre of their
registers. Neither is mended.

The top's paths through the partitions use their routed timing views, whose
SRAM and register file arcs are typical only, so those paths are estimates.
Power, IR drop, DRC, LVS and the other sign-off checks were not run on this
layout, nor was ``checks/figures``.
