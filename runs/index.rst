Runs
====

Each row is one run of the flow at 1111 ps, SS corner, with scan flops and clock gates, 5% OCV and 35 ps setup
uncertainty. Placement figures use ideal clocks and estimated parasitics, and the top's figures rest on the
partition's abstract, so they are estimates. Hold is not judged before the clock tree is built. Rows marked sign-off come from ``signoff run`` on the routed
database with extracted parasitics, one corner at a time.
Placed cells are standard cells without taps, fill and decaps (the plan, Cell count), at the stage reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - placed cells
     - record
   * - part_place_1
     - zls_part
     - detailed placement
     - -20.5
     - -36.1
     - not built
     - 0 (trial global route)
     - not routed
     - 
     - 
     - part_place_1.rst
   * - part_place_2
     - zls_part
     - detailed placement
     - -11.6
     - -23.2
     - not built
     - 0 (trial global route)
     - not routed
     - 3,294
     - 20,983
     - part_place_1.rst
   * - part_place_3
     - zls_part
     - detailed placement
     - 0
     - 0
     - not built
     - not run
     - not routed
     - 3,386
     - 21,516
     - part_place_1.rst
   * - part_queue_13, 14, 13
     - zls_part
     - detailed placement
     - 0
     - 0
     - not built
     - not run
     - not routed
     - 3,474 / 3,627 / 3,474
     - 21,464 / 22,839 / 21,450
     - part_queue_depth.rst
   * - top_place_1
     - zls_top
     - detailed placement
     - 0 (worst +19.2)
     - 0
     - not built
     - 0 (trial global route)
     - not routed
     - 3,192
     - 19,973
     - top_place_1.rst
   * - part_cts_2
     - zls_part
     - clock tree
     - +0.6
     - 0
     - +10.0
     - 
     - 
     - 
     - 
     - part_cts_1.rst
   * - part_grt_2
     - zls_part
     - global route
     - -1.6
     - -1.6
     - +2.7
     - 0 (28.7% used)
     - 
     - 4,329
     - 
     - part_route_1.rst
   * - part_route_1
     - zls_part
     - GDS (flow's own extraction)
     - -16.7
     - -133.6
     - -1.9
     - 0
     - 0
     - 4,329
     - 
     - part_route_1.rst
   * - part_route_1, sign-off
     - zls_part
     - GDS
     - -13.1
     - -63.4 (17 output ports), -2.0 on one register path
     - +0.8 (FF)
     - 0
     - 0
     - 4,298
     - 29,866
     - part_route_1.rst
   * - place_2
     - zls_part
     - detailed placement, chains stitched
     - -60.7
     - -252.3
     - not built
     - not run
     - not routed
     - 3,475
     - 21,461
     - place_2.rst
   * - place_2
     - zls_top
     - detailed placement
     - -186.5 (scan_in in func mode); +48.4 without those paths
     - -888.9
     - not built
     - not run
     - not routed
     - 3,199
     - 20,043
     - place_2.rst
   * - place_3
     - zls_part
     - detailed placement, chains stitched
     - +12.9
     - 0
     - not built
     - not run
     - not routed
     - 3,468
     - 21,342
     - place_3.rst
   * - place_3
     - zls_top
     - detailed placement, chains stitched
     - -31.5 (three scan inputs); +37.5 between registers
     - -84.3
     - not built
     - not run
     - not routed
     - 3,206
     - 20,084
     - place_3.rst
   * - part_route_2, sign-off
     - zls_part
     - GDS
     - +2.9
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 4,312
     - 29,918
     - part_route_2.rst
   * - part_route_3, sign-off
     - zls_part
     - GDS
     - +1.3
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 4,302
     - 29,742
     - part_route_3.rst
   * - part_route_4, sign-off
     - zls_part
     - GDS
     - -9.0
     - -22.9
     - +3.6 (FF)
     - 0
     - 0
     - 4,301
     - 29,797
     - part_route_4.rst
   * - part_eco_1
     - zls_part
     - ECO, stopped in detailed routing (DRT-1231)
     - +10.2 (estimate after two VT swaps)
     - 
     - 
     - 
     - 244 after two passes
     - 
     - 
     - part_eco_1.rst
   * - part_eco_2, sign-off
     - zls_part
     - GDS, two VT swaps on run part_route_4
     - +5.7
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 4,301
     - 29,797
     - part_eco_2.rst
   * - part_eco_3, sign-off
     - zls_part
     - GDS, the partition rebuilt on a new machine, 24 VT swaps, registers held
     - +9.3
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 4,279
     - 
     - part_eco_3.rst
   * - top_route_1, sign-off
     - zls_top
     - GDS
     - -21.5
     - -59.1
     - -38.7 (FF)
     - 0
     - 24 router markers, 1 short
     - 3,833
     - 
     - top_route_1.rst
   * - top_place_2
     - zls_top
     - detailed placement
     - +41.7
     - 0
     - not built
     - not run
     - not routed
     - 3,212
     - 20,102
     - top_place_2.rst
   * - top_place_2, global route
     - zls_top
     - global route after repair
     - +20.1
     - 0
     - -59.5
     - 0
     - not routed
     - 
     - 
     - top_place_2.rst
   * - top_place_2, synchronizers in the center
     - zls_top
     - global route after repair
     - +20.6
     - 0
     - +10.0
     - 0
     - not routed
     - 
     - 
     - top_place_2.rst
   * - top_place_2, detailed route
     - zls_top
     - detailed routing, stopped in the seventh pass
     - not timed
     - 
     - not timed
     - 0
     - 10 router markers after six passes
     - 
     - 
     - top_place_2.rst
   * - top_route_2, global route
     - zls_top
     - global route after repair (own sessions, sign-off constraints)
     - +20.5
     - 0
     - +8.5 (FF, shift)
     - 0
     - not routed
     - 
     - 
     - top_route_2.rst
   * - top_route_2, sign-off
     - zls_top
     - GDS
     - +27.5
     - 0
     - -2.3 (FF)
     - 0
     - 0 router markers, 0 shorts, DRC deck clean
     - 3,807
     - 25,471
     - top_route_2.rst
   * - top_route_3, global route
     - zls_top
     - global route after repair (own sessions, sign-off constraints)
     - +17.2
     - 0
     - +15.0 (FF, func)
     - 0
     - not routed
     - 
     - 
     - top_route_3.rst
   * - top_route_3, sign-off
     - zls_top
     - GDS
     - +24.7
     - 0
     - +6.7 (FF)
     - 0
     - 0 router markers, 0 shorts, DRC deck clean
     - 3,928
     - 26,883
     - top_route_3.rst
   * - top_route_4, global route
     - zls_top
     - global route after repair (own sessions, sign-off constraints); detailed routing stopped by the machine's restart
     - +10.1
     - 0
     - +5.3 (FF, func)
     - 0
     - not routed
     - 
     - 
     - top_route_4.rst
   * - top_route_5a, global route
     - zls_top
     - global route after repair (own sessions, sign-off constraints), on the rebuilt partition
     - -8.9
     - -8.9
     - +12.6 (FF, func)
     - 0
     - not routed
     - 
     - 
     - top_route_5.rst
   * - top_route_5, global route
     - zls_top
     - global route after repair (own sessions, sign-off constraints)
     - +7.8
     - 0
     - +12.7 (FF, func)
     - 0
     - not routed
     - 
     - 
     - top_route_5.rst
   * - top_route_5, sign-off
     - zls_top
     - GDS, SIGNOFF PASS
     - +21.6
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers, 0 shorts, DRC deck clean
     - 3,930
     - 26,737
     - top_route_5.rst
   * - part_floorplan_1, built
     - zls_part
     - global route, at 4 threads
     - +1.7 (-12.5 own SS session)
     - 0 (-151.5)
     - +6.5 (FF, func)
     - 0 (27.8% used)
     - not routed
     - 4,245
     - 29,112
     - part_floorplan_1.rst
   * - part_floorplan_1, middle
     - zls_part
     - global route, at 4 threads
     - -4.0 (-10.0 own SS session)
     - -4.6 (-58.5)
     - +3.0 (FF, func)
     - 0 (29.2% used)
     - not routed
     - 4,347
     - 30,309
     - part_floorplan_1.rst
   * - part_floorplan_1, inset
     - zls_part
     - global route, at 4 threads
     - -4.4 (-4.4 own SS session)
     - -7.1 (-6.8)
     - +7.3 (FF, func)
     - 0 (28.6% used)
     - not routed
     - 4,404
     - 31,202
     - part_floorplan_1.rst
   * - part_floorplan_1, strap fix
     - zls_part
     - clock tree, stopped (RSZ-0060)
     - 
     - 
     - 
     - 
     - not routed
     - 
     - 
     - part_floorplan_1.rst
   * - part_scan_1
     - zls_part
     - global route, at 4 threads
     - +0.5
     - 0
     - +1.5
     - 0
     - not routed
     - 4,105
     - 26,483
     - part_scan_1.rst
   * - part_tree_1, part_tree_2, part_tree_4
     - zls_part
     - clock tree
     - 
     - 
     - 
     - 
     - not routed
     - 
     - 
     - part_tree_1.rst
   * - part_tree_3
     - zls_part
     - global route, at 4 threads
     - -2.1
     - -2.1
     - +10.0
     - 0
     - not routed
     - 3,904
     - 25,066
     - part_tree_1.rst
   * - part_tree_5
     - zls_part
     - global route, at 4 threads
     - +0.9
     - 0
     - +10.1
     - 0
     - not routed
     - 3,862
     - 24,741
     - part_tree_1.rst
   * - part_views_1
     - zls_part views, on top_route_5
     - views written again; top sign-off timing only, SIGNOFF FAIL (hold)
     - +21.6 (top, SS)
     - 0
     - -0.3 (FF, top to u_part2)
     - not rerouted
     - not run
     - 
     - 
     - part_views_1.rst
   * - part_route_5
     - zls_part
     - GDS, before the ECO
     - -13.0 (ECO's view, SS)
     - -496.2
     - 
     - 0
     - 0 router markers
     - 
     - 
     - part_eco_5.rst
   * - part_eco_4, sign-off
     - zls_part
     - ECO, SIGNOFF FAIL (clock slew, port skew)
     - +11.9
     - 0
     - +5.0 (FF)
     - 0
     - DRC deck clean
     - 3,830
     - 
     - part_eco_5.rst
   * - part_eco_5, sign-off
     - zls_part
     - ECO with the clock step, SIGNOFF PASS
     - +11.7
     - 0
     - +0.3 (FF)
     - 0
     - DRC deck clean
     - 3,830
     - 24,741
     - part_eco_5.rst
   * - top_tree_1
     - zls_top
     - global route after repair (own sessions, sign-off constraints), at 4 threads
     - +9.9
     - 0
     - +7.9 (FF, func)
     - 0
     - not routed
     - 3,920
     - 26,498
     - top_tree_1.rst
   * - top_tree_2
     - zls_top
     - global route after repair (own sessions, sign-off constraints), at 4 threads
     - +9.4
     - 0
     - +9.9 (FF, func)
     - 0
     - not routed
     - 3,920
     - 26,546
     - top_tree_2.rst
   * - top_tree_3
     - zls_top
     - global route after repair (own sessions, sign-off constraints), at 4 threads
     - +1.0
     - 0
     - +11.0 (FF, func)
     - 0
     - not routed
     - 3,922
     - 26,551
     - top_tree_3.rst
   * - top_tree_4
     - zls_top
     - global route after repair (own sessions, sign-off constraints), at 4 threads
     - +8.9
     - 0
     - +13.4 (FF, func)
     - 0
     - not routed
     - 3,939
     - 26,866
     - top_tree_4.rst
   * - top_tree_5
     - zls_top
     - global route after repair (own sessions, sign-off constraints), at 4 threads
     - +15.5
     - 0
     - +13.6 (FF, func)
     - 0
     - not routed
     - 3,911
     - 26,405
     - top_tree_5.rst
   * - top_eco_1
     - zls_top
     - ECO on run top_route_5, GDS; sign-off stopped in its DRC check with 22 checks passed
     - +21.6
     - 0
     - +7.9 (FF); flat hop into u_part2 +10.8
     - 0
     - 0 router markers, LVS and routing pass
     - 
     - 26,745
     - top_eco_1.rst
   * - top_route_6, global route
     - zls_top
     - global route after repair (flow's view)
     - +22.1
     - 0
     - +15.0 (flow's margin)
     - 0 (17.5% used)
     - not routed
     - 
     - 
     - top_route_6.rst
   * - top_route_6
     - zls_top
     - GDS (flow's final report)
     - +30.6
     - 0
     - +0.1 (flow's view)
     - 0
     - 0 router markers
     - 
     - 
     - top_route_6.rst
   * - top_eco_2, first attempt
     - zls_top
     - ECO stopped by its own check (FLW-0983, a kept net moved beyond the 10 um copy)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route_6.rst
   * - top_eco_2, sign-off
     - zls_top
     - ECO GDS, SIGNOFF PASS
     - +30.6
     - 0
     - +3.4 (FF); flat +0.3, worst hop +12.0
     - 0
     - 0 router markers, 0 shorts, DRC deck clean
     - 3,924
     - 26,615
     - top_route_6.rst
   * - port_timing_trace
     - both
     - timing sessions on runs part_eco_5 and top_eco_2 (no database changed): the views' remaining miss and the
       partition's hold at FF traced
     - 
     - 
     - +0.29 (FF), +7.19 (SS) on the ECO's scan hop; 11.17 and 41.22 before its clock step
     - 
     - 
     - 
     - 
     - port_timing_trace.rst
   * - release_1_0_try1
     - both
     - ``make signoff`` from a clean checkout, stopped before any stage (no rule for the platform copy)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - release_1_0_try1.rst
   * - release_1_0_try2, partition
     - zls_part
     - ``make signoff`` from a clean checkout (736e5ec), SIGNOFF PASS, release bars PASS
     - +15.6
     - 0
     - +0.57 (FF)
     - 0
     - 0 router markers, DRC deck clean
     - 3,820
     - 24,525
     - release_1_0_try2.rst
   * - release_1_0_try2, top
     - zls_top
     - the same run, SIGNOFF PASS, release bars PASS; flat timing failed (-1.7 ps, its own budget reference)
     - +28.1
     - 0
     - +6.7 (FF); flat +0.6, worst hop +10.1
     - 0
     - 0 router markers, DRC deck clean
     - 3,931
     - 26,740
     - release_1_0_try2.rst
   * - port_timing_fix
     - both
     - timing sessions on run release_1_0_try2's databases with the mended flat scripts and views; top sign-off
       with the new views, SIGNOFF PASS
     - +23.5 (flat)
     - 0
     - +0.6 (flat, FF)
     - 
     - 
     - 
     - 
     - port_timing_fix.rst
   * - folder_dependence
     - zls_part
     - global placement (pins by name, on a branch; floorplan and placement repeated in several folders)
     - +8.8
     - 0
     - not built
     - not routed
     - not routed
     - 3,468.9
     - 21,363
     - folder_dependence.rst
   * - views_output_trace
     - both
     - timing sessions on run release_1_0_try2's databases (no database changed): the views' two setup misses
       traced to the comparison's flat pin slacks after CRPR path pruning; with CRPR off in both sessions (on a
       branch) ``make port-timing`` passes there
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - views_output_trace.rst
   * - eco_hold
     - zls_part
     - ECO with the hold rule (branch eco-hold) on run release_1_0_try3's routed database; sign-off slack and clocks
       only, SIGNOFF FAIL (clock slew on the g_entry[6] leaf, mended on main by leaves of 16)
     - +4.9
     - 0
     - +5.2 (FF)
     - 0
     - not rerun (swaps only)
     - 3,834
     - not counted
     - eco_hold.rst
   * - release_1_0_try3, partition
     - zls_part
     - ``make signoff`` from a clean checkout (c029ebf), stopped after the partition's sign-off: SIGNOFF FAIL (clock
       slew 71.4 ps at TT on one leaf of 24 registers)
     - +3.8
     - 0
     - +0.30 (FF)
     - 0
     - 0 router markers, DRC deck clean
     - 3,833.9
     - 24,757
     - release_1_0_try3.rst
   * - release_1_0_try3, leaves of 16
     - zls_part
     - clock tree to ECO again on that run's placement with leaves of 16, SIGNOFF PASS (clock slew 43.4 ps)
     - +5.4
     - 0
     - +2.33 (FF)
     - 0
     - 0 router markers, DRC deck clean
     - 3,904.0
     - 25,434
     - release_1_0_try3.rst
   * - release_1_0_try4, partition
     - zls_part
     - ``make signoff`` from a clean checkout (d85e6a9), SIGNOFF PASS, release bars PASS
     - +14.2
     - 0
     - +4.17 (FF)
     - 0
     - 0 router markers, DRC deck clean
     - 3,903.8
     - 25,439
     - release_1_0_try4.rst
   * - release_1_0_try4, top
     - zls_top
     - the same run, SIGNOFF FAIL on ``record`` alone (wire length 2.6% under the recorded figure); flat timing
       passes, clock-skew and port-timing fail (pending rows)
     - +28.4
     - 0
     - +6.7 (FF)
     - 0
     - 0 router markers, DRC deck clean
     - 3,923.5
     - 26,682
     - release_1_0_try4.rst
   * - eco_hold, leaves of 16
     - zls_part
     - ECO with the hold rule on run release_1_0_try4's routed database: stopped twice (port paths read in a
       three-corner session, a leaf kept for port skew), both mended; then the same 25 swaps and database as that run
     - +6.4 (ECO's session)
     - 0
     - +4.2 (FF, ECO's session)
     - 0
     - not rerun (same DEF)
     - 3,903.8
     - 25,439
     - eco_hold.rst
   * - port_timing_trace_2
     - both
     - timing sessions on run release_1_0_try4's databases (no database changed): the four hold misses on bit 124
       traced to flat timing, which drops the coupling on partition port nodes; with that coupling grounded
       ``make port-timing`` passes there
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - port_timing_trace_2.rst
   * - record_1_0_try1
     - zls_part
     - ``make signoff`` from a clean checkout (1b91463), stopped after the partition's sign-off: SIGNOFF FAIL (port
       skew 56.3 ps at SS); the ECO mended and checked on its database (41.8 ps); partition repeated to detailed
       route in a second folder
     - +15.5
     - 0
     - +4.07 (FF)
     - 0
     - 0 router markers, DRC deck clean
     - 3,890.7
     - 25,217
     - record_1_0_try1.rst
   * - record_1_0_preview
     - both
     - run record_1_0_try1's partition with the mended ECO, the top stage by stage to its ECO, ``scripts/signoff.sh``:
       SIGNOFF PASS at the partition, SIGNOFF FAIL at the top (clock slew 73.4 ps at TT, port skew 71.8 ps at
       SS); a second build in another folder repeats through the top's detailed route
     - +10.5 (top)
     - 0
     - +9.98 (FF, top)
     - 0
     - 0 router markers, DRC deck clean
     - 3,921.8
     - 26,650
     - record_1_0_preview.rst
   * - top_tree_6
     - zls_top
     - run record_1_0_preview's top placement with a leaf buffer for each register on a branch net and leaves
       halved at global route (51f8a8e), to its ECO: sign-off's clock bars pass (port skew 41.8 ps at SS, slew
       46.6 ps at TT); the full sign-off passes 28 checks and fails ``clocks`` only on three stale rows of
       ``tb/pending``, since removed
     - +13.6
     - 0
     - +1.76 (FF)
     - 0
     - 0 router markers, DRC deck clean
     - 3,924.7
     - 26,673
     - top_tree_6.rst
   * - record_1_0_try2
     - both
     - build A: ``make signoff`` from a clean checkout (51f8a8e): SIGNOFF PASS at the partition; the top failed
       only on four rows of ``tb/pending`` (three stale clock rows, ``record`` open at 4.2% less wire); with those
       rows removed, ``signoff run --record`` gave SIGNOFF PASS at both levels and wrote ``runs/signoff.csv``;
       every database the same file as runs record_1_0_preview and top_tree_6 but the top's global route
     - +15.5 (part), +13.6 (top)
     - 0
     - +3.96 (part), +1.76 (top), FF
     - 0
     - 0 router markers, DRC deck clean
     - 3,890.7 (part), 3,924.7 (top)
     - 25,217 (part), 26,673 (top)
     - record_1_0.rst
   * - release_1_0
     - both
     - build B, the release: ``make signoff`` from a clean checkout (cea6bce, holding build A's record) in another
       folder: SIGNOFF PASS at both levels with ``record`` against build A, ``signoff run --release`` PASS at both
       levels, ``scripts/signoff.sh`` 9 passed, 1 failed (``clock_skew``, pending); every database and hand-off file the same as build A's but the top's global route
       (preferred pin access of one cell); tagged ``v1.0``
     - +15.5 (part), +13.6 (top)
     - 0
     - +3.96 (part), +1.76 (top), FF
     - 0
     - 0 router markers, DRC deck clean
     - 3,890.7 (part), 3,924.7 (top)
     - 25,217 (part), 26,673 (top)
     - release_1_0.rst

   * - tree_measure
     - both
     - measure only, on release 1.0's clock-tree, global-route and routed databases: the trials read the trees
       late (the partition's mean 27.6 ps at global route at SS), the partition clock pins 15.8 ps at FF at
       global route against 23.9 ps routed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - unchanged from release_1_0
     - unchanged from release_1_0
     - tree_measure.rst
   * - flow_items_1_1
     - both
     - synthesis of both levels (the partition in two folders) and the top's floorplan at 3 threads, seeded
       from release_1_0; dry runs of ``make signoff``; no layout built
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - flow_items_1_1.rst
   * - part_tree_6
     - zls_part
     - global route: release 1.0's tree structure in SLVT, 202.5 ps mean insertion at SS
     - -0.3
     - 0
     - +10.0 (flow)
     - 0
     - not routed
     - 3,921.2
     - 24,864
     - part_tree_6.rst
   * - part_tree_7
     - zls_part
     - global route: branch buffers below the gates, a trunk of the store macros, 207.0 ps
     - +0.0
     - 0
     - +10.0 (flow)
     - 0
     - not routed
     - 3,888.3
     - 24,175
     - part_tree_6.rst
   * - part_tree_8
     - zls_part
     - global route: gate groups of at most six, 186.6 ps
     - +0.0
     - 0
     - +10.1 (flow)
     - 0
     - not routed
     - 3,873.1
     - 23,962
     - part_tree_6.rst
   * - part_tree_9
     - zls_part
     - the committed tree (28f5112, ECO 4725d8b) from synthesis to its ECO and views, 179.2 ps routed;
       ``signoff run --record``: SIGNOFF PASS
     - +3.1
     - 0
     - +2.07 (FF)
     - 0
     - 0 router markers, DRC deck clean
     - 3,859.4
     - 23,877
     - part_tree_6.rst
   * - top_tree_7
     - zls_top
     - global route after repair (own sessions, functional constraints) on release 1.0's placed top and views,
       4 threads
     - +16.2
     - 0
     - +15.0 (FF)
     - 0
     - not routed
     - 3,933.9
     - 26,755
     - top_tree_7.rst
   * - top_tree_8
     - zls_top
     - same, the mixed-corner matching
     - +19.7
     - 0
     - +15.0 (FF)
     - 0
     - not routed
     - 4,041.1
     - 26,700
     - top_tree_8.rst
   * - top_tree_9
     - zls_top
     - same, on the views of run part_tree_9
     - +26.0
     - 0
     - +15.0 (FF)
     - 0
     - not routed
     - 3,952.7
     - 26,695
     - top_tree_9.rst

   * - record_1_1
     - both
     - release 1.1's build stage by stage: the partition of run part_tree_9 and the top on its views, to the
       ECOs and the hand-off; ``signoff run --record`` SIGNOFF PASS at both levels; ``make clock-skew`` passes,
       ``make port-timing`` fails (views 1.15 ps optimistic in hold on scan inputs, pending)
     - +3.1 (part), +35.2 (top)
     - 0
     - +2.07 (part), +9.0 (top), FF
     - 0
     - 0 router markers, DRC deck clean
     - 3,859.4 (part), 3,997.7 (top)
     - 23,877 (part), 27,283 (top)
     - record_1_1.rst
   * - release_1_1
     - both
     - release 1.1's release build: ``make signoff`` of commit 7a207cc in a fresh clone; SIGNOFF PASS at both
       levels with ``record`` against run record_1_1 and with ``--release``; every file the same as run
       record_1_1's but the top's global-route database; ``make port-timing`` fails as in run record_1_1
     - +3.1 (part), +35.2 (top)
     - 0
     - +2.07 (part), +9.0 (top), FF
     - 0
     - 0 router markers, DRC deck clean
     - 3,859.4 (part), 3,997.7 (top)
     - 23,877 (part), 27,283 (top)
     - release_1_1.rst
   * - port_trace_1
     - both
     - timing sessions on copies of run record_1_1's files: the FF hold miss of ``make port-timing`` on the scan
       inputs traced to the views session's own reference register; with sign-off's registers the comparison
       passes at SS and FF
     - +20.4 (flat)
     - 0
     - +7.5 (flat, FF)
     - not rerouted
     - not run
     - unchanged
     - unchanged
     - port_trace_1.rst
   * - shared_procs
     - both
     - placement from scan stitching and the clock-tree stage with the shared clock-tree and scan procedures, at
       4 threads: every file the same as before and as run record_1_1's
     - +3.9 (part), +34.3 (top)
     - 0
     - +10.0 (both, repair's last row)
     - not routed
     - not routed
     - 3,850.3 (part), 3,832.5 (top)
     - 23,752 (part), 25,354 (top)
     - shared_procs.rst
   * - eco_empty
     - zls_part
     - setup ECO and views on run record_1_1's routed partition, once forced to find no swap; the ECO and view
       files the same as run record_1_1's
     - +7.4 (ECO session, SS)
     - 0
     - +7.5 (FF, ECO session)
     - not rerouted
     - not run
     - 3,859.4
     - 23,877
     - eco_empty.rst
   * - floorplan_check_1
     - both
     - ``make signoff`` of d4b00f1, the first with the floorplan step, stopped in the top's global route: the
       partition ECO's database held no starting utilization, and the top's scan enables reached ``scan_en``
       through up to 31 buffers after the tree, past the check's limit of 20; both mended in c0ad558 and passing
       on this build's files
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - unchanged
     - unchanged
     - floorplan_check_1.rst
   * - signoff_main_1
     - both
     - ``make signoff`` of c0ad558 in a fresh clone on a replaced machine: SIGNOFF PASS at both levels with
       ``record`` against run record_1_1, and all 11 steps of ``scripts/signoff.sh``, the floorplan step and
       ``make port-timing`` among them; every hand-off file the same as run release_1_1's
     - +3.1 (part), +35.2 (top)
     - 0
     - +2.07 (part), +9.0 (top), FF
     - 0
     - 0 router markers, DRC deck clean
     - 3,859.4 (part), 3,997.7 (top)
     - 23,877 (part), 27,283 (top)
     - signoff_main_1.rst

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - bench runs
     - figures
     - mutants (all, control)
     - survivors
   * - mut_part
     - zls_part
     - 8 of 8
     - store_latency_cycles 5
     - 90%, 95%
     - 10, 17 (bounds bits), 26, 95 (resolve lane merge)
   * - mut_top
     - zls_top
     - 11 of 11
     - spread 1000, single 500 quads per 1000 cycles
     - 93%, 100%
     - 11 (commit count), 18 (APB reset bypass)

   * - mut_part2
     - zls_part
     - 8 of 8
     - store_latency_cycles 5
     - 100%, 100%
     - none
   * - mut_top3
     - zls_top
     - 11 of 11
     - spread 1000, single 500 quads per 1000 cycles
     - 97%, 100%
     - 18 (APB reset bypass)
   * - mut_part3
     - zls_part
     - 8 of 8
     - store_latency_cycles 5
     - 100%, 100%
     - none
   * - mut_top4
     - zls_top
     - 11 of 11
     - spread 1000, single 500 quads per 1000 cycles
     - 100%, 100%
     - none

All come from ``signoff run --only lock,design,bench,mutants``. The first two ran on the commit that fixed the tile
port and the reset readiness, and the last two after the benches gained a bounds test at the exact bound values, a
resolve test with own and downstream data at once, and a commit whose count of older quads rests at one. Survivor
18 made the APB logic leave reset as ``presetn`` rises, two pclk edges early, which the interface then bounded
from above only. The interface now gives every reset release exactly and both benches check it on both sides, so
survivor 18 is caught in runs mut_part3 and mut_top4 (``runs/reset_release.rst``).

Interface measurements
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - cases
     - figures
     - record
   * - interface_figures
     - zls_top, RTL
     - the commit handshake, STATUS and resets in Icarus (4,270 cases), slot states and completions in
       Verilator (68 cases), tile writes against quads and the invalidation latency in Icarus (120 cases)
     - 4 statements of the interface and the plan found false and 8 figures measured (one overlap cycle of
       MARK_PENDING and COPY_PENDING, invalidation at c+11 and c+15, completion at c+4, MARK_PENDING within 10
       ``pclk`` cycles)
     - interface_figures.rst
