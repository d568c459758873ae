Functional ECO of the lane (release 1.1)
========================================

Release 1.1 counts in DROPPED(s) only the valid pillars of sweep s whose
cell falls outside the tile. The change was made as a functional ECO on the
routed base lane of release 1.0, whose RTL and scripts stay as they are.

Patch
-----

The RTL change (``eco/fix/rtl.patch``) gives each pipe an ``outside`` output
from its sum stage (valid and not in the tile), exposes the reader's record of
a read in the sum stage, and moves ``ctl_dropped`` to count those. It adds no
flip-flop. The patched RTL was synthesized with the release 1.0 script into
11,710 cells against 11,711. Synthesis mapped much of the lane differently
(1,777 of its 2,959 registers have a data input of another structure,
though the same function), so register names are the only thing that the two
netlists share.

``eco/fix_patch.py`` copies the fan-in of ``ctl_dropped[0]`` and
``ctl_dropped[1]`` from the new netlist. Copied down to registers, the two
cones are 17 and 16 cells, because they hold the bounds compare of both
pipes. Stopping at every net whose fan-in has the same structure as a net of
the 1.0 netlist, whose driver still stands in the routed lane with the same
function, left 8 cells:

.. code-block:: text

   fix_patch: 2 registers changed: ctl_dropped[0] ctl_dropped[1]
   fix_patch: 8 cells to add, 16 nets of the routed database reused
   eco: 2 registers change, 11 cells in front of them
   eco: 8 cells added, 3 removed: _13212_ _13211_ _13210_
   eco: 27 nets to route
   count_changes: added, resized or moved: 8, 0.05% of the base (limit 0.5%)

The three removed gates were the old count's, which drove nothing once the
registers took their new cones. No cell moved, the new cells went into the
whitespace within 6 um of the cells they connect to, and 27 nets were routed
again. The proof of the ECO netlist against the patched RTL passed
(``equivalence-bev_lane_fix``), and the same proof on the 1.0 lane fails with
exit 1 (``check-fix-fault``), as does the patch script on an unknown register
and on the grid's netlist.

Failures on the way
-------------------

The first sign-off runs of the new configurations, from the working tree,
failed three ways, each fixed in the configuration:

* ``frozen`` with ``layers = ["M1"]`` on the lane: ``fail layer/M1: 30
  changes: _02157_ (VIA12 new at 14.445 38.799) ...``. The vias of rerouted
  signal nets land on M1, so no supply layer of the lane is free of signal
  wiring. The supply nets are compared by ``check-fix-grid`` instead (8,588
  VDD and 8,741 VSS shapes, none missing or added).
* ``design``: ``fail bench/runs: 16 runs (at most 12)``. The four DROPPED
  tests went into an extra bench of the same testbench (``[[extra_bench]]``),
  and the design's bench keeps its twelve runs.
* ``frozen`` on the fix top: ``frozen.start is the final layout itself``. The
  fix top's DEF is a copy of the base's, so it is now compared with the base
  top's netlist (ports, netlist, clock tree).

Result
------

.. code-block:: text

   SIGNOFF PASS bev_lane_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed
   PASS  goals        3 of 3 items passed
   changed_cells_pct=0.054537 setup_slack_ns=0.046915 hold_slack_ns=0.006245

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bev_lane``, base
     - ``bev_lane_fix``
   * - setup WNS at SS (ps)
     - +46.9
     - +46.9
   * - hold WNS at FF (ps)
     - +6.2
     - +6.2
   * - placed cells
     - 14,669
     - 14,674
   * - cells added, resized or moved
     -
     - 8 (0.05%)
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%

The flow's own timing after the ECO read +37.2 ps setup and +7.8 ps hold at
FF on its extraction, as on the base. The figures are those of the closing
run (run 21), which rebuilt the ECO from a clean checkout and gave the same
``final.def``, byte for byte, as the working tree.
