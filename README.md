# cowes-gemv

cowes-gemv is a multi-adapter LoRA GEMV unit for decode. Eight lanes each take one token's activations and compute the rank-16 down-projection and up-projection of their adapter in BF16 with FP32 accumulation, reading the adapter's rows from a 64 KB cache spread over eight banks. Activations and configuration arrive on a 512-bit AXI4-Stream, deltas leave on a 256-bit AXI4-Stream, and misses are filled over a 256-bit AXI4 read master on its own clock. It is built in ASAP7 at 850 MHz as eight hardened `lane_bank` partitions (a lane and a bank each, six SRAMs) under the top `cowes_gemv`.

![routed top](runs/cowes_gemv_run47.png)

The finished top of run 47, M1 to M7 of its GDS with the eight partitions merged. runs/lane_bank_final.png shows the routed partition (run 28, the same floorplan as run 46's partition), and runs/runs.rst lists every run with its record.

## Status

The RTL is the functional revision of commits 1fdd9a9 and f84feb3 (record 029). Both levels were rebuilt from it from an empty build folder in run 46. Run 47 rebuilt the top from its floorplan with the power grid mended at the partitions' edges (commit a167c9e, record 030), on run 46's partition. Run 48 rebuilt both levels from an empty build folder on a new machine at commit 39de1df, with the release run and the ECO stages' open-net test mended (record 031): the partition's sign-off and the top's finish report gave the figures of runs 46 and 47 again. The second revision, the fairness ECO, is eco/fairness.patch with its bench and synthesis (mk/eco.mk) and the ECO script on the routed top (`make cowes_gemv-fairness`, record 030).

- The partition `lane_bank` is signed off: `SIGNOFF PASS lane_bank: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults` on run 48 (whole run at commit 39de1df, rebuilt from an empty build folder, record 031), with every figure equal to run 46's in runs/signoff.csv. Setup +46.2 ps at SS, hold +7.1 ps, 39.56 mW on the workload, IR drop 1.13% (VDD) and 1.15% (VSS).
- The top `cowes_gemv` is routed and streamed to GDS but not signed off. Run 47's whole sign-off at commit 3f1f6e2 ended `SIGNOFF OPEN cowes_gemv (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical` (record 030). Setup is -251.3 ps at SS (130 endpoints, the grant loop's compare in the middle channel), hold -51.1 ps at FF (511 endpoints); the detailed route's two passes leave 16,494 violations (3,967 shorts in sign-off's routing check, no open), nearly all in the 12 um middle channel where the arbitration cluster's wiring needs 142% and 180% of the usable tracks (run 46); LVS traces 484 shorts, one of them VDD to VSS; 959 pins are over the slew limit at SS; VDD drops 3.11% (5.96% in run 46) and VSS 3.03% against 1.5%. Power on the workload is 329.1 mW with the partitions counted.

