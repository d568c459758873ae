Speed revision, first layout and the port-enabled gates
=======================================================

This record covers the first routed layout of every speed level: the
partitions with the update ports' budget and the delay cells of run 33, and
the top with the first RTL iteration, whose coefficient copy's gate then
missed its enable, the two fixes tried for that, and the second RTL
iteration that the top was routed with.

Partitions
----------

The lane and the grid keep area's RTL. Their sign-off runs at 833 ps passed
every check that judges the design; the first pair failed only ``record``,
because those runs were made without ``--record``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Die
     - Power at TT
     - Hold buffers
   * - ``bev_lane_speed``
     - +31.3 ps
     - +6.7 ps
     - 7,673.8 um2
     - 14.9 mW
     - 4.01%
   * - ``bev_grid_speed``
     - +18.8 ps
     - +10.2 ps
     - 16,767 um2
     - 82.5 mW
     - 7.22%

Both benches measure a tile period of 649 cycles, as release 1.3's. The
surviving mutants are area's: lane 24, 30, 91 and 95, grid 1, 92, 94, 95 and
108.

The top: gates enabled from ports
---------------------------------

With the first RTL iteration the top met 833 ps at placement with ideal
clocks (+42.3 ps), but after the tree and on the global routes it missed
setup by 42.4 ps, and the route stage stopped before the detailed route:

.. code-block:: text

   FAIL -43.6 s_axis_load_tvalid -> u_ingress.u_coef_gate.u_icg/ENA
   FAIL -39.5 s_axis_load_tvalid -> u_ingress.ready_q$_SDFFE_PP1P_/D
   FAIL -39.0 s_axis_load_tvalid -> u_ingress.u_coef_gate.u_icg_copy4/ENA
   FAIL -34.2 s_axis_load_tdata[250] -> u_ingress.in_data[250]$_DFF_P_/D
   FAIL  -6.7 m_axis_bev_tready -> u_egress.u_out_gate.u_icg_copy3/ENA

The coefficient copy's gate was enabled by the first handshake, from
``s_axis_load_tvalid``. Its clock pin came 348 ps after the clock source,
190 ps ahead of the port budgets' reference register at 538 ps, because the
272 registers that it clocks lie along the top's strips behind copies and
two buffer levels. The trial's 40 ps for the gate's lead was an estimate made
with ideal clocks; the tree made it 190 ps, and the 303 ps left inside the
load port could not hold it.

The first fix tried returned the copy to a hold multiplexer with
``s_axis_load_tvalid`` as its select, timed at the registers. At placement
that missed by 107.7 ps over all 272 registers (1,100 cells more), because
one port then drives 272 selects spread over the top. The second fix, kept,
opens the copy's gate on registers alone, ``ready_q & tile_first``, while the
first beat of a tile is awaited, and lets the copy follow the committed set
in those cycles. It holds the set of the first beat's edge, as before, and
the lanes take it at the scatter's start, when ``tready`` is low. The
egress gates (``m_axis_bev_tready``) stayed as they were: their miss was
6.7 ps, within what the route stage repairs.

.. list-table::
   :header-rows: 1

   * - Top
     - Cells (synthesis)
     - Setup at placement
     - Setup after the tree
     - Setup on global routes
     - Routed, setup at SS
     - Routed, hold at FF
   * - first iteration
     - 9,862
     - +42.3 ps
     - -44.9 ps
     - -42.4 ps, stopped
     - not routed
     - not routed
   * - hold multiplexer
     - 10,739
     - -107.7 ps
     - not built
     - not built
     - not routed
     - not routed
   * - second iteration
     - 9,881
     - +72.7 ps
     - +26.5 ps
     - +8.6 ps
     - +22.0 ps
     - +5.7 ps

The top's figures are the flow's, on its own extraction, on the
partitions' views timed on their sign-off extraction. The bench passes its
16 items on the second iteration at 833 ps, and the unit tests count the
coefficient gate's edges against ``ready_q & tile_first`` and fail on each of
its faults (``check-speed-units-fault``).

The top's sign-off run on this layout (every check but ``levels`` and
``record``, since the lane was laid out again meanwhile) failed ``sdc`` on
the scan ports in functional mode: a maximum delay of 0 is not a budget.
They now keep a nominal 100 ps in functional mode, for which the worst scan
path had 160 ps to spare at 0, and 500 ps in scan shift; the ``sdc`` check
then passed alone (23 of 23 items).
