Layout runs
===========

Setup is at SS and hold at FF, in ps. Rows marked sign-off come from the
sign-off command's own runs. Other figures of a routed stage come from the
flow's timing on extracted wires, those of ``7_cts`` from placement estimates and
those of a run stopped at ``8_global_route`` from global routes. Area is the
design area of standard cells and macros without fill, in um2, and at the top
it counts the partitions as macros. Paths through the SRAMs and register files
are estimates, because their timing views are typical only.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - 03, macro on the nearest leaf
     - ``bev_lane``
     - ``7_cts``
     - +35.9
     - 0
     - +8.0
     - not routed
     - not routed
     - 4,359
   * - 03, macro on its own buffer
     - ``bev_lane``
     - ``7_cts``
     - +24.5
     - 0
     - +7.6
     - not routed
     - not routed
     - 4,359
   * - 04, first route
     - ``bev_grid``
     - ``8_route``, not closed
     - +9.2 (global routes)
     - 0
     - +8.4 (global routes)
     - 0
     - 1,677
     - 10,193
   * - 04, macro gap, placement
     - ``bev_grid``
     - ``6_place``
     - +38.0 (ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 9,913
   * - 04, macro gap, top placed on the new grid view
     - ``struma_bev``
     - ``6_place``
     - +29.7 (ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 53,007
   * - 04, V4 strip and macro gap
     - ``bev_grid``
     - ``8_route``
     - +2.7 (global routes)
     - 0
     - +8.1 (global routes)
     - 0
     - 0
     - 10,193
   * - 05, without parasitics
     - ``bev_lane``
     - ``final``
     - +79.5
     - 0
     - -6.8
     - 0
     - 0
     - 4,383
   * - 05, with the SPEF read
     - ``bev_lane``
     - ``final``
     - +26.8
     - 0
     - +7.6
     - 0
     - 0
     - 4,383
   * - 05, without parasitics
     - ``bev_grid``
     - ``final``
     - +12.2
     - 0
     - -7.4
     - 0
     - 0
     - 10,193
   * - 05, with the SPEF read
     - ``bev_grid``
     - ``final``
     - +0.5
     - 0
     - +9.9
     - 0
     - 0
     - 10,193
   * - 06, port buffers held
     - ``bev_lane``
     - ``final``, routed views
     - +37.3
     - 0
     - +7.8
     - 0
     - 0
     - 4,383
   * - 06, port buffers held
     - ``bev_grid``
     - ``final``, routed views
     - +1.7
     - 0
     - +10.3
     - 0
     - 0
     - 10,229
   * - 07, no port buffers
     - ``struma_bev``
     - ``final``
     - +56.2
     - 0
     - +11.0
     - 0
     - 0
     - not kept
   * - 07, ports buffered and held in ``7_cts``
     - ``struma_bev``
     - ``8_global_route``, stopped
     - -74.0
     - -6,060
     - +10.7
     - 0
     - not routed
     - not kept
   * - 07, ports held after repair on global routes
     - ``struma_bev``
     - ``8_global_route``, stopped
     - -44.7
     - -680
     - +6.5
     - 0
     - not routed
     - not kept
   * - 07, input ports buffered after repair on global routes
     - ``struma_bev``
     - ``final``
     - +23.0
     - 0
     - +6.2
     - 0
     - 0
     - 54,131
   * - 08, output ports buffered too
     - ``struma_bev``
     - ``final``
     - +18.2
     - 0
     - +6.4
     - 0
     - 0
     - 54,154
   * - 08, early taps held to 35 ps ahead of the mean
     - ``struma_bev``
     - ``final``
     - +54.2
     - 0
     - +8.8
     - 0
     - 0
     - 53,893
   * - 09, hold repaired on extracted wires only, lane channel 9.83 um
     - ``struma_bev``
     - ``final``
     - +42.9
     - 0
     - +7.0
     - 0
     - 0
     - 53,774
   * - 09, taps from the highest net of their branch
     - ``struma_bev``
     - ``8_global_route``, stopped
     - -294.8
     - -306
     - -285.0
     - 0
     - not routed
     - not kept
   * - 09, load and coefficient registers on ``BUFx16f`` taps
     - ``struma_bev``
     - ``8_global_route``, stopped
     - -73.9
     - -4,252
     - -78.8
     - 0
     - not routed
     - not kept
   * - 09, data registers on ``BUFx16f`` taps
     - ``struma_bev``
     - ``final``
     - +45.2
     - 0
     - +6.3
     - 0
     - 0
     - 53,756
   * - 09, second slew repair of the tree
     - ``struma_bev``
     - ``final``
     - +23.0
     - 0
     - +9.9
     - 0
     - 0
     - 53,758
   * - 09, clock routed on M4 to M7
     - ``struma_bev``
     - ``8_global_route``, stopped
     - -35.6
     - -656
     - -72.4
     - 0
     - not routed
     - not kept
   * - 09, output stream registers one buffer later
     - ``struma_bev``
     - ``final``
     - +46.5
     - 0
     - +9.0
     - 0
     - 0
     - not kept
   * - 09, data registers on taps at their centre
     - ``struma_bev``
     - ``final``
     - +37.2
     - 0
     - +10.0
     - 0
     - 0
     - 53,755
   * - 09, load registers held with 30 ps of hold uncertainty
     - ``struma_bev``
     - ``final``
     - +36.2
     - 0
     - +10.3
     - 0
     - 0
     - 53,800
   * - 13, no early taps, delay cells for hold
     - ``struma_bev``
     - ``final``
     - +31.7
     - 0
     - +12.0
     - 0
     - 0
     - not kept
   * - 13, tree wires at most 60 um
     - ``struma_bev``
     - ``final``
     - +48.2
     - 0
     - +6.3
     - 0
     - 0
     - not kept
   * - 13, ingress and drain registers built early as skew
     - ``struma_bev``
     - ``final``
     - +29.8
     - 0
     - +9.3
     - 0
     - 0
     - not kept
   * - 13, clock gates copied for every 32 registers
     - ``struma_bev``
     - ``final``
     - +47.0
     - 0
     - +6.2
     - 0
     - 0
     - not kept
   * - 13, clock-path limit in the constraints
     - ``struma_bev``
     - ``final``
     - +27.1
     - 0
     - +7.8
     - 0
     - 0
     - not kept
   * - 13, partitions' clock pins aligned
     - ``struma_bev``
     - ``final``
     - +17.5
     - 0
     - +6.5
     - 0
     - 0
     - not kept
   * - 13, no padding of met hold ends
     - ``struma_bev``
     - ``final``
     - +17.4
     - 0
     - +6.2
     - 0
     - 0
     - not kept
   * - 13, plain clock wires, 9 ps hold margin
     - ``struma_bev``
     - ``final``
     - +17.5
     - 0
     - +9.1
     - 0
     - 0
     - 53,581
   * - 14, closing sign-off, base
     - ``bev_lane``
     - ``final``, sign-off
     - +46.9
     - 0
     - +6.2
     - 0
     - 0
     - 4,383
   * - 14, closing sign-off, base
     - ``bev_grid``
     - ``final``, sign-off
     - +4.5
     - 0
     - +8.9
     - 0
     - 0
     - 10,229
   * - 14, closing sign-off, base
     - ``struma_bev``
     - ``final``, sign-off
     - +36.2
     - 0
     - +3.3
     - 0
     - 0
     - 53,581
   * - 16, closing sign-off, ECO
     - ``bev_lane``
     - ``final``, sign-off
     - +46.9
     - 0
     - +4.0 (10 ps uncertainty)
     - 0
     - 0
     - 4,385
   * - 16, closing sign-off, ECO
     - ``bev_grid``
     - ``final``, sign-off
     - +4.1
     - 0
     - +6.2 (10 ps uncertainty)
     - 0
     - 0
     - 10,230
   * - 16, closing sign-off, ECO
     - ``struma_bev``
     - ``final``, sign-off
     - +36.2
     - 0
     - +4.4 (10 ps uncertainty)
     - 0
     - 0
     - 53,591
   * - 17, hold margin behind the grid, base
     - ``struma_bev``
     - ``final``, sign-off
     - +36.1
     - 0
     - +5.5
     - 0
     - 0
     - 53,612
   * - 17, hold margin behind the grid, ECO
     - ``struma_bev``
     - ``final``, sign-off
     - +35.4
     - 0
     - +4.4 (10 ps uncertainty)
     - 0
     - 0
     - 53,623
   * - 18, closing sign-off with pin segments, base
     - ``bev_lane``
     - ``final``, sign-off
     - +46.9
     - 0
     - +6.2
     - 0
     - 0
     - 4,383
   * - 18, closing sign-off with pin segments, base
     - ``bev_grid``
     - ``final``, sign-off
     - +4.5
     - 0
     - +8.9
     - 0
     - 0
     - 10,229
   * - 18, closing sign-off with pin segments, base
     - ``struma_bev``
     - ``final``, sign-off
     - +36.1
     - 0
     - +5.5
     - 0
     - 0
     - 53,612
   * - 18, closing sign-off with pin segments, ECO
     - ``bev_lane``
     - ``final``, sign-off
     - +46.9
     - 0
     - +4.0 (10 ps uncertainty)
     - 0
     - 0
     - 4,385
   * - 18, closing sign-off with pin segments, ECO
     - ``bev_grid``
     - ``final``, sign-off
     - +4.1
     - 0
     - +6.2 (10 ps uncertainty)
     - 0
     - 0
     - 10,230
   * - 18, closing sign-off with pin segments, ECO
     - ``struma_bev``
     - ``final``, sign-off
     - +35.4
     - 0
     - +4.4 (10 ps uncertainty)
     - 0
     - 0
     - 53,623

   * - 20, functional ECO of the lane, working tree
     - ``bev_lane``
     - ``final`` of fix, sign-off without bench checks
     - +46.9
     - 0
     - +6.2
     - 0
     - 0
     - 4,383
   * - 21, closing sign-off, base
     - ``bev_lane``
     - ``final``, sign-off
     - +46.9
     - 0
     - +6.2
     - 0
     - 0
     - 4,383
   * - 21, closing sign-off, base
     - ``bev_grid``
     - ``final``, sign-off
     - +4.5
     - 0
     - +8.9
     - 0
     - 0
     - 10,229
   * - 21, closing sign-off, base
     - ``struma_bev``
     - ``final``, sign-off
     - +36.1
     - 0
     - +5.5
     - 0
     - 0
     - 53,612
   * - 21, closing sign-off, ECO
     - ``bev_lane``
     - ``final``, sign-off
     - +46.9
     - 0
     - +4.0 (10 ps uncertainty)
     - 0
     - 0
     - 4,385
   * - 21, closing sign-off, ECO
     - ``bev_grid``
     - ``final``, sign-off
     - +4.1
     - 0
     - +6.2 (10 ps uncertainty)
     - 0
     - 0
     - 10,230
   * - 21, closing sign-off, ECO
     - ``struma_bev``
     - ``final``, sign-off
     - +35.4
     - 0
     - +4.4 (10 ps uncertainty)
     - 0
     - 0
     - 53,623
   * - 21, closing sign-off, fix
     - ``bev_lane``
     - ``final``, sign-off
     - +46.9
     - 0
     - +6.2
     - 0
     - 0
     - 4,383
   * - 21, closing sign-off, fix
     - ``struma_bev``
     - ``final``, sign-off
     - +36.1
     - 0
     - +5.5
     - 0
     - 0
     - 53,612
   * - 21, closing sign-off, fix_eco
     - ``bev_lane``
     - ``final``, sign-off
     - +46.9
     - 0
     - +4.0 (10 ps uncertainty)
     - 0
     - 0
     - 4,385
   * - 21, closing sign-off, fix_eco
     - ``struma_bev``
     - ``final``, sign-off
     - +35.4
     - 0
     - +4.4 (10 ps uncertainty)
     - 0
     - 0
     - 53,623
   * - 25, first lp grid
     - ``bev_grid``
     - ``final``, sign-off, stopped
     - -12.9
     - -2,134
     - not kept
     - 0
     - not kept
     - not kept
   * - 25, lp grid, budgets on wires
     - ``bev_grid``
     - ``final``, sign-off slack alone
     - +9.8
     - 0
     - +6.9
     - 0
     - not run
     - 10,206
   * - 26, closing sign-off, lp
     - ``bev_lane``
     - ``final``, sign-off
     - +35.0
     - 0
     - +6.1
     - 0
     - 0
     - 4,408
   * - 26, closing sign-off, lp
     - ``bev_grid``
     - ``final``, sign-off
     - +9.8
     - 0
     - +6.9
     - 0
     - 0
     - 10,206
   * - 26, closing sign-off, lp
     - ``struma_bev``
     - ``final``, sign-off
     - +37.9
     - 0
     - +6.6
     - 0
     - 0
     - 53,421
   * - 26, closing sign-off, lp_eco
     - ``bev_lane``
     - ``final``, sign-off
     - +34.5
     - 0
     - +6.0 (10 ps uncertainty)
     - 0
     - 0
     - 4,410
   * - 26, closing sign-off, lp_eco
     - ``bev_grid``
     - ``final``, sign-off
     - +9.3
     - 0
     - +5.7 (10 ps uncertainty)
     - 0
     - 0
     - 10,210
   * - 26, closing sign-off, lp_eco
     - ``struma_bev``
     - ``final``, sign-off
     - +37.1
     - 0
     - +6.0 (10 ps uncertainty)
     - 0
     - 0
     - 53,431
   * - 28, first area layout, 27 um gaps
     - ``bev_lane``
     - ``final``, sign-off
     - +36.7
     - 0
     - +7.0
     - 0
     - 0
     - 4,255
   * - 28, first area layout, 27 um gaps
     - ``bev_grid``
     - ``final``, sign-off
     - +2.3
     - 0
     - +6.8
     - 0
     - 0
     - 9,671
   * - 28, first area layout, 27 um gaps
     - ``struma_bev``
     - ``final``
     - +46.8
     - 0
     - +6.6
     - 0
     - not checked
     - not measured
   * - 29, area at 25.5 um gaps
     - ``bev_lane``
     - ``final``, sign-off
     - +35.9
     - 0
     - +5.9
     - 0
     - 0
     - 4,239
   * - 29, area at 25.5 um gaps
     - ``bev_grid``
     - ``final``, sign-off
     - +8.3
     - 0
     - +7.8
     - 0
     - 0
     - 9,685
   * - 29, area at 25.5 um gaps
     - ``struma_bev``
     - ``final``, sign-off
     - +61.4
     - 0
     - +4.4
     - 0
     - 0
     - 50,014
   * - 30, closing sign-off, area
     - ``bev_lane``
     - ``final``, sign-off
     - +46.3
     - 0
     - +8.1
     - 0
     - 0
     - 4,269
   * - 30, closing sign-off, area
     - ``bev_grid``
     - ``final``, sign-off
     - +12.0
     - 0
     - +9.5
     - 0
     - 0
     - 9,642
   * - 30, closing sign-off, area
     - ``struma_bev``
     - ``final``, sign-off
     - +47.5
     - 0
     - +4.0
     - 0
     - 0
     - 49,997
   * - 30, closing sign-off, area_eco
     - ``bev_lane``
     - ``final``, sign-off
     - +35.4
     - 0
     - +6.0 (10 ps uncertainty)
     - 0
     - 0
     - 4,272
   * - 30, closing sign-off, area_eco
     - ``bev_grid``
     - ``final``, sign-off
     - +11.7
     - 0
     - +5.9 (10 ps uncertainty)
     - 0
     - 0
     - 9,672
   * - 30, closing sign-off, area_eco
     - ``struma_bev``
     - ``final``, sign-off
     - +47.7
     - 0
     - +6.0 (10 ps uncertainty)
     - 0
     - 0
     - 50,017
   * - 31, closing sign-off repeated, area
     - ``bev_lane``
     - ``final``, sign-off
     - +46.3
     - 0
     - +8.1
     - 0
     - 0
     - 4,269
   * - 31, closing sign-off repeated, area
     - ``bev_grid``
     - ``final``, sign-off
     - +12.0
     - 0
     - +9.5
     - 0
     - 0
     - 9,642
   * - 31, closing sign-off repeated, area
     - ``struma_bev``
     - ``final``, sign-off
     - +47.5
     - 0
     - +4.0
     - 0
     - 0
     - 49,997
   * - 31, closing sign-off repeated, area_eco
     - ``bev_lane``
     - ``final``, sign-off
     - +35.4
     - 0
     - +6.0 (10 ps uncertainty)
     - 0
     - 0
     - 4,272
   * - 31, closing sign-off repeated, area_eco
     - ``bev_grid``
     - ``final``, sign-off
     - +11.7
     - 0
     - +5.9 (10 ps uncertainty)
     - 0
     - 0
     - 9,672
   * - 31, closing sign-off repeated, area_eco
     - ``struma_bev``
     - ``final``, sign-off
     - +47.7
     - 0
     - +6.0 (10 ps uncertainty)
     - 0
     - 0
     - 50,017
   * - 32, speed trial, area RTL at 833 ps
     - ``bev_lane``
     - ``6_place``
     - +18.6 (ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 4,108
   * - 32, speed trial, area RTL at 833 ps
     - ``bev_grid``
     - ``6_place``
     - +42.4 (ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 9,063
   * - 32, speed trial, area RTL at 833 ps
     - ``struma_bev``
     - ``6_place``, placed views
     - -210.6 (ideal clocks)
     - -3,591.2
     - not timed
     - not routed
     - not routed
     - 49,835
   * - 32, speed trial, area RTL at 833 ps
     - ``bev_lane``
     - ``final``
     - +32.4
     - 0
     - +8.2
     - 0
     - 0
     - not measured
   * - 32, speed trial, area RTL at 833 ps
     - ``bev_grid``
     - ``final``
     - +13.2
     - 0
     - +10.4
     - 0
     - 0
     - not measured
   * - 33, grid update budget 15 ps
     - ``bev_grid``
     - ``final``
     - +23.8
     - 0
     - +10.3
     - 0
     - 0
     - not measured
   * - 33, and delay cells in hold repair
     - ``bev_grid``
     - ``final``
     - +21.8
     - 0
     - +11.0
     - 0
     - 0
     - 9,678
   * - 33, and no port pads
     - ``bev_grid``
     - ``final``
     - +18.8
     - 0
     - +10.6
     - 0
     - 0
     - not measured
   * - 33, delay cells in hold repair
     - ``bev_lane``
     - ``final``
     - +30.4
     - 0
     - +8.2
     - 0
     - 0
     - 4,279
   * - 34, first speed layout
     - ``bev_lane``
     - ``final``, sign-off
     - +31.3
     - 0
     - +6.7
     - 0
     - 0
     - 4,279
   * - 34, first speed layout
     - ``bev_grid``
     - ``final``, sign-off
     - +18.8
     - 0
     - +10.2
     - 0
     - 0
     - 9,678
   * - 34, first RTL iteration
     - ``struma_bev``
     - ``8_global_route``, stopped
     - -42.4
     - -243.9
     - not repaired
     - 0
     - not routed
     - not measured
   * - 34, hold multiplexer on the coefficient copy
     - ``struma_bev``
     - ``6_place``, placed views
     - -107.7 (ideal clocks)
     - -16,167.3
     - not timed
     - not routed
     - not routed
     - not measured
   * - 34, second RTL iteration
     - ``struma_bev``
     - ``final``
     - +22.0
     - 0
     - +5.7
     - 0
     - 0
     - 50,387
   * - 35, lane ECO with delay cells in the base
     - ``bev_lane``
     - ECO, ``count_changes`` failed (3.55%)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - 36, closing sign-off, speed
     - ``bev_lane``
     - ``final``, sign-off
     - +31.9
     - 0
     - +7.7
     - 0
     - 0
     - 4,317
   * - 36, closing sign-off, speed
     - ``bev_grid``
     - ``final``, sign-off
     - +18.8
     - 0
     - +10.2
     - 0
     - 0
     - 9,603
   * - 36, closing sign-off, speed
     - ``struma_bev``
     - ``final``, sign-off
     - +17.2
     - 0
     - +6.4
     - 0
     - 0
     - 50,228
   * - 36, closing sign-off, speed_eco
     - ``bev_lane``
     - ``final``, sign-off
     - +32.2
     - 0
     - +5.9 (10 ps uncertainty)
     - 0
     - 0
     - 4,336
   * - 36, closing sign-off, speed_eco
     - ``bev_grid``
     - ``final``, sign-off
     - +19.1
     - 0
     - +5.7 (10 ps uncertainty)
     - 0
     - 0
     - 9,622
   * - 36, closing sign-off, speed_eco
     - ``struma_bev``
     - ``final``, sign-off
     - +10.2
     - 0
     - +6.0 (10 ps uncertainty)
     - 0
     - 0
     - 50,246
   * - 37, eight-entry buffer, 9 um east strip
     - ``struma_bev``
     - ``8_global_route``, stopped
     - +73 at placement
     -
     - not routed
     - 322 gcell edges
     -
     -
   * - 37, 16 um east strip, entry gates on push
     - ``struma_bev``
     - ``8_global_route``, stopped
     - -82.0
     - -3,054.8
     - not routed
     - 0
     -
     -
   * - 37, 16 um east strip, entry gates on accept
     - ``struma_bev``
     - ``final``
     - +32.3
     - 0
     - +8.7
     - 0
     -
     -
   * - 38, sign-off, speed
     - ``struma_bev``
     - ``final``, sign-off
     - +27.2
     - 0
     - +5.4
     - 0
     - 0
     - 51,939
   * - 38, speed_eco
     - ``struma_bev``
     - ECO, stopped on 6.02% of cells changed
     -
     -
     -
     -
     -
     -
   * - 39, closing sign-off, speed
     - ``struma_bev``
     - ``final``, sign-off
     - +7.1
     - 0
     - +3.5
     - 0
     - 0
     - 51,961
   * - 39, closing sign-off, speed_eco
     - ``struma_bev``
     - ``final``, sign-off
     - +6.1
     - 0
     - +6.1 (10 ps uncertainty)
     - 0
     - 0
     - 51,979

The pictures ``doc/images/routed_top.png`` and
``doc/images/grid_congestion.png`` are made by ``make layout-images``, the top
from its ``final.def`` and the grid's congestion map from its
``8_global_route.def``. They show the base layouts of run 18, which run 21
rebuilt byte for byte. ``make area-images`` makes
``doc/images/routed_top_area.png`` and ``doc/images/grid_congestion_area.png``
the same way from the area revision; those committed come from run 30,
and run 31 made them again byte for byte. ``make speed-images`` makes
``doc/images/routed_top_speed.png`` and ``doc/images/grid_congestion_speed.png``
from the speed revision, the top of run 39 and the grid of run 36, which
runs 38 and 39 rebuilt unchanged.
