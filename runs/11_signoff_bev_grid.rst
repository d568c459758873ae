Sign-off of bev_grid
====================

Whole sign-off run of the grid partition on the routed layout, from commit
``7e10b11`` (``signoff run signoff/bev_grid.toml --record``, output in
``build/signoff/bev_grid/``). The grid is tested where it stands, through the
top's bench.

The first whole run failed only gate-level simulation: from the all-ones
start state every run stopped at cycle 1 with an output beat and no tile
expected, because the bench judged the output buffer before the reset had
acted. The bench now judges output beats from the cycle it counts the reset as
settled. The second run passed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  lvs          7 of 7 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  grid         7 of 7 items passed, 498 s
   PASS  macros       7 of 7 items passed, 584 s
   PASS  parasitics   3 of 3 items passed, 677 s
   PASS  electrical   13 of 13 items passed, 677 s
   PASS  slack        36 of 36 items passed, 678 s
   PASS  corners      11 of 11 items passed, 678 s
   PASS  rtl          6 of 6 items passed, 910 s
   PASS  crossings    2 of 2 items passed, 935 s
   PASS  bench        15 of 15 items passed, 1084 s
   PASS  routing      6 of 6 items passed, 1110 s
   PASS  power        3 of 3 items passed, 1224 s
   PASS  coverage     3 of 3 items passed, 1299 s
   PASS  ir           2 of 2 items passed, 1366 s
   PASS  exceptions   3 of 3 items passed, 1462 s
   PASS  constrained  19 of 19 items passed, 1462 s
   PASS  clocks       10 of 10 items passed, 1462 s
   PASS  sdc          22 of 22 items passed, 1463 s
   PASS  drc          3 of 3 items passed, 1520 s
   PASS  gatesim      24 of 24 items passed, 1524 s
   PASS  mutants      2 of 2 items passed, 1554 s
           note: survivor 1 (all): rtl/bev_grid_bank.sv:109: u_bank[4].u_rmw.stage_valid stuck at 1 in 'stage_valid && macro_of(stage_slot) == SELECT_BITS'(m)', in the logic of u_bank[4].u_rmw.u_macro[1].read_enable
           note: survivor 4 (all): rtl/regfile_128x64.sv:12: u_bank[0].u_rmw.u_macro[0].u_regfile.clk inverted at pin wclk of u_bank[7].u_rmw.u_macro[0].u_regfile.u_macro
           note: survivor 92 (control): rtl/bev_grid_drain.sv:162: 'sent_valid[i] <= 1'b0' inverted, in the logic of u_drain.sent_valid
           note: survivor 94 (control): rtl/bev_grid_bank.sv:109: u_bank[3].u_rmw.drain_read[0] stuck at 1 in '(stage_valid && macro_of(stage_slot) == SELECT_BITS'(m)) || drain_read[m]', in the logic of u_bank[3].u_rmw.u_macro[1].read_enable
           note: survivor 95 (control): rtl/bev_grid_drain.sv:145: u_drain.rewind stuck at 0 in '!rewind', in the logic of u_drain.phase1_valid
           note: survivor 107 (control): rtl/bev_grid_drain.sv:81: 'int'(beat) % (NUM_BANKS / 2) == bank / 2' stuck at 1, in the logic of u_bank[5].u_rmw.drain_read
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bev_grid: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +4.5 ps
   * - Hold slack, func, FF
     - +8.9 ps
   * - Utilization
     - 57.9%
   * - Placed cells (no fill or taps)
     - 39,436
   * - Power, workload, TT
     - 132.9 mW, of which 117.6 mW in the sixteen register files
   * - Static IR drop
     - 0.97% (limit 1.0%)
   * - Clock skew, latency at SS
     - 32 ps, 231 ps

The register files have typical views only, so their paths, their power and
the IR drop that rests on it are estimates. The IR drop is within 0.03 points
of the grid's share, so a macro power above the typical view's would break it.
The worst setup path runs from the ``upd_data`` input budget into the input
FIFOs. DRC ran on the windows that the command draws, and markers in rules that
stock blocks break too were not judged.
