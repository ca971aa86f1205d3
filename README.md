# cowes-gemv

cowes-gemv is a multi-adapter LoRA GEMV unit for decode. Eight lanes each take one token's activations and compute the rank-16 down-projection and up-projection of their adapter in BF16 with FP32 accumulation, reading the adapter's rows from a 64 KB cache spread over eight banks. Activations and configuration arrive on a 512-bit AXI4-Stream, deltas leave on a 256-bit AXI4-Stream, and misses are filled over a 256-bit AXI4 read master on its own clock. It is built in ASAP7 at 850 MHz as eight hardened `lane_bank` partitions (a lane and a bank each, six SRAMs) under the top `cowes_gemv`.

![placed top](runs/cowes_gemv_placed.png)

The placed top (run 6): the eight partitions in grey in two rows, the top row mirrored, and the top's own cells in the channels and bands, coloured by unit (the arbitration cluster in purple along the middle channel).

## Status

Not signed off. The RTL, the bench and the protocol models are done, and both levels have been placed on their floorplans. The partition has a clock tree and a global route, but detailed routing has not converged, and the top misses setup by 105 ps after placement. No level has been routed, streamed to GDS or run through the whole `signoff run`.

The bench figures come from commit 826cd40, the partition's from e844cf1 (runs 8 to 10) and the top's from 4695804 (run 6). runs/runs.rst lists every run.

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV, 28 ps | 1176 ps period | lane_bank +13.6 ps after global route; cowes_gemv -105.4 ps after placement | 10, 6 |
| hold at FF | no violation | lane_bank none after global route; cowes_gemv not yet (no clock tree) | 10 |
| down-projection cycles x columns | at most 16,386 | 4,096 x 4 = 16,384 | bench workload |
| hit latency | at most 10 cycles | 9 | bench workload |
| SLVT share | at most 28% per level | lane_bank 0.6% after its clock tree; cowes_gemv 22.7% placed | 9, 6 |
| partition utilization | 53% | 54% after clock tree and global route | 10 |
| outline | about 2:1 | 621.3 x 301.1 um, 2.06:1 | 6 |
| channels | at most 12 um | 12.15 and 12.20 um in run 6; the floorplan now rounds down to 11.88 um, not yet placed | 6 |
| pins | streams north, AXI west, clock southwest | placed so by flow/*/pins.tcl; checked for lane_bank by scripts/check_floorplan.tcl | 8 |
| clock insertion and skew, flat | 595 ps and 100 ps | not yet; lane_bank alone 253 to 296 ps and 43 ps at SS | 9 |
| static IR drop | 3% in all, 1.5% per level | not yet | |
| layers | partitions M1-M6, top M1-M7 | set in the flow configurations; lane_bank global route uses M2-M6 | 10 |
| cells (estimates) | 26,000 and 18,000 | about 33,000 and 45,000, the corrected planned sizes | 8, 6 |

## Closed and open

Closed:
- the specification, the interface, the integration notes and the design review table, with the second review's cases
- the Murphi models of the miss protocol (`make model`), whose finding is in the specification
- the full RTL at `COLUMNS` = 4, set from the trial synthesis of both values
- the reference model and the self-checking bench: twelve runs pass, mutants and coverage pass at both levels' draws
- the four-state reset run and the Vt-mix check, each seen to fail on a bad input
- both levels through placement on their designed floorplans, early sign-off of both, and CI

Open, each with its figure in signoff/pending:
- the top's grant loop misses setup by 105.4 ps after placement (runs/006 gives the cause and the next step)
- lane_bank's detailed route, GDS and whole sign-off, then the top's clock tree, routing and sign-off
- the project's own scripts for flat timing, flat clock insertion and skew, scan shift through every chain and IR drop per level

## Tools

The build needs the installed tools only: Yosys with read_slang, Verilator 5, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, and the `signoff` command, which is the project's sign-off and is required. `make model` also needs the Debian package rumur.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants, lane_bank through global placement, the top's netlist, early sign-off of both levels, the floorplan check, the four-state run and the checks' self-tests |
| `make bench` | builds the bench with Verilator and runs every run on the RTL |
| `make model` | runs the Murphi models of the miss protocol |
| `make lane_bank-place`, `make cowes_gemv-place` | each level through placement, one database per stage in build/ |
| `make fourstate` | the four-state reset simulation in Icarus |

build/ is best made a link to a folder outside the checkout. Documents are in doc/: spec.rst (the plan), interface.rst, integration.rst, design_review.rst, protocol_models.rst.
