# cowes-gemv

cowes-gemv is a multi-adapter LoRA GEMV unit for decode. Eight lanes each take one token's activations and compute the rank-16 down-projection and up-projection of their adapter in BF16 with FP32 accumulation, reading the adapter's rows from a 64 KB cache spread over eight banks. Activations and configuration arrive on a 512-bit AXI4-Stream, deltas leave on a 256-bit AXI4-Stream, and misses are filled over a 256-bit AXI4 read master on its own clock. It is built in ASAP7 at 850 MHz as eight hardened `lane_bank` partitions (a lane and a bank each, six SRAMs) under the top `cowes_gemv`.

![routed partition](runs/lane_bank_final.png)

The routed `lane_bank` partition of run 20, M2 to M7 of its GDS: signals on M2 to M5, the M6 supply straps across it, and its six SRAMs along the inner edge at the top. runs/cowes_gemv_placed.png shows the placed top.

## Status

Not signed off. The partition of run 20 routes its signals on M2 to M5 with no violation, is streamed to GDS and has been through the whole `signoff run`: SIGNOFF FAIL, 24 checks passing, slack failing on hold by 4.1 ps at 1 to 7 endpoints, and rtl and electrical open (records 017 and 018). Its abstract now obstructs M1 to M5 only, which gave the top's global router M6 and M7 over the partitions (2.6M and 4.5M resources, 1.5M each before), and the top's global route came down from 61,682 units of overflow that did not converge to 1,051 after ten passes (record 016). The top's detailed route (run 27) is the step in progress; the top has no GDS or whole sign-off run yet. RTL is frozen at commit df4473a.

The bench figures come from commit e1ee964 (CI at 95349ae repeats them), the partition's from its whole sign-off run 20 (layout of commit 4b37c04, figures in runs/signoff.csv, flat timing and targets run on the same database), and the top's from runs 21 to 27 (commits 4b37c04 to 683ce02 and later). runs/runs.rst lists every run.

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV, 28 ps | 1176 ps period | lane_bank +60.1 ps in sign-off; cowes_gemv -89.7 ps after its clock tree on `scan_in[3]` into `u_part0` (placement parasitics), -635.5 ps at global route through the congested arbitration cluster | 20, 22, 26 |
| hold at FF | no violation | lane_bank -2.2 ps in sign-off (7 endpoints; -4.1 ps at SS, 1 endpoint); cowes_gemv -15.4 ps after its capped hold repair | 20, 22 |
| down-projection cycles x columns | at most 16,386 | 4,096 x 4 = 16,384 | bench workload |
| hit latency | at most 10 cycles | 9 | bench workload |
| SLVT share | at most 28% per level | lane_bank 0.6% routed; cowes_gemv 23.4% after its clock tree | 20, 15 |
| partition utilization | 53% | 54.4% routed, SRAMs counted | 20 |
| outline | about 2:1 | 620.0 x 300.8 um, 2.06:1 | 15 |
| channels | at most 12 um | 11.77 um between columns, 11.88 um in the middle | 15 |
| pins | streams north, AXI west, clock southwest | as planned at both levels (make targets-lane_bank, targets-cowes_gemv) | 20, 15 |
| clock insertion and skew, flat | 595 ps and 100 ps | partition alone 280.8 ps and 37.8 ps at SS (make flat-timing); top with partitions 463 to 595 ps, 132 ps of skew at SS after the tree; flat figures on the routed top not yet | 20, 22 |
| partition clock budget (plan) | 190 ps and 25 ps | 240.5 ps and 32.7 ps in sign-off | 20 |
| static IR drop | 3% in all, 1.5% per level | lane_bank 1.15% in sign-off; top not yet | 20 |
| power on the workload | | lane_bank 39.4 mW at TT, SRAMs 33.5 mW of it | 20 |
| layers | partitions M1-M6, top M1-M7 | lane_bank signals on M2 to M5, supply straps up to M6 | 20 |
| cells (estimates) | 26,000 and 18,000 | about 33,000 and 47,000, the corrected planned sizes | 8, 15 |

## Closed and open

