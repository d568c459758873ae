Top clock trees, port buffers and hold
======================================

Runs ``final-struma_bev`` on the placed top with the partitions' routed
views. Four versions decided the present flow.

Core and lite trees
-------------------

The tree builder balanced the core tree against the partitions' insertion
delay (the ``clk`` pin of ``u_grid`` lies 92 to 110 ps after the root at SS,
and the grid's own tree adds about 240 ps). It built the lite tree on its own,
and the two came out 184 ps apart where their paths join:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency at SS, as built (ps)
     - Skew (ps)
   * - ``clk``
     - 121.3 to 370.1
     - 248.8
   * - ``axil_clk``
     - 196.3 to 201.4
     - 5.1

``flow/clock_tree.tcl`` now adds ``BUFx4`` cells at the root of the lite
tree until its mean arrival at SS comes within 10 ps of the 272 core registers
that its registers feed. Seven buffers took it from 203.0 to 377.2 ps against
371.3 ps in the final version.

Load registers on an early tap
------------------------------

The 789 registers behind the load inputs were moved to copies of their leaf
buffers, driven one level higher in the tree. Before hold repair the load
inputs still missed hold at FF, because the copies stand where the leaves
stood and drive their registers over long wires. Trial runs, with a copy of
the script, moved the taps one to four levels up (placement estimates, before
hold repair):

.. list-table::
   :header-rows: 1

   * - Levels up
     - Worst hold from a load input (ps)
     - Load-input ends under 10 ps, their sum (ps)
     - Ends under 10 ps behind the load registers, their sum (ps)
   * - 1
     - -53.1
     - 471, -21,964
     - 226, -2,887
   * - 2
     - -51.7
     - 475, -22,895
     - 382, -2,652
   * - 3
     - -212.5
     - 512, -105,184
     - 88, -2,648
   * - 4
     - -213.3
     - 512, -105,558
     - 98, -3,155

Three and four levels up, the wire from the higher net to the taps made them
later. One level up stayed. In the ``7_cts`` database of that run the register
``u_ingress.in_data[44]`` is clocked 33 ps after the reference register of
the port budgets at FF (242.4 against 209.2 ps), so the early tap does not yet
do what it is meant to do. Its path to ``g_slice[0].slice_q[44]`` meets hold
by 10.1 ps with one inverter, so a tap that is earlier by the 53 ps that the
inputs lack would move the miss to that stage.

Port buffers
------------

Buffering every input port in ``7_cts`` and holding those nets, as in the
partitions, broke setup on the global routes at the enable tree of
``s_axis_load_tvalid``:

.. list-table::
   :header-rows: 1

   * - Version
     - Setup WNS at SS, global routes (ps)
     - TNS (ps)
     - Result
   * - no port buffers
     - +44.5
     - 0
     - routed, +56.2 on extracted wires
   * - all input ports buffered and held in ``7_cts``
     - -74.0
     - -6,060
     - stopped before the detailed route
   * - buffered in ``7_cts``, held after repair on global routes
     - -44.7
     - -680
     - stopped before the detailed route
   * - buffered after repair on global routes, buffer-only ports left
     - +10.7
     - 0
     - routed, +23.0 on extracted wires

The last version is the flow. The port buffer itself took 17 ps, and a held
port net kept repair from splitting the 800-register enable at the port.

Hold buffers
------------

The top of that run carried 10,101 hold buffers, 850 um2 or 24.3% of its own
cell area (3,498 um2), against a target of at most 8% after the ECO. Repair on
the global routes added 5,598 of them, after 4,231 in ``7_cts``, because
hold at FF fell from +10 ps on placement estimates to -55 ps (1,668 ends,
-20.4 ns) on the global routes. The hold buffers end at ``u_egress``
(1,623 registers) and ``u_ingress`` (965) for the most part. The count fell
with the change of run ``08_top_signoff`` but is not resolved.

Results
-------

With the input ports buffered after the repair on global routes, the top had
setup +23.0 ps (core) and +170.7 ps (lite) at SS and hold +6.2 ps (core) and
+12.3 ps (lite) at FF, on extracted wires, with no overflow and no router
marker. The output ports were buffered in the next run (``08_top_signoff``).
The hold margin of 10 ps on the load paths holds on the global routes but not
after the repair on extracted wires, which keeps 6 ps.
