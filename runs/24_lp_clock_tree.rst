Macro clock pins of the lp tree
===============================

In revision ``lp`` every macro clock pin has a clock gate of its own, enabled
by its port's access: the ``clk`` of each sweep buffer (``fakeram_256x128``
and ``fakeram_256x64`` in ``bev_lane``) by ``ce``, and the ``wclk`` and
``rclk`` of each of the 16 register files (``fakeregfile_128x64`` in
``bev_grid``) by ``wen`` and ``ren``. Each gate is an ``ICGx1`` (instances
``u_clock_gate.u_icg``, ``u_write_gate.u_icg`` and ``u_read_gate.u_icg``)
followed by a ``BUFx8`` of the pin's own (``clkbuf_macro_*``), and
``flow/clock_tree_lp.tcl`` hangs the gate on the net that feeds the leaf
clock buffer nearest to the pin. The base tree has one ``BUFx8`` on that net
for each macro, on both pins of a register file, and no gate.

A macro clock pin loads its driver like about 50 register clock pins (25 fF),
so the pins are checked on their own. Release 1.2 holds every macro clock
pin to 100 ps at SS before routing and to sign-off's clock-pin slew at TT,
which is 60 ps on ASAP7 (sign-off's timing checks, under clocks). FF has no
limit of its own, and the constraints' 100 ps on every clock path applies
there and at each gate's output.

Report
------

``flow/macro_clock_report.tcl`` loads one stage of a level at one corner, the
way the other layout scripts do, and prints for each macro clock pin its gate
and buffer, the slew at the gate's output and at the pin, the clock arrival
at the pin, and the arrival at the registers beside it (least, mean and
most) with the difference of the pin from their mean. A positive difference
means that the macro is clocked later than its registers. The arrival is the
midpoint of the early and late rising arrival, so the 5% derates of the
constraints cancel, as in the clock figures of the project checks.

The registers beside a pin are those that launch into the macro pins that the
clock pin times (the setup and hold checks of the macro's timing view), or
capture from the outputs that it launches, through logic alone. Their paths
are the ones whose skew the pin's arrival sets. For the two sweep buffers
that is 293 and 224 registers. For a register file it is 221 registers on
``rclk`` (29 launch the address and enable, 192 capture the read data) and
165 on ``wclk`` (all launch), each time the bank's own registers and the
drain's.

The report ends with one line, ``macro clock report: PASS`` or ``FAIL``, and
exits with 1 on a failure: a pin over its slew limit, a gate output over
100 ps, a pin without a gate or a buffer, a gate or buffer that drives two
macro pins, a pin with no clock arrival or no clocked register beside it, or,
on a routed stage, a gate or buffer whose net the parasitics leave bare. You
run it on the 7_cts databases of both partitions at SS, FF and TT with
``make lp-clock-report``, which writes ``reports/macro_clock_7_cts_CORNER.rpt``
beside each database. ``MACRO_CLOCK_STAGE=final`` reads the routed database
with the flow's ``final.spef``, and ``MACRO_CLOCK_PARASITICS`` names a folder
of ``CORNER.spef`` files, such as sign-off's ``parasitics``, in its place.

The figures below come from one build of ``lp``, whose ``final.def`` of each
partition sign-off also read.

Before routing
--------------

Every macro clock pin passes at every corner on the 7_cts databases:

.. code-block:: text

   bev_lane SS: macro clock report: PASS, 2 pins at SS, worst pin slew 36.9 ps at u_feature_buffer.u_macro/clk against 100 ps
   bev_lane TT: macro clock report: PASS, 2 pins at TT, worst pin slew 25.5 ps at u_feature_buffer.u_macro/clk against 60 ps
   bev_grid SS: macro clock report: PASS, 32 pins at SS, worst pin slew 37.6 ps at u_bank[5].u_rmw.u_macro[1].u_regfile.u_macro/rclk against 100 ps
   bev_grid TT: macro clock report: PASS, 32 pins at TT, worst pin slew 26.3 ps at u_bank[5].u_rmw.u_macro[1].u_regfile.u_macro/rclk against 60 ps

The slews lie between 36.6 and 37.6 ps at SS and between 25.3 and 26.3 ps at
TT, and each gate's output is at 15 to 18 ps at SS, because the gate drives
only its buffer. The register files' pins are faster than in the base, where
one buffer drove both pins and reached 68 ps at SS.

The macros are clocked later than in the base. The gate and its buffer take
63 to 67 ps at SS from the gate's clock pin to the macro pin, where the leaf
buffer on the same net takes 48 to 61 ps to its registers, so each macro is
clocked 4 to 18 ps after the registers of that leaf. In the lane the two
sweep buffers are clocked 13.5 and 20.6 ps after their registers at SS,
against 3.6 and 4.0 ps in the base with its single buffer. In the grid the pins
range from 5.0 ps early to 26.1 ps late (mean 11.0 ps late), against 14.2
ps early to 12.3 ps late (mean 2.8 ps late) in the base. The latest are
those of banks 3, 6 and 7 and of bank 2's second register file, whose gates
hang on later nets of the tree (212.8 to 221.9 ps at the gate's clock pin,
against 197.6 to 209.0 ps for the others).

The tables give, for each pin, the slew in ps at SS and TT and the difference
in ps of its arrival from the mean of the registers beside it, at SS and FF,
with the base tree's difference at the same pin.

``bev_lane``, placement estimates:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew, SS
     - Slew, TT
     - Against registers, SS
     - Against registers, FF
     - Base, SS
     - Base, FF
   * - ``u_feature_buffer.u_macro/clk``
     - 36.9
     - 25.5
     - +20.6
     - +10.9
     - +3.6
     - +1.1
   * - ``u_position_buffer.u_macro/clk``
     - 36.6
     - 25.3
     - +13.5
     - +4.8
     - +4.0
     - +1.9

``bev_grid``, placement estimates, by bank and register file:

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Pin
     - Slew, SS
     - Slew, TT
     - Against registers, SS
     - Against registers, FF
     - Base, SS
     - Base, FF
   * - 0
     - 0
     - ``rclk``
     - 36.8
     - 25.5
     - +8.4
     - +8.7
     - -8.2
     - -3.3
   * - 0
     - 0
     - ``wclk``
     - 36.9
     - 25.6
     - +5.4
     - +7.6
     - -7.3
     - -2.4
   * - 0
     - 1
     - ``rclk``
     - 36.9
     - 25.5
     - +7.1
     - +7.5
     - +10.7
     - +4.1
   * - 0
     - 1
     - ``wclk``
     - 36.7
     - 25.4
     - +3.8
     - +6.2
     - +11.6
     - +4.9
   * - 1
     - 0
     - ``rclk``
     - 36.8
     - 25.5
     - +12.2
     - +10.9
     - -10.8
     - -6.3
   * - 1
     - 0
     - ``wclk``
     - 36.6
     - 25.3
     - +5.2
     - +4.7
     - -7.0
     - -3.6
   * - 1
     - 1
     - ``rclk``
     - 36.9
     - 25.5
     - +6.5
     - +7.9
     - +8.4
     - +1.5
   * - 1
     - 1
     - ``wclk``
     - 36.9
     - 25.6
     - +1.1
     - +2.5
     - +12.3
     - +4.2
   * - 2
     - 0
     - ``rclk``
     - 36.8
     - 25.5
     - +3.9
     - +5.2
     - -0.1
     - +1.6
   * - 2
     - 0
     - ``wclk``
     - 36.9
     - 25.6
     - -0.6
     - +0.9
     - +0.1
     - +2.4
   * - 2
     - 1
     - ``rclk``
     - 37.4
     - 26.0
     - +26.1
     - +22.9
     - +6.6
     - +6.8
   * - 2
     - 1
     - ``wclk``
     - 36.9
     - 25.6
     - +21.2
     - +18.3
     - +6.8
     - +7.6
   * - 3
     - 0
     - ``rclk``
     - 36.8
     - 25.5
     - +18.2
     - +14.9
     - -14.2
     - -3.8
   * - 3
     - 0
     - ``wclk``
     - 37.2
     - 25.9
     - +14.9
     - +11.6
     - -11.0
     - -1.7
   * - 3
     - 1
     - ``rclk``
     - 36.9
     - 25.5
     - +18.4
     - +15.3
     - +7.2
     - +6.3
   * - 3
     - 1
     - ``wclk``
     - 36.7
     - 25.4
     - +15.7
     - +12.2
     - +10.4
     - +8.5
   * - 4
     - 0
     - ``rclk``
     - 36.9
     - 25.6
     - +4.6
     - +2.6
     - +3.6
     - +3.1
   * - 4
     - 0
     - ``wclk``
     - 36.8
     - 25.5
     - +0.5
     - -0.9
     - +4.2
     - +3.2
   * - 4
     - 1
     - ``rclk``
     - 36.7
     - 25.4
     - +7.3
     - +4.9
     - +5.5
     - +5.0
   * - 4
     - 1
     - ``wclk``
     - 37.3
     - 26.0
     - +4.0
     - +2.0
     - +6.0
     - +5.1
   * - 5
     - 0
     - ``rclk``
     - 36.9
     - 25.6
     - -1.4
     - -0.4
     - +5.2
     - +4.8
   * - 5
     - 0
     - ``wclk``
     - 37.2
     - 25.9
     - -5.0
     - -4.2
     - +5.2
     - +5.5
   * - 5
     - 1
     - ``rclk``
     - 37.6
     - 26.3
     - +5.2
     - +8.5
     - +8.4
     - +8.7
   * - 5
     - 1
     - ``wclk``
     - 37.5
     - 26.1
     - +0.3
     - +3.9
     - +8.2
     - +9.3
   * - 6
     - 0
     - ``rclk``
     - 36.9
     - 25.6
     - +20.4
     - +13.5
     - -2.7
     - -2.2
   * - 6
     - 0
     - ``wclk``
     - 37.0
     - 25.7
     - +21.0
     - +15.0
     - -1.8
     - -1.4
   * - 6
     - 1
     - ``rclk``
     - 37.1
     - 25.8
     - +20.4
     - +12.5
     - +0.8
     - +1.3
   * - 6
     - 1
     - ``wclk``
     - 37.3
     - 26.0
     - +20.2
     - +13.7
     - +1.5
     - +1.9
   * - 7
     - 0
     - ``rclk``
     - 36.9
     - 25.6
     - +22.5
     - +16.0
     - +5.1
     - +4.5
   * - 7
     - 0
     - ``wclk``
     - 36.9
     - 25.5
     - +18.9
     - +14.5
     - +4.7
     - +5.1
   * - 7
     - 1
     - ``rclk``
     - 37.0
     - 25.6
     - +24.8
     - +18.2
     - +10.2
     - +9.6
   * - 7
     - 1
     - ``wclk``
     - 36.8
     - 25.5
     - +21.0
     - +16.6
     - +9.7
     - +10.2

After routing
-------------

On the final databases with the flow's extraction every pin passes too, with
slews of 36.1 to 37.5 ps at SS and 24.8 to 26.1 ps at TT. Routing brings the
macros closer to their registers. In the lane they are 11.6 and 12.2 ps late
at SS (base 2.6 and 2.2 ps early), and in the grid they range from 6.0 ps
early to 19.4 ps late, with a mean of 6.0 ps late (base 17.5 ps early to 8.1
ps late, mean 0.5 ps early). Read with sign-off's parasitics of the same
layouts, no slew moves by more than 0.1 ps, and no difference by more than
2.5 ps.

``bev_lane``, extracted wires:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew, SS
     - Slew, TT
     - Against registers, SS
     - Against registers, FF
     - Base, SS
     - Base, FF
   * - ``u_feature_buffer.u_macro/clk``
     - 36.2
     - 25.0
     - +12.2
     - +5.3
     - -2.6
     - -2.5
   * - ``u_position_buffer.u_macro/clk``
     - 36.1
     - 24.8
     - +11.6
     - +3.8
     - -2.2
     - -1.7

``bev_grid``, extracted wires, by bank and register file:

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Pin
     - Slew, SS
     - Slew, TT
     - Against registers, SS
     - Against registers, FF
     - Base, SS
     - Base, FF
   * - 0
     - 0
     - ``rclk``
     - 36.3
     - 25.0
     - +2.6
     - +4.0
     - -13.4
     - -6.5
   * - 0
     - 0
     - ``wclk``
     - 36.4
     - 25.1
     - -1.0
     - +2.4
     - -11.5
     - -5.2
   * - 0
     - 1
     - ``rclk``
     - 36.3
     - 25.1
     - +1.8
     - +3.3
     - +6.1
     - +1.4
   * - 0
     - 1
     - ``wclk``
     - 36.8
     - 25.5
     - -1.6
     - +1.8
     - +6.8
     - +1.5
   * - 1
     - 0
     - ``rclk``
     - 36.3
     - 25.0
     - +3.4
     - +3.9
     - -13.4
     - -7.2
   * - 1
     - 0
     - ``wclk``
     - 36.2
     - 24.9
     - -4.2
     - -2.0
     - -10.8
     - -5.2
   * - 1
     - 1
     - ``rclk``
     - 36.3
     - 25.0
     - +1.5
     - +4.2
     - +5.6
     - +0.2
   * - 1
     - 1
     - ``wclk``
     - 36.4
     - 25.1
     - -5.2
     - -1.4
     - +8.1
     - +2.3
   * - 2
     - 0
     - ``rclk``
     - 36.3
     - 25.0
     - +0.7
     - +2.9
     - -2.7
     - -0.4
   * - 2
     - 0
     - ``wclk``
     - 36.4
     - 25.1
     - -5.5
     - -1.9
     - -3.9
     - -0.1
   * - 2
     - 1
     - ``rclk``
     - 37.1
     - 25.8
     - +18.2
     - +15.4
     - +1.3
     - +2.9
   * - 2
     - 1
     - ``wclk``
     - 36.4
     - 25.1
     - +11.3
     - +10.2
     - +0.1
     - +3.1
   * - 3
     - 0
     - ``rclk``
     - 36.3
     - 25.0
     - +13.6
     - +10.7
     - -17.5
     - -6.4
   * - 3
     - 0
     - ``wclk``
     - 37.0
     - 25.7
     - +9.9
     - +7.8
     - -14.8
     - -4.4
   * - 3
     - 1
     - ``rclk``
     - 36.3
     - 25.0
     - +13.5
     - +10.7
     - +3.5
     - +3.3
   * - 3
     - 1
     - ``wclk``
     - 36.2
     - 24.9
     - +9.5
     - +7.5
     - +4.7
     - +4.1
   * - 4
     - 0
     - ``rclk``
     - 36.7
     - 25.5
     - +1.6
     - +1.2
     - -0.7
     - +0.0
   * - 4
     - 0
     - ``wclk``
     - 36.3
     - 25.0
     - -1.5
     - -1.6
     - -1.0
     - -0.6
   * - 4
     - 1
     - ``rclk``
     - 36.2
     - 24.9
     - +3.7
     - +2.8
     - +4.6
     - +4.3
   * - 4
     - 1
     - ``wclk``
     - 37.1
     - 25.8
     - +1.4
     - +0.7
     - +4.3
     - +3.6
   * - 5
     - 0
     - ``rclk``
     - 36.8
     - 25.6
     - -3.4
     - -1.5
     - +2.9
     - +3.5
   * - 5
     - 0
     - ``wclk``
     - 37.1
     - 25.8
     - -6.0
     - -4.2
     - +0.9
     - +2.7
   * - 5
     - 1
     - ``rclk``
     - 37.5
     - 26.1
     - +1.0
     - +4.3
     - +7.4
     - +7.7
   * - 5
     - 1
     - ``wclk``
     - 36.9
     - 25.5
     - -3.1
     - +0.5
     - +5.1
     - +6.9
   * - 6
     - 0
     - ``rclk``
     - 36.6
     - 25.2
     - +16.9
     - +11.1
     - -2.8
     - -2.6
   * - 6
     - 0
     - ``wclk``
     - 36.4
     - 25.1
     - +15.0
     - +11.1
     - -0.8
     - -1.1
   * - 6
     - 1
     - ``rclk``
     - 36.7
     - 25.4
     - +17.4
     - +10.8
     - -1.0
     - -0.7
   * - 6
     - 1
     - ``wclk``
     - 37.3
     - 26.0
     - +14.8
     - +10.5
     - -0.3
     - -0.5
   * - 7
     - 0
     - ``rclk``
     - 36.6
     - 25.3
     - +17.9
     - +12.1
     - +3.5
     - +3.7
   * - 7
     - 0
     - ``wclk``
     - 36.4
     - 25.1
     - +14.0
     - +10.6
     - +1.4
     - +3.0
   * - 7
     - 1
     - ``rclk``
     - 36.6
     - 25.2
     - +19.4
     - +13.6
     - +6.8
     - +6.6
   * - 7
     - 1
     - ``wclk``
     - 36.5
     - 25.1
     - +15.1
     - +11.8
     - +4.5
     - +5.9

Faults
------

``make lp-clock-report-fault`` runs the report on the lane's 7_cts database
at SS three times, each with a fault, and passes only if each run fails for
its own reason. The faults are made inside the report's session, and the
database is not written. ``MACRO_CLOCK_FAULT=buffer`` removes the first pin's
buffer and joins the pin to its gate, ``MACRO_CLOCK_FAULT=clock`` takes that
gate off the clock, and ``MACRO_CLOCK_SLEW_LIMIT=10`` sets a limit below every
slew:

.. code-block:: text

   lp-clock-report-fault: buffer failed, FAIL: u_feature_buffer.u_macro/clk has no clock buffer
   lp-clock-report-fault: clock failed, FAIL: u_feature_buffer.u_macro/clk has no clock arrival
   lp-clock-report-fault: limit failed, FAIL: u_feature_buffer.u_macro/clk at 36.9 ps over 10 ps

Without its buffer the ``ICGx1`` drives the 25 fF pin itself, which the same
run also fails on:

.. code-block:: text

   FAIL: u_feature_buffer.u_macro/clk gate output at 310.8 ps over 100 ps
   FAIL: u_feature_buffer.u_macro/clk has no clock buffer
   FAIL: u_feature_buffer.u_macro/clk at 233.2 ps over 100 ps

The base databases fail as they must, with ``has no clock gate`` on every pin
and, in the grid, ``buffer ... drives ...rclk and ...wclk`` on each register
file. Sign-off's parasitics of an earlier build of the lane, read on a later
one, fail with ``has no parasitics at`` on both gates and both buffers.

Not checked
-----------

The report judges slew and the presence of the gates and buffers. It puts no
limit on the arrival difference, and what the later macro clock costs in
setup and hold at the macros is left to the timing of the lp runs and to
sign-off. The arrival is the clock's rising edge in functional mode, with
``scan_en`` at 0. The top is not reported, since it holds no macro of its own.
