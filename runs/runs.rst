Runs
====

Every layout run that reached a stage is listed here with its figures at that
stage. Slack is the worst of setup at SS with 5% OCV and the specified
uncertainties. At placement the clocks are ideal. Area counts standard cells
without taps. A record with the diagnosis stands beside this table for each
run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or change
     - Stage
     - WNS lclk / mclk / hclk (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - p01
     - PENDING_LINES 64, first complete RTL
     - detailed placement
     - -113.8 / +265.0 / +972.8
     - -8240
     - -6.5
     - not routed
     - not routed
     - 64,789
     - not recorded
   * - p02
     - p01 with the AHB reset crossing left out of synthesis
     - detailed placement
     - -0.1 / +290.5 / +857.7
     - -2177
     - -6.5
     - not routed
     - not routed
     - 59,114
     - not recorded
   * - p03
     - p02, die rather than core at 1.4:1
     - detailed placement
     - -10.5 / +272.8 / +870.5
     - -2327
     - -6.5
     - not routed
     - not routed
     - 59,031
     - not recorded
   * - p04
     - p03 with PENDING_LINES 48
     - detailed placement
     - +54.2 / +239.5 / +862.0
     - 0
     - -6.5
     - not routed
     - not routed
     - 52,390
     - 8,628
   * - p05
     - p03 with PENDING_LINES 40
     - detailed placement
     - +52.1 / +323.4 / +806.2
     - 0
     - -6.5
     - not routed
     - not routed
     - 50,046
     - 8,226
   * - p06
     - PENDING_LINES 40, scheduled offsets in the flow (commit 6320ba1)
     - detailed placement
     - +27.9 / +242.5 / +886.7
     - 0
     - -6.5
     - not routed
     - not routed
     - 50,445
     - 8,226
   * - c01
     - p06
     - clock trees, hold repair
     - +21.5 / +227 / +447
     - 0
     - +9.9
     - not routed
     - not routed
     - 54,225
     - not recorded
   * - g01
     - c01
     - global route
     - +13.1 / +252 / +459
     - 0
     - +10
     - 0 (8 edges over the adjusted capacity)
     - not routed
     - 55,482
     - not recorded
   * - r01
     - g01
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 680
     - 55,482
     - not recorded
   * - r02
     - g01, macros at a fixed site phase against the M5 tracks
     - detailed route
     - +58.6 / +346.7 / +632.8
     - 0
     - -30.1
     - 0
     - 18
     - 55,482
     - not recorded
   * - r03
     - PENDING_LINES 40, tracks-aligned macros and timing ECO (commit 6a44e11)
     - detailed route and ECO
     - +24.5 / +321.6 / +402.3
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 56,866
     - 9,008
   * - s01
     - r03 with six feed points a net
     - whole sign-off, both modes, SS and FF
     - +34.3 (setup, worst of all modes and corners)
     - 0
     - +12.1
     - 0
     - 0 (drc and routing pass)
     - 56,866
     - 9,008
   * - s02
     - s01 with a feed point at every M7 strap crossing with M8, unread AHB inputs listed
     - whole sign-off, both modes, SS and FF, recorded
     - +34.3 (setup, worst of all modes and corners)
     - 0
     - +12.1
     - 0
     - 0 (drc and routing pass)
     - 56,866
     - 9,008
   * - r04
     - offsets built for the mean of SS and FF, targets 44, 38, 0 and 20 ps (commit d4c4565)
     - detailed route and ECO
     - +36.6 / +240.9 / +344.5
     - 0
     - +12.1 (FF)
     - 0 (19 edges over the adjusted capacity)
     - 0
     - 57,662
     - 9,009
   * - s03
     - make signoff of commit 2ac01e2 from a clean clone, the layout of r03
     - whole sign-off, both modes, SS, TT and FF
     - +34.3 (setup, worst of all modes and corners)
     - 0
     - +12.1
     - 0
     - 0 (drc and routing pass)
     - 56,866
     - 9,008
   * - s04
     - make signoff of commit f1ceab2 from a clean clone, the layout of r04
     - whole sign-off, both modes, SS, TT and FF
     - +48.1 (setup, worst of all modes and corners)
     - 0
     - +11.3
     - 0
     - 0 (drc and routing pass)
     - 57,662
     - 9,009
   * - s05
     - commit 981b20e rebuilt in a clean clone, the layout of r04
     - whole sign-off, both modes, SS, TT and FF, recorded
     - +48.1 (setup, worst of all modes and corners)
     - 0
     - +11.3
     - 0
     - 0 (drc and routing pass)
     - 57,662
     - 9,009
   * - s06
     - make signoff of commit 05fda00 from a clean clone, the layout of r04
     - whole sign-off, both modes, SS, TT and FF, and the project's checks
     - +48.1 (setup, worst of all modes and corners)
     - 0
     - +11.3
     - 0
     - 0 (drc and routing pass)
     - 57,662
     - 9,009
   * - s07
     - make signoff of commit 396ba27 from a clean clone, the layout of r04
     - whole sign-off, both modes, SS, TT and FF, and the project's checks, passed
     - +48.1 (setup, worst of all modes and corners)
     - 0
     - +11.3
     - 0
     - 0 (drc and routing pass)
     - 57,662
     - 9,009
   * - s08
     - make signoff of commit e2ed2be from a clean clone, the layout of r04
     - whole sign-off, both modes, SS, TT and FF, and the project's checks, passed
     - +48.1 (setup, worst of all modes and corners)
     - 0
     - +11.3
     - 0
     - 0 (drc and routing pass)
     - 57,662
     - 9,009
   * - g02
     - commit 630c06b, pins of r04 from the pin placer
     - global route
     - +23.2 / +242.3 / +349.8
     - 0
     - +11.2 (FF)
     - 0 (19 edges over the adjusted capacity)
     - not routed
     - 56,600
     - 8,928
   * - g03
     - 7fbd5c2 on the netlist of 630c06b, pins placed by data flow, outline held
     - global route
     - +10.2 / +311.3 / +341.2
     - 0
     - +10.1 (FF)
     - 0 (8 edges over the adjusted capacity)
     - not routed
     - 55,704
     - 8,861
   * - o01
     - r04's netlist, offset targets 30 and 27 ps (flit store, staging write)
     - ECO on extracted routes
     - +19.4 / +250.7 / +332.6
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - not recorded
     - not recorded
   * - o02
     - r04's netlist, offset targets 26 and 26 ps
     - ECO on extracted routes
     - +17.0 / not recorded / not recorded
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - not recorded
     - not recorded
   * - o03
     - r04's netlist, offset targets 24 and 24 ps, the same tree as o02
     - ECO on extracted routes
     - +17.0 / not recorded / not recorded
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - not recorded
     - not recorded
   * - r05
     - cc16062: fixed outline and pin plan, offsets 21 / 20 / 0 / 20 ps with the ECO trim, pointer bound, asynchronous reset assert
     - ECO on extracted routes
     - +28.3 / +223.4 / +370.8
     - 0
     - +11.0 (FF)
     - 0 (13 edges over the adjusted capacity at global route)
     - 0
     - 57,409
     - 8,997
   * - s09
     - make signoff of commit 4870d05 from a clean clone, the layout of r05, recorded
     - whole sign-off, both modes, SS, TT and FF, and the project's checks, passed
     - +33.8 (setup, worst of all modes and corners)
     - 0
     - +10.4
     - 0
     - 0 (drc and routing pass)
     - 57,409
     - 8,997
   * - s10
     - make signoff of commit 63ec201 from a clean clone, the layout of r05, record compared
     - whole sign-off, both modes, SS, TT and FF, and the project's checks, passed
     - +33.8 (setup, worst of all modes and corners)
     - 0
     - +10.4
     - 0
     - 0 (drc and routing pass)
     - 57,409
     - 8,997
   * - s11
     - make signoff of commit a117cab from a clean clone with --release, the layout of r05, and the hand-off package
     - whole sign-off at the release bars, both modes, SS, TT and FF, the project's checks and the package check, passed
     - +33.8 (setup, worst of all modes and corners)
     - 0
     - +10.4
     - 0
     - 0 (drc and routing pass)
     - 57,409
     - 8,997
   * - s12
     - make signoff of commit ad4619e (release 1.0) from a clean clone with --release, the layout of r05, and the hand-off package
     - whole sign-off at the release bars, both modes, SS, TT and FF, the project's checks and the package check, passed
     - +33.8 (setup, worst of all modes and corners)
     - 0
     - +10.4
     - 0
     - 0 (drc and routing pass)
     - 57,409
     - 8,997
   * - r06
     - a031232: spare cells, 46 clusters of 14, after global placement
     - ECO on extracted routes
     - +18.7 / +275.9 / +300.5
     - 0
     - +10.9 (FF)
     - 0 (12 edges over the adjusted capacity at global route)
     - 0
     - 58,162
     - 9,118
   * - s13
     - make signoff of commit 32ec7b1 (release 1.1) from a clean clone with --release, the layout of r06, and the hand-off package
     - whole sign-off at the release bars, both modes, SS, TT and FF, the project's checks with the spare check, the unit testbenches, the latency probe and the package check, passed
     - +25.6 (setup, worst of all modes and corners)
     - 0
     - +9.1
     - 0
     - 0 (drc and routing pass)
     - 58,162
     - 9,118
   * - s14
     - make signoff of commit 96c9ceb (release 1.1) from a clean clone with --release, the layout of r06, and the hand-off package
     - whole sign-off at the release bars, both modes, SS, TT and FF, the project's checks with the spare check, the unit testbenches, the latency probe and the package check with five damaged inputs, passed
     - +25.6 (setup, worst of all modes and corners)
     - 0
     - +9.1
     - 0
     - 0 (drc and routing pass)
     - 58,162
     - 9,118
   * - r07
     - 5c78a2b: release 1.2 change in metal only on the routed database of r06, 17 spares, 39 nets rerouted on M2 to M5
     - change routed and checked, sign-off's logic, layout and timing groups
     - +25.6 (setup, worst of all modes and corners)
     - 0
     - +9.1
     - 0
     - 0 (router and drc)
     - 58,162 (none added, removed, resized or moved)
     - 9,118
   * - s15
     - make signoff of commit d1a540e (release 1.2) from a clean clone with --release: release 1.1 as in s14, then the change of r07 with signoff/fup_rmw.toml, and both packages
     - whole sign-off of 1.1 and of 1.2 at the release bars, both modes, SS, TT and FF, the project's checks on both layouts, the change's leaf hold and pointer spread, the unit testbenches of both trees, the latency probe and both package checks with five damaged inputs each passed; the target failed on one bad-input case of the change's checks, which could not write its log
     - +25.6 (setup, worst of all modes and corners, both releases)
     - 0
     - +9.1
     - 0
     - 0 (drc and routing pass)
     - 58,162
     - 9,118
   * - s16
     - make signoff of commit 2598072 (release 1.2) from a clean clone with --release: as s15, with the fix of c3bb78f
     - whole sign-off of 1.1 and of 1.2 at the release bars, both modes, SS, TT and FF, the project's checks and their bad inputs on both layouts, the change's leaf hold and pointer spread, the unit testbenches of both trees, the latency probe and both package checks with five damaged inputs each, passed; every figure equal to s15's
     - +25.6 (setup, worst of all modes and corners, both releases)
     - 0
     - +9.1
     - 0
     - 0 (drc and routing pass)
     - 58,162
     - 9,118
   * - r08
     - release 2.0 work tree: 1.2's function and the revision tie cells in the RTL, constraints from the grade table, two spare clusters at each fix site
     - routed and ECO; sign-off command without --release (k05), stopped in its timing audit after every other group had passed; spare check failed (a cell 53.2 um from every spare)
     - +14.5 (flow's timer, SS)
     - 0
     - +13.5
     - 0
     - 0
     - 58,532
     - 9,122
   * - r09
     - r08 with fill clusters in the spare stage (51 clusters, 714 spares); offset targets derived again from its placement
     - routed, ECO, GDS; own checks, pointer spread, package and its check, equivalence, floorplan check and early checks passed; sign-off command's whole run k06 passed and recorded runs/signoff.csv
     - +44.3 (setup, worst of all modes and corners)
     - 0
     - +11.1
     - 3 gcell edges by 3 tracks after repair, all with free tracks
     - 0 (drc and routing pass)
     - 58,662
     - 9,131
   * - k07
     - release 2.0 RTL, sign-off command's mutant check with --seed 7
     - mutants only; 25 of 30 over all modules (bar 26) and 18 of 20 in control logic; the one mutant in RMW_EN's read path caught
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
   * - s17
     - make past-release PAST_RELEASE=1.2: make signoff of commit 2598072 in a work tree under build/releases/1.2
     - whole sign-off of 1.1 and of 1.2 at the release bars, with every check of s16, passed in 166 minutes; both routed DEFs byte for byte those of s16
     - +25.6 (setup, worst of all modes and corners, both releases)
     - 0
     - +9.1
     - 0
     - 0 (drc and routing pass)
     - 58,162
     - 9,118
   * - s18
     - make signoff of commit d117475 (release 2.0) from a clean clone with --release
     - whole sign-off at the release bars, both modes, SS, TT and FF, the project's checks and their bad inputs, pointer spread, unit testbenches, probe, revision bad case, grade checks and the package check with five damaged inputs, passed; routed DEF byte for byte that of r09
     - +44.3 (setup, worst of all modes and corners)
     - 0
     - +11.1
     - 3 gcell edges by 3 tracks after repair, all with free tracks
     - 0 (drc and routing pass)
     - 58,662
     - 9,131
   * - k08
     - release 2.0 RTL and layout, testbench and reference model strengthened (commit 8782be8)
     - mutants only, four draws: default 27 of 30 and 19 of 20, seed 7 28 and 18, seed 11 30 and 17, seed 23 27 and 17; all 12 runs pass at mclk 1.25 and 1.0 ns
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
   * - k09
     - package check of layout r09 with the kit's clock gates read as sign-off reads them
     - package read back, 12 of 12 flat figures equal to sign-off's (shift setup at SS 299.607 ps, was 300.201)
     - +44.3 (setup, sign-off's worst of all modes and corners)
     - 0
     - +11.1
     - not routed again
     - not routed again
     - 58,662
     - 9,131
   * - s19
     - make signoff of commit f5b6330 (the head: release 2.0's RTL and layout, testbench of k08, package check of k09) from a clean clone with --release
     - whole sign-off at the release bars with every own check, pointer spread, unit testbenches, probe with three bad inputs, revision bad case, grade checks and the package check with six damaged inputs, passed in 73 minutes; routed DEF byte for byte that of r09
     - +44.3 (setup, worst of all modes and corners)
     - 0
     - +11.1
     - 3 gcell edges by 3 tracks after repair, all with free tracks
     - 0 (drc and routing pass)
     - 58,662
     - 9,131
   * - p07
     - an issue list of 25 places (and of 32) in a scratch copy of the head's RTL, so that the pending-line table can fill
     - synthesis and floorplan only; 53.50% of the core by the synthesized netlist (52.09% at the head), beyond the outline's one point once spares are counted; not built
     - missed by 18 (synthesis estimate)
     - not timed
     - not timed
     - not placed
     - not placed
     - 47,954 synthesized
     - 8,288 at the floorplan
   * - r10
     - commit 6348247: lk_flit_ready and lk_credit_return take the synchronized lrst_n, MERGES counts from a step register
     - routed, ECO, GDS; own checks passed; sign-off command's logic, layout, decks and timing groups passed, then its whole run k10
     - -92.9 at detailed placement with ideal clocks; +27.3 (setup, worst of all modes and corners)
     - 0
     - +12.1
     - 1 gcell edge by 1 track after repair, with free tracks
     - 0 (drc and routing pass)
     - 58,282
     - 9,163
   * - k10
     - layout r10 with the testbench of commit 44e533f, sign-off command's whole run with --record
     - SIGNOFF PASS (28 checks), 21 figures written to runs/signoff.csv; package built and read back, 12 of 12 flat figures equal to sign-off's
     - +27.3 (setup, worst of all modes and corners)
     - 0
     - +12.1
     - 1 gcell edge by 1 track after repair, with free tracks
     - 0 (drc and routing pass)
     - 58,282
     - 9,163
   * - s20
     - make signoff of commit bb7956a (the head: RTL with the fixes of R48 and R50, testbench with linkreset and snapmerge, record of k10) from a clean clone with --release
     - whole sign-off at the release bars with every own check, pointer spread, unit testbenches, probe with three bad inputs, revision bad case, bench against release 2.0's RTL with its bad input, grade checks and the package check with six damaged inputs, passed in 87 minutes; routed DEF byte for byte that of r10
     - +27.3 (setup, worst of all modes and corners)
     - 0
     - +12.1
     - 1 gcell edge by 1 track after repair, with free tracks
     - 0 (drc and routing pass)
     - 58,282
     - 9,163
   * - r11
     - commit cbf3893: issue-list records of kind, entry and tag (PENDING_LINES - 15 of them), a 16-place address list for reads and CMPs, and the newest entry's index in the wait queue, so that the pending-line table fills
     - routed, ECO, GDS; own checks and the equivalence proof passed; sign-off command's whole run k11
     - -123.6 at detailed placement with ideal clocks; +27.8 (setup, worst of all modes and corners)
     - 0
     - +9.4
     - 3 gcell edges by 3 tracks after repair, with free tracks
     - 0 (drc and routing pass)
     - 58,206
     - 9,074
   * - k11
     - layout r11 with the testbench of release 2.0's fixes, sign-off command's whole run with --record
     - SIGNOFF PASS (28 checks), 21 figures written to runs/signoff.csv
     - +27.8 (setup, worst of all modes and corners)
     - 0
     - +9.4
     - 3 gcell edges by 3 tracks after repair, with free tracks
     - 0 (drc and routing pass)
     - 58,206
     - 9,074
   * - k12
     - commit cbf3893's RTL with the testbenches of commits 4afb565, 8678421 and d0aa763, the sign-off command's mutant check alone with seeds 7, 11 and 23
     - three rounds of draws; the last catches 28, 30 and 30 of 30 and 19, 18 and 19 of 20, with a proof or a written reason for every survivor
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - s23
     - make signoff of commit d0aa763 (the head: RTL with the issue-list records of R49, testbench with tablefill at 40 and 64 lines and the runs at the top of the table, record of k11) from a clean clone with --release
     - whole sign-off at the release bars with every own check, pointer spread, unit testbenches, probe with three bad inputs, revision bad case, bench against release 2.0's RTL (three faults) with its bad input, table fill at 64 lines, grade checks and the package check with six damaged inputs, passed in 104 minutes; routed DEF byte for byte that of r11
     - +27.8 (setup, worst of all modes and corners)
     - 0
     - +9.4
     - 3 gcell edges by 3 tracks after repair, with free tracks
     - 0 (drc and routing pass)
     - 58,206
     - 9,074
