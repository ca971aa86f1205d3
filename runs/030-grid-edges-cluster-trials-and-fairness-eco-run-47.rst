Grid at the partitions' edges, cluster placement trials and the fairness ECO: run 47
====================================================================================

Run 46's top dropped 5.96% on VDD in sign-off, against 1.5% per level. We read the drop map, found one cause in the
top's grid, mended it, and rebuilt the top from its floorplan (run 47). Beside that run we tried three placement
regions for the arbitration cluster, and the second revision, the fairness ECO, went from its patch to the routed top.

Each figure below is the tool's own, read from its log or report. Slack is at SS unless a line says FF.

The drop at the partitions' edges
---------------------------------

In run 46's ``ir/VDD.voltage.csv`` of sign-off, the 30 lowest points all lie on one row, y 269.73 um, the lowest row
of the north band (0.658257 V at ``place19074``, x 242.0 um). The rows at y 31.05 and 145.53 um, each beside a
partition, come next, and then the whole central vertical channel, x 311 to 320 um, at 0.678 to 0.685 V. A query of
the floorplan's special wires counted the vias on the VDD rail of each row:

======================================  ===========
row (y)                                 vias on VDD
======================================  ===========
269.73 um, beside the north partitions  28
145.53 um, beside the south partitions  28
31.05 um, beside the south partitions   28
275.13 and 280.53 um, inside the band   346
======================================  ===========

The core grid's M5 straps stopped at y 270.247 um, above the rail at 269.73 um, because the partition grid's halo
equalled the rows' halo of 1.08 um. With a halo of 0.27 um (commit a167c9e) the straps reach y 269.707 um and every
one of those rails has its 346 vias (a scratch pdngen run on run 46's tapcell database). The central vertical channel
is another matter: its VDD strap on M7 at x 318.08 um has no feed point, since power.sources feeds every other strap,
and it is joined to the fed ones only through the M6 straps of the middle channel and the bands. That was not
changed.

Run 47: the top from its floorplan with the grid mended
-------------------------------------------------------

Only flow/cowes_gemv/pdn.tcl changed, so synthesis was kept and the top ran from its floorplan to GDS on 12 threads
(03:52 to 06:03), with run 46's partition.

.. list-table::
   :header-rows: 1

   * - figure
     - run 46
     - run 47
   * - global route overflow
     - 3,648
     - 3,576
   * - setup / hold after the global route hook's repairs
     - -120.5 / +3.3 ps
     - -178.0 / -6.9 ps
   * - violations after two detailed-route passes
     - 15,099
     - 16,494
   * - setup at SS, finish report (TNS)
     - -224.6 ps (-9,978 ps)
     - -251.3 ps (-7,689 ps)
   * - design area, finish
     - 136,441 um2
     - 136,443 um2
   * - flow's own drop report, VDD / VSS
     - not read
     - 1.60% / 1.71%

Run 47's whole sign-off at commit 3f1f6e2 (-j 5, 06:05 to 07:42) ended ``SIGNOFF OPEN cowes_gemv (not signed off): 22
passed; open: routing, ir, drc, lvs, slack, clocks, electrical``, as run 46's did.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - run 46
     - run 47
   * - IR drop VDD
     - 5.96% at place19067 (242.6, 269.7 um), north band's lowest row
     - 3.11% at clkbuf_1_1__f_clock_gate_tap_1_2 (311.8, 108.3 um), central vertical channel
   * - IR drop VSS
     - 3.03% in u_part7
     - 3.03% in u_part7
   * - setup at SS (endpoints)
     - -224.6 ps (163)
     - -251.3 ps (130, TNS -7.65 ns)
   * - hold at FF (endpoints)
     - -50.3 ps (531)
     - -51.1 ps (511)
   * - slew pins at SS / TT / FF
     - 944 / 464 / 427
     - 959 / 500 / 457
   * - clock-pin slew at TT
     - 71.3 ps on 32 pins
     - 81.1 ps on 35 pins
   * - routing shorts, LVS shorts
     - 3,862, 503
     - 3,967, 484
   * - drc judged items passing
     - 3 of 26 (M4.AUX.3 783, M4.S.1 662)
     - 3 of 26 (M4.AUX.3 906, M4.S.1 718)
   * - power on the workload
     - 329.08 mW
     - 329.09 mW

The grid's mend halved VDD's worst drop, and the worst point moved to the central vertical channel, as the drop map
of run 46 foretold. The rest moved within the spread that a new global route gives this congested top. Bench,
coverage and mutants passed at that commit (16, 3 and 2 items, 30 of 30 and 20 of 20 mutants caught).

Placement regions for the arbitration cluster (trials)
------------------------------------------------------

Record 029 left the cluster's shape as the next structural step. We tried three placement regions on copies of the
build folder, with scratch settings that are not in the repository:

- One box 260 um wide around the central vertical channel, between the partitions' outer edges, for every cell of
  the cluster (7 threads). The global placer converged, but it spread the region's members over the box's whole
  area: 13,391 of 19,087 members stood over partitions, and detailed placement stopped with ``[ERROR DPL-0017]
  cannot place instance u_arb_cluster/mh_row_q\[27\]$_DFF_P_``.
- The same with a box 230 um wide over the whole core height, bands included. The global placer diverged: its
  wirelength rose from 9.6e5 at iteration 290 to 1.67e7 at iteration 550, with the overflow held between 0.38 and
  0.60 to iteration 1,120, where we stopped it.
- Two boxes that hold rows only: the bank arbiters and the cluster's own cells in 200 um of the middle channel (785
  um2 in 1,944 um2), and the pair compares in the central vertical channel (518 um2 in 2,273 um2), the queues left
  free (3 threads). Placement ended with 1,980 cells that detailed placement could not place (``[INFO DPL-0034]``),
  nearly all of them queue heads, return crossbar registers and repeaters that the regions had pushed out.

