Runs
====

Every run of the physical flow that decided something, newest last for each level.
Setup is at SS with 5% derates and 25 ps uncertainty, hold at FF, with ideal clocks
before the clock tree. Overflow comes with global routing and the DRC count with
detailed routing. Cell area leaves out filler and decap cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lane-1, modules kept, TAPS 9
     - ddc_lane
     - placement
     - +83.5
     - 0
     - -0.4
     - n/a
     - n/a
     - 6,439
     - ``lane_synthesis_flat.rst``
   * - lane-2, flat, TAPS 9
     - ddc_lane
     - placement
     - +2.8
     - 0
     - -0.4
     - n/a
     - n/a
     - 4,624
     - ``lane_scan_enable_repair.rst``
   * - lane-3, flat, scan_en repaired, TAPS 9
     - ddc_lane
     - placement
     - +2.3
     - 0
     - -0.4
     - n/a
     - n/a
     - 4,708
     - ``lane_scan_enable_repair.rst``
   * - lane-4, TAPS 5, TAPS 9 outline
     - ddc_lane
     - placement
     - -5.1
     - -15.1
     - -0.4
     - n/a
     - n/a
     - 4,452
     - ``lane_taps5_outline.rst``
   * - lane-5, TAPS 5, 122.58 x 78.57 um
     - ddc_lane
     - placement
     - -1.8
     - -7.3
     - -0.4
     - n/a
     - n/a
     - 4,453
     - ``lane_taps5_outline.rst``
   * - lane-6, clock tree
     - ddc_lane
     - clock tree
     - +1.5
     - 0
     - +7.6
     - n/a
     - n/a
     - 4,666
     - ``lane_clock_tree_route.rst``
   * - lane-6, global route
     - ddc_lane
     - global route
     - -7.1
     - -56.8
     - +7.7
     - 0
     - n/a
     - 4,679
     - ``lane_clock_tree_route.rst``
   * - lane-6, routed and ECO
     - ddc_lane
     - final
     - +1.6
     - 0
     - +1.0
     - 0
     - 0
     - 4,679
     - ``lane_clock_tree_route.rst``
   * - lane-7, slew margin and wire limit
     - ddc_lane
     - GDS, sign-off
     - +6.5
     - 0
     - +3.4
     - 0
     - 0
     - 4,688
     - ``lane_clock_tree_route.rst``
   * - lane-8, derivative at a quarter scale
     - ddc_lane
     - GDS, sign-off
     - +4.3
     - 0
     - +3.0
     - 0
     - 0
     - 4,768
     - ``lane_derivative_scale.rst``
   * - lane-9, lane-8 with the clk_core pin narrowed in the ECO stage
     - ddc_lane
     - GDS, sign-off
     - +4.3
     - 0
     - +3.0
     - 0
     - 0
     - 4,768
     - ``lane_pin_width.rst``
   * - lane-10, make from a clean clone at d9c5f85 (seven threads)
     - ddc_lane
     - GDS, views
     - +4.3
     - 0
     - +0.1 (stage)
     - 0
     - 0 (router)
     - 4,768
     - ``top_make_rebuild.rst``
   * - lane-11, frozen RTL, derived outline (hold margin 10 ps)
     - ddc_lane
     - ECO, views
     - +7.3
     - 0
     - +3.8
     - 0
     - 0 (router)
     - 4,758.8
     - ``flow_stages_outline.rst``
   * - lane-12, hold margin 15 ps
     - ddc_lane
     - ECO, views
     - +4.6
     - 0
     - +10.3
     - 0
     - 0 (router)
     - 4,816.5
     - ``flow_stages_outline.rst``
   * - lane-13, changed RTL (xo_next, yo_next), hold margin 13 ps
     - ddc_lane
     - ECO, views
     - +14.2
     - 0
     - +5.9
     - 0
     - 0 (router)
     - 4,810.2
     - ``flow_stages_outline.rst``
   * - lane-14, outline from lane-13's growth (120.58 x 77.76 um)
     - ddc_lane
     - ECO, views
     - +13.0
     - 0
     - +5.2
     - 0
     - 0 (router)
     - 4,811.9
     - ``flow_stages_outline.rst``
   * - lane-15, global-route slew margin 30%
     - ddc_lane
     - ECO, views
     - +21.1
     - 0
     - +6.2
     - 0
     - 0 (router)
     - 4,812.2
     - ``flow_stages_outline.rst``
   * - lane-16, clean rebuild of commit 137faa2
     - ddc_lane
     - ECO, views (same figures as lane-15 at every stage)
     - +21.1
     - 0
     - +6.2
     - 0
     - 0 (router)
     - 4,812.2
     - ``top_lane_cones.rst``
   * - lane-17, clean clone of commit f7d3573 (run top-32's lane)
     - ddc_lane
     - views and sign-off (same figures as lane-16 at every stage; SIGNOFF PASS, 27 passed)
     - +21.1
     - 0
     - +6.2
     - 0
     - 0 (router)
     - 4,812.2
     - ``top_eco_route.rst``
   * - top-1, modules kept
     - fulda_ddc
     - power grid (failed)
     - -96 (floorplan)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_placement.rst``
   * - top-2, flat, chains in x-stripes
     - fulda_ddc
     - placement
     - -624
     - -37,693
     - -8.5
     - n/a
     - n/a
     - 7,450
     - ``top_placement.rst``
   * - top-3, chains return west
     - fulda_ddc
     - placement
     - -124.2
     - -273.6
     - -8.3
     - n/a
     - n/a
     - 7,331
     - ``top_placement.rst``
   * - top-4, 55 chains
     - fulda_ddc
     - placement
     - -118.1
     - -368.8
     - -7.6
     - n/a
     - n/a
     - 7,484
     - ``top_placement.rst``
   * - top-5, scan_out func budget, HB1 registered
     - fulda_ddc
     - placement
     - -46.8
     - -553.2
     - -9.1
     - n/a
     - n/a
     - 7,489
     - ``top_placement.rst``
   * - top-6, lane-enable copy for u_align
     - fulda_ddc
     - placement
     - -84.7
     - -1,235.2
     - -9.5
     - n/a
     - n/a
     - 7,427
     - ``top_placement.rst``
   * - top-7, clk_core trunk and register trees
     - fulda_ddc
     - clock tree, global route stopped
     - -244.4
     - -2,435.2
     - +3.7
     - 5,580
     - n/a
     - 8,229
     - ``top_clock_tree.rst``
   * - top-8, routed lane views, clk_cfg balanced
     - fulda_ddc
     - clock tree, global route stopped
     - -117.7
     - -3,557.5
     - +3.1
     - not reached
     - n/a
     - 8,132
     - ``top_clock_tree.rst``
   * - top-9a, estimator fenced in the south band
     - fulda_ddc
     - placement, probe only
     - -82.4
     - -180.1
     - -19.9
     - 72,333 (probe)
     - n/a
     - 8,144
     - ``top_route.rst``
   * - top-9, pipelined estimator, clock tree
     - fulda_ddc
     - clock tree
     - -58.7
     - -643.0
     - +4.6
     - 2,169 (probe at placement)
     - n/a
     - 8,891
     - ``top_route.rst``
   * - top-9, global route, adjustment 0.20, no repair
     - fulda_ddc
     - global route
     - -477.4
     - -24,094.1
     - -290.9
     - 0
     - n/a
     - 8,891
     - ``top_route.rst``
   * - top-10, gate copies per region, larger outline
     - fulda_ddc
     - placement
     - +0.8
     - 0.0
     - -17.6
     - n/a
     - n/a
     - n/a
     - ``top_clock_copies.rst``
   * - top-10, clock tree
     - fulda_ddc
     - clock tree
     - -48.0
     - -354.2
     - +3.9
     - n/a
     - n/a
     - n/a
     - ``top_clock_copies.rst``
   * - top-10, global route, no repair
     - fulda_ddc
     - global route
     - -409.9
     - -18,955.3
     - -48.7
     - 0
     - n/a
     - 8,630.4
     - ``top_clock_copies.rst``
   * - top-10, global route, repaired
     - fulda_ddc
     - global route
     - -341.0
     - -5,142.4
     - -35.5
     - 0
     - n/a
     - 8,901.1
     - ``top_clock_copies.rst``
   * - top-11, lane-8 views, func scan ports bounded
     - fulda_ddc
     - placement
     - +6.5
     - 0.0
     - -20.4
     - n/a
     - n/a
     - 8,061.4
     - ``top_clock_copies.rst``
   * - top-11, clock tree
     - fulda_ddc
     - clock tree
     - +2.7
     - 0.0
     - +6.3
     - n/a
     - n/a
     - 8,624.1
     - ``top_clock_copies.rst``
   * - top-11, global route, repaired
     - fulda_ddc
     - global route
     - -135.6
     - -851.1
     - -14.0
     - 0
     - n/a
     - 8,996.3
     - ``top_clock_copies.rst``
   * - top-11, detailed route
     - fulda_ddc
     - detailed route
     - +167.4 (router's extraction)
     - 0.0
     - -46.8
     - 0
     - 15
     - 8,996.3
     - ``top_clock_copies.rst``
   * - top-11, detailed route, SPEF per corner
     - fulda_ddc
     - detailed route
     - -111.8
     - -1,274.9
     - -14.6
     - 0
     - 15
     - 8,996.3
     - ``top_routed_eco.rst``
   * - top-11, ECO (swaps, 39 hold buffers)
     - fulda_ddc
     - ECO
     - -109.8
     - -334.4
     - +0.1
     - n/a
     - 3
     - 8,999.1
     - ``top_routed_eco.rst``
   * - top-12, C5 RTL, clock tree
     - fulda_ddc
     - clock tree
     - -5.7
     - -20.5
     - +3.9
     - n/a
     - n/a
     - 8,645.9
     - ``top_routed_eco.rst``
   * - top-12, global route, one repair round
     - fulda_ddc
     - global route
     - -180.2
     - -1,173.4
     - -41.0
     - 0
     - n/a
     - 8,938.0
     - ``top_routed_eco.rst``
   * - top-13, grid halo, scan_out bound, placement
     - fulda_ddc
     - placement
     - +34.5
     - 0.0
     - -20.3
     - n/a
     - n/a
     - 8,034.8
     - ``top_routed_eco.rst``
   * - top-13, clock tree
     - fulda_ddc
     - clock tree
     - +6.7
     - 0.0
     - +6.5
     - n/a
     - n/a
     - 8,614.8
     - ``top_routed_eco.rst``
   * - top-13, global route, two repair rounds
     - fulda_ddc
     - global route
     - -545.2
     - -3,985.6
     - -47.4
     - congested after the second round (GRT-0115)
     - n/a
     - 8,984.5
     - ``top_routed_eco.rst``
   * - top-13, detailed route, SPEF per corner
     - fulda_ddc
     - detailed route
     - -169.5
     - -1,271.0
     - -7.3
     - n/a
     - 0
     - 8,984.5
     - ``top_routed_eco.rst``
   * - top-13, ECO (swaps, repair, 111 cells)
     - fulda_ddc
     - ECO
     - -72.1
     - -84.1
     - +0.2
     - n/a
     - 0 (router)
     - 8,993.1
     - ``top_routed_eco.rst``
   * - top-13, final, signoff
     - fulda_ddc
     - sign-off
     - -72.1
     - -101.8
     - -55.7 (shift), +0.0 (func)
     - n/a
     - 4 (deck)
     - 8,993.1
     - ``top_routed_eco.rst``
   * - top-14, lane-9 views, trunk at three widths, memory clock buffers, clock tree
     - fulda_ddc
     - clock tree
     - +6.7
     - 0.0
     - +6.5
     - n/a
     - n/a
     - 8,576.6
     - ``top_memory_clocks_eco.rst``
   * - top-14, global route, two repair rounds
     - fulda_ddc
     - global route
     - -368.5
     - -2,171.6
     - +4.6
     - 0
     - n/a
     - 8,846.3
     - ``top_memory_clocks_eco.rst``
   * - top-14, detailed route
     - fulda_ddc
     - detailed route
     - -101.1
     - -544.2
     - -2.5
     - n/a
     - 0
     - 8,846.3
     - ``top_memory_clocks_eco.rst``
   * - top-14, ECO pass 1 (swaps, port buffers, repair, 266 cells)
     - fulda_ddc
     - ECO
     - -41.9
     - -57.9
     - +2.9
     - n/a
     - 0 (router)
     - 8,866.3
     - ``top_memory_clocks_eco.rst``
   * - top-14, ECO pass 2 (26 long-wire buffers, 64 cells)
     - fulda_ddc
     - ECO
     - +3.1
     - 0.0
     - +2.9
     - n/a
     - 0 (router), 2 open nets
     - 8,872.7
     - ``top_memory_clocks_eco.rst``
   * - top-14, ECO pass 3 (port net names, 2 open nets routed again)
     - fulda_ddc
     - ECO
     - +1.3
     - 0.0
     - +2.9
     - n/a
     - 0 (router)
     - 8,873.0
     - ``top_memory_clocks_eco.rst``
   * - top-14, final of ECO pass 3, sign-off
     - fulda_ddc
     - sign-off
     - +1.3
     - 0.0
     - +2.9
     - n/a
     - 0 (deck)
     - 8,873.0
     - ``top_memory_clocks_eco.rst``
   * - top-15, ECO pass 4, first try (derated fast view, guides over cells)
     - fulda_ddc
     - ECO (stopped in DRT)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4 (router, 10th iteration), signal 11
     - n/a
     - ``top_views_eco.rst``
   * - top-15, ECO pass 4, second try (L-shaped guides)
     - fulda_ddc
     - ECO (stopped in DRT)
     - n/a
     - n/a
     - n/a
     - n/a
     - 251 (router, 10th iteration), stopped
     - n/a
     - ``top_views_eco.rst``
   * - top-15, ECO pass 4 (corrected fast view, 352 cells)
     - fulda_ddc
     - ECO
     - -12.3
     - -17.9
     - +2.6
     - n/a
     - 3 (router), 2 open nets, 36 slew pins
     - 8,905.4
     - ``top_views_eco.rst``
   * - top-15, ECO pass 5 (76 cells)
     - fulda_ddc
     - ECO
     - -3.4
     - -3.4
     - +2.5
     - n/a
     - 0 (router), 10 slew pins
     - 8,912.3
     - ``top_views_eco.rst``
   * - top-15, ECO pass 6 (port buffers, 14 cells)
     - fulda_ddc
     - ECO
     - +7.5
     - 0.0
     - +2.5
     - n/a
     - 0 (router), 2 slew pins
     - 8,917.8
     - ``top_views_eco.rst``
   * - top-15, ECO pass 7 (2 cells)
     - fulda_ddc
     - ECO
     - +7.6
     - 0.0
     - +2.5
     - n/a
     - 0 (router), no slew pin
     - 8,917.9
     - ``top_views_eco.rst``
   * - top-15, final of ECO pass 7, sign-off
     - fulda_ddc
     - sign-off
     - +7.6
     - 0.0
     - +2.5
     - n/a
     - 0 (deck), 2 (routing check)
     - 8,917.9
     - ``top_views_eco.rst``
   * - top-16, ECO pass 8, removal ahead of the repairs
     - fulda_ddc
     - ECO (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_trunk_area_eco.rst``
   * - top-16, ECO pass 8, removal after the repairs, swaps to 0 ps
     - fulda_ddc
     - ECO (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_trunk_area_eco.rst``
   * - top-16, ECO pass 8, swaps to 5 ps, joined nets kept as objects
     - fulda_ddc
     - ECO (Tcl error after write)
     - +7.7
     - 0.0
     - +2.5
     - n/a
     - 0 (router)
     - 8,895.5
     - ``top_trunk_area_eco.rst``
   * - top-16, ECO pass 9 on that pass (62 lane hold buffers)
     - fulda_ddc
     - ECO (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_trunk_area_eco.rst``
   * - top-16, ECO pass 8, removal by remove_buffers
     - fulda_ddc
     - ECO (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_trunk_area_eco.rst``
   * - top-16, ECO pass 8 (233 hold buffers removed, net10825 rerouted)
     - fulda_ddc
     - ECO
     - +7.6 (40 ps more at the lanes)
     - 0.0
     - +2.5
     - n/a
     - 0 (router)
     - 8,901.0
     - ``top_trunk_area_eco.rst``
   * - top-16, ECO pass 9 on it (1 lane hold buffer)
     - fulda_ddc
     - ECO (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_trunk_area_eco.rst``
   * - top-16, final of ECO pass 8, sign-off (pending row stale)
     - fulda_ddc
     - sign-off
     - +7.6
     - 0.0
     - +2.5
     - n/a
     - 0 (deck), 0 (routing check)
     - 8,901.0
     - ``top_trunk_area_eco.rst``
   * - top-16, ECO pass 9 (lanes' derate, 5 SLVT swaps, 1 hold buffer made in the database)
     - fulda_ddc
     - ECO
     - +8.3 (lanes' margins)
     - 0.0
     - +2.5
     - n/a
     - 0 (router)
     - 8,900.9
     - ``top_trunk_area_eco.rst``
   * - top-16, final of ECO pass 9, sign-off
     - fulda_ddc
     - sign-off
     - +11.9
     - 0.0
     - +2.5
     - n/a
     - 0 (deck), 0 (routing check)
     - 8,900.9
     - ``top_trunk_area_eco.rst``
   * - top-17, run top-15's route, ECO passes 1 to 5 at d9c5f85
     - fulda_ddc
     - ECO (stopped in pass 6, signal 11)
     - -45.4 (lanes' margins)
     - -45.4
     - +2.8
     - n/a
     - 0 (router)
     - 8,887
     - ``top_make_rebuild.rst``
   * - top-17, ECO passes 6 to 9 at 585738f
     - fulda_ddc
     - ECO
     - +10.4 (lanes' margins)
     - 0.0
     - +2.9
     - n/a
     - 0 (router)
     - 8,888.6
     - ``top_make_rebuild.rst``
   * - top-17, final, sign-off
     - fulda_ddc
     - sign-off
     - +10.4
     - 0.0
     - +2.9
     - n/a
     - 0 (deck), 0 (routing check)
     - 8,888.6
     - ``top_make_rebuild.rst``
   * - top-18, make from a clean clone (seven threads), lane-10 views
     - fulda_ddc
     - detailed route
     - -73.4
     - -326.0
     - -5.0
     - 0
     - 0 (router)
     - 9,026.8
     - ``top_make_rebuild.rst``
   * - top-18, ECO pass 1
     - fulda_ddc
     - ECO (pass 2 stopped on FLW-0098 twice; restarted at b1d82c6)
     - -34.1 (lanes' margins)
     - n/a
     - +2.4
     - n/a
     - 0 (router)
     - n/a
     - ``top_make_rebuild.rst``
   * - top-19, lane-9 views, derived outline, hold 15 ps and 5 ps behind the lanes at the tree
     - fulda_ddc
     - global route (stopped in its congestion iterations)
     - +1.4 (tree)
     - 0
     - +6.6 (tree)
     - n/a
     - n/a
     - 8,606.0 (tree)
     - ``flow_stages_outline.rst``
   * - top-20, lane-9 views, hold 10 ps at the tree, M6 and M7 at 0.10
     - fulda_ddc
     - global route (trials of the wire step)
     - -229.2 (wire step last)
     - n/a
     - +9.0
     - 0
     - n/a
     - n/a
     - ``flow_stages_outline.rst``
   * - top-21, changed RTL, lane-15 views, derived outline (644.76 x 107.46 um)
     - fulda_ddc
     - detailed route (global route: -173.9 ps, +5.9 ps)
     - -109.3
     - -748.0
     - -0.2
     - 0
     - 0 (router)
     - 8,972.0
     - ``flow_stages_outline.rst``
   * - top-22, lane boundary registers held below their lanes (three trials)
     - fulda_ddc
     - placement (failed: GPL-0302, GPL-0307, FLW-0012)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``flow_stages_outline.rst``
   * - top-21, ECO passes
     - fulda_ddc
     - ECO (second pass stopped: 4,090 router violations)
     - -104.2 (first pass)
     - -371.3
     - +6.0
     - 0
     - 0 (first pass)
     - n/a
     - ``top_lane_cones.rst``
   * - top-23, clean rebuild of commit 137faa2
     - fulda_ddc
     - global route (stopped; top-21's figures)
     - -71.2 (before repair)
     - -1,696.2
     - -33.6
     - 0
     - n/a
     - 8,499.7
     - ``top_lane_cones.rst``
   * - top-24, every lane pin's cone moved, three gates deep
     - fulda_ddc
     - global route, figures before repair (run stopped in repair)
     - -129.2
     - -10,316.5
     - -23.1
     - 0
     - n/a
     - n/a
     - ``top_lane_cones.rst``
   * - top-25, control and status cones, repeaters counted
     - fulda_ddc
     - global route, figures before repair (run stopped in repair)
     - -175.3
     - -2,514.1
     - -77.8
     - 0
     - n/a
     - n/a
     - ``top_lane_cones.rst``
   * - top-26, control and status registers at the pins
     - fulda_ddc
     - global route, figures before repair (run stopped in repair)
     - -132.7
     - -18,683.5
     - -26.3
     - 0
     - n/a
     - n/a
     - ``top_lane_cones.rst``
   * - top-27, status registers half way
     - fulda_ddc
     - global route, figures before repair (run stopped in repair)
     - -96.8
     - -10,156.7
     - -23.9
     - 0
     - n/a
     - 8,626.6
     - ``top_lane_cones.rst``
   * - top-28, clean rebuild, control registers by their lane pins
     - fulda_ddc
     - ECO, second pass failed (1,488 router violations, full route at 1,780); figures of the first pass (detailed route: -91.1 ps, -10.6 ps)
     - -127.8
     - -172.9
     - +1.5
     - 0
     - 0 (router)
     - 9,039.0
     - ``clean_rebuild.rst``
   * - top-29, control cones spread, their placer's buffers removed
     - fulda_ddc
     - global route, figures before repair (run stopped)
     - -173.4
     - -1,434.7
     - -34.5
     - 65 (first route, 44 gcells)
     - n/a
     - n/a
     - ``top_lane_cones.rst``
   * - top-30, full route on a new global route, clock nets included (trial on top-28's last database)
     - fulda_ddc
     - ECO route (trial)
     - -62.2
     - -515.2
     - -40.3
     - 0
     - 0 (router)
     - 9,051.4
     - ``top_eco_route.rst``
   * - top-31, second ECO pass with free sites around new cells, route in the edit session (trial on top-28's first pass)
     - fulda_ddc
     - ECO, DRT-1231, then 1,492 router violations in three routes
     - +11.5 (flow's figure)
     - 0
     - +1.3
     - 0
     - 1,492 (router)
     - n/a
     - ``top_eco_route.rst``
   * - top-32, clean clone of commit f7d3573, moved to adc4f53 and e249bdb at the ECO (two passes)
     - fulda_ddc
     - ECO first pass: route stalled at 524 to 709 violations in the south band, full route on a new global route in progress at this record
     - -80.9
     - -345.3
     - +4.8
     - 0
     - 0 (router)
     - n/a
     - ``top_eco_route.rst``
   * - top-33, second ECO pass with the route in a session of its own, neighbours' nets kept (trial)
     - fulda_ddc
     - ECO route (trial), figures read in a new session
     - -12.5
     - n/a
     - n/a
     - 0
     - 0 (router), 12 slew misses
     - 9,051.4
     - ``top_eco_route.rst``
   * - top-34, second ECO pass with long wires first (trial)
     - fulda_ddc
     - ECO route (trial), figures read in a new session
     - -11.6
     - -11.6
     - +1.4 (flow's figure)
     - 0
     - 0 (router), 3 slew misses
     - 9,053.9
     - ``top_eco_route.rst``
   * - lane-18 and top-35, clean clone of commit 5017d67 (three ECO passes, both sides of the pins' uncertainty)
     - both
     - started at this record
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_eco_route.rst``
   * - top-36, two free sites around each moved control cell (trial, not committed)
     - fulda_ddc
     - first global route (72 congested gcells; top-35 at the same commit without the change: 71); stopped
     - n/a
     - n/a
     - n/a
     - 72 gcells (first route)
     - n/a
     - n/a
     - ``top_eco_route.rst``
   * - top-37, the fallback's full route in a new session on top-32's stalled first pass, then the second pass (trial at d50ba08)
     - fulda_ddc
     - first pass routed clean in 8 iterations; the second pass's incremental route stopped with signal 11 (the first pass's swaps had been written after extraction)
     - +6.9 (flow's figure)
     - 0
     - +2.2 (flow's figure)
     - n/a
     - 0 (first pass)
     - 9,092.6
     - ``top_eco_route.rst``
   * - lane-18 and top-38, top-35's build resumed at d50ba08 from global route, ECO at 95d24af
     - both
     - SIGNOFF PASS ddc_lane (27 passed) and SIGNOFF PASS fulda_ddc (28 passed, with --record); three ECO passes, all routed clean
     - +7.6 (sign-off; route: -110.7)
     - 0 (route: -820.9)
     - +0.3 (sign-off; route: -116.2)
     - 0
     - 0
     - 9,154.2
     - ``top_eco_route.rst``
   * - top-39, hold chains of HB4xp67 in the first pass (trial at 06a6b31)
     - fulda_ddc
     - first pass's incremental route: 321 violations after ten iterations (top-38 with BUFx2: 1,912), 371 after nine more
     - n/a
     - n/a
     - n/a
     - n/a
     - 371
     - n/a
     - ``top_eco_route.rst``
   * - lane-19, clean clone of db22ee9 (elastic-buffer mend), ECO again at 2fa152d
     - ddc_lane
     - SIGNOFF PASS ddc_lane (28 passed) after the ECO's setup swap; at db22ee9 slack failed at -0.08 ps
     - +10.7 (sign-off; before the swap: -0.1)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 4,788.1
     - ``relayout_rtl_mends.rst``
   * - top-40, on lane-19's first views at 79c5988
     - fulda_ddc
     - clock tree stage stopped (DPL-0033: a FIRM enable flop sized over a FIRM tap buffer)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``relayout_rtl_mends.rst``
   * - top-41, on lane-19's final views at 2fa152d, global route again at 9b82bd6
     - fulda_ddc
     - global route: 1 overflow on M6 at 2fa152d, none at 9b82bd6; stopped in its repair (outline 69,634 um2 over the goal)
     - -2.7 (clock tree)
     - -2.7 (clock tree)
     - +5.3 (clock tree)
     - 1, then 0
     - n/a
     - 8,749.6 (clock tree)
     - ``relayout_rtl_mends.rst``
   * - lane-20, frozen outline, same clone at 2b2a5ec
     - ddc_lane
     - SIGNOFF PASS ddc_lane (27 passed, --record)
     - +3.1 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 4,796.2
     - ``relayout_rtl_mends.rst``
   * - top-42, frozen outline, on lane-20's views at 2b2a5ec, trunk clearance and final stage at d4e5db1
     - fulda_ddc
     - SIGNOFF PASS fulda_ddc (29 passed, --record) at d4e5db1, after a first sign-off at 0f766a0 failed clocks (port skew 46.1 ps against 44.4) and routing (one M6 spacing marker at the trunk); own checks miss block-wide clk_core skew (111.7 ps) and flat shift hold (-2.7 ps)
     - +11.2 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 9,089.8
     - ``relayout_rtl_mends.rst``
   * - top-43, top-42's third ECO pass through the scan-input hold stage, trunk clearance and final stage at 6d39e01
     - fulda_ddc
     - SIGNOFF PASS fulda_ddc (29 passed, --record) at 6d39e01, with lane-20 signed again there (27 passed); flat timing passes (shift hold at FF +1.9 ps); own checks miss block-wide clk_core skew (111.7 ps)
     - +11.2 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 9,090.9
     - ``top_scan_hold_eco.rst``
   * - ci-1, make ci in a new order, acc-gate bench built split
     - both
     - CI steps (no flow stage)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``ci_time.rst``
   * - lane-15 with top-21 (first ECO pass), accumulator gates on the netlists
     - ddc_lane and fulda_ddc
     - gate-level simulation (14 of 14 bursts open on one edge)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``acc_gate_netlist.rst``
