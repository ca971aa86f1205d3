# cowes-gemv

cowes-gemv is a multi-adapter LoRA GEMV unit for decode. Eight lanes each take one token's activations and compute the rank-16 down-projection and up-projection of their adapter in BF16 with FP32 accumulation, reading the adapter's rows from a 64 KB cache spread over eight banks. Activations and configuration arrive on a 512-bit AXI4-Stream, deltas leave on a 256-bit AXI4-Stream, and misses are filled over a 256-bit AXI4 read master on its own clock. It is built in ASAP7 at 850 MHz as eight hardened `lane_bank` partitions (a lane and a bank each, six SRAMs) under the top `cowes_gemv`.

![placed top](runs/cowes_gemv_placed.png)

The placed top (run 6): eight partitions in grey in two rows, the top row mirrored, with the top's own cells in the channels and bands, coloured by unit.

## Status

The RTL, the bench and both levels through placement are done. Nothing is routed or signed off yet, and the design is not signed off. The figures below come from commit shown in each run record under runs/; the table of runs is runs/runs.rst.

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV, 28 ps | 1176 ps | lane_bank placed +110.2 ps; cowes_gemv placed RUN6_WNS | 4, 6 |
| hold at FF | met after repair | not yet (no clock tree) | |
| down-projection cycles x columns | at most 16,386 | 4,096 x 4 = 16,384 | bench workload |
| hit latency | at most 10 cycles | 9 | bench workload |
| SLVT share | at most 28% per level | lane_bank 23.1% placed; cowes_gemv RUN6_SLVT | 4, 6 |
| partition utilization | 53% | 50.3% placed (before clock tree and repair) | 4 |
| outline | about 2:1 | 621.3 x 301.1 um, 2.06:1 | 4 |
| channels | at most 12 um | RUN6_CHANNEL | 6 |
| pins | streams north, AXI west, clock southwest | placed so by flow/*/pins.tcl, checked for lane_bank by scripts/check_floorplan.tcl | 4 |
| clock insertion and skew | 595 ps, 100 ps | not yet (no clock tree) | |
| static IR drop | 3% in all, 1.5% per level | not yet | |
| layers | partitions M1-M6, top M1-M7 | set in the flow configurations | |
| cells (estimate) | 26,000 and 18,000 | about 33,000 and 45,000 (corrected planned sizes) | 4, 6 |

## Closed and open

Closed: specification and interface, design review table, Murphi models of the miss protocol (`make model`), the full RTL at `COLUMNS` = 4, the reference model and the self-checking bench (twelve runs pass, figures met), the four-state reset run, both levels through placement on their floorplans, and early sign-off of both levels.

Open, with figures in signoff/pending and tb/pending: clock trees, routing, GDS, the whole `signoff run` at each level, static IR drop, flat timing, and the project's own scripts for the targets that `signoff` does not measure.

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
