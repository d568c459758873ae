Partition sign-off checks on the routed layouts
===============================================

The routed partitions were judged with the sign-off command, limited to the
checks ``slack``, ``electrical``, ``placement``, ``routing`` and ``clocks``.
The first pass (r1) failed in both partitions:

.. code-block:: text

   bev_lane  FAIL  electrical   fail slew/func/SS: 115 pins over; worst u_pipe_gate.u_icg/SE 0.2201 ns (at most 0.14)
                                fail port_buffers: 4 ports meet logic with no buffer or pad between: load_last, load_valid, upd_credit[0], upd_credit[1]
   bev_grid  ERROR slack        [ERROR STA-1670] .../parasitics/SS.spef line 31748, syntax error

The slew misses were on the ``scan_en`` tree. The functional constraints hold
``scan_en`` at 0, and the design repair then leaves that net's slew alone.
``flow/clock_tree.tcl`` and ``flow/route.tcl`` now lift the case analysis
around ``repair_design`` and set it again after. The ports without a buffer
had lost them before the clock tree, and setup repair split such nets again
later (``upd_cell[27]`` and ``upd_cell[28]`` in the grid, r2). Each input
port of a partition now gets one buffer in ``7_cts``, and its net is kept
from repair. The SPEF error came from the names of the grid's macro clock
buffers, which kept the backslashes of the escaped instance names
(``clknet_macro_u_bank\_0\__u_rmw...``). The names are now built without
them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - placement
     - routing
     - electrical
     - slack
     - clocks
   * - r1
     - ``bev_lane``
     - pass
     - pass
     - fail (115 slews, 4 ports)
     - pass
     - not reached
   * - r1
     - ``bev_grid``
     - pass
     - not reached
     - error (SPEF)
     - error (SPEF)
     - error (SPEF)
   * - r2
     - ``bev_lane``
     - pass
     - pass
     - pass
     - pass, setup +46.0 ps, hold +6.1 ps
     - pass
   * - r2
     - ``bev_grid``
     - pass
     - pass
     - fail (2 ports)
     - pass
     - not reached
   * - r3
     - ``bev_grid``
     - pass
     - pass
     - pass, yet see below
     - pass, setup +3.3 ps, hold +8.6 ps
     - pass
   * - r3
     - ``bev_lane``
     - pass
     - pass
     - pass
     - pass, setup +46.9 ps, hold +6.2 ps
     - pass
   * - r4
     - ``bev_grid``
     - not run
     - not run
     - pass
     - not run
     - pass

The r3 run of ``bev_grid`` printed a pass for each of the five checks, yet
closed with ``SIGNOFF FAIL ... failed: electrical``. The r4 run of
``electrical`` and ``clocks`` on the same ``final.def`` (same SHA-256) passed
both. Both r3 runs are on the final layouts of the partitions as they stand.
The paths through the macros are estimates, because the macros' timing views
are typical only. Power, IR drop, DRC, LVS and the other checks were not run
here.