Closed:
- the specification, the interface, the integration notes and the design review table
- the Murphi models of the miss protocol (`make model`)
- the full RTL at `COLUMNS` = 4, with the grant loop closed in one cycle from registered row equalities, cycle-exact against the previous cluster (scripts/grant_equivalence.sh)
- the reference model and the self-checking bench: twelve runs pass, coverage passes, mutants 30 of 30 and 19 of 20 at the top, one survivor listed
- the partition routed without violations on M2 to M5 and streamed to GDS (run 20), with sign-off's routing, drc, lvs, equiv, gatesim, macros, clocks, power, ir, crossings, coverage and mutants passing in its whole run; its scan outputs now have port buffers and synthesis keeps the RTL's state encodings
- the partition abstract that the top's flow reads is the signed-off one: the LEF written from the clock tree database and the routed partition's are identical (obstructions on M1 to M5 over the whole die)
- the top's scan enable and test mode nets have buffer trees (584 and 8 buffers), and its hold repair after the tree reaches -15.4 ps with the HB delay cells
- the top's global route completes with 1,051 units of overflow (run 26)
- CI (`.ci/run`, which calls `make ci`): 12 passed, 0 failed from a fresh clone with an empty HOME at commit 95349ae, in 34 minutes while the partition and the top ran beside it
- the project's own checks, each seen to fail on a bad input: floorplan and target checks (`make targets-selftest`, now holding the partition's signal wires to M5), flat timing with flat clock insertion and skew (`make flat-timing`, which on the partition alone agrees with sign-off to 0.1 ps), scan shift through every chain (`make scan-shift`, 4 x 1,617 or 1,618 flops in the partition of run 20), the four-state reset run and the Vt-mix check

Open, each with its figure in signoff/pending:
- the partition's hold (-4.1 ps at 1 endpoint at SS, -2.2 ps at 7 at FF), its slew on four nets now that signals stop at M5 (68 pins, worst 389 ps at SS against 320), and a port buffer on `scan_in[3]`: the ECO stage made those edits (run 25), but its incremental route did not converge
- the partition's `rtl` check: 738 registers unpaired, since synthesis merges equal registers and drops constant ones
- the top's detailed route (run 27, one pass), GDS and whole sign-off, and with them its flat clock figures, IR drop, power and the cut counts against the global route
- the top's timing: the arbitration cluster's wiring in the 12 um middle channel detours around its own congestion, -635.5 ps at global route; the scan inputs' functional-mode timing into the first partition, -89.7 ps after the tree
- the top's designed trunk keeps its double-width rule outside the middle channel's centre only: inside it the rule is taken off before global routing (24 of 42 trunk nets), where the router would otherwise drop it itself
- the partition's own clock budget of the plan (240.5 ps and 32.7 ps against 190 ps and 25 ps)
- one surviving mutant in the R FIFO's reset handshake, which no port shows

## RTL freeze

RTL is frozen at commit df4473a. The whole sign-off runs of the partition (runs 18 and 20) and the top's runs through its global route asked for no RTL change: the gate-level failure was the bench's power-up sequence, the `rtl` check's points come from synthesis, and the top's routing problem is one of floorplan and layers; spreading the arbitration cluster, the next step, is a floorplan change. The top has not been through a whole sign-off run, so its checks on a final netlist may still call for one. CI runs coverage with the bench and mutants since the freeze.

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
| `make lane_bank-final`, `make lane_bank-views`, `make lane_bank-eco` | the partition routed and streamed to GDS, its sign-off views, and its ECO stage on the finished database (not yet in the chain: its route has not converged) |
| `make cowes_gemv-cts`, `make cowes_gemv-grt`, `make cowes_gemv-route`, `make cowes_gemv-final` | the top through its clock tree, global route (where a floorplan is judged), detailed route and GDS |
| `make targets-lane_bank`, `make targets-cowes_gemv`, `make flat-timing` | the specification's targets that `signoff` does not measure |
| `make scan-shift` | scan shift through every chain of both levels |
| `signoff run signoff/lane_bank.toml`, then `signoff/cowes_gemv.toml` | sign-off of each level |

build/ is best made a link to a folder outside the checkout. Documents are in doc/: spec.rst (the plan), interface.rst, integration.rst, design_review.rst, protocol_models.rst.
