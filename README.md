# cowes-gemv

cowes-gemv is a multi-adapter LoRA GEMV unit for decode. Eight lanes each take one token's activations and compute the rank-16 down-projection and up-projection of their adapter in BF16 with FP32 accumulation, reading the adapter's rows from a 64 KB cache spread over eight banks. Activations and configuration arrive on a 512-bit AXI4-Stream, deltas leave on a 256-bit AXI4-Stream, and misses are filled over a 256-bit AXI4 read master on its own clock. It is built in ASAP7 at 850 MHz as eight hardened `lane_bank` partitions under the top `cowes_gemv`.

The specification is in doc/spec.rst, the ports and packets in doc/interface.rst, and the design review in doc/design_review.rst.

## Status

Not signed off. See "Closed and open" below.

## Tools

The build needs the installed tools only: Yosys with read_slang, Verilator 5, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, and the `signoff` command, which is the project's sign-off and is required. `make model` also needs the Debian package rumur.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, lane_bank through global placement, early sign-off of both levels, floorplan check |
| `make bench` | builds the bench with Verilator and runs every run on the RTL |
| `make model` | runs the Murphi models of the miss protocol |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level |
