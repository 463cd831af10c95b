Runs
====

Every run that decided something has a record in this folder. The table gives
the stage each run reached and its figures at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 30 ps of setup uncertainty. Clocks are ideal up to
placement and propagated from run 11 on. Slack is given before and after the
repair of the stage. Hold is given with the flow's 20 ps margin. A column
reads "not run" where the run did not reach that step.

Runs 1 to 18 were made on the RTL of commit f983a38, runs 19 to 24 on that
of 94275db. Runs 1 to 8 used the
flow scripts committed in 56fc6aa, runs 9 and 10 those of 85a181c, run 11
those of e9657a5, runs 12 to 14 those of 81e3aea, run 15 those of 1a0dda7 on
run 14's database, runs 16 and 17 those of ff9dbbd, run 18 those of
25de9ce to cf6f29d, run 19 those of a78498b to global route and cf6f29d
after it, run 20 those of 1005f26, and runs 21 and 22 those of 3bb4a58 to
the detailed route and of 0f27fba for the ECO and the finishing stage. Runs
21 and 22 ran on another machine, on 8 threads like runs 19 and 20, and
repeated their figures to the detailed route. Runs 23 and 24 started from
the tree databases of runs 21 and 22 with the flow of 0abc4da. Runs 28 and 29
were built by ``make signoff`` at 3a6edb4 from a clean checkout (the RTL of
94275db), run 30 ran the tree step of d2f234c with one flag more on the
command line, and runs 31 and 32 took runs 28 and 29's routed repair into
the ECO and finishing stages of e0a67b0. Runs 33 and 34 were built by
``make signoff`` at e6fe3a4 from a clean checkout on a new machine, with
the routed repair of 11467f1 at the top, and finished after 3b81d4b with
make's own targets (``make_signoff.rst``). Run 35 took run 34's ECO
database through the second repair and the ECO of e2dd3aa outside make.
Run 36 timed run 35's databases again with the constraints and checks of
the engine views' derate (``engine_view_hold.rst``). Runs 37 and 38 were
built by ``make signoff`` at 76252f1 in one command from a clean checkout,
and run 39 took the top of 0f5ca33 to its routed repair. Runs 40 and 41 were
built by ``make signoff`` at 20ac61f from a clean checkout, resumed once in
the same build after a memory kill (``make_signoff.rst``). Runs 42 to 46
started from copies of runs 40 and 41's databases, outside make
(``balanced_trees.rst``, ``routed_hold_repair.rst``). Runs 47 and 48 were
built by ``make signoff`` at aa1a214 from a clean checkout, with the pending
rows of 2297a58 (``make_signoff.rst``). Runs 49 and 50 were built by ``make
signoff`` at 257ec73 from a clean checkout on a new machine; runs 51 and 52
started from copies of run 49's placed engine and tree views, and runs 53
and 54 from copies of its placed engine, outside make
(``registered_enables.rst``, ``balanced_trees.rst``). Runs 55 to 60 were
trials outside make on copies of earlier builds. Runs 61 to 63 were built
outside make from clean clones on 6 to 7 threads: run 61 at ae4b1db, run 62
(the engine) at e8cbbbd, and run 63 (the top) at a3d58eb, whose engine
inputs are those of run 62 (``balanced_trees.rst``,
``reset_and_copy_mends.rst``). Run 64 is ``make signoff`` of d6ce35f resumed
in the build of runs 62 and 63. Runs 65 to 68 were built with make's stage
targets from copies of run 62's placed engine and run 63's synthesized top:
runs 65 and 66 at e353275, run 67 on a trial of the tree stage, and run 68 at
712af29 from run 65's tree stage (``clock_detours.rst``). Runs 69 and 70
are ``make signoff`` from a clean clone of bc06c5a brought to ede4ea7 and
271c2c1 before the top's synthesis and before sign-off (no engine input
changed); run 68's routed repair was stopped by a memory kill and not
resumed. Runs 71 and 72 took runs 69 and 70's routed databases through the
stages and checks of 7a8c5d2 with make's targets in a copy of that build
(``setup_buffers.rst``). Runs 73 and 74 were trials of 8e11b3e's stages
outside make, on copies of run 70's placement and run 72's first ECO
database. Runs 75 and 76 are ``make signoff`` of 8e11b3e from a clean clone,
start to end. Run 77 took run 76's first ECO database through the stages and
checks of 96b6aa1 with make's targets in a copy of that build. Runs 78 and
79 are ``make signoff`` of 1e4f201 from a clean clone, start to end
(``top_clock_views.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - lzd_engine
     - detailed placement
     - -142.2, then +0.6
     - -4,494, then 0
     - not run
     - 0 (global route)
     - not run
     - 4,347 um2 of cells at synthesis
     - ``engine_first_placement.rst``
   * - 2
     - lzd_engine
     - detailed placement
     - -94.4, then +0.5
     - -31,734, then 0
     - not run
     - not run
     - not run
     - 44% utilization
     - ``engine_test_controls.rst``
   * - 3
     - lzd_engine
     - detailed placement
     - -60.5, then +0.3
     - -24,954, then 0
     - not run
     - 0 (global route)
     - not run
     - 43.7% utilization
     - ``engine_test_controls.rst``
   * - 4 to 8
     - lzd_top
     - pin placement to detailed placement (five attempts)
     - -263.4, then +0.1 (attempt 8)
     - -35,805, then 0
     - not run
     - 0 (global route)
     - not run
     - 81% utilization, engines included
     - ``top_first_placement.rst``
   * - 9
     - lzd_engine
     - detailed placement
     - -65.3, then +1.1
     - -23,516, then 0
     - not run
     - not run
     - not run
     - 44% utilization
     - ``top_channels.rst``
   * - 10
     - lzd_top
     - detailed placement, 11.88 um channels
     - -116.7, then +0.9
     - -14,481, then 0
     - not run
     - not run
     - not run
     - 81% utilization, engines included
     - ``top_channels.rst``


   * - 11
     - lzd_engine
     - clock tree
     - -179.0, then +1.95
     - -31,736, then 0
     - -86.8, then +18.7
     - not run
     - not run
     - +2.2% in repair
     - ``engine_clock_tree.rst``
   * - 12
     - lzd_engine
     - global route with repair; the incremental route after the repair did
       not finish, no database
     - -305.2, then -99.9
     - -90,411, then -19,873
     - -186.2, then -109.7
     - 0
     - not run
     - +3.2% in hold repair
     - ``engine_clock_tree.rst``
   * - 13
     - lzd_top
     - placement and four tree attempts on the engine's run 11 views
     - -1,038 to -196.3 before repair (attempts a to d)
     - not recorded
     - -129.5 before repair
     - not run
     - not run
     - 11 delay stages at the root
     - ``top_clock_tree.rst``
   * - 14
     - lzd_engine
     - run 11's tree through global route without repair, detailed route
       started (17,375 violations after the first pass, 3,185 after the
       first repair iteration)
     - -342.6 at global route, not repaired
     - -147,566
     - not run
     - 0
     - 3,185 after the first repair iteration, not finished
     - 45.1% utilization
     - ``engine_clock_tree.rst``
   * - 15
     - lzd_engine
     - detailed route of run 14's global route, GDS, extraction and views
     - -312.6 routed, not repaired
     - -58,925
     - -138.0 at FF (991 endpoints)
     - 0
     - 0 after 18 iterations
     - 562 slew violations
     - ``engine_route.rst``
   * - 16
     - lzd_engine
     - clock gates split by location, tree and global route (not adopted)
     - -202.5, then +0.08 at the tree; -429.0 at global route
     - -130,289 at global route
     - -54.7, then +20.0 (2,277 hold buffers)
     - 0
     - not run
     - 45% utilization
     - ``engine_gate_split.rst``
   * - 17
     - lzd_top
     - tree with its repair bounded, global route with slew repair, detailed
       route, GDS with the engine of run 15, views and sign-off
     - -196.3, then -14.0 at the tree; -36.5 at global route; -94.2 routed
     - -1,361 at global route
     - -129.5, then -107.2 at the tree (1,472 hold buffers); -115.9 routed at SS
     - 0
     - 0 after 7 iterations
     - 81.07% utilization
     - ``top_route.rst``
   * - 18
     - lzd_engine
     - timing ECO on run 15's routed database: repair, no route
     - -312.6, then -74.3 in the repair's own view (no wires on changed nets)
     - -74,954 before
     - -135.8, then 1,716 endpoints repaired with buffers
     - not run
     - the router's first pass laid wires over kept ones (600,017 markers at
       30%), stopped
     - 2,595 new or changed cells
     - ``engine_eco.rst``
   * - 19
     - lzd_engine
     - rebuilt from the enable change: synthesis to detailed route, ECO
     - -134.5 placed; -111.9, then +1.5 at the tree; -473.4, then -192.7 at
       global route; -113.3 routed; +0.1 in the ECO's repair
     - -17,111 routed
     - -88.0, then +17.6 at the tree (4,720 hold buffers); -20.5 routed;
       +20.0 in the ECO's repair (170 buffers)
     - 0
     - 0 after 9 passes
     - 36,670 cells at synthesis
     - ``engine_rebuild.rst``
   * - 20
     - lzd_top
     - rebuilt on run 19's tree views with the new grid: synthesis to global
       route; detailed route stopped
     - -238.9 placed; -186.9, then -27.1 at the tree; -71.7 at global route
     - -3,224 at global route
     - -136.6, then -107.7 at the tree (4,118 hold buffers); -109.9 at
       global route
     - 0
     - stopped after 30 minutes to free memory
     - 81% utilization placed
     - ``top_rebuild.rst``
   * - 21
     - lzd_engine
     - rebuilt on a new machine: synthesis to detailed route as run 19, then
       the Vt-swap ECO (three tries), GDS, views and a full sign-off run
     - -113.3 routed; +0.07 after the ECO (211 cells to a faster Vt);
       sign-off +1.0 at SS, +116.4 at TT, +173.4 at FF
     - 0 after the ECO
     - -20.5 routed, not mended by the ECO; sign-off +4.3 at SS, -6.1 at TT, -20.5 at FF (58 endpoints)
     - 0
     - 0 after the detailed route; sign-off DRC passes (77 of 384 windows)
     - 45.14% utilization routed; 5,052 um2 of standard cells
     - ``engine_vt_eco.rst``
   * - 22
     - lzd_top
     - rebuilt on run 21's tree views as run 20, detailed route, the Vt-swap
       ECO and GDS on run 21's routed views, sign-off
     - -41.3 routed; -7.3 after the ECO (157 Vt swaps); sign-off -7.3 at SS (3 endpoints), passes at TT and FF
     - -743.7 routed, -13.4 after the ECO
     - -102.7 routed, not mended by the ECO; sign-off -102.7 at SS, -75.0 at TT, -62.3 at FF
     - 0
     - 0 after the detailed route; sign-off DRC not finished
     - 81.05% utilization routed; 3,306 um2 of standard cells
     - ``top_vt_eco.rst``
   * - 23
     - lzd_engine
     - run 21's tree, global route with the hold cells of ``hold_fix.tcl``
       and two slew repairs (fourth try), detailed route, the ECO with
       port-skew leaf swaps, GDS, views and a full sign-off run
     - -192.7 at global route; -114.2 routed; +0.03 after the ECO (224
       cells faster, 9 leaf buffers faster); sign-off +0.8 at SS, +114.4 at
       TT, +166.9 at FF
     - 0 after the ECO
     - +12.1 at global route (163 delay cells); +9.4 routed; sign-off +4.0
       at SS, +8.6 at TT, +8.2 at FF
     - 0
     - 2 router markers at a bank pin after the detailed route; sign-off
       DRC passes (258 rules)
     - 45.19% utilization routed; 5,071 um2 of standard cells
     - ``global_route_repair.rst``
   * - 24
     - lzd_top
     - run 22's tree, global route with the APB leaf moves, the hold cells
       and two slew repairs, detailed route, the ECO on run 23's views, GDS
       with run 23's engine, sign-off without DRC
     - -71.5 at global route; -81.9 routed; +0.23 after the ECO (70 cells
       faster); sign-off: see the record
     - 0 after the ECO
     - +9.3 at global route (569 delay cells); +3.4 routed; sign-off: see the
       record
     - 0
     - 0 after the detailed route; DRC not run
     - see the record
     - ``global_route_repair.rst``

   * - 25
     - lzd_engine
     - run 23's routed database, the routed repair (slew by driver, the
       marked net), an incremental detailed route in two tries, the ECO,
       GDS; full sign-off: SIGNOFF PASS
     - -113.0 routed again; +0.09 after the ECO (210 cells faster); sign-off
       +0.09 at SS, +116.2 at TT, +169.0 at FF
     - 0 after the ECO
     - +8.6 routed again; sign-off +4.8 at SS, +10.3 at TT, +9.6 at FF
     - 0
     - 0 after the detailed route; sign-off DRC passes (258 rules)
     - 45.19% utilization routed; 5,072 um2 of standard cells
     - ``route_fix.rst``
   * - 26
     - lzd_top
     - run 24's routed database, the routed repair (23 repeaters, 4 larger
       drivers, 5 clock nets split); the incremental route stopped with
       DRT-1231, then a full detailed route on the kept guides, the ECO,
       GDS; sign-off of the clocks, electrical and levels checks only
     - -80.7 routed again; -19.6 after the ECO (96 cells faster)
     - see the record
     - -16.1 routed again and after the ECO
     - 0
     - 0 after the full detailed route (five passes)
     - see the record
     - ``route_fix.rst``
   * - 27
     - lzd_top
     - run 26's routed database, the ECO with leaf clock swaps, GDS; full
       sign-off (its log lost with the machine before its last checks were
       read)
     - -2.12 after the ECO (96 cells and 13 leaf buffers faster); sign-off
       -2.1 at SS
     - -2.28 after the ECO
     - -6.60 after the ECO; sign-off -6.6 at FF
     - 0
     - 0 from run 26; sign-off DRC not read
     - 81.09% utilization routed; 3,369 um2 of standard cells
     - ``route_fix.rst``
   * - 28
     - lzd_engine
     - ``make signoff`` at 3a6edb4 from a clean checkout: synthesis to GDS,
       full sign-off (SIGNOFF FAIL on setup)
     - -429.1, then -194.4 at global route; -126.7 routed; -5.35 after the
       ECO; sign-off -8.4 at SS on one endpoint
     - see the record
     - +12.2 at global route; +6.44 after the ECO
     - 0
     - 0 after 22 passes; sign-off DRC passes
     - 45% utilization
     - ``make_signoff.rst``
   * - 29
     - lzd_top
     - ``make signoff`` at 3a6edb4 on the engine's tree views: synthesis to
       detailed route, stopped at the fill step by make -j2; the steps after
       the router by hand, then the routed repair with a full reroute
     - -28.3 after the tree's repair; -71.5 at global route
     - see the record
     - +11.6 at global route (delay cells)
     - 0
     - 0 after 7 passes; 0 after the repair's full reroute
     - 81% utilization
     - ``make_signoff.rst``
   * - 30
     - lzd_top
     - clock tree of run 29's placement again with the macro clusters
       bounded to 50 um (not adopted)
     - -87.7 after the tree's repair (run 29: -28.3)
     - not run
     - see the record
     - not run
     - not run
     - widest gate leaf 154 um (run 29: 279 um)
     - ``make_signoff.rst``
   * - 31
     - lzd_engine
     - run 28's routed repair, the ECO of e0a67b0, GDS; full sign-off:
       SIGNOFF PASS
     - -126.7 routed; +4.13 after the ECO (329 cells, 72 leaf buffers and 2
       registers faster); sign-off +1.5 at SS, +103.4 at TT, +152.9 at FF
     - 0 after the ECO
     - sign-off +19.0 at SS, +17.1 at TT, +8.4 at FF
     - 0
     - 0 from run 28; sign-off DRC passes (258 rules)
     - 45.21% utilization routed; 5,077 um2 of standard cells
     - ``make_signoff.rst``
   * - 32
     - lzd_top
     - run 29's routed repair, the ECO of e0a67b0 on run 31's views, GDS;
       full sign-off: SIGNOFF OPEN (hold, slew, clock-pin slew)
     - +1.17 after the ECO; sign-off setup passes
     - 0 after the ECO
     - -8.99 after the ECO; sign-off -9.0 at FF
     - 0
     - 0 from run 29; sign-off DRC passes
     - 81.08% utilization routed; 3,365 um2 of standard cells
     - ``make_signoff.rst``
   * - 33
     - lzd_engine
     - ``make signoff`` at e6fe3a4 from a clean checkout: synthesis to the
       routed repair (stopped there by DRT-1231 and a script fault), then
       ``make signoff-engine`` after 3b81d4b: GDS and full sign-off, SIGNOFF
       PASS
     - -473.4, then -192.7 at global route; -113.0 routed; +4.04 after the
       ECO; sign-off +4.1 at SS, +115.8 at TT, +168.6 at FF
     - 0 after the ECO
     - +12.1 at global route; sign-off +4.8 at SS, +10.3 at TT, +9.6 at FF
     - 0
     - 2 left by the router, 0 after the repair; sign-off DRC passes
     - 45.19% utilization routed; 5,071.5 um2 of standard cells
     - ``make_signoff.rst``
   * - 34
     - lzd_top
     - ``make signoff`` at e6fe3a4 on the engine's tree views, the routed
       repair of 11467f1 (split at the widest gap, hold cells on the moved
       registers), then the ECO and GDS on run 33's views; full sign-off:
       not signed off (setup, slew, clock-pin slew open; levels failed, see
       the record)
     - -71.5 at global route; -81.1 routed; -1.75 after the ECO; sign-off
       -1.754 at SS (one endpoint)
     - -1.75 after the ECO
     - +11.6 at global route; +10.15 after the ECO; sign-off +11.6 at SS,
       +10.2 at FF
     - 0
     - 0 after seven passes, 0 after the repair's full reroute; sign-off DRC
       passes
     - 81.09% utilization routed; 3,370.8 um2 of standard cells
     - ``make_signoff.rst``
   * - 35
     - lzd_top
     - run 34's ECO database through a second routed repair (incremental
       route) and the ECO of e2dd3aa, GDS, outside make; full sign-off: SIGNOFF
       PASS
     - -1.75 before the repair; -2.52 routed; +0.62 after the ECO; sign-off
       +0.6 at SS, +142.0 at TT, +187.3 at FF
     - 0 after the ECO
     - +10.67 after the ECO; sign-off +11.8 at SS, +15.8 at TT, +10.6 at FF
     - 0
     - 0 after the repair's incremental route (7 passes); sign-off DRC passes
     - 81.09% utilization routed; 3,371.6 um2 of standard cells
     - ``make_signoff.rst``
   * - 36
     - lzd_top
     - run 35's databases timed again: sign-off's timing checks with the
       engine's views derated early to 0.88, and the flat check with the
       top's own port reference
     - sign-off +0.6 at SS; flat +0.6 at SS, +187.3 at FF
     - 0
     - sign-off -24.1 at SS (28 endpoints), -5.5 at TT, passes at FF; flat
       -1.4 at SS (3 endpoints), +10.4 at FF
     - not run
     - not run
     - as run 35
     - ``engine_view_hold.rst``

   * - 37
     - lzd_engine
     - ``make signoff`` of 76252f1 in one command, from a clean checkout to
       GDS; full sign-off: SIGNOFF PASS
     - -192.69 at global route; +4.08 after the ECO; sign-off +4.1 at SS,
       +120.7 at TT, +180.0 at FF
     - 0 after the ECO
     - +12.07 at global route; +9.49 after the ECO; sign-off +3.2 at SS,
       +9.7 at TT, +9.5 at FF
     - 0
     - 0 after the detailed route and after the repair's incremental route;
       sign-off DRC passes
     - 45.19% utilization routed; 5,071.2 um2 of standard cells
     - ``make_signoff.rst``
   * - 38
     - lzd_top
     - the same ``make signoff``, both routed repairs and ECOs as make
       stages; full sign-off: SIGNOFF PASS
     - -71.46 at global route; -83.31 routed; +3.70 after the first ECO,
       +4.27 after the second; sign-off +4.3 at SS, +140.1 at TT, +186.5 at
       FF
     - 0 after the ECO
     - +11.48 at global route; +9.70 after the second ECO; sign-off +10.1 at
       SS, +17.3 at TT, +8.0 at FF
     - 0
     - 0 after the full reroute and after the incremental route; sign-off
       DRC passes
     - 81.09% utilization routed; 3,369.0 um2 of standard cells
     - ``make_signoff.rst``
   * - 39
     - lzd_top
     - 0f5ca33 (engine views derated to 0.88) to the routed repair's full
       reroute, on the engine's tree views, 4 threads to global route and 6
       after it; stopped there
     - -62.68 at global route
     - not run
     - +12.02 at global route (+12.34 at SS, +12.02 at FF)
     - 0
     - 0 after the detailed route and the full reroute; no sign-off
     - 24,161 cells at global route
     - ``engine_view_hold.rst``
   * - 40
     - lzd_engine
     - ``make signoff`` of 20ac61f from a clean checkout (outline refitted to
       155.088 x 233.28 um, repair targets of 17c35b8), resumed once in the
       same build after the OOM killer stopped its first detailed route;
       full sign-off: SIGNOFF FAIL on slack
     - -116.32 at global route; -94.92 routed; -16.03 after the ECO;
       sign-off -52.8 at SS (318 endpoints, 315 of them from ``rst_n``),
       +50.6 at TT, +104.3 at FF
     - not recorded
     - +10.62 at global route (688 delay cells); -14.72 routed; -1.85 after
       the ECO; sign-off +14.4 at SS, +13.9 at TT, -1.8 at FF (1 endpoint)
     - 0
     - 0 after the detailed route and after the repair's second routing try
     - 46.05% utilization routed; 16,492 um2 of cells, taps and banks
     - ``engine_refit.rst``, ``make_signoff.rst``
   * - 41
     - lzd_top
     - the same ``make signoff``, on run 40's engine; the last line (the top's
       ECOs, GDS and sign-off, and the own checks) started by hand once the
       engine's views were written
     - -42.96 at global route; -33.24 routed; +8.37 after the first ECO
     - not recorded
     - +9.90 at global route (902 delay cells); -13.30 routed; -8.81 after
       the first ECO
     - 0
     - 0 after the detailed route and after the full reroute
     - 81.00% utilization routed; 23,882 cells; sign-off SIGNOFF FAIL on
       slack (hold -8.8 ps at FF), clocks (clock-pin slew 75.9 ps at TT) and
       levels; setup +8.1 ps at SS; DRC passes
     - ``make_signoff.rst``
   * - 42
     - lzd_engine
     - tree stage and global route of 33b9d62 (tree without the builder's
       padding) on run 40's placement, 4 threads, outside make
     - -124.57 at global route
     - not recorded
     - -30.76 at global route (1,141 delay cells)
     - 0
     - not run
     - register skew 61.0 ps at SS at global route
     - ``balanced_trees.rst``
   * - 43
     - lzd_top
     - tree stage and global route of 33b9d62 on run 41's placement, 4
       threads, outside make
     - -38.14 at global route
     - not recorded
     - +11.47 at global route
     - 0
     - not run
     - register skew 46.0 / 55.9 / 45.1 ps at SS / FF / TT
     - ``balanced_trees.rst``
   * - 44
     - lzd_top
     - synthesis to global route with a restructured free-page search (not
       adopted), 4 threads
     - -83.48 at global route before its hold step
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - ``balanced_trees.rst``
   * - 45
     - lzd_engine
     - run 40's detailed route through the routed repair of 33b9d62 (250 delay
       cells), the ECO, finishing and sign-off's slack and clocks groups
     - -106.08 before the ECO, +7.92 after; sign-off -29.1 at SS (``rst_n``)
     - not recorded
     - +6.80 before the ECO, +8.18 after; sign-off passes
     - 0
     - 0 after the repair's second routing try
     - port skew 69.9 ps at sign-off (fails)
     - ``routed_hold_repair.rst``
   * - 46
     - lzd_top
     - run 41's first ECO through the second repair of 33b9d62 (124 delay
       cells, 3 clock buffers), the ECO, finishing and sign-off's slack and
       clocks groups
     - +7.75 before the ECO, +8.08 after; sign-off passes (+8.1)
     - not recorded
     - +13.23 before and after the ECO; sign-off passes (+13.2)
     - 0
     - 0 after the repair's routing
     - clock-pin slew 77.1 ps at TT at sign-off (fails)
     - ``routed_hold_repair.rst``
   * - 47
     - lzd_engine
     - ``make signoff`` of aa1a214 from a clean checkout (balanced tree,
       reset registered at the port, routed hold repair); full sign-off:
       SIGNOFF FAIL on electrical
     - -246.87 at global route; -209.10 routed; +8.29 after the ECO;
       sign-off +8.29
     - not recorded
     - +9.64 at global route (825 delay cells); +9.79 routed (75 delay
       cells) and after the ECO; sign-off +9.79
     - 0
     - 0 after the detailed route and after the repair's routing
     - 45.95% utilization routed; slew 325.2 ps at FF on one net (fails)
     - ``make_signoff.rst``
   * - 48
     - lzd_top
     - the same ``make signoff`` (last line started by hand), balanced tree,
       second repair with hold on every endpoint
     - -63.05 at global route; -65.39 routed; -28.01 after the first ECO;
       -14.91 after the second; sign-off -14.9 at SS (6 endpoints)
     - not recorded
     - +11.65 at global route (443 delay cells); -21.59 routed; +12.38 after
       the second repair (257 delay cells) and ECO; sign-off passes
     - 0
     - 0 after each routing; the second repair's routing stopped twice on
       DRT-1231
     - clock-pin slew passes at sign-off
     - ``make_signoff.rst``
   * - 49
     - lzd_engine
     - ``make signoff`` of 257ec73 from a clean checkout on a new machine;
       full sign-off with 257ec73's pending rows, then again with those of
       ae920f7 (the slew row and the top's levels row taken out)
     - -203.45 at global route; -189.18 routed; +8.00 after the ECO;
       sign-off +8.00
     - not recorded
     - +11.82 at global route (732 delay cells); +10.63 routed (6 delay
       cells) and after the ECO; sign-off +10.63 (FF)
     - 0
     - 0 after the detailed route and after the repair's routing
     - 45.90% utilization; slew 313.2 ps at FF (passes)
     - ``make_signoff.rst``
   * - 50
     - lzd_top
     - the same ``make signoff``
     - -70.67 after the tree's repair (root gates' enables); -80.81 at
       global route
     - not recorded
     - +12.03 at global route (476 delay cells)
     - 0
     - 0 after the detailed route and the first repair's full reroute
     - not recorded
     - ``make_signoff.rst``, ``registered_enables.rst``
   * - 51
     - lzd_top
     - RTL of 5864506 (registered enables), synthesis to global route,
       4 threads, on run 49's tree views
     - +1.95 after the tree's repair; -28.93 at global route
     - not recorded
     - +12.00 at global route (546 delay cells)
     - 0
     - not run (detailed route stopped twice for memory)
     - not recorded
     - ``registered_enables.rst``
   * - 52
     - lzd_top
     - as run 51, with the enable registers fixed beside the root gates
       (d041c4d), floorplan to global route, 3 threads
     - -32.57 after the tree's repair; -70.38 at global route
     - not recorded
     - +12.03 at global route (624 delay cells)
     - 0
     - not run
     - not recorded
     - ``registered_enables.rst``
   * - 53
     - lzd_engine
     - tree stage of run 49's placement with ``LZD_BALANCE_ROUND=0.5``
       (e4f6526's setting), 3 threads; global route stopped on GRT-0183
     - +0.50 after the tree's repair; -307.23 on the global routes before
       their repair
     - not recorded
     - +6.90 after the tree's repair (252 buffers); -142.35 on the global
       routes
     - not recorded
     - not run
     - register skew 43.7 ps at SS at the tree stage (check passes)
     - ``balanced_trees.rst``
   * - 54
     - lzd_engine
     - as run 53 with BUFx2 delay cells at 22 ps a stage; stopped in the
       balance step
     - not run
     - not run
     - not run
     - not run
     - not run
     - latest register 777.8 ps after five passes (run 49: 591.7)
     - ``balanced_trees.rst``
   * - 55
     - lzd_top
     - spare free page and registered oldest-entry flags, synthesis to the
       tree stage, 6 threads; stopped there
     - +0.01 after placement's repair (from -142); -179.2 before the tree's
       repair
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - ``registered_enables.rst``
   * - 56
     - lzd_engine
     - flow of 1e2512e from run 49's placement (tree stage, global route,
       detailed route and on), 6 threads, outside ``make signoff``
     - -0.56 after the tree's repair; -236.48 at global route
     - -56,658.57 at global route
     - +17.81 after the tree's repair; +8.80 at global route (982 delay
       cells, 199 taken out again)
     - 0
     - 0 after the detailed route and the routed repair's routing; ECO to
       +8.26 setup and +9.86 hold in its session; final register skew
       94.6 ps at SS (check fails)
     - register skew 38.7 ps at SS at the tree stage (check passes)
     - ``balanced_trees.rst``
   * - 57
     - lzd_engine
     - tree stage of run 49's placement without the tree's repair, 2
       threads, three variants of the balance
     - not run
     - not run
     - not run
     - not run
     - not run
     - register skew 56.5, stopped, and 36.3 ps at SS
     - ``balanced_trees.rst``
   * - 58
     - lzd_top
     - RTL of 86913f7 and flow of 1e2512e, synthesis to detailed route, 6
       threads, on the views of an engine tree stage with 35bb1a9's
       balance padded at three quarters of a stage
     - no setup miss at placement (+104.0 with ideal clocks); +3.66 after
       the tree's repair; -12.35 at global route
     - -12.35 at global route
     - -84.30 after the tree's repair; +11.69 at global route (545 delay
       cells)
     - 0
     - 0 after the detailed route; +6.67 setup and +2.06 hold on its
       extraction before the routed repair, whose full reroute was running
       at this record
     - register skew 36.5 ps at SS at the tree stage; idle power 12.5% at
       SS on the tree stage's estimate
     - ``registered_enables.rst``, ``balanced_trees.rst``
   * - 59
     - lzd_top
     - tree stage of run 58's placement without the tree's repair, 2
       threads, three variants of the balance
     - not run
     - not run
     - not run
     - not run
     - not run
     - register skew 68.6, 36.5 and 36.5 ps at SS; engines' offset -28.6,
       -32.4 and -15.5 ps at SS
     - ``balanced_trees.rst``
   * - 60
     - lzd_engine
     - Vt trim of run 56's routed tree (``flow/clock_skew_trim.tcl``), 49
       swaps, no new cell or wire
     - not run
     - not run
     - not run
     - not run
     - not run
     - register skew 105.8 to 64.2 ps at SS, 89.5 to 75.6 ps at FF
     - ``balanced_trees.rst``
   * - 61
     - lzd_engine
     - synthesis to the detailed route and the routed repair's extraction,
       6 threads, stopped in the repair's routing
     - -305.50 at global route before its repair; -270.46 after
     - not read
     - +8.06 at global route (1,209 delay cells)
     - 0
     - routed register skew 104.0 ps at SS, 88.9 ps at FF; the trim of
       8a85f73 on it (own session): 49.1, 48.0 and 38.9 ps at SS, FF and
       TT (check passes)
     - not read
     - ``balanced_trees.rst``
   * - 61
     - lzd_top
     - synthesis to the detailed route, 6 threads, stopped in its routing
     - +2.90 at global route
     - 0.00 at global route
     - +11.31 at global route
     - 0
     - not run
     - reset pins to outputs at global route (a3d58eb's bounds, timed in an
       own session): ``rst_n`` to ``s_desc_ready`` 312.7 ps against 270
     - ``reset_and_copy_mends.rst``
   * - 62
     - lzd_engine
     - RTL of 5495693, synthesis to the detailed route and on, 7 threads
     - +2.22 after placement's repair (ideal clocks); -368.51 at global
       route
     - not read
     - -68.41 at global route (1,725 delay cells)
     - 0
     - 0 after the detailed route; the routed repair read -324.49 setup and
       -13.08 hold on its extraction, and its trim took the register skew
       from 123.8 to 101.5 ps at SS by its count; after its routing (0
       markers) the register skew reads 101.1 ps at SS (check fails); the
       ECO was running at this record
     - register skew 36.6 ps at SS at the tree stage (check passes)
     - ``balanced_trees.rst``, ``reset_and_copy_mends.rst``
   * - 62
     - lzd_top
     - first top of run 62, placed and its tree built with the reset bounds
       of 60b5975, stopped at global route
     - -979.78 after the tree's repair, on the reset bound
     - not read
     - not read
     - not run
     - not run
     - the same bound read 160.1 ps against 270 with a3d58eb's constraints
     - ``reset_and_copy_mends.rst``
   * - 63
     - lzd_top
     - a3d58eb, synthesis to the detailed route and its routed repair, on
       the views of run 62's engine tree, 7 threads
     - -27.56 after the tree's repair; -31.86 at global route; -37.46 on
       the extraction of the detailed route
     - not read
     - +11.07 at global route; -7.94 on the detailed route's extraction
     - 0
     - 0 after the detailed route
     - reset pins to outputs on the routed extraction: 236.8 ps against 270
       (``rst_n``), 744.3 ps against 1,970 (``presetn``)
     - ``reset_and_copy_mends.rst``
   * - 64
     - lzd_engine
     - ``make signoff`` of d6ce35f resumed in the build of runs 62 and 63, 7
       threads: finishing stage, views and the level's sign-off
     - -59.3 at sign-off (``out_ready`` to ``u_window/_5788_/ENA``)
     - -408.7 at sign-off (42 of 8,684 endpoints)
     - +8.0 at sign-off
     - 0
     - 0
     - ``SIGNOFF FAIL``: slack and slew (24 pins, 745.3 ps against 320)
     - ``clock_detours.rst``
   * - 64
     - lzd_top
     - the same command: stopped in the second routed repair
       (``flow/slew_fix.tcl``, load names not found)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not signed off; own checks not run
     - ``clock_detours.rst``
   * - 65
     - lzd_engine
     - e353275's flow (far clock pins buffered, tree held FIRM at global
       route, routed repair of delay cells, slow drivers and detours) from
       run 62's placement to the level's sign-off, 7 threads, outside
       ``make signoff``
     - -120.93 before the tree's repair, +0.26 after; -190.95 at global
       route; -145.41 on the detailed route's extraction; -79.38 to -0.99 in
       the ECO; +3.7 at sign-off
     - 0 at sign-off
     - +18.19 after the tree's repair; -4.74 at global route (623 delay
       cells); +11.4 at sign-off (FF)
     - 0
     - 0
     - ``SIGNOFF FAIL`` on slew alone (23 pins, 376.0 ps); register skew
       90.2 ps at SS on the final database (check fails)
     - ``clock_detours.rst``
   * - 66
     - lzd_top
     - e353275's flow on run 65's tree views, synthesis of run 63, 4
       threads, to the routed repair's full reroute
     - -281.63 before the tree's repair, +0.93 after; -44.76 at global route
       (``m_axis_tdata[46]`` from ``u_merger.last_grant[0]``)
     - -1,730.22 at global route
     - -165.27 after the tree's repair; +11.99 at global route (773 delay
       cells)
     - 0
     - 0 after the detailed route
     - not read
     - ``clock_detours.rst``
   * - 67
     - lzd_engine
     - tree stage of run 62's placement with the balance read on the global
       routes, 4 threads; stopped with GRT-0116 in the balance
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``clock_detours.rst``
   * - 68
     - lzd_engine
     - run 65's tree stage through 712af29's global route (the tree balanced
       again on the global routes) and on, 4 and 6 threads
     - -285.51 at global route; -291.51 on the detailed route's extraction
     - not read
     - +11.75 at global route (392 delay cells); +1.77 on the extraction
     - 0
     - see ``clock_detours.rst``
     - register arrivals spread 46.9 ps at SS on the global routes; routed
       register skew 68.5 ps at SS by the trim's count, 44.9 ps after it
     - ``clock_detours.rst``
   * - 69
     - lzd_engine
     - ``make signoff`` of ede4ea7 to sign-off, 8 threads
     - -280.85 at global route; -295.62 on the detailed route's extraction;
       -9.49 after the ECO; -10.89 at sign-off (1 endpoint, ``in_ready``)
     - -10.89 at sign-off
     - +8.6 at FF (sign-off)
     - 0
     - 0
     - 45.83%, 40,579 cells
     - ``setup_buffers.rst``
   * - 70
     - lzd_top
     - ``make signoff`` of ede4ea7, on run 69's tree views, to the ECO on
       its routed views; stopped in the second routed repair
     - -49.78 at global route; +10.31 after the ECO
     - 0.00 after the ECO
     - +1.35 after the ECO
     - 0
     - 0 after the full reroute
     - not read
     - ``setup_buffers.rst``
   * - 71
     - lzd_engine
     - run 69's detailed route through 7a8c5d2's routed repair (9 setup
       buffers), ECO, finish and sign-off, 8 threads
     - -104.18 before the ECO; +8.49 after it; +8.49 at sign-off (SIGNOFF
       PASS)
     - 0.00 at sign-off
     - +10.1 at FF (sign-off)
     - 0
     - 0
     - 45.83%, 40,588 cells, 5,013.3 um2
     - ``setup_buffers.rst``
   * - 72
     - lzd_top
     - run 70's routed repair through 7a8c5d2's ECO, second repair, finish
       and sign-off on run 71's views, 8 threads
     - +11.04 after the second ECO; +11.0 at sign-off (SIGNOFF PASS)
     - 0.00 at sign-off
     - +13.3 at FF (sign-off)
     - 0
     - 0
     - 80.96%, 22,922 cells, 3,285 um2
     - ``setup_buffers.rst``
   * - 73
     - lzd_top
     - run 70's placement through 8e11b3e's tree stage on run 69's
       global-route views, global route and part of the detailed route
       (stopped by a memory kill), 4 and 6 threads
     - -27.58 at global route
     - -861.57 at global route
     - +11.48 at global route
     - 0
     - not run
     - not read
     - ``top_clock_views.rst``
   * - 74
     - lzd_top
     - run 72's first ECO database through 8e11b3e's second routed repair
       on run 71's views, stopped in its detailed route
     - not read
     - not read
     - +14.33 in the repair's session
     - 0
     - not run
     - not read
     - ``top_clock_views.rst``
   * - 75
     - lzd_engine
     - ``make signoff`` of 8e11b3e to sign-off, 8 threads (SIGNOFF PASS)
     - -295.62 on the detailed route's extraction; +8.49 at sign-off
     - 0.00 at sign-off
     - +10.1 at FF (sign-off)
     - 0
     - 0
     - 45.83%, 40,588 cells
     - ``top_clock_views.rst``
   * - 76
     - lzd_top
     - ``make signoff`` of 8e11b3e to sign-off and the project's checks,
       8 threads (SIGNOFF PASS; clock-tree check fails)
     - -27.58 at global route; -51.55 on the detailed route's extraction;
       +8.79 after the second ECO; +1.85 at sign-off
     - 0.00 at sign-off
     - +8.66 at FF (sign-off)
     - 0
     - 0
     - 81.00%, 23,888 cells, 3,357 um2
     - ``top_clock_views.rst``
   * - 77
     - lzd_top
     - run 76's first ECO database through 96b6aa1's second repair, ECO,
       finish, sign-off and the project's checks, 8 threads (SIGNOFF PASS;
       every check passes)
     - +10.76 after the second ECO; +11.6 at sign-off
     - 0.00 at sign-off
     - +9.9 at FF (sign-off)
     - 0
     - 0
     - 81.00%, 23,885 cells, 3,355 um2
     - ``top_clock_views.rst``
   * - 78
     - lzd_engine
     - ``make signoff`` of 1e4f201 from a clean checkout to sign-off,
       8 threads (SIGNOFF PASS)
     - -295.62 on the detailed route's extraction; +8.49 at sign-off
     - 0.00 at sign-off
     - +10.1 at FF (sign-off)
     - 0
     - 0
     - 45.83%, 40,588 cells
     - ``top_clock_views.rst``
   * - 79
     - lzd_top
     - ``make signoff`` of 1e4f201 from a clean checkout to sign-off and the
       project's checks, 8 threads (SIGNOFF PASS; every check passes; make
       exits 0)
     - -27.58 at global route; -51.55 on the detailed route's extraction;
       +10.76 after the second ECO; +11.6 at sign-off
     - 0.00 at sign-off
     - +9.9 at FF (sign-off)
     - 0
     - 0
     - 81.00%, 23,885 cells, 3,355 um2
     - ``top_clock_views.rst``

Pictures of the placed levels, from runs 9 and 10: ``engine_placed.png`` and
``top_placed.png``. Pictures of the routed levels: ``engine_routed.png``
(run 71, which runs 75 and 78 repeat) and ``top_routed.png`` (run 79, the
same picture as run 77's).

``signoff.csv`` is written by ``signoff run --record`` and holds the main
figures of the last recorded sign-off run of each level: run 78 for the
engine and run 79 for the top, ``make signoff`` of 1e4f201 (the same figures
as runs 75 and 77). The earlier runs of ``make signoff`` (33, 37 and 38) are
not recorded there, since their targets did not pass ``--record``.

``results.rst`` holds the full figures behind the README's targets table, the
status of runs 37 and 38, the RTL freeze areas and the open items in detail.
``review_coverage.rst`` keeps the earlier covering figures of each design
review finding, whose table now gives only the final ones.
