Hold and transition ECO
=======================

The ECO revision of Struma-BEV holds every level to 10 ps of hold uncertainty
(5 ps in the base) and to a maximum transition of 100 ps on signal nets
(140 ps in the base), as margin for aging. It is a scripted stage on the
routed base of each level. RTL, macros, pins, power grid and clock tree stay
as they are, and the base is rebuilt by the layout stages unchanged, so the
ECO can be repeated on any new base.

A round reads the routed base with the parasitics that the base's sign-off
extracted, at SS and FF together. It removes the fill, opens an incremental
global route, repairs slew to 5% under the new limit and hold to 6 ps over
the new uncertainty, and legalizes the new and resized cells while every
other cell is locked. Hold repair buffers only the ends that miss its
margin, and the clock nets and the cells that drive them are kept from
every repair.
The wires of each net whose pins changed or moved are destroyed, the global
route is closed and the touched nets are routed in detail. The rows are then
filled again. The final stage, the GDS merge and the routed views of the
partitions are those of the base flow, run on the ECO's folder.

Constraints
-----------

Each level and mode has its own SDC in this folder (for example
``bev_lane_func.sdc``). It sources the base SDC of the same name and then
``aging.sdc``, which sets the hold uncertainty of every clock to 10 ps and
the maximum transition of the design to 100 ps. The base constraints hold
the clock paths to 100 ps already. The sign-off configurations of the ECO
name these files.

At the top, hold repair may use the delay cells (``HB1xp67`` to ``HB4xp67``),
as the base route stage does.

Running it
----------

You run the ECO through ``eco/eco.mk``, which the top Makefile includes.
The base's sign-off must have run on the same base first, since the ECO
reads its parasitics (``build/signoff/LEVEL/parasitics``). The stage stops if
the base's ``final.def`` is not the one that this run judged.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-bev_lane``, ``eco-bev_grid``
     - ``build/LEVEL/eco/final.odb``, ``final.def``, ``final.v``,
       ``final.gds``, ``final_SS.spef``, ``final_FF.spef``, ``final_TT.spef``,
       ``9_final_timing.rpt``, ``changes.json``, and the routed views
       ``routed/LEVEL.lef`` and ``routed/LEVEL_SS.lib``, ``_FF.lib``,
       ``_TT.lib``
   * - ``eco-struma_bev``
     - The same files of the top, built on the partitions' ECO views
   * - ``eco``
     - All three levels, partitions first
   * - ``signoff-eco``
     - The ECO of every level, then a whole sign-off run of each
       (``build/signoff/LEVEL_eco``)
   * - ``check-eco``
     - The supply-net comparison and the ECO figures
   * - ``check-eco-fault``
     - Each own check run on a broken copy, which it must report

The kit has one set of extraction rules, so the three SPEF files of a level
hold the final stage's one extraction. Each partition's routed views are
written in a session of their own for each corner, as in the base flow.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``ECO_ROOT``
     - ``build``
     - Folder that holds ``LEVEL/layout`` (the base) and gets ``LEVEL/eco``
   * - ``ECO_SIGNOFF``
     - ``build/signoff``
     - Folder of the base's sign-off runs, whose parasitics are read
   * - ``ECO_BUILD_BASE``
     - ``yes``
     - ``no`` takes the base as it stands, for a copy outside the build
   * - ``ECO_THREADS``, ``ECO_CPUS``
     - ``LAYOUT_THREADS``, ``LAYOUT_CPUS``
     - Thread count and cores of every layout session
   * - ``ECO_LIMIT_PCT``
     - 3
     - Share of the base's cells that the ECO may add, resize or move
   * - ``ECO_SIGNOFF_OUT``
     - ``build/signoff``
     - Folder of the ECO's sign-off runs, which the checks read

To work on a copy of the bases, lay it out like the build (``LEVEL/layout``
and ``signoff/LEVEL``) and give its root, for example
``make eco ECO_ROOT=build/copy ECO_SIGNOFF=build/copy/signoff ECO_BUILD_BASE=no``.
The sign-off configurations take the folders as variables, so a run on such
a copy reads ``-D eco=build/copy/bev_lane/eco -D base=build/copy/bev_lane/layout``,
and at the top also ``lane``, ``grid``, ``lane_run`` and ``grid_run``.