The bench figures come from commit 3f1f6e2 (`make bench`, 12 of 12 runs, and the bench, coverage and mutants checks of run 47's whole sign-off at the same commit: 16, 3 and 2 items pass, 30 of 30 and 20 of 20 mutants caught, 1 set aside by rule). The fairness revision's figures are those of records 030 and 031. Figures of runs before 47 are in runs/runs.rst and the records. `make signoff` has not been run as a whole since its change in commit 20f09bd: in run 48 its parts were run one by one (the partition's build and whole sign-off, the top's build, `make targets-cowes_gemv`, which fails on the middle channel's routing cuts, 142% and 182%), `make flat-timing` and `make scan-shift` (both levels pass) were run on run 48, and the top's and the fairness revision's whole sign-offs were not run on run 48; of the latter, nine checks were run: lock, design, equiv, frozen, parasitics and corners pass, routing, lvs and slack fail (record 031).

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV, 28 ps | 1176 ps period | lane_bank +46.2 ps in sign-off; cowes_gemv -251.3 ps in sign-off (-14.0 ps at TT, met at FF); make flat-timing -384.6 ps on run 48 | 46, 47, 48 |
| hold at FF | no violation | lane_bank +7.1 ps in sign-off; cowes_gemv -51.1 ps in sign-off (-24.1 ps at SS, -33.9 ps at TT); make flat-timing -51.1 ps on run 48 | 46, 47, 48 |
| down-projection cycles x columns | at most 16,386 | 4,096 x 4 = 16,384 | bench workload |
| hit latency | at most 10 cycles | 9 | bench workload |
| SLVT share | at most 28% per level | lane_bank 0.5% routed (runs 28 and 33); cowes_gemv 21.5% routed (make targets-cowes_gemv) | 28, 46 |
| outline | about 2:1 | 620.0 x 300.8 um, 2.06:1 | 46 |
| channels | at most 12 um | 11.77 um between columns, 11.88 um in the middle | 46 |
| routing cuts | at most 80% of usable tracks | bands' centres 75% and 78%; middle channel at the cluster's edges 142% and 182% | 48 |
| clock insertion and skew, flat | 595 ps and 100 ps | partition alone 281.6 ps and 40.7 ps at SS (run 28); routed top with its partitions 724.6 ps and 139.4 ps at SS, 494.8 ps and 114.9 ps at FF (make flat-timing on run 48) | 28, 48 |
| static IR drop | 3% in all, 1.5% per level | lane_bank 1.13% (VDD) and 1.15% (VSS) in sign-off; cowes_gemv with its partitions counted 3.11% (VDD, central vertical channel) and 3.03% (VSS, u_part7) | 46, 47 |
| power on the workload | | lane_bank 39.56 mW at TT; cowes_gemv 329.1 mW with its eight partitions | 46, 47 |
| cells (estimates) | 26,000 and 18,000 | 33,122 and 49,325 at synthesis, the corrected planned sizes | 46 |

## Closed and open

Closed:
- the partition `lane_bank`: `SIGNOFF PASS` on run 46, rebuilt from an empty build folder with the revised RTL (record 029); its earlier sign-offs are those of runs 33, 39 and 44
- the functional revision: the stream outputs gated by the synchronized core reset, a count of waiting statistics packets (at most four per lane, the ingress holding a fifth), the down-projection count at an input length of 1,024, the statistics of a grant cycle, start groups paired token by token, and the clock-crossing FIFOs' reset handshake (record 029)
- the specification, the interface, the integration notes and the design review table
- the reference model and the self-checking bench: twelve runs pass, coverage passes, mutants pass at both levels; the NoC model owes the reads that reach the pins in the two noc cycles after a core reset falls, and run part stats_grant_hit sees a hit returned in the cycle of a statistics grant (record 030)
- the top's power grid at the rows beside the partitions: each such rail has all of its vias (commit a167c9e), and VDD's drop fell from 5.96% to 3.11% (run 47)
- the fairness revision's source side: eco/fairness.patch (the pointer moves past the highest lane that a grant served, with no new flop), its bench with the pointer checked after every grant (12 of 12 runs), the wait and grant-loop benches and the patched synthesis (mk/eco.mk, each check seen to fail by `make eco-selftest`)
- `make signoff`: the partition (its layout repair included), the top and the fairness ECO, each built from the sources to GDS and signed off in turn, then the project's own checks; a level whose build fails is listed as a miss with its log, the levels built on it are skipped as misses, and the rest go on; every result is listed in build/signoff/summary.txt, and the target exits non-zero unless each level reads `SIGNOFF PASS` and every check passes, so it fails today on the top
- the Murphi models of the miss protocol (`make model`; rumur is not installed on this machine, so they were not run in this revision)
- every result rebuilds from committed files: both levels were built from an empty build folder in runs 28, 29, 35, 44, 46 and 48
- the top's clock trunk is routed in detail ahead of the global route (flow/cowes_gemv/trunk_route.tcl) and keeps its wires through the global and the detailed route
- CI: 13 passed, 0 failed from a fresh clone with an empty HOME at commit 39de1df (about 30 minutes on 3 flow threads, beside the top's run 48); the commits after it add records, figures and documents. CI does not run the fairness revision's benches
- the project's own checks, each seen to fail on a bad input: floorplan and target checks (`make targets-selftest`), flat timing with flat clock insertion and skew (`make flat-timing`), scan shift through every chain (`make scan-shift`), the four-state reset run (`make fourstate`), the Vt-mix check (`make checks-selftest`) and the open-net check of the top's ECO stages (`make open-nets-selftest`, on the flow's example block gcd)

Open, each with its figure in signoff/pending:
- the top's routing in the middle channel and what follows from it (run 47): 16,494 violations after two passes, drc (23 of 26 judged items fail), 484 LVS shorts, setup -251.3 ps, hold -51.1 ps at FF, 959 slew pins, clock-pin slew 81.1 ps against 60 on 35 pins, and on run 48 flat clock insertion 724.6 ps and skew 139.4 ps at SS; the structural cause is the arbitration cluster's wiring across the middle channel (routing-cuts), and the next change is to the cluster's shape in the floorplan
- the top's IR drop: 3.11% on VDD, in the central vertical channel, whose VDD strap on M7 has no feed point, and 3.03% on VSS inside u_part7, against 1.5% per level
- the cluster's shape: three placement-region trials failed at placement (record 030), so the placer needs another means
- the partition's own clock budget of the plan (241.7 ps against 190 ps, run 28)
- three survivors of earlier partition mutant draws that are most likely equivalent, argued and not proven
- the bench item: which of two statistics beats counts a hit returned in the grant's cycle cannot be told at the ports (hit-latency-grant-cycle)
- the fairness revision on the layout: `make cowes_gemv-fairness` on run 48's top finished with GDS and no open net, and sign-off's equiv (6 of 6) and frozen (7 of 7) pass on it, but setup is -1,735.1 ps at SS in its finish report (the top's: -251.3 ps): the served bits that the edit wires to the patched pointers are routed again through the middle channel, the worst of them with 143.3 fF where it had 16.3 fF; the next step is to repair those nets' drive before the ECO's route; signoff/cowes_gemv_eco.toml has not been run whole (fairness-eco-route, record 031); the revision also carries every open item of the top

Not built or not started:
- the top's hand-off views: make builds the partition's Liberty and LEF (`make lane_bank-views`), but no Liberty or LEF of the top, and no make target builds the top's hand-off views

The top's layout repair stage (`make cowes_gemv-eco`, mk/top.mk and flow/cowes_gemv/eco.tcl) stays in the tree outside the build and CI. It ran on run 44's finished top at commit 91aaa01 (run 45, record 028) and left two clock trunk nets open, so the delivered top is the finished top. Its stop on an open net now reads the SPEF of its final report in a session of its own (scripts/open_nets.tcl, commit 39de1df); the stage has not been run since run 45.

## RTL changes after the freeze

The RTL was frozen at commit df4473a for the layout work, and changed after it only in the functional revision of commits 1fdd9a9 and f84feb3 (record 029): rtl/lane/lane_stats.sv in the partition, and act_ingress, delta_egress, start_group and async_fifo at the top, with the parameter STATS_WAITING in rtl/cowes_pkg.sv. Both levels were rebuilt from that RTL in run 46. The fairness revision (the second stepping) leaves rtl/ as it is: its change is eco/fairness.patch, applied to a copy by make, and it reaches the layout by the ECO script flow/cowes_gemv/fairness.tcl.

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
| `make lane_bank-final`, `make lane_bank-views`, `make lane_bank-eco` | the partition routed and streamed to GDS, its sign-off views, and its layout repair stage on the finished database, whose result (run 46) is the delivered partition |
| `make cowes_gemv-cts`, `make cowes_gemv-grt`, `make cowes_gemv-route`, `make cowes_gemv-final` | the top through its clock tree, global route (where a floorplan is judged), detailed route and GDS |
| `make cowes_gemv-eco` | the top's layout repair stage: hold repair on the routed top and more detailed-route passes, in build/cowes_gemv/eco |
| `make targets-lane_bank`, `make targets-cowes_gemv`, `make flat-timing` | the specification's targets that `signoff` does not measure |
| `make scan-shift` | scan shift through every chain of both levels |
| `signoff run signoff/lane_bank.toml`, then `signoff/cowes_gemv.toml` | sign-off of each level |
| `make eco-bench`, `make eco-wait`, `make eco-grant`, `make eco-synth`, `make eco-selftest` | the fairness revision: eco/fairness.patch applied to a copy in build/eco_fairness, its bench runs, the wait and grant-loop benches, its synthesis and the self-tests of these checks (mk/eco.mk) |
| `make cowes_gemv-fairness` | the fairness ECO on the delivered top's layout, in build/cowes_gemv/fairness; it stops when a net is left open (scripts/open_nets.tcl, whose self-test is `make open-nets-selftest`) |
| `signoff run signoff/cowes_gemv_eco.toml` | sign-off of the fairness revision |
| `make signoff` | the release run: the partition, the top and the fairness ECO each built from the sources to GDS and signed off in turn, then the project's own checks; a failing build is a miss and does not stop the other levels; results in build/signoff/summary.txt; fails unless every part passes |

build/ is best made a link to a folder outside the checkout. Documents are in doc/: spec.rst (the plan), interface.rst, integration.rst, design_review.rst, protocol_models.rst.
