# cowes-gemv

cowes-gemv is a multi-adapter LoRA GEMV unit for decode. Eight lanes each take one token's activations and compute the rank-16 down-projection and up-projection of their adapter in BF16 with FP32 accumulation, reading the adapter's rows from a 64 KB cache spread over eight banks. Activations and configuration arrive on a 512-bit AXI4-Stream, deltas leave on a 256-bit AXI4-Stream, and misses are filled over a 256-bit AXI4 read master on its own clock. It is built in ASAP7 at 850 MHz as eight hardened `lane_bank` partitions (a lane and a bank each, six SRAMs) under the top `cowes_gemv`.

![routed partition](runs/lane_bank_final.png)

The routed `lane_bank` partition of run 28, M2 to M7 of its GDS: signals on M2 to M5, the M6 supply straps across it, and its six SRAMs along the inner edge at the top. runs/cowes_gemv_run45.png shows the top after the layout repair stage of run 45, runs/cowes_gemv_run44.png the finished top of run 44, runs/cowes_gemv_run43.png that of run 43 and runs/cowes_gemv_run40.png that of run 40 (the olive area over the middle partitions is the top's M7, record 024), runs/cowes_gemv_final.png that of run 29, and runs/cowes_gemv_placed.png an earlier placed top.

## Status

The partition `lane_bank` is signed off: its ECO of run 33 gives `SIGNOFF PASS lane_bank: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record` (record 021), and so does its rebuild of run 39 with the same figures (commit b8d9297, record 024) and its rebuild of run 44 (whole run at commit ca588df, record 028). The top is not: its latest whole run (run 45, the ECO's layout, record 028), the layout that the flow delivers (run 44, record 027) and run 41's whole run (record 025) are listed below. Both levels were rebuilt from the repository alone in runs 28 and 29 (record 019), and both have been through the whole `signoff run` to its verdict (records 020 and 021).

- The partition is run 28's finished partition with one ECO buffer on a scan enable branch, every net routed again (run 33): 0 violations on M2 to M5, streamed to GDS, and signed off whole at commit 5fa76e7 with [frozen] holding it to run 28's placement, clock tree, ports and logic. Setup +42.4 ps at SS and hold +10.1 ps, 39.56 mW on the workload. Run 28 itself routed with no violation and was streamed to GDS. Its whole run, again with the ten registers that synthesis ties or merges listed as retimed, gives `SIGNOFF OPEN lane_bank (not signed off): 26 passed; open: electrical`: timing is met at every corner in both modes (+35.7 ps setup at SS, +9.9 ps hold at FF), rtl now passes (79 of 20,550 compare points rest on random cycles, not proof), and one item stays open, electrical: 17 scan enable pins at 330.3 ps against 320 at FF. The ECO that adds the one buffer this needs routes every net again: its first result (run 31) lost the router's minimum-area patches to an extraction before the database was written (16,794 Min_Area markers on M2 in sign-off); the stage now writes first, and its second result (run 33) passes every check.
- The top (run 41, record 025) is routed and streamed to GDS with the eight partitions merged, but dirty. Run 41 gathers each request queue's head register with its clock gate after global placement (flow/cowes_gemv/gather.tcl, commit 356e2dc), which takes the queues' gated clock trees out of the middle channel's detours. Its whole run at commit 979beec ended `SIGNOFF OPEN cowes_gemv (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical` (levels now passes). Setup is -203.6 ps at SS (74 of 22,417 endpoints, met at TT and FF; run 40: -292.7 ps), still the grant loop's pop into a request queue's clock-gate enable; hold is -118.7 ps at SS, -132.4 ps at TT and -155.6 ps at FF (859 endpoints; run 40: -356.0, -342.9 and -342.2 ps), at registers whose clock leaves detour in the middle channel; the 17 pulse-width misses of run 40 are gone. Flat clock insertion is 819.8 ps at SS and 587.3 ps at FF (595 ps limit; run 40: 1,035.8 and 789.0 ps), skew 294.0 and 249.2 ps (run 40: 496.1 and 449.4 ps). Routing is worse: 1,504 units of global route overflow (run 40: 807), 10,385 violations after the detailed route's two passes (7,694) and 314 LVS shorts (293), one of them between VDD and VSS; drc fails 21 of its 24 judged rules in the 385 windows checked, nearly all in the middle channel. VDD drops 4.98% (run 40: 24.3%) and VSS 3.03% in u_part7, against 1.5%. 696 pins are over the 320 ps slew limit at SS (877). Sign-off's routing check fails 36 of its 40 items (its violation list has 12,506 lines, 2,255 of them shorts), and clock-pin slew is 86.2 ps at TT against 60 on 25 of 10,097 pins (run 40: 767.8 ps on 202). Power on the workload is 328.9 mW with the partitions counted. Run 42, a trial to global route with longer and sparser gathered blocks (commit 5bf928c, the flow's settings now), read -41.1 ps of setup, -153.6 ps of hold and 1,358 units of overflow there, against run 41's -229.7 ps, -122.2 ps and 1,504 and run 40's -81.1 ps, -433.4 ps and 807; it has not been routed in detail.
- Run 43 (record 026) takes run 42's placement and tree through a global route whose hook now repairs slew and capacitance, then setup, then hold (capped at 2% more cells) on the global route's parasitics (commit 61fad75): -53.4 ps of setup and -37.1 ps of hold there. Its finish report: setup -245.2 ps (TNS -18,865 ps; run 41 -248.7 and -4,362 ps), hold -90.2 ps (run 41 -150.0 ps), 400 pins over the slew limit (696). Sign-off's timing checks alone (`signoff run --only slack,clocks,electrical`, SDC of commit d12fed7): setup -245.2 ps at SS, met at TT and FF, hold -17.5 ps at SS, -55.1 ps at TT and -94.5 ps at FF (500 endpoints), shift-mode setup met at every corner, 400 slew pins at SS; make flat-timing: setup -407.7 ps at SS, hold -17.5 ps at SS and -94.5 ps at FF, clock insertion 861.6 ps and skew 330.3 ps at SS. But its detailed route left 35,424 violations against run 41's 10,385: the repairs' 449 buffers added 51 and 21 nets across the middle channel's cuts (175% and 171% of its usable tracks, against 159% and 165% on run 42's global route). Run 43's layout has not had the whole sign-off; the routing, drc, lvs and ir figures are run 41's.
- Run 44 (record 027) rebuilt both levels from an empty build folder and keeps the global route hook's slew repair out of the middle channel (commit 6941d43): every net whose global route enters the channel is left alone by that repair. At global route: -47.1 ps of setup, -37.1 ps of hold, cuts 168% and 170% (run 43: -53.4 ps, -37.1 ps, 175% and 171%). Its detailed route left 19,330 violations (run 43 35,424, run 41 10,385), and across runs 41, 44 and 43 the violations left follow the cuts. Its finish report: setup -224.6 ps (TNS -8,673 ps), hold -70.9 ps, 741 slew pins. Sign-off's timing checks (`signoff run --only slack,clocks,electrical`): setup -224.6 ps at SS (179 endpoints), met at TT and FF and in the shift mode, hold -18.6 ps at SS, -52.4 ps at TT and -74.3 ps at FF (516 endpoints), 741 pins over the slew limit at SS and one over capacitance; clock-pin slew 374.8 ps at TT against 60 on 33 pins (run 43: 387.8 ps on 44); sign-off's routing check alone: 4 of 44 items pass, 5,499 shorts, no opens. make flat-timing: setup -340.8 ps at SS, hold -74.3 ps at FF, clock insertion 858.6 ps and skew 325.6 ps at SS. A scratch split of the hook showed that its hold repair adds the most nets across the cuts (22 and 20 with 45 buffers), nearly all of them old nets laid again by the hook's incremental route rather than the buffers' own; with the hold repair kept out of the channel too, a scratch global route gave 162% and 165% but hold at -153.6 ps there, and was not routed in detail. Run 44's layout has not had the whole sign-off; its power, ir, levels, lvs and parasitics checks ran at commit ca588df (record 028: 328.96 mW, VDD 6.16% and VSS 3.03%, 448 LVS shorts and no open; levels and parasitics pass every item and failed only on their pending rows, since removed), and its drc figures are run 41's.
- Run 45 (record 028) is the first run of the top's ECO stage (`make cowes_gemv-eco`, flow/cowes_gemv/eco.tcl, commit 91aaa01) on run 44's finished top: hold repair at FF on the routed parasitics (655 delay cells, -74.3 to -13.8 ps), the new cells legalized with every other cell locked, 12,186 nets routed again and four more detailed-route passes (54,042, 24,247, 21,455 and 18,519 violations; run 44: 19,330), 112 minutes on 14 threads. Its finish report: setup -201.6 ps (TNS -7,591 ps), hold -18.3 ps, 781 slew pins. Its whole sign-off (commit 335c6ef, 91 minutes) ended `SIGNOFF FAIL cowes_gemv (not signed off): 20 passed; failed: parasitics, levels; open: routing, ir, drc, lvs, slack, clocks, electrical`: the ECO's passes laid two clock trunk nets again and left both open at their drivers (clock_trunk_25 and clock_trunk_45; lvs and routing report them, and parasitics fails on them), so the flow delivers run 44's finished top again and the ECO stage now stops on any open net (scripts/unannotated.tcl, commit ca588df). On the ECO's layout: setup -201.6 ps at SS, hold -8.1, -6.3 and -16.4 ps at SS, TT and FF (20 endpoints at FF), 315 LVS shorts (the VDD to VSS short of run 41 among them), drc 3 of 26 items, IR VDD 6.16% and VSS 2.22% with the partitions counted at nothing (levels failed: the partition rebuilt in run 44 had not had its own whole run; its own whole run then passed, `SIGNOFF PASS lane_bank: 28 passed`, with run 33's figures). A scratch trial that locked the old cells around the global route hook's detailed placement took the cuts to 160% and 165% (run 44: 168% and 170%), with one scan port path at -160.3 ps there; it has not been routed.
- The shift mode's SDC bounded each reset's port-to-port path to the four handshake outputs to 0 ps (the half-period bound less the half-period output delay, -544.2 ps in run 41's sign-off); since commit d12fed7 such a path gets the shift period less the output delay, and `signoff run --only sdc,constrained,exceptions,slack` on run 41's layout passes sdc, constrained and exceptions with shift-mode setup met.

RTL is frozen at commit df4473a. The bench figures come from commit e1ee964 (CI at cbede5a repeats them), the partition's from run 28 (layout of commit bea38a3; its whole sign-off again at commits df6d1f6 and fb08625, figures in runs/signoff.csv, flat timing and targets on the same database), and the top's from run 41 (layout of commit 356e2dc on run 39's partition, whole sign-off at commit 979beec), run 43 (layout of commit 61fad75, sign-off's timing checks, flat timing and targets at commit d12fed7, record 026) and run 44 (layout of commit 6941d43, rebuilt with its partition from an empty build folder; sign-off's timing and routing checks, flat timing and targets at the same commit, record 027), which is the delivered top (its power, ir, levels, lvs and parasitics checks again at commit ca588df with the partition's whole run on its rebuild, record 028); run 45's (the ECO at commit 91aaa01 on run 44's layout, whole sign-off at commit 335c6ef, record 028) are those of an ECO result that is not delivered, and runs/signoff.csv holds the top's figures of that whole run (its power of 12.5 mW counts the partitions at nothing, levels having failed); run 40's (layout of commits da3fd77 and fd85120, whole sign-off at commit 6b8c602) and run 29's (layout of commit bea38a3, whole sign-off at commit 477d974) are the earlier ones. The delivered partition's figures are run 33's (the ECO at commit 9628720, its whole sign-off at commit 5fa76e7, runs/signoff.csv); run 28's are those of the partition before the ECO. Run 35 (commit 4ec068a, record 022) rebuilt both levels and routed the top with its clock trunk routed first: -379.1 ps setup at global route (TNS -26,966 ps; run 29 -869.3 ps), overflow 827, 7,174 violations after the detailed route's two passes, -377.7 ps setup and -559.2 ps hold in the flow's finish report; the top has not been signed off on it, so the top's sign-off figures stay run 29's. Run 39 (commits fd85120 and 2262708, record 023) rebuilt both levels again, the partition with the same route and slack, and the top with repeaters on the clock feeds that its tree moves to early trunk nets: its tree leaves 861 hold endpoints (scan inputs -141.5 ps) where the same flow without the repeaters left 2,609 (trial run 36), and its global route reads -265.8 ps of setup (TNS -13,426 ps), -433.4 ps of hold and 807 units of overflow; its detailed route left 38,159 violations after the first pass (run 35: 38,093) and its second pass was still running when this session's time ran out, so run 39's top has no GDS or sign-off figures. Run 40 (commit da3fd77, record 024) took run 39's tree and trunk through a global route with a setup repair on its parasitics (buffer removal skipped, which had stopped run 39's with GRT-0228): -81.1 ps of setup there (TNS -302 ps), then two detailed-route passes (7,694 violations), finish, GDS and the whole sign-off. The top's placement trial (run 32) ran at commit da6ce3f and changed none of the top's figures. runs/runs.rst lists every run. Run 41 (commit 356e2dc, record 025) gathered each request queue's head register with its clock gate and took the top from placement to its whole sign-off; run 42 (commit 5bf928c) went to global route only.

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV, 28 ps | 1176 ps period | lane_bank +42.4 ps in sign-off (run 33; +35.7 ps before the ECO, run 28); cowes_gemv -224.6 ps in sign-off's timing checks (run 44, delivered; make flat-timing -340.8 ps); -201.6 ps in run 45's whole sign-off on the ECO's layout (not delivered, two trunk nets open); run 43 -245.2 ps (flat -407.7 ps); -203.6 ps in run 41's whole sign-off (flat -325.2 ps) | 33, 41, 44, 45 |
| hold at FF | no violation | lane_bank +10.1 ps in sign-off (run 33); cowes_gemv -74.3 ps in sign-off's timing checks and in make flat-timing (run 44, delivered; run 43 -94.5 ps, run 41 -155.6 ps), at registers whose clock leaves detour in the middle channel; -16.4 ps (20 endpoints) in run 45's whole sign-off after the ECO's hold repair, on a layout with two trunk nets open | 33, 41, 44, 45 |
| down-projection cycles x columns | at most 16,386 | 4,096 x 4 = 16,384 | bench workload |
| hit latency | at most 10 cycles | 9 | bench workload |
| SLVT share | at most 28% per level | lane_bank 0.5% routed (runs 28 and 33); cowes_gemv 22.5% routed (make targets-cowes_gemv, run 44; 22.2% in run 43) | 28, 44 |
| partition utilization | 53% | 55.4% routed, SRAMs counted (bar 48% to 58%) | 28, 33 |
| outline | about 2:1 | 620.0 x 300.8 um, 2.06:1 | 15 |
| channels | at most 12 um | 11.77 um between columns, 11.88 um in the middle | 15 |
| pins | streams north, AXI west, clock southwest | as planned at both levels (make targets-lane_bank, targets-cowes_gemv) | 28, 15 |
| clock insertion and skew, flat | 595 ps and 100 ps | partition alone 281.6 ps and 40.7 ps at SS; routed top with its partitions 858.6 ps and 325.6 ps at SS, 623.2 ps and 282.9 ps at FF (make flat-timing, run 44); run 43 861.6 and 330.3 ps at SS; run 41 819.8 and 294.0 ps at SS, 587.3 and 249.2 ps at FF | 28, 44 |
| partition clock budget (plan) | 190 ps and 25 ps | 241.7 ps mean arrival at the port registers in sign-off, 40.7 ps of skew flat | 28 |
| static IR drop | 3% in all, 1.5% per level | lane_bank 1.15% (VSS; VDD 1.13%) in sign-off (run 33); routed top with the partitions' current counted VDD 4.98% (north band) and VSS 3.03% in u_part7 (run 41's whole sign-off; run 40: 24.3% and 3.03%); run 45's whole sign-off, with the partitions' current counted at nothing (levels failed): VDD 6.16% (north band) and VSS 2.22%; run 44's layout (delivered, sign-off's ir check with the partitions counted, record 028): VDD 6.16% and VSS 3.03% in u_part7 | 33, 41, 44, 45 |
| power on the workload | | lane_bank 39.6 mW at TT (runs 28 and 33); cowes_gemv 328.96 mW with its eight partitions at 39.56 mW each (run 44's layout, sign-off's power check after the partition's whole run, record 028); 330.1 mW (run 40, the power check alone after the partition's run; 13.7 mW, the top's own cells, in the whole run, which counted the partitions at 0; run 29: 330.5 mW) | 33, 40, 44 |
| layers | partitions M1-M6, top M1-M7 | lane_bank signals on M2 to M5, supply straps up to M6 | 28 |
| cells (estimates) | 26,000 and 18,000 | 33,200 and 47,318 at synthesis, the corrected planned sizes | 28, 29 |

## Closed and open

Closed:
- the partition `lane_bank`: `SIGNOFF PASS lane_bank: 28 passed` on the result of its layout repair stage in run 33 (record 021), every check of the whole run passing, with [frozen] holding it to the finished partition of run 28
- the specification, the interface, the integration notes and the design review table
- the Murphi models of the miss protocol (`make model`)
- the full RTL at `COLUMNS` = 4, with the grant loop closed in one cycle from registered row equalities, cycle-exact against the previous cluster (scripts/grant_equivalence.sh)
- the reference model and the self-checking bench: twelve runs pass, coverage passes, mutants 30 of 30 and 19 of 20 at the top, one survivor listed
- every result rebuilds from committed files: both levels were built again from an empty build folder in runs 28 and 29
- the partition routed without violations on M2 to M5 and streamed to GDS (run 28), with every check of its whole run passing but electrical: slack (every corner, both modes), rtl, routing, drc, lvs, equiv, gatesim, macros, clocks, power, ir, crossings, coverage and mutants; every port of it has a port buffer, synthesis keeps the RTL's registers and state encodings, and the ten register bits that it still ties or merges (constant low bits of two lengths, equal valid bits of the four columns) are listed as retimed with their reason
- the partition abstract that the top's flow reads is the signed-off one: the LEF written from the clock tree database of run 28 and the routed partition's are identical (obstructions on M1 to M5 over the whole die)
- the top's scan enable and test mode nets have buffer trees (584 and 8 buffers), and since run 32 the flow puts repeaters on their long nets, which leave no tree pin over the slew limit on placement parasitics (not yet in a routed top)
- the top's global route completes, with 586 units of overflow in run 29 (1,051 in run 26)
- the top's clock trunk is routed in detail ahead of the global route (flow/cowes_gemv/trunk_route.tcl) and keeps its wires and double-width rule through the global and the detailed route: 41 of 41 trunk nets in run 35, clock_trunk_6 157.3 um against 673 um of guides in run 29 (record 022)
- both levels rebuilt again from an empty build folder on a new machine in run 44 (commit 6941d43, record 027): the partition through its layout repair stage in 103 minutes with the same route and slack as runs 28 to 39, the top to GDS in 136 minutes with run 42's placement and tree to the count
- both levels rebuilt again from an empty build folder on a new machine in run 35 (commit 4ec068a): the partition through its layout repair stage with the same route and slack as runs 28 and 33, and the top to GDS (record 022)
- CI: 12 passed, 0 failed from a fresh clone with an empty HOME at commit 8da6143 (17 minutes on 6 threads; the commits after it change documents only) and at 335c6ef (20 minutes, beside the top's sign-off); at commit 6941d43 (17 minutes, beside the top's synthesis and placement on 12 threads), at commit d12fed7 (32 minutes, beside run 43's sign-off timing checks and flat timing), at 630da98 (beside the top's sign-off) and at 356e2dc; earlier at commit b985697 (32 minutes) and at a4bf4d6, in 37 minutes beside the top's sign-off, and at da3fd77 in 31 minutes beside the top's global route; earlier at commit 18698e3, in about 45 minutes beside the top's detailed route (at 4ec068a in 15 minutes alone)
- CI (`.ci/run`, which calls `make ci`): 12 passed, 0 failed from a fresh clone with an empty HOME at commit cbede5a, with the signed-off partition in the chain, in 26 minutes (at fb08625 in 38 minutes beside the partition's sign-off and layout repair)
- the whole `signoff run` at both levels to its verdict (record 020), every miss listed with its figure in signoff/pending; at the top power, sdc, constrained, exceptions, rtl, equiv, gatesim, crossings, mutants, grid, parasitics, corners and macros pass
- the top's layout repair stage (`make cowes_gemv-eco`, record 028): hold repair at FF on the routed parasitics, the new cells legalized with the old ones locked, and more detailed-route passes on the routed database; it stops on a net that its route leaves open (scripts/unannotated.tcl, which found the 4 pins of run 45's two open trunk nets and none on run 44's finished top)
- the project's own checks, each seen to fail on a bad input: floorplan and target checks (`make targets-selftest`, holding the partition's signal wires to M5), flat timing with flat clock insertion and skew (`make flat-timing`, which on the partition alone gives sign-off's setup and FF hold figures to 0.1 ps), scan shift through every chain (`make scan-shift`: 4 x 1,641 or 1,642 flops in the partition of run 28, and through the routed top of run 29 with its partitions 4 core chains of 15,370 or 15,379 flops and the noc chain of 1,099), the four-state reset run and the Vt-mix check

Open, each with its figure in signoff/pending:
- in the partition's rtl check 79 compare points rest on random cycles, 18 registers behind the retimed ones never changing in them
- the top's routing: the layout repair stage of run 45 (record 028) left 18,519 violations after four more passes, 315 LVS shorts and two clock trunk nets open (clock_trunk_25 and clock_trunk_45, which its passes laid again), with parasitics failing on them, so it is not delivered; the detailed route's two passes leave 19,330 violations in run 44 (5,950 shorts; sign-off's routing check 4 of 44 items, 5,499 shorts), with the global route hook's slew repair kept out of the middle channel and the cuts at 168% and 170%; 35,424 in run 43 (13,120 shorts), after its global route's slew and hold repair added 51 and 21 nets across the middle channel's cuts (175% and 171%), and 10,385 in run 41 (run 40 7,694) with 2,227 shorts, nearly all in the 12 um middle channel, where the arbitration cluster's own wiring needs 158% and 161% of the usable tracks at its west and east edges (routing-cuts, limit 80%); the LVS shorts that it leaves (314, one between VDD and VSS) and drc (21 of 24 judged rules fail in the 385 windows checked) follow from it; gathering the queues' head registers raised global route overflow from 807 to 1,504 (run 41) and, with sparser blocks, 1,358 (run 42); holding the return crossbar in the bands raised it from 586 to 3,897 (run 32, record 021)
- the top's timing and clocks: on run 45's repaired layout (not delivered) setup -201.6 ps at SS and hold -16.4 ps at FF (20 endpoints) in the whole sign-off, 781 slew pins at SS, clock-pin slew 375.7 ps on 40 pins; on the delivered layout (run 44, record 027): setup -224.6 ps at SS in sign-off's timing checks (-340.8 ps flat), hold -74.3 ps at FF, 741 pins over the 320 ps slew limit at SS and one over capacitance, flat clock insertion 858.6 ps at SS and skew 325.6 ps against 595 ps and 100 ps, on nets that detour in the middle channel; run 43: setup -245.2 ps, hold -94.5 ps, 400 slew pins; run 41's whole sign-off: setup -203.6 ps, hold -155.6 ps at FF, 696 slew pins (record 025)
- the top's IR drop: VDD 6.16% (north band) and VSS 3.03% (u_part7) with the partitions counted on the delivered layout (run 44, record 028; run 41: 4.98% and 3.03%), against 1.5% per level; LVS on it: 448 shorts, one of them VDD to VSS at alloc_bank[0] and alloc_bank[2] as in runs 41 and 45, no open; VDD 6.16% and VSS 2.22% in run 45's whole sign-off, which counted the partitions at nothing
- the layout repair stage's first result (run 45) fails sign-off's parasitics check on its two open trunk nets (eco-trunk-opens); its whole run also failed levels (the partition rebuilt in run 44 had not had its own whole run; its own whole run then passed, and levels passes on run 44's layout, record 028)
- the partition's own clock budget of the plan (241.7 ps against 190 ps)
- one surviving mutant in the R FIFO's reset handshake, which no port shows, and three survivors of the partition's sign-off draw (29, 95, 97) that are most likely equivalent in the design, argued and not proven; 29 (the token-end pulse during a reset) cannot reach a port because the reset synchronizer holds every partition in reset for at least two edges, and the reset sweep added to the core_reset run for it catches a stronger form of the fault only (record 020)

Not built or not started:
- the top's hand-off views: make builds the partition's Liberty and LEF (`make lane_bank-views`), but no Liberty or LEF of the top, and no make target builds the top's hand-off views
- the second revision, the fairness ECO of the bank arbiters' round-robin pointer (rtl/top/rr_pointer.sv), which has not been started

## RTL freeze

RTL is frozen at commit df4473a. The whole sign-off runs of the partition (runs 18, 20 and 28, the last twice) and the top's run 29 (records 019 and 020) asked for no RTL change: the gate-level failure of run 18 was the bench's power-up sequence, the `rtl` check's points come from synthesis (the top's passes since synthesis keeps its registers), equiv and gatesim pass on the routed top, and the top's routing and clock problems are ones of floorplan: the trunk needs its own tracks in the middle channel, and spreading the arbitration cluster is a floorplan change. Taking the request queues' storage out of the middle channel (record 020) is a placement change first; should the grant loop then need the queue's write pointer decoupled from the grant, as record 006 found, that would be an RTL change after the freeze and would be named here with its commit. CI runs coverage with the bench and mutants since the freeze.

## Tools

The build needs the installed tools only: Yosys with read_slang, Verilator 5, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, and the `signoff` command, which is the project's sign-off and is required. `make model` also needs the Debian package rumur.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, lane_bank through placement, the top's netlist, early sign-off of both levels, the floorplan check, the four-state run, the grant loop's equivalence, the partition's scan shift and the checks' self-tests |
| `make bench` | builds the bench with Verilator and runs every run on the RTL |
| `make model` | runs the Murphi models of the miss protocol |
| `make lane_bank-place`, `make cowes_gemv-place` | each level through placement, one database per stage in build/ |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make lane_bank-final`, `make lane_bank-views`, `make lane_bank-eco` | the partition routed and streamed to GDS, its sign-off views, and its layout repair stage on the finished database, whose result (run 33) is the delivered partition |
| `make cowes_gemv-cts`, `make cowes_gemv-grt`, `make cowes_gemv-route`, `make cowes_gemv-final` | the top through its clock tree, global route (where a floorplan is judged), detailed route and GDS |
| `make cowes_gemv-eco` | the top's layout repair stage: hold repair on the routed top and more detailed-route passes, in build/cowes_gemv/eco |
| `make targets-lane_bank`, `make targets-cowes_gemv`, `make flat-timing` | the specification's targets that `signoff` does not measure |
| `make scan-shift` | scan shift through every chain of both levels |
| `signoff run signoff/lane_bank.toml`, then `signoff/cowes_gemv.toml` | sign-off of each level |

build/ is best made a link to a folder outside the checkout. Documents are in doc/: spec.rst (the plan), interface.rst, integration.rst, design_review.rst, protocol_models.rst.
