Closing sign-off of release 1.2
===============================

Release 1.2 adds the revisions ``lp`` and ``lp_eco`` (run 25), with every
macro port's clock gated by its own access. ``make signoff RELEASE=1.2``
builds them from a clean checkout, signs off their six levels side by side in
the order that their inputs allow, and runs their project checks.

Run
---

One ``make signoff RELEASE=1.2 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8
SIGNOFF_PARTITION_JOBS=7`` from a clean checkout of commit ``bab022e``, with
an empty ``build/``. It took 1 h 50 min on the machine's 15 cores and ended
``signoff: every level passed``.

.. code-block:: text

   SIGNOFF PASS bev_grid_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_grid_lp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_lane_lp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS struma_bev_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS struma_bev_lp_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

A first start from commit ``baf7580`` was stopped after the partitions' lp
runs, which failed their frozen check alone:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/bev_grid/layout/final.def

The lp configurations held the pins and outline against the base's routed
layout, which ``RELEASE=1.2`` does not build. They now hold them against the
base floorplan, which it builds for the pins (commit ``bab022e``). The lp
layouts of the two starts are the same byte for byte, and the same as those
of the working tree that run 25 judged.

``--record`` wrote the figures of the six new runs to ``runs/signoff.csv``.

Power by component
------------------

Power in mW at TT on the testbench's whole workload run, from the sign-off
runs' figures and instance lists (``checks/power``). The top's figures hold its
partitions, each copy counted with its own run's power, as sign-off counts
them. Release 1.1 is run 21 (run 22).

.. list-table::
   :header-rows: 1

   * - Level, component
     - Release 1.1
     - lp
     - lp_eco
     - lp, internal / switching / leakage
   * - ``bev_lane``, macros
     - 10.67
     - 9.29
     - 9.29
     - 4.02 / 0.01 / 0.26
   * - ``bev_lane``, clock tree
     - 1.00
     - 1.00
     - 1.00
     - 0.24 / 0.76 / 0.00
   * - ``bev_lane``, registers
     - 3.15
     - 3.15
     - 3.15
     - 3.00 / 0.14 / 0.01
   * - ``bev_lane``, logic
     - 1.21
     - 1.28
     - 1.29
     - 0.52 / 0.75 / 0.01
   * - ``bev_lane``, total
     - 16.03
     - 14.73
     - 14.73
     -
   * - ``bev_grid``, macros
     - 117.60
     - 64.40
     - 64.40
     - 32.97 / 0.57 / 2.06
   * - ``bev_grid``, clock tree
     - 3.17
     - 2.94
     - 2.94
     - 0.64 / 2.30 / 0.00
   * - ``bev_grid``, registers
     - 8.36
     - 8.32
     - 8.32
     - 8.01 / 0.28 / 0.03
   * - ``bev_grid``, logic
     - 3.73
     - 3.84
     - 3.85
     - 1.29 / 2.52 / 0.03
   * - ``bev_grid``, total
     - 132.85
     - 79.51
     - 79.51
     -
   * - ``struma_bev`` with its partitions, macros
     - 160.27
     - 101.56
     - 101.56
     - 49.05 / 0.61 / 3.09
   * - ``struma_bev`` with its partitions, clock tree
     - 10.35
     - 10.02
     - 10.02
     - 3.18 / 6.83 / 0.00
   * - ``struma_bev`` with its partitions, registers
     - 24.38
     - 24.35
     - 24.35
     - 23.20 / 1.06 / 0.09
   * - ``struma_bev`` with its partitions, logic
     - 11.00
     - 11.35
     - 11.37
     - 4.19 / 7.03 / 0.13
   * - ``struma_bev`` with its partitions, total
     - 205.99
     - 147.28
     - 147.30
     -

The macros' clock pins draw 48.9 mW in place of 107.6 mW: every edge now
falls on a cycle with an access, 5,259 edges a register-file pin over the run
against 13,765 before. The rest of the macros' power (their constants of
48.8 mW, leakage and data pins) and the logic are unchanged within 1 mW. The
grid falls from 132.9 to 79.5 mW, within 0.5 mW of the 80 mW expected from
the access counts, and the top from 206.0 to 147.3 mW, against 149 mW
expected. The ECO adds a few hold buffers and changes the power by less than
0.1 mW at any level.

The workload checks ten tiles. Its energy at the top falls from 1,417.8 nJ
to 1,013.7 nJ, 141.8 to 101.4 nJ a tile.

Before and after the ECO
------------------------

Slack in ps from the sign-off runs, each with its revision's own hold
uncertainty (5 ps in lp, 10 ps in lp_eco).

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Setup WNS at SS
     - Worst hold at FF
     - Worst hold at SS
     - Power (mW)
     - Cells changed
   * - ``bev_lane``, lp
     - +35.0
     - +6.1
     - +17.7
     - 14.73
     -
   * - ``bev_lane``, lp_eco
     - +34.5
     - +6.0
     - +16.5
     - 14.73
     - 29 added, 11 resized, 5 moved (0.29%)
   * - ``bev_grid``, lp
     - +9.8
     - +6.9
     - +14.3
     - 79.51
     -
   * - ``bev_grid``, lp_eco
     - +9.3
     - +5.7
     - +15.5
     - 79.51
     - 58 added, 136 resized, 4 moved (0.50%)
   * - ``struma_bev``, lp
     - +37.9
     - +6.6
     - +20.9
     - 147.28
     -
   * - ``struma_bev``, lp_eco
     - +37.1
     - +6.0
     - +15.9
     - 147.30
     - 189 added, 83 resized, 1 moved (1.26%)

Project checks
--------------

Every project check of both revisions passed: the equivalence of the three
lp netlists with the lp RTL, the floorplan check of the lp placements, scan
shift through 4, 4 and 24 chains with every gate open in shift, flat timing
with the wires across the partitions' pins joined, the figures, the top's IR
drop without the path through the partitions, the ECO room on lp, the supply
grid of each lp_eco level against lp, the unit tests with the macro clock
counts, the four-state reset check, the latency probe and the power by
component.

.. code-block:: text

   revision  flat hold at FF across the pins  flat hold at SS  SLVT share         hold buffers (lane, grid, top)
   lp        +22.5 ps                          +47.6 ps         8.3% of 122,818    4.42%, 5.15%, 4.30%
   lp_eco    +21.0 ps                          +47.3 ps         8.4% of 123,181    4.51%, 5.20%, 4.66%

   bev_lane   cells added, resized or moved   40 (0.26% of lp)
   bev_grid   cells added, resized or moved   194 (0.49% of lp)
   struma_bev cells added, resized or moved   273 (1.26% of lp: 189 added, 83 resized, 1 moved)

``make hand-off-lp hand-off-lp_eco`` in the same build wrote and checked the
views of both revisions, 33 files each. Their manifests name commit
``bab022e`` with one file changed in the work tree, ``runs/signoff.csv``,
which ``--record`` had written.

Not checked
-----------

The power rests on the macros' typical-only Liberty and the configuration's
constants, so every power and IR figure is an estimate, and the activity
comes from a simulation without cell delays. The release 1.0 and 1.1 revisions
were not signed off again here: they rebuild byte for byte from this commit
(their layouts were compared with run 21's), and their flat timing and figures
were measured again on run 21's outputs with the corrected flat check (run 23).
