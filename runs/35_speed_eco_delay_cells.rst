Speed revision, the ECO and the partitions' delay cells
=======================================================

The first hold and transition ECO of the speed partitions ran on the layouts
of run 34, in which both partitions' hold repair used the delay cells (run
33). The grid's ECO passed, the lane's did not:

.. code-block:: text

   bev_grid: added, resized or moved: 527, 1.67% of the base (limit 3%)
   bev_lane: added, resized or moved: 463, 3.55% of the base (limit 3%)
   FAIL count_changes

The lane's ECO log shows the cause. The base met the ECO's 10 ps of hold
uncertainty by 2.0 ps, but 196 nets were over the ECO's 100 ps transition,
each the output of a delay cell that the base's repair had put in for hold.
The ECO's slew repair swapped every one for a ``BUFx2`` (``hold3281``,
``HB1xp67`` to ``BUFx2``, and 195 more), which took their delay away, and the
hold repair then added 249 buffers:

.. code-block:: text

   eco: before, setup 31.5 ps, hold 2.0 ps
   eco: before, 196 slew, 0 capacitance violations
   [INFO RSZ-0039] Resized 196 instances.
   [INFO RSZ-0032] Inserted 249 hold buffers.

The delay cells halve the grid's hold buffers, which are over 8% of its
cell area without them, but the lane stays under 8% with buffers alone
(6.68%). ``PARTITION_HOLD_DELAY_CELLS`` therefore names the partitions that
use them, and the speed revision names the grid alone. The grid's layout came
out byte for byte the same. The lane's ECO, on the lane laid out again and on
a sign-off run of its parasitics and slack alone:

.. code-block:: text

   eco: before, setup 32.6 ps, hold 3.0 ps
   eco: before, 0 slew, 0 capacitance violations
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0032] Inserted 250 hold buffers.
   count_changes: added, resized or moved: 265, 1.95% of the base (limit 3%)

.. list-table::
   :header-rows: 1

   * - Lane
     - Hold buffers, base
     - Slew over 100 ps before the ECO
     - Cells changed by the ECO
   * - delay cells in hold repair
     - 4.01%
     - 196
     - 3.55%, over the limit
   * - buffers alone
     - 6.68%
     - 0
     - 1.95%

The grid's ECO was signed off (``bev_grid_speed_eco``, SIGNOFF PASS, 2.10% of
cells changed by sign-off's count, hold +5.7 ps with 10 ps of uncertainty).
The lane's ECO above was not signed off in this run; the closing sign-off
runs it on a full sign-off of the lane.
