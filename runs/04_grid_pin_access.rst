Grid detailed route at the register file pins
=============================================

The first detailed route of ``bev_grid`` (``make final-bev_grid``, stage
``8_route``) did not close. Global routing had ended with no overflow, and
setup on the global routes was +9.2 ps at SS. The router stopped after seven
rounds with 1,677 violations left, having reached 655 in one of them.

Of the 1,677 markers, 1,517 were M4 and V4 spacing, end-of-line and short
markers, 1,059 of them against the ``VDD`` and ``VSS`` rails of the register
files. Nearly all lay at the pin edges of six macros (x = 123.9, 140.6 and
167.6 um, in both rows). The routed
wires show the cause. The macro's M4 obstruction starts 0.1 um inside its pin
edge, and its M4 supply rails start 0.048 um inside it. The router reached
pins whose M4 track was taken by dropping from M5 into that open strip, beside
the ends of the rails, and it could not clear the spacing there:

.. code-block:: text

   - _08214_ ( u_bank\[7\].u_rmw.u_macro\[0\].u_regfile.u_macro rdata_out[2] ) ...
     NEW M5 ( 140604 1356 ) ( * 1452 )
     NEW M4 ( 140594 1452 ) ( 140604 * )
     NEW M4 ( 140604 1452 ) VIA45

The SRAMs of ``bev_lane`` have an M4 obstruction over the whole macro, pins
included, and routed clean. Four variants were routed from the same
``7_cts`` database:

.. list-table::
   :header-rows: 1

   * - Variant
     - Router markers
   * - As built
     - 1,677
   * - M4 capacity reduced by 60% in 3 um bands in front of each pin edge
     - 1,756
   * - Wires allowed off the tracks
     - 1,677
   * - V4 obstruction over the 0.1 um strip along each pin edge
     - 18
   * - V4 and M5 obstruction over the strip
     - 18

The V4 obstruction over the strip closed the pin access, and
``flow/route.tcl`` now creates it before global routing. The 18 markers left
were M1 to M3 spacing between the obstructions of the east macro of one pair
and the west macro of the next, which stood 10 nm apart. ``flow/bev_grid.tcl``
now leaves one site (0.054 um) between them, so the gap is 0.064 um.

With both fixes the grid was rebuilt from its floorplan and the detailed route
ended with no marker. The routing check of sign-off passed on it (run
``06_partition_signoff``).
