Power by component in release 1.1
=================================

Struma-BEV draws 206 mW at TT on the testbench's workload, 132.9 mW of it in
the grid, in every revision of releases 1.0 and 1.1 (run 21). This record
splits that power by component from run 21's sign-off outputs, with the new
check ``checks/power`` (Project checks, Power by component), and finds that
half of it is the edges of the macros' clock pins, more than half of them on
cycles when the port is not accessed.

Run
---

``checks/power/breakdown.py`` on the five release 1.1 runs of run 21
(``bev_lane``, ``bev_grid``, ``struma_bev``, ``bev_lane_fix`` and
``struma_bev_fix``), reading their ``report.json``, ``power/instances.tsv``,
macro Liberty, activity and netlist. Every sum agreed with its report
within the check's 0.001 mW, and the clock-tree cells named by the rule are
exactly those traced from the clock ports in each level's netlist (97 in the
lane, 303 in the grid and 644 at the top).

.. code-block:: text

   breakdown: struma_bev: 205.99 mW over 6882.5 ns of the workload
     figure                              instances     report difference
     internal_power_mw                      5.7143     5.7143    +0.0000  ok
     clock_power_mw (clock tree)            3.1730     3.1730    -0.0000  ok
     sequential_power_mw (registers)        3.4143     3.4143    +0.0000  ok
     combinational_power_mw (logic)         2.4169     2.4169    +0.0000  ok
     macro_power_mw (with partitions)     196.9898   196.9898    +0.0000  ok
     power_mw                             205.9940   205.9940    +0.0000  ok
     clock tree: 644 cells by name, 644 traced from clk, axil_clk
     4 x bev_lane at 16.0338 mW
     1 x bev_grid at 132.8546 mW
   breakdown: PASS: 5 runs, sums within 0.001 mW of each report

The fix revision equals the base in power terms. The fix lane draws
0.07 uW more than the base lane (16.0339 against 16.0338 mW), in its logic,
registers and clock tree, and the fix top four times that (205.9943 against
205.9940 mW). The tables below give the base.

The top's run does not flatten the partitions. Its instance list holds
``u_lane0`` to ``u_lane3`` and ``u_grid`` with no power, and sign-off adds
each copy's power from the partition's own run, as its notes say:

.. code-block:: text

   each bev_lane counts with the 16.03 mW of its own run
   each bev_grid counts with the 132.9 mW of its own run

The top's 206 mW is therefore 9.0 mW of its own cells and 197.0 mW of
partitions (4 x 16.03 + 132.85), and its breakdown below adds each
partition's components in.

Breakdown
---------

Power in mW on the whole workload run. The column fixed is the constant
that the sign-off configuration adds to each macro (2.5 mW a sweep buffer,
1.8 mW a register file), which no activity changes.

.. list-table::
   :header-rows: 1

   * - Level, component
     - Internal
     - Switching
     - Leakage
     - Fixed
     - Total
     - Share
   * - ``bev_lane``, macros
     - 5.399
     - 0.012
     - 0.258
     - 5.000
     - 10.669
     - 66.5%
   * - ``bev_lane``, clock tree
     - 0.242
     - 0.759
     - 0.000
     -
     - 1.002
     - 6.2%
   * - ``bev_lane``, registers
     - 2.990
     - 0.147
     - 0.012
     -
     - 3.150
     - 19.6%
   * - ``bev_lane``, logic
     - 0.475
     - 0.729
     - 0.009
     -
     - 1.214
     - 7.6%
   * - ``bev_grid``, macros
     - 86.158
     - 0.577
     - 2.062
     - 28.800
     - 117.598
     - 88.5%
   * - ``bev_grid``, clock tree
     - 0.647
     - 2.518
     - 0.001
     -
     - 3.166
     - 2.4%
   * - ``bev_grid``, registers
     - 8.047
     - 0.284
     - 0.033
     -
     - 8.364
     - 6.3%
   * - ``bev_grid``, logic
     - 1.204
     - 2.499
     - 0.024
     -
     - 3.727
     - 2.8%
   * - ``struma_bev`` own cells, clock tree
     - 1.654
     - 1.517
     - 0.002
     -
     - 3.173
     - 1.5%
   * - ``struma_bev`` own cells, registers
     - 3.212
     - 0.192
     - 0.010
     -
     - 3.414
     - 1.7%
   * - ``struma_bev`` own cells, logic
     - 0.849
     - 1.522
     - 0.046
     -
     - 2.417
     - 1.2%
   * - ``struma_bev`` with partitions, macros
     - 107.756
     - 0.623
     - 3.094
     - 48.800
     - 160.273
     - 77.8%
   * - ``struma_bev`` with partitions, clock tree
     - 3.269
     - 7.072
     - 0.004
     -
     - 10.345
     - 5.0%
   * - ``struma_bev`` with partitions, registers
     - 23.219
     - 1.065
     - 0.093
     -
     - 24.377
     - 11.8%
   * - ``struma_bev`` with partitions, logic
     - 3.953
     - 6.938
     - 0.108
     -
     - 10.999
     - 5.3%

