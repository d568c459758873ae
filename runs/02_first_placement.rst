First placement of every level
==============================

Each level went through floorplan, power grid, scan flop swap, global
placement, scan stitching, repair and detailed placement (``make
place-<level>``), the top with the partitions' placed abstracts. Setup is at SS
with ideal clocks. The macros have typical views only, so these slacks are
estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Utilization
     - WNS / TNS (ps)
     - Chains
   * - ``bev_lane``
     - 81.32 x 94.23
     - 56%
     - +56.9 / 0
     - 4 x 740
   * - ``bev_grid``
     - 174.91 x 100.98
     - 56%
     - +37.8 / 0
     - 4 x 1,876 to 1,877
   * - ``struma_bev``
     - 201.10 x 316.17 (die 205.42 x 320.49, 1.56:1)
     - partitions included
     - +50.2 / 0
     - 3 core + 1 lite

Three problems were found and fixed on the way:

* The lane missed by 157 ps before repair. The worst paths all started at a
  coefficient register that fans out to both pipes' multipliers. Setup repair
  buffered it and the lane closed at +57 ps.
* With the AXI4-Lite pins placed over ``u_lane0``, the slave's logic split
  across the lane, because no horizontal layer crosses a partition, and slews
  reached 460 ps. The pins were moved over the west strip.
* Mirrored lanes cannot have pins on both M4 and M6 on the top's tracks, so the
  partitions' signal pins are on M4 and M5.

Global route of ``bev_grid`` had no overflow. The crossbar band between the two
macro rows is the busiest region, at 120% of what detailed routing can fill at
the worst point and 3.0% of the die over 100%. Lowering the placement density
from 0.62 to 0.50 took the share over 100% from 3.6% to 2.6%. The placed grid
netlist, with scan swapped and stitched, was proved equal to the RTL.

Not checked at this stage: clock tree, detailed routing and IR drop. The top
still has five pins over the 140 ps slew limit (up to 178 ps, on the load data
of the ingress).
