Closing sign-off of release 1.4
===============================

``make signoff RELEASE=1.4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8
SIGNOFF_PARTITION_JOBS=7`` ran from a clean checkout of commit ``75df92d``
in 3 h 0 min, while the rebuild of the earlier revisions described below
ran beside it at a lower priority. It built the base and area floorplans
whose pins the speed revision copies, the speed and speed_eco levels to GDS, ran their six
sign-off runs and the project checks of both revisions.

A first run of the same command from the same commit was cut off by a
shutdown of the machine while ``struma_bev_speed_eco`` was being signed off.
Its five finished runs had passed with the figures below, and this run was
started again from a new clean checkout, with nothing kept from the first.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bev_lane_speed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_grid_speed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_lane_speed_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_grid_speed_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS struma_bev_speed: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS struma_bev_speed_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Setup WNS at SS
     - Worst hold at FF
     - Worst hold at SS
     - Power (mW)
     - Die (um2)
     - Cells changed
   * - ``bev_lane``, speed
     - +31.9
     - +7.7
     - +20.9
     - 15.12
     - 7,673.8
     -
   * - ``bev_lane``, speed_eco
     - +32.2
     - +5.9
     - +19.1
     - 15.13
     - 7,673.8
     - 254 added, 8 resized, 5 moved (1.97%)
   * - ``bev_grid``, speed
     - +18.8
     - +10.2
     - +12.0
     - 82.52
     - 16,766.8
     -
   * - ``bev_grid``, speed_eco
     - +19.1
     - +5.7
     - +7.3
     - 82.56
     - 16,766.8
     - 231 added, 294 resized, 140 moved (2.10%)
   * - ``struma_bev``, speed
     - +17.2
     - +6.4
     - +15.8
     - 152.59
     - 60,529.4
     -
   * - ``struma_bev``, speed_eco
     - +10.2
     - +6.0
     - +10.8
     - 152.69
     - 60,529.4
     - 303 added, 11 resized, 7 moved (1.60%)

Hold is with each revision's own uncertainty (5 ps in speed, 10 ps in
speed_eco), and setup at 833 ps with 30 ps of uncertainty. Every bench
measures a tile period of 649 cycles at 833 ps. Against release 1.3 (run
31) the top is 60,529 um2 in place of 60,321 um2 (193.428 x 312.93 um,
1.62:1), the lane 7,673.8 in place of 7,630.3 um2 and the grid the same
16,766.8 um2, against the goals of 64,000, 8,000 and 18,000 um2. Power rises
from 134.7 to 152.6 mW at the top (at most 165), 74.1 to 82.5 mW in the grid
(at most 90) and 13.3 to 15.1 mW in a lane. Over the workload's tile of
540.6 ns that is 82.5 nJ in place of 87.4 nJ at 1.0 GHz, since the macros'
fixed power is drawn for a shorter time. Power rests on the
macros' typical-only Liberty and is an estimate.

Release 1.3's area revision (run 31, at 1.0 GHz) against speed (this run,
at 833 ps), level by level before the ECO. Cells are those that synthesis
gives a level, cell area is that of its standard cells, and the top's power
includes its partitions:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, area / speed
     - Cell area (um2)
     - Power (mW)
     - Hold buffers
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``bev_lane``
     - 9,060 / 9,394
     - 2,162.4 / 2,210.4
     - 13.26 / 15.12
     - 8.13% / 6.68%
     - +46.3 / +31.9
     - +8.1 / +7.7
   * - ``bev_grid``
     - 20,170 / 19,891
     - 5,147.6 / 5,108.2
     - 74.13 / 82.52
     - 8.45% / 7.22%
     - +12.0 / +18.8
     - +9.5 / +10.2
   * - ``struma_bev``
     - 9,757 / 9,881
     - 2,709.4 / 2,766.5
     - 134.70 / 152.59
     - 4.10% / 4.21%
     - +47.5 / +17.2
     - +4.0 / +6.4

The grid's hold buffers fall although its clock is faster, because its
update ports now take a 15 ps minimum input delay from the lanes' real
launch and its hold repair uses the delay cells (run 33). The lane's share
also falls, from 8.13% to 6.68%, which this run does not explain. The top's
worst setup path runs from the load port into the ingress
(``s_axis_load_tvalid`` to ``u_ingress.tile_first``, +17.2 ps), because the
port's external 500 ps stays in ns and leaves 303 ps inside at 833 ps.

Project checks
--------------

Every project check of both revisions passed. The three speed netlists are
equivalent to the speed RTL, the scan shift passes through 4, 4 and 24
chains in both revisions, and the floorplan check passes on the speed
placements (utilization 56.3% and 56.0%, chains of 740 flops in a lane and
1,876 to 1,877 in the grid). Flat timing with the wires across the pins
joined gives:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
     - Hold at SS
     - Hold across the pins, FF and SS
   * - speed
     - +17.2
     - +6.4
     - +15.8
     - +6.4 and +18.2
   * - speed_eco
     - +10.2
     - +5.7
     - +10.8
     - +6.0 and +28.0

