Sign-off of struma_bev
======================

Whole sign-off run of the top on its routed layout with the partitions' routed
views, from commit ``00992d2`` (``signoff run signoff/struma_bev.toml
--record``, output in ``build/signoff/struma_bev/``). Both partitions had
passed their own whole runs on the same GDS and RTL (runs 10 and 11), so the
levels check passed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 24 s
   FAIL  structure    4 of 6 items passed, 26 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  crossings    4 of 4 items passed, 70 s
   PASS  rtl          6 of 6 items passed, 72 s
   PASS  grid         7 of 7 items passed, 261 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 599 s
   PASS  electrical   13 of 13 items passed, 600 s
   PASS  slack        36 of 36 items passed, 600 s
   PASS  corners      11 of 11 items passed, 600 s
   PASS  power        4 of 4 items passed, 602 s
   PASS  routing      6 of 6 items passed, 609 s
   PASS  bench        16 of 16 items passed, 875 s
   PASS  clocks       16 of 16 items passed, 987 s
   PASS  constrained  19 of 19 items passed, 987 s
   PASS  exceptions   3 of 3 items passed, 987 s
   PASS  sdc          23 of 23 items passed, 988 s
   FAIL  ir           0 of 2 items passed, 1025 s
   PASS  macros       11 of 11 items passed, 1036 s
   PASS  coverage     3 of 3 items passed, 1039 s
   PASS  gatesim      24 of 24 items passed, 1251 s
   PASS  mutants      2 of 2 items passed, 1759 s
           note: survivor 7 (all): rtl/bev_top_counters.sv:35: bit 20 of 'malformed + {31'd0, tile_malformed}' stuck at 0 in 'if (!reset_n) begin', in the logic of u_counters.malformed (Yosys's $mux, pin B, bit 20 of 32)
           note: survivor 24 (all): rtl/bev_top_counters.sv:50: u_counters.dropped[61] stuck at 0 (Yosys's $dff, pin Q, bit 29 of 32)
           note: survivor 97 (control): rtl/bev_lane_writer.sv:100: bit 0 of a constant inverted in 'clock_enable <= 1'b0;', in the logic of u_lane2.u_writer.clock_enable
   PASS  drc          3 of 3 items passed, 1816 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL struma_bev (not signed off): 27 passed; failed: structure, ir; not applicable: frozen, antenna, rebuilt, faults, record

Two checks failed:

* ``structure``: the AXI4-Lite responses are constant (every response is
  OKAY) and write data bits 31 to 18 with their strobe are never stored,
  both as the interface specifies. They are now listed under ``[[allow]]``
  with their reasons, and ``--only structure`` on the same layout passes. A
  whole run with that configuration has not been made yet.
* ``ir``: 11.5% on VDD and 10.5% on VSS against the top's 2.0% share, worst
  at the centre of ``u_grid``. The analysis lists each partition as one
  terminal in ``ir/VDD.voltage.csv``, so the grid's whole current (133 mW at
  TT, 118 mW of it in the register files, whose power is the typical-only
  Liberty figure plus the 1.8 mW each that the limits add) enters the top's
  mesh at a single point. The top's own cells still drop up to 2.8% from the
  feed points (19.3 mV at 0.7 V). The top's grid and the feed pattern need
  rework, and the item stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS, core and lite
     - +50.4 ps
   * - Hold slack, func, FF
     - +4.7 ps
   * - Die
     - 205.4 x 320.5 um
   * - Placed cells of the top's own (no fill or taps)
     - 24,366
   * - Power, workload, TT, with the partitions
     - 205.2 mW
   * - Clock skew and latency at SS, the top's registers
     - 66 ps, 420 ps
   * - Port-register skew
     - 33 ps

Paths into and out of the partitions are timed on their routed Liberty views,
and paths through the macros rest on typical-only views, so they are
estimates. DRC ran on the windows that the command draws.
