Runs
====

Each row is a run of the flow that decided something. Slack is setup at SS with 5% OCV and
30 ps uncertainty, ideal clocks before the clock tree. Area is standard-cell area without
macros. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - slice-place-1
     - f7cfae9
     - mvr_slice
     - placement
     - -64.4
     - -83,046
     - not run
     - not run
     - not run
     - 3,759
   * - slice-place-2
     - 9f83464
     - mvr_slice
     - placement
     - 0 (worst +37.7)
     - 0
     - not run
     - not run
     - not run
     - 3,777
   * - slice-place-3
     - d7ddabb
     - mvr_slice
     - placement
     - 0 (worst +87.1)
     - 0
     - not run
     - not run
     - not run
     - 3,777
   * - slice-cts-1
     - e8e3355
     - mvr_slice
     - clock tree
     - -27
     - see record
     - met at SS and FF
     - not run
     - not run
     - see record
   * - slice-route-1 (slice_signoff_1.rst)
     - 85708fd
     - mvr_slice
     - GDS, whole sign-off run
     - -4.3
     - -12.4
     - -3.2 (FF)
     - 0
     - 0 markers
     - 4,270
   * - slice-route-2 (slice_signoff_2.rst)
     - 18537b5
     - mvr_slice
     - GDS, whole sign-off run
     - +8.8
     - 0
     - -2.6 (TT)
     - 0
     - 0 markers
     - 4,272
   * - slice-route-3 (slice_signoff_2.rst)
     - e0db213
     - mvr_slice
     - GDS, whole sign-off run
     - +8.8
     - 0
     - -2.6 (TT)
     - 0
     - 0 markers
     - 4,272
   * - slice-route-4 (slice_signoff_2.rst)
     - fd66d6c
     - mvr_slice
     - GDS from slice-route-3's route, whole sign-off run
     - +5.6
     - 0
     - met (+2.4 at FF)
     - 0
     - 0 markers
     - 4,199
   * - slice-grid-1 (slice_grid_1.rst)
     - f0424ea (grid on slice-route-4's database)
     - mvr_slice
     - sign-off ir only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 4,199
   * - slice-groute-1 (slice_grid_1.rst)
     - f0424ea
     - mvr_slice
     - global route
     - -45.8
     - -1,792
     - met
     - 0
     - not run
     - 4,292 before hold repair
   * - slice-groute-2 (slice_grid_1.rst)
     - 79c8ef6
     - mvr_slice
     - global route
     - -44.9
     - -1,435
     - met
     - 0
     - not run
     - 4,292 before hold repair
   * - c3 (cluster_clock_1.rst)
     - bdb29b4
     - mvr_cluster
     - global route
     - -236.6
     - -24,062
     - -18.9 (FF)
     - 0
     - not run
     - see record
   * - cluster-route-1 (cluster_route_1.rst)
     - 4154d44
     - mvr_cluster
     - GDS, whole sign-off run
     - -100.8
     - -4,299
     - -134.7 (SS)
     - 0
     - 3,116 markers
     - see record
   * - cluster-route-2 (cluster_route_2.rst)
     - 1fe14e7
     - mvr_cluster
     - GDS, whole sign-off run
     - -44.8
     - -317
     - -22.1 (FF)
     - 0
     - 3,258 markers
     - see record
   * - cluster-route-3 (cluster_route_3.rst)
     - e0db213
     - mvr_cluster
     - GDS, whole sign-off run
     - -58.5
     - -969
     - -25.5 (FF)
     - 0
     - 2 markers
     - see record
   * - slice-route-5 (slice_route_5.rst)
     - 5b0bf75, finish and views 9b3d464
     - mvr_slice
     - GDS, whole sign-off run (slice-signoff-9, SIGNOFF PASS)
     - +19.1
     - 0
     - met (+0.4 at TT)
     - 0
     - 0 markers
     - 4,265
   * - cluster-synth-1 (cluster_synth_1.rst)
     - 3ddb953
     - mvr_cluster
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 4,664
   * - cluster-clock-2 (cluster_clock_2.rst)
     - eae03d3
     - mvr_cluster
     - global route, stopped in hold repair
     - -25.1 (clock stage), -45.0 (global route after setup repair)
     - -2,404 (clock stage)
     - -138.9 (FF, clock stage)
     - 0
     - not run
     - 6,984 (clock stage)
   * - cluster-clock-3 (cluster_clock_3.rst)
     - 276c787
     - mvr_cluster
     - clock tree
     - -21.8 (clock stage, old slice views), -51.6 (new views)
     - -1,025 (old views), -19,186 (new views)
     - met at SS, TT and FF (old views), met at SS and FF (new views)
     - not run
     - not run
     - not measured
   * - cluster-groute-4 (cluster_groute_4.rst)
     - 25ebcd9
     - mvr_cluster
     - global route, setup repair
     - -51.6 (clock stage), -174.2 (global route after setup repair)
     - -19,186 (clock stage)
     - -185.8 at SS before global-route repair (met at the clock stage)
     - 0
     - not run
     - not read
   * - cluster-clock-4 (cluster_clock_4.rst)
     - 363d467
     - mvr_cluster
     - clock tree
     - -62.3 (clock stage)
     - -20,278 (clock stage)
     - met at SS, TT and FF
     - not run
     - not run
     - not measured
   * - cluster-clock-5 (cluster_clock_5.rst)
     - not committed (taken back)
     - mvr_cluster
     - clock tree, stopped in repair
     - -670.8 (global-route estimate, before repair)
     - not read
     - -295.4 at SS before repair
     - not read
     - not run
     - not measured
   * - cluster-clock-6 (cluster_clock_5.rst)
     - not committed (superseded by cluster-clock-7)
     - mvr_cluster
     - clock tree, stopped in repair
     - -483.2 (before repair)
     - -237,564 (before repair)
     - -266.6 at SS before repair
     - not run
     - not run
     - not measured
   * - cluster-clock-7 (cluster_clock_5.rst)
     - aa2f04a
     - mvr_cluster
     - clock tree
     - -49.9 (clock stage)
     - -9,855 (clock stage)
     - met at SS and FF (4,286 hold buffers)
     - not run
     - not run
     - not measured
   * - cluster-clock-8 (cluster_clock_8.rst)
     - c1cb918
     - mvr_cluster
     - clock tree
     - -67.6 (clock stage)
     - -26,563 (clock stage)
     - met at SS and FF (4,833 hold buffers)
     - not run
     - not run
     - not measured
   * - cluster-groute-5 (cluster_clock_5.rst)
     - a675edd
     - mvr_cluster
     - global route, crashed in legalization after repair
     - -1.1 (placement estimates, after repair)
     - -1.1
     - met (35 hold buffers)
     - 0
     - not run
     - not measured
   * - cluster-groute-6 (cluster_clock_5.rst)
     - 0e4b3f2
     - mvr_cluster
     - global route, crashed in setup repair
     - -46.2 (before repair)
     - -7,413 (the repair's count, before repair)
     - not run
     - 0
     - not run
     - not measured
   * - cluster-groute-7 (cluster_clock_5.rst)
     - d9f3967
     - mvr_cluster
     - global route
     - -4.0 (placement estimates)
     - -6.0
     - met (4,324 hold buffers)
     - 0
     - not run
     - not measured
   * - cluster-groute-8 (cluster_groute_8.rst)
     - fea88b1
     - mvr_cluster, slice placement views
     - global route
     - -98.3 (data nets on global route, clock on placement estimates)
     - -44,651
     - met (4,845 hold buffers)
     - 0
     - not run
     - not measured
   * - cluster-groute-9 (cluster_groute_8.rst)
     - 0e2b3a3
     - mvr_cluster, slice placement views
     - global route
     - -92.1 (data nets on global route, clock on placement estimates)
     - -12,238
     - met (4,883 hold buffers)
     - 0
     - not run
     - not measured
   * - cluster-route-4 (cluster_route_4.rst)
     - d9f3967
     - mvr_cluster
     - GDS from the routed database before the ECO, whole sign-off run cluster-signoff-6
     - -54.7 (-98.6 at an output port)
     - -4,552
     - -28.3 (FF)
     - 0
     - 0 markers; signoff drc, lvs and routing pass
     - 7,551
   * - slice-route-6 (slice_route_6.rst)
     - de4ead6
     - mvr_slice
     - GDS, whole sign-off run slice-signoff-10
     - +12.0
     - 0
     - met (+1.2 at TT)
     - 0
     - 0 markers
     - 4,269
   * - slice-route-7 (slice_route_7.rst)
     - 238e581
     - mvr_slice
     - GDS from an empty build, ECO stage again with the input hold margin; sign-off runs slice-signoff-11 and -12
     - +14.9
     - 0
     - met (+5.4 at FF)
     - 0
     - 0 markers
     - 4,272
   * - cluster-grid-1 (cluster_grid_1.rst)
     - 911a33f
     - mvr_cluster
     - placement and the builder's tree, scratch drop solve
     - not run
     - not run
     - not run
     - 0
     - not run
     - not measured
   * - cluster-route-5 (cluster_route_5.rst)
     - 7904588
     - mvr_cluster
     - GDS from the routed database before the ECO, sign-off run cluster-signoff-7 (some checks)
     - -84.3
     - -7,557
     - -30.0 (TT)
     - 0
     - 19 markers, all M3 to a supply; lvs 2 shorts
     - not measured
   * - cluster-eco-1 (cluster_eco_1.rst)
     - e1ca801
     - mvr_cluster
     - ECO stage's repair on cluster-route-5's routed database, not detail-routed
     - met (estimates)
     - 0
     - met (estimates)
     - not run
     - not run
     - not measured
   * - project-checks-1 (project_checks_1.rst)
     - 6ac31c5
     - both
     - the project's own checks on slice-route-6 and cluster-route-5 (flat-timing-3, ir-maps-2)
     - -84.3 (flat)
     - -7,906 (flat)
     - -33.5 (flat, SS)
     - not run
     - not run
     - not measured
   * - cluster-route-6 (cluster_route_6.rst)
     - e49fe92
     - mvr_cluster
     - GDS from the routed database before the ECO, sign-off run cluster-signoff-8 (some checks)
     - -96.5
     - -35,400
     - -42.8 (SS)
     - 0
     - 0 markers; lvs no short, 2,251 n-wells without a tap
     - not measured
   * - cluster-clock-9 (cluster_clock_9.rst)
     - edeb05e
     - mvr_cluster
     - clock, global-routing and routing stages again on cluster-route-6's placement, the split
       chain gone; finished by hand before the ECO stage
     - -93.7 (extracted)
     - -14,150
     - -41.1 (FF)
     - 0
     - 2 markers, M3 at ``scan_en`` tree nets
     - not measured
   * - handoff-dry-1 (handoff_dry_1.rst)
     - 7a1ac0a
     - both
     - hand-off views, grid plan and pin map from slice-route-6 and cluster-route-6
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - handoff-dry-2 (handoff_dry_2.rst)
     - a7549f7
     - both
     - hand-off views from slice-route-6 and cluster-route-6 with derated TAP and reset checks, the clock edge and supply pins
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - cluster-clock-10 (cluster_clock_10.rst)
     - 85a46ed
     - mvr_cluster
     - clock and global-routing stages on the main build's placement, beside the committed stages
     - -111.5
     - -26,086
     - -23.2 (FF)
     - 0
     - not run
     - not measured
   * - cluster-clock-11 (cluster_clock_11.rst)
     - 9401174
     - mvr_cluster
     - clock and global-routing stages on the main build's placement, clock driver clumps spread
     - -32.7
     - -3,076
     - -30.6 (FF)
     - 0
     - not run
     - not measured
   * - cluster-route-7 (cluster_route_7.rst)
     - 3995732
     - mvr_cluster
     - GDS by ``make`` through the ECO stage, whole sign-off run cluster-signoff-10, project-checks-2 (flat-timing-4) beside it
     - -51.4
     - -6,362
     - -9.9 (FF)
     - 0
     - 3 router shorts at strap stacks; drc 1 M3.W.1, lvs 2 shorts
     - not measured
   * - eco-hold-1 (eco_hold_1.rst)
     - 3995732 (layout)
     - mvr_cluster
     - comparison of the ECO stage's hold estimates with the finished layout of cluster-route-7
     - not measured
     - not measured
     - -9.9 (FF)
     - not run
     - not run
     - not measured
   * - cluster-route-8 (cluster_route_8.rst)
     - 6d9f8cb
     - mvr_cluster
     - detailed routing by ``make``; lost with the machine in the ECO stage's global routing
     - -64.0 (ECO stage's extraction)
     - -6,559
     - -60.8 (FF)
     - 0
     - 2 router markers at a strap stack
     - not measured
   * - cluster-clock-12 (cluster_clock_12.rst)
     - 52640cc to b1f8873
     - mvr_cluster
     - clock stage's last balance on fresh placements, five attempts; in the third to fifth port group west_0 stood late after the clump spread (the third and fourth stopped the stage), cause open
     - -57.3 (second attempt, estimates)
     - -650
     - -75.5 (FF, estimates)
     - not run
     - not run
     - not measured
   * - cluster-clock-13 (cluster_clock_13.rst)
     - bfe943f to 53e3e4f
     - mvr_cluster
     - clock stage on the slice's placement views, four attempts; the fourth passed its check with no port register beyond 46.9 ps
     - -122.0 (fourth attempt, estimates, the reset's forcing path)
     - -37,250
     - met (estimates)
     - not run
     - not run
     - not measured
   * - slice-route-8 (slice_route_8.rst)
     - 772b7fe
     - mvr_slice
     - GDS and views by ``make slice-views`` from an empty build with the survival flops; sign-off run slice-signoff-13 SIGNOFF PASS
     - +15.9
     - 0
     - +3.7 (FF)
     - 0
     - clean
     - 4,564
   * - cluster-route-9 (cluster_route_9.rst)
     - a5930a7, ECO stage 1d5ac53
     - mvr_cluster
     - GDS by ``make cluster-groute`` and then ``make cluster-final`` on the slice of slice-route-8, whole sign-off run cluster-signoff-11
     - -46.4
     - -1,724
     - -44.9 (FF)
     - 0
     - 0 router markers; drc and lvs clean
     - 8,151
   * - cluster-route-9 with the trim stage (cluster_route_9.rst)
     - 28df097 (231e907 for cluster-signoff-12)
     - mvr_cluster
     - the trim stage's 686 flavour swaps on the ECO stage's database and the finish, by ``make cluster-final``; whole sign-off run cluster-signoff-12 on the layout without the router's patches, drc, lvs and routing by run cluster-signoff-13 on the layout with them
     - -20.9
     - -45
     - -44.7 (FF)
     - 0
     - 0 router markers; drc and lvs clean
     - 8,151
   * - cluster-route-9 with the timing ECO stage (cluster_route_9.rst)
     - 8f89af4
     - mvr_cluster
     - the timing ECO stage's place step on the trimmed database: 15 buffers resized, 3 clock-pin stages, 185 hold buffers; its detailed routing stopped with DRT-1231, so there is no layout; figures from the stage's own session with the changed nets unrouted
     - -0.5
     - -0.5
     - -14.1 (FF)
     - not measured
     - not routed
     - not measured
   * - cluster-route-9 with the routed timing ECO stage (cluster_route_9.rst)
     - e1bba4a
     - mvr_cluster
     - the timing ECO stage's route step in three attempts, the nets of two pins without an access point unwired, and the finish, by ``make cluster-final``; whole sign-off run cluster-signoff-14, project-checks-3 (flat-timing-6, IR maps, idle ratio, netlist simulations, layout targets) beside it
     - -11.4
     - -70
     - -13.9 (FF)
     - 0
     - 0 router markers; drc and lvs clean
     - 8,174
   * - cluster-route-9 with the timing ECO stage's register and chain swaps (cluster_route_9.rst)
     - d9a969e
     - mvr_cluster
     - the timing ECO stage with 372 register swaps, 84 RVT chains to SLVT and 129 hold buffers, its route step in three attempts, and the finish, by ``make cluster-final``; whole sign-off run cluster-signoff-15, project-checks-4 (flat-timing-7, idle ratio, netlist simulations, layout targets) beside it
     - -12.6
     - -34
     - -3.7 (FF)
     - 0
     - 0 router markers; drc and lvs clean
     - 8,180
   * - cluster-route-9 with the path ECO stage (cluster_route_9.rst)
     - 765c3c6
     - mvr_cluster
     - the path ECO stage in two passes (22 and 6 flavour swaps, one hold buffer out, 4 clock-pin stages, 30 and 3 hold buffers), each routed in one attempt, and the finish, by ``make cluster-final``; whole sign-off run cluster-signoff-17 (SIGNOFF PASS), project-checks-5 (flat-timing-9, IR maps, idle ratio, netlist simulations, layout targets) beside it
     - +3.4
     - 0
     - +2.0 (FF)
     - 0
     - 0 router markers; drc and lvs clean
     - 8,184
   * - slice-route-9 (slice_route_9.rst)
     - 65a4f8a, ECO stage 85528e6
     - mvr_slice
     - GDS and views from an empty build on another machine; the ECO stage at 65a4f8a stopped with GRT-0013, and with no buffer removal in its setup repair it ended; sign-off run slice-signoff-14 SIGNOFF PASS
     - +4.5
     - 0
     - +1.1 (FF)
     - 0
     - clean
     - 4,598
   * - slice-route-10 (slice_route_10.rst)
     - 85528e6
     - mvr_slice
     - GDS and views by ``make slice-views`` with no buffer removal in the routing and ECO stages' setup repair; the layout of slice-route-9; sign-off run slice-signoff-15 SIGNOFF PASS
     - +4.5
     - 0
     - +1.1 (FF)
     - 0
     - clean
     - 4,598
   * - slice-route-11 (slice_route_11.rst)
     - 319ea69
     - mvr_slice
     - GDS and views from an empty build by ``make signoff``, another layout than slice-route-10; sign-off run slice-signoff-16 SIGNOFF FAIL on one hold endpoint at FF, which the ECO stage had left without a buffer
     - +3.6
     - 0
     - -0.6 (FF)
     - 0
     - clean
     - 4,596
   * - slice-route-12 (slice_route_12.rst)
     - b571e6d
     - mvr_slice
     - GDS and views by ``make signoff``, the ECO stage putting endpoint hold buffers on the latest pin of the hold path with setup room; sign-off run slice-signoff-17 SIGNOFF PASS
     - +3.0
     - 0
     - +10.0 (FF)
     - 0
     - clean
     - 4,599
   * - cluster-clock-14 (cluster_clock_14.rst)
     - 65a4f8a, aeef7e9
     - mvr_cluster
     - clock stage on the slice of slice-route-9, twice on one placement: as at 65a4f8a it stopped with 5 port registers beyond 46.9 ps; with chains for the registers beyond the limit it passed
     - -38.8 (second attempt, estimates after the repair)
     - -1,172
     - -139.0 (SS, estimates)
     - not run
     - not run
     - not measured
   * - cluster-route-10 (cluster_route_10.rst)
     - 355e7c2
     - mvr_cluster
     - ``make cluster-final`` on the slice of slice-route-10: clock stage, global and detailed routing; the run ended in the ECO stage and its build was lost
     - -30.5 (global route, after repair)
     - -227
     - met (global route)
     - 0
     - 2 shorts on M3 after detailed routing
     - not measured
   * - cluster-clock-15 (cluster_clock_15.rst)
     - 319ea69
     - mvr_cluster
     - clock and routing stages on the slice of slice-route-11, in a build of their own; clock stage passed (port registers -18.4 to +40.6 ps at SS), global routes without overflow
     - -51.9 (global route, after repair)
     - -1,503
     - -20.0 (FF, global route)
     - 0
     - not run
     - not measured
   * - cluster-route-11 (cluster_route_11.rst)
     - b571e6d
     - mvr_cluster
     - the cluster of the ``make signoff`` run of slice-route-12: clock stage and global routing; detailed routing and the later stages run on
     - -43.4 (global route, after repair)
     - -4,087
     - -31.2 (FF, global route)
     - 0
     - not routed yet
     - not measured
   * - flat-timing-5 (flat_timing_5.rst)
     - 41574e3
     - both
     - flat timing of the netlists of slice-route-6 and cluster-route-7 with the port budgets from the top's reference register
     - -51.4
     - not measured
     - -6.6 (FF)
     - not run
     - not run
     - not measured

Records
-------

.. toctree::

   slice_placement
   slice_signoff_1
   slice_clock_2
   slice_signoff_2
   slice_grid_1
   cluster_clock_1
   cluster_route_1
   cluster_route_2
   cluster_route_3
   ir_maps_1
   slice_route_5
   cluster_groute_4
   flat_timing_1
   cluster_synth_1
   cluster_clock_2
   cluster_clock_3
   cluster_clock_4
   cluster_clock_5
   cluster_route_4
   cluster_clock_8
   cluster_groute_8
   slice_route_6
   cluster_grid_1
   cluster_route_5
   cluster_eco_1
   project_checks_1
   cluster_route_6
   cluster_clock_9
   handoff_dry_1
   handoff_dry_2
   cluster_clock_10
   cluster_clock_11
   cluster_route_7
   eco_hold_1
   flat_timing_5
   cluster_route_8
   slice_route_7
   cluster_clock_12
   cluster_clock_13
   slice_route_8
   cluster_route_9
   slice_route_9
   slice_route_10
   cluster_clock_14
   cluster_route_10
   slice_route_11
   slice_route_12
   cluster_clock_15
   cluster_route_11
