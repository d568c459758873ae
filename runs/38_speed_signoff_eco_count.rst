Release 1.4 sign-off with the eight-entry buffer, and the top's ECO count
==========================================================================

``make signoff RELEASE=1.4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8
SIGNOFF_PARTITION_JOBS=7`` ran from a clean checkout of commit ``259dec2``,
the output buffer and east strip of run 37. Five of the six levels passed:

.. code-block:: text

   SIGNOFF PASS bev_lane_speed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_grid_speed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_lane_speed_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_grid_speed_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS struma_bev_speed: 30 passed; not applicable: antenna, rebuilt, faults, record

The partitions' figures are run 36's to the last digit (setup +31.9 and
+18.8 ps, hold +7.7 and +10.2 ps, 15.12 and 82.52 mW), since their inputs
are the same. The top passed with +27.2 ps of setup at SS, +5.4 ps of hold
at FF, 153.55 mW on the workload and a die of 62,709 um2. Its ECO was not
signed off, because it changed too many cells:

.. code-block:: text

   count_changes: 28900 cells in the base, 30578 after the ECO
   count_changes: added: 1678 (hold15080 hold15081 hold15082 ...)
   count_changes: added, resized or moved: 1741, 6.02% of the base (limit 3%)
   FAIL count_changes

The ECO repairs hold to 6 ps over its 10 ps of uncertainty, and found 1,693
ends below that on sign-off's parasitics. Timed again on the same database,
1,430 of them were pins of the buffer's entry registers, but only 21 were
data pins. The path from the drain input register into an entry holds
+0.4 ps or more at 10 ps of uncertainty. The rest were scan inputs. The
chains are stitched by distance, and the buffer's registers lie bit by bit
in nine registers behind eight clock gates, so nearly every hop of a chain
through the east strip went from one gate's leaf to another's, a hold path
with no logic and the skew of two gated branches. In the base these met
5 ps of uncertainty with a few picoseconds to spare, and at 10 ps most of
them needed a buffer.

The chains of the speed top are now stitched with a 30 um penalty on a step
to another clock net (``TOP_SCAN_CLOCK_PENALTY``), so that a chain stays on
one gate's registers where it can. Laid out again in the clone of run 37, the
top's ECO changed 323 cells, 1.13% of its base. The partitions and the
earlier revisions stitch as before. The project checks of this run were
stopped once the ECO had failed, and run 39 signs the top and its ECO off
again.

.. list-table::
   :header-rows: 1

   * - Top
     - Ends below the ECO's aim
     - Cells changed by the ECO
     - Setup at SS before the ECO
   * - chains by distance (this run)
     - 1,693
     - 1,741, 6.02%
     - +27.2 ps (sign-off)
   * - chains kept on one clock net
     - 370
     - 323, 1.13%
     - +7.1 ps (the ECO's own timing on sign-off's parasitics)

The chains change the placement, and with it the tree and the mean clock
arrival that the port budgets count from. The worst setup path became a load
input through its hold padding into ``u_ingress.in_data``, which left the
top with less setup than before, and the figure of run 39 stands for it.