Limits
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Judged by
   * - Hold and setup slack at every corner and mode
     - At least 0, with 10 ps of hold uncertainty
     - Sign-off, ``slack``
   * - Slew on signal nets
     - At most 100 ps
     - Sign-off, ``electrical``
   * - Ports, pins, pin order, outline, logic and clock tree
     - Unchanged from the base
     - Sign-off, ``frozen``
   * - Supply nets (the top's M8 and M9 by ``frozen`` as well)
     - Unchanged from the base
     - ``checks/eco_grid/compare_grid.py``
   * - Cells added, resized or moved
     - At most 3% of the base's cells in each level
     - ``count_changes.py`` in the stage, and the figures check on the
       sign-off run's ``frozen`` figures
   * - Hold-buffer area
     - At most 10% of the cell area in a partition and 8% in the top
     - The figures check
   * - Slew at every clock pin
     - At most 100 ps at every corner and mode
     - The figures check, and sign-off's ``electrical`` through the base
       constraints' clock-path limit

``count_changes.py`` compares the components of the base's and the ECO's
``final.def``, without fill and taps, and fails the stage when the share is
over the limit. The clock tree is checked inside the round as well: the
round stops if a clock cell changed its cell, place or orientation, or a
clock net its pins.

Sign-off
--------

``signoff/bev_lane_eco.toml``, ``bev_grid_eco.toml`` and
``struma_bev_eco.toml`` repeat the base configurations with the ECO's files,
the ECO's SDCs and a ``[frozen]`` table against the base's ``final.def``. The
top's configuration takes the partitions' ECO views and GDS, and finds their
runs in ``build/signoff/bev_lane_eco`` and ``build/signoff/bev_grid_eco``, so
the partitions must pass their whole runs first.

Functional ECO of the lane (release 1.1)
----------------------------------------

Release 1.1 changes what DROPPED counts. The patches in ``fix/`` (RTL, model,
bench and the lane unit test) are applied by ``eco/fix.mk`` to a copy of
``rtl/``, ``model/``, ``tb/`` and ``tests/`` in ``build/fix/src``, and the
patched RTL is synthesized with the release 1.0 script into
``build/bev_lane_fix/synth/synth.v``.

``fix_patch.py`` compares that netlist with the 1.0 netlist and the routed
lane's netlist. For each changed register (``FIX_REGISTERS``, the two bits of
``ctl_dropped``) it copies the gates in front of the data input from the new
netlist, stopping at registers, ports and every net whose fan-in has the same
structure as a net of the 1.0 netlist whose driver still stands in the
routed database with the same function. It writes the cells and connections
as a Tcl patch, and fails on a register that the routed netlist lacks or on a
constant in a cone. Register names match between the netlists, gate and net
names do not, which is why nets are matched by structure.

``fix.tcl`` applies the patch to the routed base lane: it adds the cells,
moves each register's data input to its new cone, removes the old gates that
then drive nothing, places each new cell at the mean of the cells it connects
to, legalizes it with every other cell locked, destroys the wires of each net
whose pins changed and routes those nets again. The final stage, GDS merge and
routed views are the base flow's. ``count_changes.py`` holds the result to
0.5% of the base lane's instances. The hold and transition ECO then runs on
the fix lane with ``eco.tcl``, as for the ECO revision, with the parasitics of
the fix lane's sign-off. The top of ``fix`` is the base top with the fix lane's
views and GDS, and the top of ``fix_eco`` is ``eco.tcl`` on the base top with
the fix_eco lane's and the ECO grid's views.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``fix-sources``
     - ``build/fix/src``, the patched copy
   * - ``fix-lane``
     - ``build/bev_lane/fix``: ``patch.tcl``, the final files, ``changes.json``
       and the routed views
   * - ``fix-top``
     - ``build/struma_bev/fix``: the base top's files and the GDS merged with
       the fix lane
   * - ``fix-eco-lane``, ``fix-eco-top``
     - ``build/bev_lane/fix_eco`` and ``build/struma_bev/fix_eco``
   * - ``check-fix``
     - The unit tests, four-state check and latency probe on the patched copy,
       and the supply nets of each release 1.1 ECO against its start
