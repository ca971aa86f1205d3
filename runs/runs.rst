Runs
====

Every run that decided something, in order. Slack is at the slow corner (SS, 0.63 V, 100 C) in the functional mode with 5% OCV and 28 ps of setup uncertainty, on estimated parasitics until routing. Hold is at the fast corner. Overflow and DRC are blank before routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - lane
     - trial synthesis, COLUMNS 4 and 3
     -
     -
     -
     -
     -
     - 4,287 and 4,421
     - 001-columns-trial.rst
   * - 2
     - lane_bank
     - global and detailed placement
     - +95.5
     - 0
     -
     -
     -
     - 6,993 (synthesis, with macros)
     - 002-lane_bank-first-placement.rst
   * - 3
     - lane_bank
     - placement, early sign-off
     - +68.3
     - 0
     - -7.4 (before the clock tree)
     -
     -
     -
     - 003-lane_bank-new-port.rst
   * - 4
     - lane_bank
     - placement, early sign-off
     - +110.2
     - 0
     - -7.6 (before the clock tree)
     -
     -
     - 4,685 cells, 2,945 macros
     - 003-lane_bank-new-port.rst
   * - 5
     - cowes_gemv
     - bench and mutants on RTL (25 of 30, then 30 of 30)
     -
     -
     -
     -
     -
     -
     - 005-bench-and-mutants.rst
   * - 6
     - cowes_gemv
     - placement
     - -105.4
     - -6,103.7
     - -0.3 (before the clock tree)
     -
     -
     - 7,476
     - 004-cowes_gemv-first-placement.rst
   * - 7
     - cowes_gemv
     - placement with the cluster fenced
     - -194.8
     - -8,422.9
     - -0.3 (before the clock tree)
     -
     -
     -
     - 006-cowes_gemv-cluster-fence.rst
   * - 8
     - lane_bank
     - placement, no SLVT in synthesis
     - +23.4
     - 0
     - -3.9 (before the clock tree)
     -
     -
     - 7,278 (synthesis, with macros)
     - 007-lane_bank-clock-tree-and-route.rst
   * - 9
     - lane_bank
     - clock tree
     - +1.3
     - 0
     - +9.6
     -
     -
     -
     - 007-lane_bank-clock-tree-and-route.rst
   * - 10
     - lane_bank
     - global route, first detailed route pass
     - +13.6
     - 0
     - 0 violations
     - 0
     - 11,344 after pass 1
     -
     - 007-lane_bank-clock-tree-and-route.rst
   * - 11
     - cowes_gemv
     - placement, trial of a queue change in a scratch copy (not in the repository)
     - -84.0
     - -2,458.6
     -
     -
     -
     -
     - 008-cowes_gemv-queue-write-pointer-trial.rst
   * - 12
     - cowes_gemv
     - placement, registered grant loop
     - +28.3
     - 0
     - -0.3 (before the clock tree)
     -
     -
     - 66,977 (synthesis, with partitions)
     - 009-cowes_gemv-registered-grant-loop.rst
   * - 13
     - lane_bank
     - detailed route, finishing, GDS
     - +45.9
     - 0
     - +1.4
     - 0
     - 0 (router)
     -
     - 010-lane_bank-routed-and-streamed.rst
   * - 14
     - lane_bank
     - sign-off run whole
     - +45.9
     - 0
     - +2.7
     - 0
     - 0
     - 5,303 cells, 2,945 SRAMs
     - 011-lane_bank-signoff-whole.rst
   * - 15
     - cowes_gemv
     - synthesis, placement and clock tree, registered grant loop
     - -176.6
     - -805.5
     - -152.2 (TNS -100.5 ns)
     -
     -
     - 47,321 cells (synthesis)
     - 012-cowes_gemv-clock-tree.rst
   * - 16
     - cowes_gemv
     - global route, not converged
     -
     -
     -
     - 61,682 after pass 5
     -
     -
     - 013-cowes_gemv-global-route.rst
   * - 17
     - lane_bank
     - ECO, two port buffers, stopped
     -
     -
     -
     -
     - 634 after pass 2
     -
     - 014-lane_bank-eco-port-buffers.rst
   * - 18
     - lane_bank
     - sign-off run whole, second, recorded
     - +45.9
     - 0
     - +2.7
     - 0
     - 0
     - 5,303 cells, 2,945 SRAMs
     - 011-lane_bank-signoff-whole.rst
   * - 19
     - cowes_gemv
     - clock tree again with mended hooks, partial sign-off (structure, crossings, grid pass)
     -
     -
     -
     -
     -
     -
     - 012-cowes_gemv-clock-tree.rst
   * - 20
     - lane_bank
     - signals on M2 to M5, synth -nofsm, scan_out port buffers; routed (0 violations), streamed, sign-off run whole: FAIL (slack), OPEN (rtl, electrical), 24 pass
     - +60.1
     - 0
     - -2.2
     - 0
     - 0
     - 5,306 cells, 2,945 SRAMs
     - 015-partition-layers-and-abstract.rst
   * - 21
     - cowes_gemv
     - trial on the previous partition's views: placement with scan_en tree, clock tree, global route stopped after the router's first restart
     -
     -
     - -43.0
     - 20,686 after 5 passes
     -
     -
     - 016-cowes_gemv-route.rst
   * - 22
     - cowes_gemv
     - placement, clock tree with HB hold cells, global route: 1,051 overflow, stage stopped by GRT-0116
     - -89.7
     - -2,018
     - -15.4
     - 1,051
     -
     -
     - 016-cowes_gemv-route.rst
   * - 23
     - cowes_gemv
     - global route again, stopped by EST-0005 after the incremental pass
     -
     -
     -
     - 1,051
     -
     -
     - 016-cowes_gemv-route.rst
   * - 24
     - cowes_gemv
     - global route again without the incremental pass, stopped by EST-0005 after antenna repair
     -
     -
     -
     - 1,051
     -
     -
     - 016-cowes_gemv-route.rst
   * - 25
     - lane_bank
     - ECO on the finished partition: port buffer, 4 slew buffers, about 120 hold buffers; incremental route not converged (612 violations after two passes), stopped
     -
     -
     -
     -
     - 612
     -
     - 018-lane_bank-eco-run25.rst
   * - 26
     - cowes_gemv
     - global route completed (antenna repair skipped): 1,051 overflow, setup -635.5 ps on global-route parasitics; detailed route of two passes started and stopped at 30% of its first with 8,446 violations
     - -635.5
     - -23,857
     -
     - 1,051
     -
     -
     - 016-cowes_gemv-route.rst
   * - 28
     - lane_bank
     - synthesis to GDS with registers kept, scan input buffers, slew margin and a 15 ps hold margin; whole sign-off FAIL only on the pending row that slack no longer needs, rtl (78 registers) and electrical (17 pins at FF) open
     - +35.7
     - 0
     - +9.9
     - 0
     - 0
     - 5,463 (standard cells)
     - 019-rebuild-runs-28-29.rst
   * - 29
     - cowes_gemv
     - synthesis to GDS from run 28's views: 586 overflow at global route, three trunk segments detoured in the middle channel; two detailed-route passes leave 9,567 violations; whole sign-off to its verdict (record 020): SIGNOFF FAIL, 20 passed, routing, ir, drc, lvs, slack, clocks, electrical and levels open
     - -948.5
     - -282,900
     - -668.9
     - 586
     - 9,567
     - 136,079 (design area, flow report)
     - 019-rebuild-runs-28-29.rst
   * - 28
     - lane_bank
     - whole sign-off again with the ten tied or merged registers listed as retimed: rtl passes, electrical (17 pins at FF) the only open check (SIGNOFF OPEN, 26 passed)
     - +35.7
     - 0
     - +9.9
     - 0
     - 0
     - 5,463 (standard cells)
     - 020-top-signoff-whole-and-partition-eco.rst
   * - 30
     - lane_bank
     - ECO on run 28's finished partition: 1 slew buffer, 27 nets; route 790 and 675 violations after two passes, stopped on a second pin without access point (DRT-1231)
     -
     -
     -
     -
     - 675
     -
     - 020-top-signoff-whole-and-partition-eco.rst
   * - 31
     - lane_bank
     - ECO on run 28's finished partition: 1 slew buffer, every net routed again (8 passes, 0 router violations), GDS; whole sign-off: SIGNOFF FAIL, electrical cleared, routing and drc fail on missing minimum-area patches; not delivered (record 021)
     - +42.4
     - 0
     - +10.1
     -
     - 0 (router); 16,794 Min_Area M2 in sign-off
     - 5,463 (cells, sign-off)
     - 021-partition-eco-full-route-and-top-regions-trial.rst
   * - 32
     - cowes_gemv
     - placement from run 29's floorplan with the crossbar's halves in band regions and repeaters on the test trees, clock tree, global route: cluster moved to the centre, 3,897 overflow; regions kept off (record 021)
     - -642.0
     - -66,117
     - -344.4
     - 3,897
     -
     - 136,167 (design area, flow report)
     - 021-partition-eco-full-route-and-top-regions-trial.rst
   * - 33
     - lane_bank
     - ECO of run 31 again with the stage writing its database before extraction, 12 threads: 0 violations, patches kept, GDS; whole sign-off SIGNOFF PASS, 28 passed (record 021); the delivered partition
     - +42.4
     - 0
     - +10.1
     -
     - 0
     - 5,463 (cells, sign-off)
     - 021-partition-eco-full-route-and-top-regions-trial.rst
   * - 34
     - cowes_gemv
     - trial: the 42 clock trunk nets of run 29's clock tree routed alone, global and detailed: 313 violations after the first pass, 138 after the ninth, 4,853 um of wire (record 022)
     -
     -
     -
     - 0 (trunk alone)
     - 138 (trunk alone)
     -
     - 022-rebuild-and-trunk-route.rst
   * - 35
     - lane_bank
     - rebuilt from an empty build folder on a new machine, through the ECO: same route trajectory and slack as runs 28 and 33 (record 022); sign-off not run again
     - +24.8 (flow)
     -
     - +9.9 (flow)
     -
     - 0
     -
     - 022-rebuild-and-trunk-route.rst
   * - 35
     - cowes_gemv
     - rebuilt on the delivered partition's views with the clock trunk routed in detail ahead of the global route: trunk kept (41 of 41 nets), global route, two detailed-route passes (record 022)
     - -379.1 (global route)
     - -26,966
     - -504.5
     - 827
     - 7,174 (router)
     - 135,364 (design area after the clock tree)
     - 022-rebuild-and-trunk-route.rst
   * - 36
     - cowes_gemv
     - trial on the partition's clock tree views (placement parasitics), the top as at commit 0650c7a: clock tree and global route, paths read (record 023)
     - -366.4 (global route)
     - -36,392
     - -415.5
     - 834
     -
     -
     - 023-top-clock-feeds-and-global-route-repair.rst
   * - 37
     - cowes_gemv
     - trial: run 36's placement, clock tree with repeaters on moved feeds: registers -44.3 ps setup, hold 626 endpoints at -83.4 ps (run 36: 2,609 at -124.5 ps); global route stopped (record 023)
     - -101.8 (clock tree)
     - -2,109
     - -83.4
     -
     -
     -
     - 023-top-clock-feeds-and-global-route-repair.rst
   * - 38
     - cowes_gemv
     - trial: all 1,991 clock nets of run 37's tree routed first; stopped in the second pass (1,555 violations after the first, 26 min on 4 threads); change taken out (record 023)
     -
     -
     -
     -
     - 1,555 (clock nets alone, first pass)
     -
     - 023-top-clock-feeds-and-global-route-repair.rst
   * - 39
     - lane_bank
     - rebuilt from an empty build folder on a new machine, through the ECO: same route trajectory and slack as runs 28, 31, 33 and 35 (record 023); sign-off not run again
     - +24.8 (flow)
     -
     - +9.9 (flow)
     -
     - 0
     -
     - 023-top-clock-feeds-and-global-route-repair.rst
   * - 39
     - cowes_gemv
     - rebuilt on the delivered partition's views with repeaters on moved clock feeds: tree, trunk, global route (a setup repair after it stopped on GRT-0228 and is off), first detailed-route pass; the second pass was still running when the session's time ran out (record 023); started again from its global route, the detailed route was stopped after 25 minutes for run 40 (record 024)
     - -265.8 (global route)
     - -13,426
     - -433.4
     - 807
     - 38,159 (router, first pass)
     -
     - 023-top-clock-feeds-and-global-route-repair.rst
   * - 40
     - cowes_gemv
     - run 39's tree and trunk, global route with the setup repair on its parasitics (buffer removal skipped): -81.1 ps there; two detailed-route passes, finish, GDS, whole sign-off (record 024)
     - -292.7 (sign-off; flow finish report the same)
     - -4,628 (sign-off)
     - -342.2 (sign-off, FF)
     - 807
     - 7,694 (router)
     - 136,105 (design area, finish)
     - 024-top-global-route-setup-repair-and-run-40.rst
   * - 41
     - cowes_gemv
     - each request queue's head register gathered with its clock gate after global placement, in a square block (commit 356e2dc); tree, trunk, global route with the setup repair (-229.7 ps there, hold -122.2 ps), two detailed-route passes, finish, GDS, flat timing (record 025)
     - -248.7 (finish report; flat -325.2)
     - -4,362 (finish report)
     - -150.0 (finish report; flat -155.6 FF)
     - 1,504
     - 10,385 (router)
     - 136,098 (design area, finish)
     - 025-top-queue-head-gather-runs-41-42.rst
   * - 42
     - cowes_gemv
     - trial to global route: the gathered blocks four times their cells' area and four times as long as wide, along their channel (settings committed as 5bf928c); -41.1 ps after the setup repair, hold -153.6 ps (record 025)
     - -41.1 (global route, after repair)
     - -132 (global route)
     - -153.6 (global route)
     - 1,358
     - not routed in detail
     - 135,058 (design area, placement)
     - 025-top-queue-head-gather-runs-41-42.rst
   * - 43
     - cowes_gemv
     - run 42's placement and tree (commit 5bf928c) with slew, setup and hold repair on the global route's parasitics (commit 61fad75): -53.4 ps and hold -37.1 ps there; two detailed-route passes, finish, GDS, flat timing and sign-off's timing checks (record 026)
     - -245.2 (finish report)
     - -18,865 (finish report)
     - -90.2 (finish report)
     - 1,358
     - 35,424 (router)
     - 136,316 (design area, finish)
     - 026-top-global-route-slew-and-hold-repair-run-43.rst
   * - 44
     - lane_bank
     - rebuilt from an empty build folder on a new machine through the ECO (14 threads, 103 min): same route trajectory and slack as runs 28 to 39 (record 027); its whole sign-off at commit ca588df: SIGNOFF PASS lane_bank, 28 passed, run 33's figures (record 028)
     - +24.8 (flow)
     -
     - +9.9 (flow)
     -
     - 0
     -
     - 027-top-slew-repair-out-of-the-middle-channel-run-44.rst
   * - 44
     - cowes_gemv
     - run 42's placement and tree again; global route hook's slew repair keeps out of the middle channel (commit 6941d43): -47.1 ps and hold -37.1 ps there, cuts 168% and 170%; two detailed-route passes, finish, GDS, sign-off's timing and routing checks, flat timing and targets (record 027); sign-off's power, ir, levels, lvs and parasitics checks at commit ca588df: 328.96 mW, VDD 6.16%, 448 LVS shorts, no open (record 028); the delivered top
     - -224.6 (finish report)
     - -8,673 (finish report)
     - -70.9 (finish report)
     - 1,358
     - 19,330 (router)
     - 136,220 (design area, finish)
     - 027-top-slew-repair-out-of-the-middle-channel-run-44.rst
   * - 45
     - cowes_gemv
     - ECO on run 44's finished top (make cowes_gemv-eco, commit 91aaa01, 14 threads, 112 min): hold repair at FF (655 delay cells), 12,186 nets routed again, four more detailed-route passes (54,042, 24,247, 21,455, 18,519); whole sign-off at commit 335c6ef: SIGNOFF FAIL (parasitics, levels), two clock trunk nets open; not delivered (record 028)
     - -201.6 (finish report and sign-off)
     - -7,591 (finish report)
     - -16.4 at FF (sign-off)
     - 1,358 (run 44's global route)
     - 18,519 (router)
     - 136,288 (design area, finish)
     - 028-top-eco-on-the-routed-top-run-45.rst
   * - 46
     - lane_bank
     - rebuilt from an empty build folder with the revised RTL of commit 1fdd9a9 through the layout repair stage (10 threads, 20:20 to 22:28); its whole sign-off at commit 1fdd9a9: SIGNOFF PASS lane_bank, 28 passed (record 029)
     - +46.2 (sign-off)
     -
     - +7.1 (sign-off)
     -
     - 0
     - 5,491.5 (sign-off)
     - 029-functional-revision-run-46.rst
   * - 46
     - cowes_gemv
     - rebuilt from an empty build folder with the revised RTL of commit f84feb3 on run 46's partition, the flow of run 44 (12 threads, 22:28 to 00:55): -120.5 ps setup and +3.3 ps hold after the global route hook's repairs, two detailed-route passes, finish and GDS; whole sign-off at commit 9c40b0a: SIGNOFF OPEN, 22 passed, open routing, ir, drc, lvs, slack, clocks, electrical; hold -50.3 ps at FF (record 029)
     - -224.6 (finish report and sign-off)
     - -9,978 (finish report)
     - -50.3 at FF (sign-off)
     - 3,648
     - 15,099 (router)
     - 136,441 (design area, finish)
     - 029-functional-revision-run-46.rst
   * - 47
     - cowes_gemv
     - run 46's synthesis and partition, from the floorplan with the partition grid's halo at 0.27 um (commit a167c9e, 12 threads, 03:52 to 06:03): -178.0 ps setup and -6.9 ps hold after the global route hook's repairs, two detailed-route passes, finish and GDS; whole sign-off at commit 3f1f6e2: SIGNOFF OPEN, 22 passed, open routing, ir, drc, lvs, slack, clocks, electrical; VDD drop 3.11% (record 030); the delivered top
     - -251.3 (finish report and sign-off)
     - -7,689 (finish report)
     - -51.1 at FF (sign-off)
     - 3,576
     - 16,494 (router)
     - 136,443 (design area, finish)
     - 030-grid-edges-cluster-trials-and-fairness-eco-run-47.rst
   * - 47
     - cowes_gemv, fairness ECO
     - make cowes_gemv-fairness on run 47's routed top (commit 626eb0a, 4 threads, 07:15 to 08:22, after two attempts stopped by the out-of-memory killer): 256 pointer logic cells removed, 264 added, one detailed-route pass; stopped by its open-net test, which read the SPEF from before the edits and named 1,032 new or changed drivers (records 030 and 031)
     -
     -
     -
     -
     - 25,610 (router)
     -
     - 030-grid-edges-cluster-trials-and-fairness-eco-run-47.rst
   * - 48
     - lane_bank
     - rebuilt from an empty build folder on a new machine at commit 39de1df through the layout repair stage and views (10 threads, 20:13 to 22:10); its whole sign-off at the same commit: SIGNOFF PASS lane_bank, 29 passed, every figure equal to run 46's (record 031)
     - +46.2 (sign-off)
     -
     - +7.1 (sign-off)
     -
     - 0
     - 5,491.5 (sign-off)
     - 031-release-run-and-open-net-check-run-48.rst
   * - 48
     - cowes_gemv
     - rebuilt from an empty build folder at commit 39de1df on run 48's partition (12 threads, 22:12 to 01:10): 58,905 and 16,494 violations after the two detailed-route passes, finish and GDS, the figures of run 47; whole sign-off not run (record 031)
     - -251.3 (finish report)
     - -7,689 (finish report)
     -
     - 3,576
     - 16,494 (router)
     - 136,443 (design area, finish)
     - 031-release-run-and-open-net-check-run-48.rst
   * - 48
     - cowes_gemv, fairness ECO
     - make cowes_gemv-fairness on run 48's top (commit 39de1df, 13 threads, 01:10 to 02:43): the same edit as on run 47, three incremental detailed-route passes (25,610, 17,136, 16,759), final report, no open net, GDS; sign-off's equiv and frozen pass; setup -1,735.1 ps through the rerouted served bits in the middle channel (record 031)
     - -1,735.1 (finish report)
     - -193,190 (finish report)
     - -45.9 (finish report)
     -
     - 16,759 (router)
     - 136,444 (design area, finish)
     - 031-release-run-and-open-net-check-run-48.rst
