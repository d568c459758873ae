Closing sign-off of the four revisions
======================================

Release 1.1 adds the revisions ``fix`` and ``fix_eco`` (run 20), and release
1.0.1 times the ECO revision flat and measures every figure of it (run 19).
``make signoff`` now signs off the ten runs of the four revisions side by
side, three at a time, each after the runs and ECO stages that it reads, and
then runs every project check for each revision.

Run
---

One ``make signoff SIGNOFF_ARGS=--record`` with the Makefile's defaults
(three sign-off runs side by side with 5 jobs each, three project checks side
by side) from a clean checkout of commit ``5403078``, with an empty
``build/``. It took 2 h 18 min on the machine's 15 cores, against 2 h 23 min
for the six runs of run 18 one after the other, and ended ``signoff: every
level passed``.

.. code-block:: text

   SIGNOFF PASS bev_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_grid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_lane_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS struma_bev: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bev_grid_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS struma_bev_fix: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bev_lane_fix_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS struma_bev_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS struma_bev_fix_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``--record`` wrote the figures of the four new runs to ``runs/signoff.csv``
(57 rows); those of the six release 1.0 runs came out equal to the rows
already there. The base and ECO layouts are byte for byte those of run 18,
and the fix lane's ``final.def`` is the one built in the working tree for
run 20.

Project checks
--------------

Every project check passed for each revision: equivalence of the three
synthesized netlists and of the functional ECO's netlist against the patched
RTL, the floorplan check, scan shift through 4, 4 and 24 chains, flat timing,
the figures, the top's IR drop, the ECO room, the supply nets of every ECO
against its start, the four-state reset check, the latency probe and the unit
tests, those of release 1.1 on the patched copy.

.. code-block:: text

   revision  flat hold at FF  across the pins  flat setup at SS  SLVT share          top IR, worse rail
   base      +5.5 ps          +5.9 ps          +36.1 ps          7.6% of 119,932     1.47%
   eco       +0.8 ps          +0.8 ps          +35.4 ps          7.6% of 120,236     1.47%
   fix       +5.5 ps          +5.9 ps          +36.1 ps          7.6% of 119,952     1.47%
   fix_eco   +0.8 ps          +0.8 ps          +35.4 ps          7.6% of 120,256     1.47%

   bev_lane   cells added, resized or moved (%)   0.05 (8 + 0 + 0 of 14669)    at most 0.5 of base  pass
   bev_lane   cells added, resized or moved (%)   0.25 (26 + 9 + 1 of 14674)   at most 3 of fix  pass
   struma_bev cells added, resized or moved (%)   0.88 (189 + 2 + 1 of 21820)  at most 3 of fix  pass
   compare_grid: VDD: 8588 shapes in the base, 8588 after the ECO, 0 missing, 0 added
   LATENCY conflict_free 11 cycles over 2048 updates
   LATENCY one_read_one_bank 18 cycles over 8 updates
   signoff: every level passed

The flat figures of fix equal those of base and those of fix_eco equal those
of eco, since the functional ECO changed no path across the lane's pins. The
ECO revisions' flat hold of +0.8 ps is the grid's drain outputs (run 19).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers
     - Placed cells
     - Cells changed
   * - ``bev_lane``, base / fix
     - +46.9 / +46.9
     - +6.2 / +6.2
     - 959 / 959
     - 14,669 / 14,674
     - / 8 added, 3 removed
   * - ``bev_lane``, ECO / fix_eco
     - +46.9 / +46.9
     - +4.0 / +4.0
     - 978 / 978
     - 14,695 / 14,700
     - 36 / 36
   * - ``bev_grid``, base / ECO
     - +4.5 / +4.1
     - +8.9 / +6.2
     - 3,267 / 3,269
     - 39,436 / 39,447
     - / 52
   * - ``struma_bev``, base / fix
     - +36.1 / +36.1
     - +5.5 / +5.5
     - 1,799 / 1,799
     - 21,820 / 21,820
     - / none
   * - ``struma_bev``, ECO / fix_eco
     - +35.4 / +35.4
     - +4.4 / +4.4
     - 1,988 / 1,988
     - 22,009 / 22,009
     - 192 / 192

The hold ECO of the fix lane made the same 26 additions, 9 resizes and one
move as that of the base lane, and the top's hold ECO with the fix_eco lane's
views the same 192 changes as with the ECO lane's.

Hand-off
--------

After the run, ``make hand-off`` in the same build wrote the views of the four
revisions in 3 min 30 s (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist
and SDC per mode, 33 files a revision), and its file check passed on every
level. Each manifest names commit ``5403078`` with one file changed in the
work tree, ``runs/signoff.csv``, which ``--record`` had written.

.. code-block:: text

   hand-off: fix: build/handoff/fix/MANIFEST.txt lists 33 files from 5403078f11fb, work tree not clean (1 files changed or untracked)
   hand-off: fix_eco: build/handoff/fix_eco/MANIFEST.txt lists 33 files from 5403078f11fb, work tree not clean (1 files changed or untracked)

Not checked in this run
-----------------------

The unit tests were extended after this run (buffer-write count in the lane,
macro read count and drain beat order in the grid, which catch eight mutants
that survive the partitions' sign-off benches). They pass on their own with
``make check-units`` and ``make check-fix-units``, but not within a whole
``make signoff``.