The worst hold across the pins in both is a drain output of the grid into
the egress register (``u_grid/u_drain.drain_data`` to
``u_egress.drain_data_q``). The figures:

.. code-block:: text

   struma_bev aspect ratio (height / width)              1.62        1.5 to 1.7  pass
   struma_bev channel u_lane2 to u_grid (um)             9.86        at most 10  pass
   all        SLVT share of 105953 cells (%)             11.5        at most 32  pass
   bev_lane   hold-buffer area (%)        6.68 (1785 buffers)  at most 8 before the ECO  pass
   bev_grid   hold-buffer area (%)        7.22 (5343 buffers)  at most 8 before the ECO  pass
   struma_bev hold-buffer area (%)        4.21 (1556 buffers)  at most 6 before the ECO  pass
   all        port registers core_clk func SS from mean (ps)  37.4  at most 41.7  pass
   all        clock-path slew func SS (ps)       69.8 at 29528 pins   constraints' -clock_path limit  pass
   bev_lane   hold-buffer area (%)        7.45 (2035 buffers)  at most 10 after the ECO  pass
   bev_grid   hold-buffer area (%)        7.56 (5559 buffers)  at most 10 after the ECO  pass
   struma_bev hold-buffer area (%)        4.81 (1859 buffers)   at most 8 after the ECO  pass
   bev_grid   cells added, resized or moved (%)  2.10 (231 + 294 + 140 of 31602)  at most 3 of speed  pass

The lines are shortened from the check's table. SLVT is 10.8%, 14.7% and
8.3% of the lane's, the grid's and the top's cells in speed, and 11.3% of
107,503 cells after the ECO, and the port registers lie within 37.7 ps of
their mean after it. The top's own IR check, with each partition's current
drawn along its pins, reads 0.83% on VDD and 1.17% on VSS in both
revisions, against 1.8%. The ECO room check passed at every level (the
grid has 279 nets over 100 ps before the ECO, against 948 changes allowed),
and the ECOs' supply grids match speed's shape for shape.
Power by component, the four-state reset check (no control output unknown
in 1,032 cycles), the latency probe (11 cycles without conflicts, 18 with
eight updates to one bank), the unit tests, their gate and rate faults
(every fault found), the survivors through the unit tests (every one caught
but grid 92, which is listed) and the top stacking test passed.

Hand-off
--------

``make hand-off-speed hand-off-speed_eco`` in the same build wrote 33 files
for each revision and checked them; the manifests name commit ``75df92d``
and one changed file in the work tree, ``runs/signoff.csv``, which
``--record`` writes. The timing views and SDC are at 833 ps. ``make
speed-images`` made ``doc/images/routed_top_speed.png`` and
``doc/images/grid_congestion_speed.png``.

The grid at global route
------------------------

``make speed-grid-route`` in the same build routed the placed grid globally
before its clock tree, as the judgement before the top asks. The route
stage's own global route after the tree gives the second row, and its
congestion map is the committed picture:

.. list-table::
   :header-rows: 1

   * - Grid, global route
     - Overflow at the end
     - Usage, M2 to M6
     - Tightest area
     - Die above 100%
   * - placed, before the tree
     - 0
     - 24.0%
     - 119% at (119.7, 29.6) um
     - 2.7%
   * - after the tree, in the route stage
     - 0
     - 25.1%
     - 121% at (78.7, 26.2) um
     - 4.6%

The crowded band is the crossbar between the two rows of register files,
where the eight update streams turn towards their banks. Detailed routing
ended with no router marker and sign-off's DRC found no violation.

Releases 1.0 to 1.3
-------------------

Beside the closing run, the layouts of the earlier revisions were built in
two clean checkouts, one of commit ``4a22684`` (release 1.3's closing run 31)
and one of ``75df92d``, with the same settings, and their files compared:
the synthesized netlists, every stage's DEF, database and netlist, the GDS,
LEF, Liberty, SDC and SPEF files of the base, fix, lp and area levels,
partitions and tops, and the hold and transition ECOs of the lp and area
partitions. All 945 files came out byte for byte the same, among them the final GDS of
all 22 layouts of those revisions (the base, eco, lp, lp_eco, area and
area_eco lane, grid and top, the fix lane and top and the fix_eco lane and
top). The layouts that read sign-off's parasitics
(the routed views and the ECOs) read one set of parasitics, written by
``signoff run --only parasitics`` in the ``75df92d`` checkout, since the
extraction of a layout that is the same byte for byte is not what the
comparison tests. The sign-off runs of releases 1.0 to 1.3 were not run
again.

Not run
-------

The sign-off runs and project checks of releases 1.0 to 1.3 were not run
again, and their hand-off views were not rebuilt. The 28 runs of all ten
revisions were not run in one command.
