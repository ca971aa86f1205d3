# cowes-gemv

cowes-gemv is a multi-adapter LoRA GEMV unit for decode. Eight lanes each take one token's activations and compute the rank-16 down-projection and up-projection of their adapter in BF16 with FP32 accumulation, reading the adapter's rows from a 64 KB cache spread over eight banks. Activations and configuration arrive on a 512-bit AXI4-Stream, deltas leave on a 256-bit AXI4-Stream, and misses are filled over a 256-bit AXI4 read master on its own clock. It is built in ASAP7 at 850 MHz as eight hardened `lane_bank` partitions (a lane and a bank each, six SRAMs) under the top `cowes_gemv`.

![routed top](runs/cowes_gemv_run46.png)

The finished top of run 46, M1 to M7 of its GDS with the eight partitions merged. runs/lane_bank_final.png shows the routed partition (run 28, the same floorplan as run 46), and runs/runs.rst lists every run with its record.

## Status

The RTL is the functional revision of commits 1fdd9a9 and f84feb3 (six defects at the top's ports mended, each with a bench run that fails on the RTL before it, record 029). Both levels were rebuilt from it from an empty build folder in run 46 (layout of commit f84feb3; the bench files changed after it, the RTL and flow did not).

- The partition `lane_bank` is signed off: `SIGNOFF PASS lane_bank: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record` on run 46 (whole run at commit 1fdd9a9, whose partition sources are those of run 46; figures in runs/signoff.csv). Setup +46.2 ps at SS, hold +7.1 ps, 39.56 mW on the workload, IR drop 1.13% (VDD) and 1.15% (VSS).
- The top `cowes_gemv` is routed and streamed to GDS but not signed off. Its whole sign-off at commit 9c40b0a ended `SIGNOFF OPEN cowes_gemv (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical` (record 029). Setup is -224.6 ps at SS (163 endpoints, the grant loop's compare in the middle channel), hold -50.3 ps at FF (531 endpoints); the detailed route's two passes leave 15,099 violations (3,862 shorts in sign-off's routing check, no open), nearly all in the 12 um middle channel where the arbitration cluster's wiring needs 142% and 180% of the usable tracks; LVS traces 503 shorts, one of them VDD to VSS; 944 pins are over the slew limit at SS; VDD drops 5.96% and VSS 3.03% against 1.5%. Power on the workload is 329.1 mW with the partitions counted.

The bench figures come from commit 9c40b0a (`make bench`, 12 of 12 runs, and sign-off's bench, coverage and mutants checks at the same commit: 16, 3 and 2 items pass, 48 mutants caught, 2 hung, 1 set aside by rule). Figures of runs before 46 are in runs/runs.rst and the records.

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV, 28 ps | 1176 ps period | lane_bank +46.2 ps in sign-off; cowes_gemv -224.6 ps in sign-off (-10.0 ps at TT, met at FF; make flat-timing -287.4 ps) | 46 |
| hold at FF | no violation | lane_bank +7.1 ps in sign-off; cowes_gemv -50.3 ps in sign-off and in make flat-timing (-23.8 ps at SS, -34.6 ps at TT) | 46 |
| down-projection cycles x columns | at most 16,386 | 4,096 x 4 = 16,384 | bench workload |
| hit latency | at most 10 cycles | 9 | bench workload |
| SLVT share | at most 28% per level | lane_bank 0.5% routed (runs 28 and 33); cowes_gemv 21.5% routed (make targets-cowes_gemv) | 28, 46 |
| outline | about 2:1 | 620.0 x 300.8 um, 2.06:1 | 46 |
| channels | at most 12 um | 11.77 um between columns, 11.88 um in the middle | 46 |
| routing cuts | at most 80% of usable tracks | bands' centres 74% and 79%; middle channel at the cluster's edges 142% and 180% | 46 |
| clock insertion and skew, flat | 595 ps and 100 ps | partition alone 281.6 ps and 40.7 ps at SS (run 28); routed top with its partitions 729.6 ps and 143.1 ps at SS, 498.3 ps and 115.7 ps at FF (make flat-timing) | 28, 46 |
| static IR drop | 3% in all, 1.5% per level | lane_bank 1.13% (VDD) and 1.15% (VSS) in sign-off; cowes_gemv with its partitions counted 5.96% (VDD, north band) and 3.03% (VSS, u_part7) | 46 |
| power on the workload | | lane_bank 39.56 mW at TT; cowes_gemv 329.1 mW with its eight partitions | 46 |
| cells (estimates) | 26,000 and 18,000 | 33,122 and 49,325 at synthesis, the corrected planned sizes | 46 |

## Closed and open

Closed:
- the partition `lane_bank`: `SIGNOFF PASS` on run 46, rebuilt from an empty build folder with the revised RTL (record 029); its earlier sign-offs are those of runs 33, 39 and 44
- the functional revision: the stream outputs gated by the synchronized core reset, a count of waiting statistics packets (at most four per lane, the ingress holding a fifth), the down-projection count at an input length of 1,024, the statistics of a grant cycle, start groups paired token by token, and the clock-crossing FIFOs' reset handshake (record 029)
- the specification, the interface, the integration notes and the design review table
- the reference model and the self-checking bench: twelve runs pass, coverage passes, mutants pass at both levels
- `make signoff`: both levels from the sources to GDS, the partition's layout repair included, then sign-off of each level and the project's own checks; it fails unless both levels read `SIGNOFF PASS` and every check passes, so it fails today on the top
- the Murphi models of the miss protocol (`make model`; rumur is not installed on this machine, so they were not run in this revision)
- every result rebuilds from committed files: both levels were built from an empty build folder in runs 28, 29, 35, 44 and 46
- the top's clock trunk is routed in detail ahead of the global route (flow/cowes_gemv/trunk_route.tcl) and keeps its wires through the global and the detailed route
- CI: 12 passed, 0 failed from a fresh clone with an empty HOME at commit 9c40b0a (22 minutes on 3 flow threads, beside the top's detailed route); the commits after it add records, figures and documents
- the project's own checks, each seen to fail on a bad input: floorplan and target checks (`make targets-selftest`), flat timing with flat clock insertion and skew (`make flat-timing`), scan shift through every chain (`make scan-shift`), the four-state reset run (`make fourstate`) and the Vt-mix check (`make checks-selftest`)

Open, each with its figure in signoff/pending:
- the top's routing in the middle channel and what follows from it: 15,099 violations after two passes, drc (23 of 26 judged items fail), 503 LVS shorts, setup -224.6 ps, hold -50.3 ps at FF, 944 slew pins, clock-pin slew 71.3 ps against 60 on 32 pins, flat clock insertion 729.6 ps and skew 143.1 ps at SS; the structural cause is the arbitration cluster's wiring across the middle channel (routing-cuts), and the next change is to the cluster's shape in the floorplan
- the top's IR drop: 5.96% on VDD and 3.03% on VSS against 1.5% per level
- the partition's own clock budget of the plan (241.7 ps against 190 ps, run 28)
- three survivors of earlier partition mutant draws that are most likely equivalent, argued and not proven
- the bench items: the NoC model's owed window after a short core pulse, and no run for a hit returned in the cycle of a statistics grant

Not built or not started:
- the top's hand-off views: make builds the partition's Liberty and LEF (`make lane_bank-views`), but no Liberty or LEF of the top, and no make target builds the top's hand-off views
- the second revision, the fairness ECO of the bank arbiters' round-robin pointer (rtl/top/rr_pointer.sv), which has not been started

The top's layout repair stage (`make cowes_gemv-eco`, mk/top.mk and flow/cowes_gemv/eco.tcl) stays in the tree outside the build and CI. It ran on run 44's finished top at commit 91aaa01 (run 45, record 028), with its stop on an open net from commit ca588df, and it left two clock trunk nets open, so the delivered top is the finished top. It has not been run on run 46.

## RTL changes after the freeze

The RTL was frozen at commit df4473a for the layout work, and changed after it only in the functional revision of commits 1fdd9a9 and f84feb3 (record 029): rtl/lane/lane_stats.sv in the partition, and act_ingress, delta_egress, start_group and async_fifo at the top, with the parameter STATS_WAITING in rtl/cowes_pkg.sv. Both levels were rebuilt from that RTL in run 46.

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
| `make signoff` | both levels from the sources to GDS, then sign-off of each level and the project's own checks (build/signoff); fails unless every part passes |

build/ is best made a link to a folder outside the checkout. Documents are in doc/: spec.rst (the plan), interface.rst, integration.rst, design_review.rst, protocol_models.rst.