Of the top's 206 mW, 107.6 mW (52%) is the internal energy of the macros'
clock pins, 48.8 mW (24%) the macros' constants, and 3.9 mW the rest of the
macros (3.1 mW leakage, the data pins and the macros' output nets). The
registers take 24.4 mW, the logic 11.0 mW and the clock tree 10.3 mW. Of the
grid's 132.9 mW, the register files' clock pins take 86.1 mW (65%) and their
constants 28.8 mW (22%), and the grid's own cells 15.3 mW.

Macro clock pins
----------------

Each macro's Liberty charges 1.345 pJ at every rising and falling edge of a
clock pin, whether or not the port is accessed, so every pin on the free
clock draws 2.69 mW at 1.0 GHz. The toggle rates in the activity are those
of the free clock (13,765 edges a pin over the run), and the pins' power
accounts for all but 0.16 mW of the macros' internal power. A port is
accessed on the cycles when its enable is high (``ce_in`` for a sweep
buffer, ``ren_in`` and ``wen_in`` for the register files' ``rclk`` and
``wclk``).

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock pins
     - Clock-pin power
     - Accessed, whole run
     - Accessed, steady tile
     - On cycles without an access, steady tile
   * - 16 register files (grid)
     - 32
     - 86.08 mW
     - 84,144 of 220,240 pin-cycles (38.2%)
     - 8,192 of 20,768 (39.4%)
     - 52.1 mW
   * - 8 sweep buffers (four lanes)
     - 8
     - 21.52 mW
     - 5,120 of 6,882 cycles each (74.4%)
     - 512 of 649 (78.9%)
     - 4.5 mW
   * - All 24
     - 40
     - 107.60 mW
     -
     -
     - 56.7 mW

The steady-tile counts follow from the design: in a 649-cycle tile each of
the eight banks reads 512 words and writes 512 over its four clock pins, and
each sweep buffer is read or written on 512 cycles. The activity confirms
them. Over the run's ten tiles the read enables are high on exactly 40,960
pin-cycles (4,096 a tile) and each sweep buffer's ``ce_in`` on 5,120 cycles
(512 a tile). The write enables are high on 43,184 pin-cycles, 4,096 a tile
and 139 more for each register file. Of these, 128 are the clear after
reset, and the other 11 fall in reset, where the clear already asserts the
write enables. Counted over the whole run, with reset and the pipeline's
fill and drain, the pins without an access draw 58.7 mW (53.2 mW in the
grid, 5.5 mW in the lanes).

So 57 mW of the 206 mW, and 52 mW of the grid's 132.9 mW, is spent clocking
ports that do nothing in that cycle. This is the reason for the RTL change
of release 1.2, which gates each macro port's clock by its own access.

Energy of a tile
----------------

The workload checks ten tiles in 6,882.5 ns, with the reset, the grid's
clear, the first tile's load and the last tile's drain. Its energy over the
ten tiles, and the run's average power over one steady tile of 649 cycles:

.. list-table::
   :header-rows: 1

   * - Level
     - Workload energy
     - A tile, over ten
     - A steady tile
   * - ``bev_lane``
     - 110.35 nJ
     - 11.04 nJ
     - 10.41 nJ
   * - ``bev_grid``
     - 914.37 nJ
     - 91.44 nJ
     - 86.22 nJ
   * - ``struma_bev``
     - 1,417.75 nJ
     - 141.78 nJ
     - 133.69 nJ

The tile count is the testbench's own (``[workload] 10 tiles checked``) and
the steady period its figure ``tile_cycles``.

Not measured
------------

The activity comes from a simulation without cell delays, so glitch power is
left out. The macros' power is an estimate: their Liberty gives one clock-pin
energy at every slew, and the constants are the configuration's. No activity
was taken over a steady window, so the steady-tile figures are the design's
counts confirmed by whole-run totals, not a measurement of one tile. The
power on cycles without an access is what a clock gate could save at most,
without the gates' own power. The ECO revisions were not broken down in this
record.
