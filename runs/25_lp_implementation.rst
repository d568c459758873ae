Low-power revision, implementation
==================================

Release 1.2 lays out all three levels again with every macro port's clock
gated by its own access (revision ``lp``). Run 22 gave the reason: 107.6 mW
of the top's 206 mW is the edges of the macros' clock pins, 56.7 mW of it on
cycles without an access. This record covers the lp builds up to the
revision's first sign-off runs, the three faults met on the way, and a gate
of register groups that was tried and not taken.

Synthesis
---------

``lp/rtl.patch`` adds a clock gate for each macro port in the three macro
wrappers, 2 in a lane and 32 in the grid. Synthesis with the release 1.0
script kept every gate:

.. code-block:: text

   synth: bev_lane, 4 clock gates kept
   synth: bev_lane, 11733 cells, 1091 SLVT (9.3%), worst slack -54.0892333984375 ps
   synth: bev_grid, 41 clock gates kept
   synth: bev_grid, 29946 cells, 1365 SLVT (4.6%), worst slack 60.44891357421875 ps
   synth: struma_bev, 10752 cells, 100 SLVT (0.9%), worst slack -13.2628173828125 ps

The lane's estimate is that of the release 1.1 netlist (-50.7 ps), and the
top's netlist is release 1.0's. The lane unit test counts 512 clock edges
for 512 accesses on each sweep buffer in a full tile, and the grid's counts
the same for every register-file pin, with a clock gate stuck open found
only by these counts (``check-lp-units-fault``).

Faults on the way
-----------------

Pins. The first lp lane failed sign-off's frozen check against the base:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 49 s
           fail pins: 335 changes: clk (was M4 0.0 25.248 0.084 25.272, is M4 0.0 25.728 0.084 25.752), ...
           fail pin_order: 323 changes: ...

The pin placer assigns pins from the netlist's connections, and the lp
netlist differs. Each lp level now copies the pin shapes of its base
floorplan (``flow/pin_placement.tcl``, ``PIN_PLACEMENT_DIR``). A first copy
through ``place_pin`` gave the top's 488 M6 and M7 pins 1 nm longer than the
placer draws them, so the shapes are copied exactly. The frozen check keeps
ports, pins, pin order and outline against the base in every lp level.

Port budgets. The first lp grid met setup by +0.6 ps in the flow and missed
it at sign-off:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1062 s
           fail setup/func/SS: -0.012854 ns (at least 0), upd_data[106] to u_stream[1].u_fifo.entry[0][51]$_DFFE_PP_/D; 623 of 16335 endpoints miss, by 2.134 ns in all

The inputs' budgets take as reference the register nearest the clock's mean
arrival, chosen when the constraints are read. The flow read them before
its stage had wires and took ``u_stream[5].u_fifo.entry[2][15]`` at
246.1 ps, sign-off took ``u_stream[1].u_fifo.write_pointer[3]`` at 258.5 ps,
and the 12 ps went to the input paths, whose hold buffers the route stage had
sized against the flow's reference. The lp flow now reads the constraints a
second time once the stage has wires (``PORT_BUDGETS_ON_WIRES``), and its
repair on extracted wires aims at 20 ps of setup (``ROUTE_SETUP_MARGIN``).
The grid then met setup by +8.2 ps in the flow and +9.8 ps at sign-off. The
earlier revisions do not set either option and rebuild byte for byte.

Views. The partitions' views are written on their sign-off runs' extraction
(run 23), so the lp top is laid out once the partitions' lp runs have passed.

Gates on register groups
------------------------

The crossbar's FIFO entries are 4,672 of the grid's 7,507 registers, and
each cycle writes one entry of eight, so seven hold with their clock pins
toggling. A gate for each entry by its write pointer was built in a copy
(``build/lp-exp``, not committed). It also removes each entry's hold
multiplexer, which synthesis had built from the enable:

.. list-table::
   :header-rows: 1

   * - ``bev_grid``
     - lp
     - FIFO entries gated
   * - synthesized cells
     - 29,946
     - 20,170
   * - area estimate, um2 (macros included)
     - 8,716.7
     - 7,955.4
   * - die height from the floorplan's sizing, um
     - 103.14
     - 94.50

The gated grid would need a smaller outline than the base, which release
1.2 keeps, and on the base's outline its utilization would fall from 57.9%
to about 53%, outside the 56 +- 2% that the specification holds every level
to. Its power was not measured. The change was not taken, and no other
register group was gated: the pipes, load writer, banks and drain were gated
in release 1.0 already.

Results
-------

Flow timing on extracted wires, and the lp sign-off runs of the working tree
(their record check aside, which needs a row that only ``--record`` writes):

.. list-table::
   :header-rows: 1

   * - Level
     - Flow setup SS / hold FF (ps)
     - Sign-off setup SS / hold FF (ps)
     - Power at TT (mW)
     - Release 1.1 (mW)
   * - ``bev_lane_lp``
     - +32.5 / +7.4
     - +35 / +6
     - 14.73
     - 16.03
   * - ``bev_grid_lp``
     - +8.2 / +8.0
     - +9.8 / +6.9
     - 79.51
     - 132.85
   * - ``struma_bev_lp``
     - see run 26
     - see run 26
     - see run 26
     - 205.99

The working tree's lp top of this stage was placed on the partitions' views
of the flow's extraction and routed on those of sign-off's, because the top's
placement stages did not follow the views' content. Its figures are left out,
the stamps now follow the views, and run 26 builds the top from a clean
checkout.

The ECO on these runs' parasitics changed 40 cells of the lane (0.26%) and
194 of the grid (0.49%), and left no slew or capacitance violation.

Not checked here
----------------

The top's power and its ECO were judged only in the closing sign-off (run
26). The gated FIFO grid was taken to synthesis and floorplan only.
