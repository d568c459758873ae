Closing sign-off of release 1.3, repeated
=========================================

``make signoff RELEASE=1.3 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8
SIGNOFF_PARTITION_JOBS=7`` ran from a clean checkout of commit ``4a22684``
in 1 h 46 min and ended with ``signoff: every level passed``. It repeats run
30 with the floorplan check's corrected scan chain trace (commit
``45f0656``), which run 30 had not run whole. Nothing else that the run reads
changed between the two commits.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bev_grid_area: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_lane_area: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_grid_area_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_lane_area_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS struma_bev_area: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS struma_bev_area_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every figure of the six reports equals run 30's, except the time of the RTL
simulation, so ``--record`` left ``runs/signoff.csv`` unchanged and the
tables of run 30 stand for this run. Every DEF, GDS, netlist, LEF, Liberty,
SDC and SPEF file of the area build and of the hand-off views, 295 files,
is byte for byte run 30's, the SPEFs but their date line. The mutant draws
and verdicts of the three area benches are also the same.

Project checks
--------------

Every project check of both revisions passed. The floorplan check, which
failed in run 30, now traces every chain:

.. code-block:: text

   bev_grid: die 171.07 x 98.01 um
   utilization 56.0%
   chain scan_in[0] to scan_out[0]: 1876 flops on clk
   chain scan_in[1] to scan_out[1]: 1877 flops on clk
   chain scan_in[2] to scan_out[2]: 1877 flops on clk
   chain scan_in[3] to scan_out[3]: 1877 flops on clk
   PASS scan_chains
   6 passed, 0 failed

Flat timing with the wires across the partitions' pins joined read the same
as in run 30: hold across the pins +3.9 ps at FF and +16.8 ps at SS in area,
and +6.2 and +20.4 ps in area_eco, between the grid's drain outputs and the
egress registers.

Hand-off and pictures
---------------------

``make hand-off-area hand-off-area_eco`` in the same build wrote and checked
33 files for each revision in 2 min 12 s; the manifests name commit
``4a22684`` with a clean work tree. ``make area-images`` made both pictures
again, identical to the committed ones.

Survivors and earlier releases
------------------------------

``make check-area-survivors`` (commit ``f4e91e3``, not part of ``make
signoff``) writes each mutant that survived the area benches as an edit of a
copy of the area RTL and runs its unit test. It ran in the development build:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Unit test
   * - lane 24
     - clock of one FIFO entry gate inverted
     - caught by the scan shift edge count (31 edges in 32 cycles)
   * - lane 30
     - every beat taken as a feature beat
     - caught by the buffer write count
   * - lane 91
     - a port gate's reset term inverted
     - caught (outputs unknown after reset, edge count)
   * - lane 95, top 99
     - the writer's clock enable not cleared at a tile's end
     - caught by the writer clock check
   * - grid 1, 94
     - one register file read on every stage cycle or every cycle
     - caught by the macro read count
   * - grid 95
     - a rewind not cancelling phase 1
     - caught by the beat order check
   * - grid 108
     - bank 5 read on every drain beat
     - caught by the drain read count
   * - grid 92
     - the drain's sent flags reset to 1
     - not caught: the flags rewind the drain to beat 0 after reset, while it
       is already at beat 0 and idle
   * - top 8, 24
     - bit 20 of MALFORMED, bit 29 of DROPPED(1) stuck at 0
     - caught by the counter carry test

Before lane 24 moved to the caught list, the script failed on it as a listed
miss that its test caught. Lane 24's catch is weak: in functional mode the
entry still loads the pushed value, half a cycle early, and only the scan
shift count's window shows the gate's edges out of place.

Commit ``2b4046d`` changed the clock tree script that lp shares. The lp lane
and grid clock tree stages were run again with the current script and their
``7_cts.def`` came out byte for byte as before, so releases 1.0 to 1.2 still
rebuild from this checkout as run 29 showed for the other changed scripts.

Not run
-------

Releases 1.0 to 1.2 were not signed off again.
