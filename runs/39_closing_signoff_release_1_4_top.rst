Closing sign-off of release 1.4's top with the eight-entry buffer
=================================================================

In run 38's build (a clean checkout, now at commit ``e73a24b``), the speed
top and its ECO were laid out again with the top's chains kept on one clock
net, then signed off, and every project check of both revisions ran with
``make signoff RELEASE=1.4`` limited to the checks (``SIGNOFF_RUNS=``). The
partitions' inputs are the same at ``259dec2`` and ``e73a24b``. Their scan
stitch ran again from the changed script and gave the same placement, so
their layouts and run 38's sign-off runs stand. The top's ECO was built on
the parasitics of a sign-off run limited to the extraction, and the whole
run's extraction then differed from it only in the SPEF's date line. The
ECO ran again on it and gave the same routed DEF, so its final files were
not rebuilt. The sequence took 1 h 38 min.

.. code-block:: text

   SIGNOFF PASS struma_bev_speed: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS struma_bev_speed_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: every level passed

.. list-table::
   :header-rows: 1

   * - ``struma_bev``
     - Setup at SS
     - Hold at FF
     - Hold at SS
     - Power (mW)
     - Hold buffers
     - Cells changed
   * - speed, run 36 (two-entry buffer)
     - +17.2
     - +6.4
     - +15.8
     - 152.59
     - 1,556, 4.21%
     -
   * - speed
     - +7.1
     - +3.5
     - +14.6
     - 154.37
     - 2,179, 3.66%
     -
   * - speed_eco
     - +6.1
     - +6.1
     - +12.0
     - 154.46
     - 2,499, 4.06%
     - 320 added, 3 resized (1.13%)

Hold is with each revision's own uncertainty, 5 ps in speed and 10 ps in
speed_eco. The top's worst hold in speed (+3.5 ps at FF) is a path from the
committed coefficients into the core-domain copy, and its worst setup
(+7.1 ps at SS) a load input through its hold padding into
``u_ingress.in_data``. The load inputs count from the mean clock arrival of
the top's registers, which is now set by the output buffer's registers in
the east strip (the reference register is ``u_egress.g_entry[5].data[255]``,
clocked at 618.9 ps at SS), and the ingress in the west strip is clocked
80 ps ahead of it.

The top synthesizes to 14,671 cells (9,881 before) and has 4,499 um2 of
cells (2,767 before) in a die of 200.394 x 312.93 um, 62,709 um2 at 1.56:1.
Every bench run measures a tile period of 649 cycles, and the stall runs
pass at every level that runs them. Mutants: 93.3% and 95.0%, as before; the
top's survivors are 8, 25 and 99, where 25 is the DROPPED(1) bit that area's
draw numbered 24.

Project checks
--------------

Every project check of both revisions passed. Lines from the figures and the
flat timing check:

.. code-block:: text

   struma_bev aspect ratio (height / width)              1.56        1.5 to 1.7  pass
   struma_bev hold-buffer area (%)        3.66 (2179 buffers)  at most 6 before the ECO  pass
   struma_bev hold-buffer area (%)        4.06 (2499 buffers)   at most 8 after the ECO  pass
   struma_bev cells added, resized or moved (%)  1.13 (320 + 3 + 0 of 28529)  at most 3 of speed  pass
   all        SLVT share of 114435 cells (%)             11.9        at most 32  pass
   all        port registers core_clk func SS from mean (ps)  33.1  at most 41.7  pass
   all        clock-path slew func SS (ps)       79.9 at 33294 pins   constraints' -clock_path limit  pass
     func   FF  lite to core setup    371.9 hold     3.5, core to lite setup    412.1 hold    13.3 ps: axil_clk may lead by 3.5 and lag by 13.3 ps
     func   FF/SS: axil_clk may lead clk by 3.5 ps and lag it by 13.3 ps

The lines are shortened from the checks' tables. Flat timing with the wires
across the pins joined gives +7.1 ps of setup at SS and +3.5 ps of hold at
FF in speed (+6.1 and +5.7 ps in speed_eco), and across the partitions' pins
+9.0 ps at FF and +14.9 ps at SS (+7.1 and +26.9 ps), the worst a drain
output of the grid into ``u_egress.drain_data_q``. In speed_eco ``axil_clk``
may lead ``clk`` by 6.2 ps and lag it by 8.3 ps. The top's own IR check
reads 0.73% on VDD and 1.00% on VSS (1.01% after the ECO) against 1.8%, and
sign-off's own 0.67%. The four-state reset check, the latency probe (11
cycles without conflicts, 18 and 126 with conflicts), the unit tests with
each entry gate's edges and their faults, the survivors through the unit
tests (every one caught but grid 92), the stall tests' fault run, scan shift
through 24 chains, equivalence of the three speed netlists, the ECO room and
grids and the top stacking test passed.

Hand-off and pictures
---------------------

``make hand-off-speed hand-off-speed_eco`` and ``make speed-images`` ran in
the same build afterwards; the routed top is the committed
``doc/images/routed_top_speed.png``.

Not run
-------

The partitions were not signed off again at ``e73a24b``, since their inputs
did not change (run 38 at ``259dec2``). No whole ``make signoff
RELEASE=1.4`` ran from a clean checkout of ``e73a24b``.
