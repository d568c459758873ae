First synthesis of every level
==============================

Each level was synthesized alone at the slow corner (SS, 0.63 V, 100 C) with
LVT and SLVT cells, from its functional constraints, the top with the
partitions as black boxes (``make synth``, netlists in
``build/<level>/synth/``). Registers are kept for the equivalence check.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Cells
     - Registers
     - SLVT share
     - Worst slack, ideal clocks
   * - ``bev_lane``
     - 20,000
     - 11,711
     - 2,960
     - 9.6%
     - -23 ps
   * - ``bev_grid``, 8 banks
     - 24,000
     - 30,085
     - 7,507
     - 4.4%
     - +17 ps
   * - ``struma_bev``, own cells
     - 9,000
     - 10,752
     - 3,798
     - 0.9%
     - -13 ps

A trial of ``bev_grid`` at 4 banks gave 25,215 cells. ``NUM_BANKS`` stays at 8,
because 4 banks would raise the tile period to about 904 cycles against the
goal of 660, and the unique total at 8 banks (52,548) is nearest the plan's
53,000. The lane is at 59% of its estimate. Nothing was added to make up the
difference.

The worst paths were short of the clock by tens of picoseconds only, so no RTL
change followed. The grid's worst path runs from ``upd_valid[0]`` through an
OR tree into the bank clock-enable register (+17 ps), the lane's through the
first multiply stage of a rotation pipe, and the top's through a 32-bit
counter increment. All three closed in placement repair (``runs/02_first_placement``).

Every synthesized netlist was proved equal to its RTL by the equivalence
check. A copy of the lane netlist with one gate swapped was reported unequal,
as it must be.
