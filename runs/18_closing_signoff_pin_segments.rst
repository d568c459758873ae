Closing sign-off with the partitions' supply pins in segments
=============================================================

Runs 14 and 16 left the top open in both revisions on its static IR drop
alone, 3.8% on VDD and 5.9% on VSS against 2.0%, and run 17 read the same.
Sign-off's analysis joins all of a partition's supply pin shapes into one
node that draws its whole current, at the midpoint of each shape. Each M6
strap of a partition was one shape across the whole partition, so the grid's
190 mA entered the top's mesh at the 19 midpoints in one column, while the
partition takes it from each strap at its own M5-to-M6 cuts every 5.4 um.

Change
------

Commit ``40a7a58``: after the power grid is drawn, each partition publishes
every M6 strap as pin segments, one around each of its own M5 straps of the
net, cut midway between them (``split_supply_pins`` in
``flow/power_partition.tcl``). The grid's 19 straps of each rail became 627
segments, and the lane's 18 became 270 (VDD) and 288 (VSS). The metal is the
same: the partitions' ``final.def`` files differ from run 17's only in their
``PINS`` sections, their timing views by 0.01 ps in a few table entries, and
the top's ``final.def`` came out byte for byte as in run 17. No top M7 strap
crosses a segment's inner end; this was read once from the top's DEF and the
partitions' LEFs by a script outside the repository, and is not a check of
the flow.

Before the run, the project's ``check-top-ir --whole-pins``, which feeds the
partitions as sign-off's analysis does, read 0.65% on VDD and 0.85% on VSS
on the new layout, against 4.05% and 5.91% with whole straps (run 13). The
two ``ir`` rows of ``signoff/pending`` were removed with the change, so the
run below could not pass them as open.

Run
---

One ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4
SIGNOFF_PARTITION_JOBS=8 LAYOUT_THREADS=4 LAYOUT_CPUS=0-13`` from a clean
checkout of commit ``40a7a58``, with an empty ``build/``: synthesis, the
layout of every level to GDS, the sign-off command on every level of the
base, the ECO revision and its sign-off, then every project check. It took
2 h 23 min and ended ``signoff: every level passed``.

.. code-block:: text

   SIGNOFF PASS bev_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_grid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS struma_bev: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bev_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_grid_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS struma_bev_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``record`` check is not applicable because ``--record`` wrote the
figures to ``runs/signoff.csv``; they came out equal to those already there.

Static IR drop, from each run's ``ir`` logs and report:

.. code-block:: text

   bev_lane        VDD over its 270 pin shapes on M6; VSS over its 288     0.30%
   bev_grid        VDD over its 627 pin shapes on M6; VSS over its 627     0.97%
   struma_bev      VDD at the 90 points of power.sources   Percentage drop  : 0.62 %
                   VSS at the 72 points of power.sources   Percentage drop  : 0.84 %
   struma_bev_eco  worse rail                                               0.84%

The partitions' own drop is the same as in run 14. The project's own check,
which draws each segment's share of the partition's current with no path
through the partition, read in the same run:

.. code-block:: text

   VDD   u_grid               7.61        1.09  top_ir_feed_u_grid_316 (115.50, 159.25)
   VSS   top                 10.26        1.47  clkbuf_12_4__f_clk (192.19, 167.40)
   PASS top_ir                (check-top-ir, and check-top-ir-eco alike)

Project checks
--------------

Every project check passed: equivalence of all three netlists, the
floorplan check, scan shift through 4, 4 and 24 chains, flat timing, the
figures of both revisions, the ECO room, the top's IR drop in both
revisions, the ECO's supply grid (no shape missing or added at any level),
the four-state reset check, the latency probe and the unit tests.

.. code-block:: text

   func   FF  hold  worst      5.9 ps (u_grid>top), 0 failing
   func   SS  setup worst     43.6 ps (top>u_lane1), 0 failing
   PASS flat_timing
   all        port registers core_clk func FF from mean (ps)     21.7   at most 50   pass
   all        clock-path slew func SS (ps)          89.2 at 25855 pins               pass
   all        SLVT share of 119932 cells (%)                      7.6   at most 32   pass
   struma_bev hold-buffer area, base (%)             4.36 (1799 buffers)
   struma_bev hold-buffer area (%)                   4.71 (1988 buffers)  at most 8 after the ECO  pass
   struma_bev cells added, resized or moved (%)      0.88 (189 + 2 + 1 of 21820)  at most 3  pass
   signoff: every level passed

After the run, ``make hand-off`` in the same build wrote the views of both
revisions (GDS, LEF with the pin segments, Liberty and SPEF at SS, TT and FF,
netlist and SDC per mode, 33 files a revision) and its own file check passed
on every level. The top's port reference points came out as in the
integration notes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bev_lane``
     - ``bev_grid``
     - ``struma_bev``
   * - Setup WNS at SS, base and ECO (ps)
     - +46.9, +46.9
     - +4.5, +4.1
     - +36.1, +35.4
   * - Hold at FF, base and ECO (ps)
     - +6.2, +4.0
     - +8.9, +6.2
     - +5.5, +4.4
   * - Static IR drop, worse rail
     - 0.30%
     - 0.97%
     - 0.84% (sign-off), 1.47% (own check)
   * - Power on the workload, TT (mW)
     - 16.0
     - 132.9
     - 206.0 with the partitions
   * - Placed cells, base
     - 14,669
     - 39,436
     - 21,820 of its own, 119,932 in all

The layouts, slacks, cells and power are those of run 17, since only the
partitions' pin shapes changed. This run decides the closing: every level
of both revisions gives SIGNOFF PASS from a clean checkout, and nothing is
left in ``signoff/pending``.
