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
- the partition routed without violations and streamed to GDS, with sign-off's slack, clocks, drc, lvs, equiv, gatesim, power, ir, crossings, coverage and mutants passing in its whole run (OPEN on rtl and electrical only)
- the top's constraints on its clock tree database (early sign-off: lock, placement, sdc, constrained and exceptions pass)
- CI (`.ci/run`, which calls `make ci`): 12 passed, 0 failed from a fresh clone with an empty HOME at commit bc94e86, in 40 minutes while other runs shared the machine; the top's coverage and mutants (30 of 30, 19 of 20) pass in it
- the project's own checks, each seen to fail on a bad input: floorplan and target checks (`make targets-selftest`), flat timing with flat clock insertion and skew (`make flat-timing`), scan shift through every chain (`make scan-shift`, 4 x 1,618 flops in the partition, four core chains and a noc chain in the top), the four-state reset run and the Vt-mix check

Open, each with its figure in signoff/pending:
- the partition's `rtl` check (synthesis recodes a state machine and drops constant register bits, so 1,481 registers do not pair up) and its port buffers on two scan outputs (the ECO stage adds them, but its incremental route has not converged yet)
- the top's global and detailed route, GDS and whole sign-off, and with them its flat clock figures, its IR drop and the cut counts against a converged global route
- the top's hold after the capped repair (-152.2 ps at FF after the tree) and its unbuffered scan enable
- the partition LEF that the top's flow reads differs from the signed-off one in 12 obstructions (the clock tree hooks' naming and supply faults found on the same database are mended, and structure, crossings and grid pass on the rebuilt tree)
- the partition's own clock budget of the plan (245 ps and 34.5 ps against 190 ps and 25 ps)
- one surviving mutant in the R FIFO's reset handshake, which no port shows

## RTL freeze

RTL is frozen at commit df4473a. The whole sign-off run of the partition and the top's runs through its clock tree asked for no RTL change: the gate-level failure was the bench's power-up sequence, the `rtl` check's points come from synthesis, and the top's routing problem is one of floorplan and layers. The top has not been through a whole sign-off run, so its checks on a final netlist may still call for one. CI runs coverage with the bench and mutants since the freeze.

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
| `make lane_bank-final`, `make lane_bank-views`, `make lane_bank-eco` | the partition routed and streamed to GDS, its sign-off views, and its ECO stage (not yet in the chain) |
| `make cowes_gemv-cts`, `make cowes_gemv-route`, `make cowes_gemv-final` | the top through its clock tree, routing and GDS (global routing does not converge yet) |
| `make targets-lane_bank`, `make targets-cowes_gemv`, `make flat-timing` | the specification's targets that `signoff` does not measure |
| `make scan-shift` | scan shift through every chain of both levels |
| `signoff run signoff/lane_bank.toml`, then `signoff/cowes_gemv.toml` | sign-off of each level |

build/ is best made a link to a folder outside the checkout. Documents are in doc/: spec.rst (the plan), interface.rst, integration.rst, design_review.rst, protocol_models.rst.
