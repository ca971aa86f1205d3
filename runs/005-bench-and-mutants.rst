Bench, mutants and a start group hazard
=======================================

All twelve bench runs passed on the RTL at the first attempt under ``signoff run signoff/cowes_gemv.toml --only lock,design,bench`` (50 s including the build), and the workload printed its figures from the lanes' statistics beats::

   figures: bench_downproj_cycles=4096 bench_columns=4 bench_hit_latency_cycles=9 bench_cycles=64737

The first mutant run caught 25 of 30 mutants over all modules, one short of the 85% bar, and 15 of 20 in control logic (75%, bar 70%). Coverage passed. The survivors over all modules were a sticky bit of one FP32 adder, the egress's re-grant spacing constant, the infinity test of one rounder, one round-robin pointer bit and one pseudo-LRU set index bit::

   fail all: 83.333 % (at least 85), 25 of 30 caught

The bench was given numerics that reach every lane and every delta position with overflow, NaN and near-cancellation, and later mutant runs passed both bars (see the table of runs).

Writing the runs also found a hazard that the stream rules allowed. When whole tokens of one start group are sent one lane after another, every lane is started alone. If the next round of the group follows at once, the lanes that finish early counted the late lane as already started, left without it, and the late lane then waited for them for good (the stall watchdog fired at about cycle 36,000). A lane's started-alone flag now clears when it takes its next token configuration, not when it is next armed, and the two streams that hung (rounds back to back in ``serial`` and grouped rounds configured without waiting in ``merge``) complete. The bench runs now send the rounds back to back.