The global placer takes a region's area from its box alone, and keeps it for the members, so a region in this flow
cannot give the cluster a shape across the partitions. The next attempt has to change what the placer is given, for
example the cluster's modules placed by a script as groups, or the floorplan's channels themselves.

The fairness ECO
----------------

The customer's fix moves each bank's round-robin pointer past the highest lane served by a grant, merged lanes
included. eco/fairness.patch changes rr_pointer and its port in bank_arbiter, adds a bench check bound into the
arbiters, a bench of one arbiter and the grant loop's reference. The pointer keeps its eight flops per bank: the
merged mask is already there in the grant cycle, so the fix adds no flop, where the statement's estimate was one per
bank (Specification, Fairness revision, gives the reasons). ``make eco-bench`` passes 12 of 12 runs on the patched
copy with the check in every arbiter, and the same check fails in 7 of the 12 runs on the frozen RTL.

On the layout, the patched synthesis gives each pointer 33 logic cells, as the frozen one did, in a different mix.
flow/cowes_gemv/fairness.tcl takes each pointer's logic out and puts the patched cells in, so that the flops keep their
scan and clock pins and their hold buffers. We first ran the edit alone, with no routing, on a copy of run 46's
routed top: ``fairness: 256 logic cells removed, 264 added, 1 idle buffers removed``. Sign-off's ``equiv`` against the
patched synthesis passed (6 of 6 items, 62 s) and ``frozen`` passed with the pointers' cells excepted (7 of 7, 257
changes allowed). The first ``frozen`` run failed on two ``clkload`` cells of the clock tree, which the edit had taken
for idle buffers; the edit now looks only at the drivers of the nets that it changed.

On run 47's routed top, ``make cowes_gemv-fairness`` (commit 626eb0a) made the same edit: ``fairness: 256 logic
cells removed, 264 added, 8 idle buffers removed, 136 nets emptied, 460 nets changed``. Its first two attempts (7 and
6 threads) were stopped in the detailed route's first pass by the kernel's out-of-memory killer (``Out of memory:
Killed process 29848 (openroad.bin) ... anon-rss:26702108kB``), since the router took 26 GB beside the top's
sign-off. The third attempt, on 4 threads (07:15 to 08:22), ran the router's one pass that
COWES_GEMV_FAIRNESS_ROUTE_PASSES = 0 gives; it ended with ``Number of violations = 25610`` (run 47's route left
16,494), and the stage then stopped on its own open-net test:

::

   Error: fairness.tcl, 228 fairness: 1032 drivers with loads are not fully extracted (open nets), first
   {u_arb_cluster/g_bank\[0\].u_arbiter/u_pointer/eco__41_/Y} ...

A scratch query of the written database found a wire on every net with two pins or more, the 136 new nets included.
The test itself was at fault (record 031): extract_parasitics does not annotate the timer, so the test read the SPEF
from before the edits, which has no net of a new cell and gives each changed net its old pins; the first driver named
is a new cell's. The 1,032 drivers were not traced one by one, and they are no finding about the route. So the ECO has
no finished layout from run 47, and its sign-off (signoff/cowes_gemv_eco.toml) was not run on run 47.

Not run
-------

- The top's layout repair stage (``make cowes_gemv-eco``) on run 47, ``make scan-shift`` on run 47's top, and
  ``make signoff`` as a whole.
- ``make flat-timing`` and ``make targets-cowes_gemv`` on run 47.
