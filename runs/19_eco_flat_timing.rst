Flat timing of the ECO revision
===============================

Until this run only the base revision was timed flat, with the partitions'
netlists linked into the top and each read with its own parasitics. The ECO
revision is the one that the NPU takes once the aging qualification is
approved, with 10 ps of hold uncertainty and 100 ps of maximum transition,
and paths between the partitions had read 2 to 15 ps worse flat than through
the partitions' timing views (runs 15 and 17).

Change
------

``checks/flat_timing`` now takes the revision (``--revision``) and reads that
revision's sign-off netlists and parasitics and its own constraints, and make
signoff runs it for all four revisions (``checks-base`` to
``checks-fix_eco``). The run also fails on a pin over the revision's
transition limit. ``checks/revisions.py`` holds which database, sign-off run
and constraints each revision takes for each level.

Run
---

``check-flat-timing-eco`` on the outputs of run 18 (the ECO's sign-off
netlists and parasitics of ``bev_lane_eco``, ``bev_grid_eco`` and
``struma_bev_eco``), at SS and FF in both modes, with the port references of
the top's own registers:

.. code-block:: text

   mode   corner  setup WNS (ps)  failing  hold WNS (ps)  failing  over slew limit
   func   FF               199.3        0            0.8        0                0
   func   SS                35.4        0           17.4        0                0
   shift  FF               977.2        0            0.8        0                0
   shift  SS               957.5        0           17.4        0                0
     func   FF  hold  worst      0.8 ps (u_grid>top), 0 failing
   PASS flat_timing

Every path across the partitions' pins meets setup and hold, so nothing was
changed in the ECO script, and the figures before and after are the same.
The thinnest crossing is the grid's drain output into the top's egress
register:

.. code-block:: text

   271.995  271.995   clock network delay (propagated)
    33.910  305.905 ^ u_grid/u_drain.drain_data[477]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    12.802  321.924 v hold11018/Y (HB1xp67_ASAP7_75t_R)
   308.378  308.378   clock network delay (propagated)
    10.000  318.378   clock uncertainty
     5.983  321.113   library hold time
             0.827   slack (MET)

Sign-off's run of the ECO top reads the same endpoint through the grid's
view at +23.9 ps, and the base reads +5.9 ps flat against +28.9 ps through
the view. The grid's views thus read about 23 ps more hold on its drain
outputs than the linked netlist. This is a weakness that stays open: the ECO
revision's real margin on these 512 paths is under 1 ps, and its cause in the
views was not traced.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Base, flat
     - ECO, flat
   * - setup WNS, func, SS
     - +36.1
     - +35.4
   * - hold WNS, FF
     - +5.5
     - +0.8
   * - hold WNS, SS
     - +19.0
     - +17.4
   * - hold across the partitions' pins, FF
     - +5.9
     - +0.8

The closing sign-off of all four revisions repeats this check in make
signoff (run 21).
