The top's timing at global route read by its paths: buffered clock feeds and a repair on global-route parasitics (runs 36 to 39)
================================================================================================================================

The build folder was lost with its machine again, so the partition was built again through its ECO (run 39). While it
routed, the top was built three times from views of the partition's clock tree database with placement parasitics
(runs 36 to 38), as the top's flow did up to run 29, so that its paths could be read at the tree and at global route
before the partition was done. Each figure below is the tool's own or a count read from its report or database.
Slack is at SS unless a line says FF; hold is checked at both corners. The endpoint counts come from a scratch
script, not in the repository, that read each database in the flow's ``run`` target with the top's configuration
(``find_timing_paths`` over every violating endpoint, grouped by the endpoint's cell: register D or SI, clock gate ENA,
partition pin).

Run 36: the top as committed, on the clock tree views
-----------------------------------------------------

Commit 0650c7a, ``make cowes_gemv-cts`` then ``make cowes_gemv-grt`` with 7 threads. The tree step: ``cts: 69 trunk
nets, 27 taps``, 6,139 hold buffers, setup ``worst slack max -105.56`` after its repair. Read again from the written
database: 30 setup endpoints (registers -123.2 ps, partition scan inputs -138.2 ps, clock gate enables -52.5 ps) and
2,609 hold endpoints, worst -124.5 ps at FF (TNS -109,962 ps).

The worst hold path at FF ends at ``u_arb_cluster/g_queue[1].u_queue/head_row[18]``, under ``clock_gate_tap_4_1``,
the north band's tap for 40 clock gates (1,975 registers). The tap-balancing loop of flow/cowes_gemv/cts_post.tcl had
moved that tap's feed buffer to ``clock_trunk_1``, 90 um from the clock port in the south band, and placed it there,
so that the feed's net ran 415 um (half-perimeter) to its tap buffer in the north band without a buffer. That wire
took 293.9 ps at FF, about what it takes at SS, while every cell around it is half as fast at SS: the branch was
balanced at SS and came late at FF only. Three more moved feeds ran 378, 327 and 173 um.

Global route (run 36): overflow 834 (M6 557, M4 146, M2 130, M7 1), and the stage's report reads ``wns max -366.35``
and ``tns max -36391.93``; the written database read again gives -310.6 ps on 402 endpoints (376 of them register
inputs) and hold -415.5 ps on 470. The two kinds of path behind these:

- setup: ``g_queue[3].u_queue/read_pointer[1]`` to a pair compare's ``equal`` register through two placement
  buffers of 292.2 ps (BUFx3, 66.0 fF) and 362.7 ps (BUFx2, 21.6 fF): long links of the arbitration cluster that its
  own congestion makes detour; the repair after the tree saw them on placement parasitics only;
- hold: ``u_return_crossbar/bank_data[23]`` to ``g_queue[3].u_queue/head_row[4]`` at SS, whose capture clock leaves
  the queue's clock gate through a leaf net that drives 98.6 fF, with 234.6 ps of wire delay and a 701.3 ps slew at
  the register: a gated leaf net of the cluster detouring in the middle channel, where the tree's own nets lose their
  rule before global routing.

Setup repair on global-route parasitics, tried on run 36's global route (1 thread, in the flow's ``run`` target):
``repair_timing -setup`` on the global route's parasitics, detailed placement, then the router's incremental pass with
``-allow_congestion`` (``rerouting 273 nets``, no route lost): setup -310.6 to -226.3 ps, TNS -29,903 to -15,428 ps,
in 525 s, the worst endpoint left ``u_part0/scan_in[1]``; hold -415.5 to -491.0 ps. This became the top's
POST_GLOBAL_ROUTE_TCL (flow/cowes_gemv/grt_post.tcl), which repairs no hold; it stopped run 39's global route (below)
and is off by default since.

Run 37: repeaters on moved feeds
--------------------------------

flow/cowes_gemv/cts_post.tcl now gives a moved feed a chain of trunk buffers, one every CLOCK_TRUNK_SPACING, along a
path through the bands, the middle channel, the west band and the vertical channels, and takes the chain off again if
the feed moves once more. On run 36's placement (4 threads, the tree step only): ``clock_gate_tap_4_1 fed from
clock_trunk_0 at 32.1 ps, 5 repeaters``; the capped hold repair inserted 6,748 buffers and stopped at its cap
(RSZ-0060). Read again: setup 57 endpoints, registers -44.3 ps (run 36: -123.2 ps), scan inputs -101.8 ps; hold 626
endpoints, worst -83.4 ps (TNS -15,626 ps; run 36: 2,609 endpoints, -124.5 ps). Its global route was stopped unread to
free the cores for run 38.

Run 38: every clock net routed first, stopped
---------------------------------------------

The trunk stage (flow/cowes_gemv/trunk_route.tcl) was widened to route all 1,991 clock nets of run 37's tree in detail
ahead of the signals, for the leaf detours of run 36. With 4 threads its first pass took 26 minutes and left 1,555
violations, and the second had not ended 22 minutes later; the run was stopped and the change taken out again (commit
fd85120). The trunk stage routes the trunk and the feed repeaters' nets only, 41 to 56 nets.

Run 39: both levels rebuilt
---------------------------

Partition: ``make lane_bank-final LANE_BANK_CORES=7`` from an empty build folder, 11,621 violations after the first
pass and 0 at the end, ``worst slack max 24.80``; ``make lane_bank-eco LANE_BANK_CORES=12``: the same edits as runs 33
and 35, the same passes as run 31's table (11,842, 1,542, 883 and on to 0), ``worst slack max 24.8``, ``worst slack
min 9.9``. Its whole sign-off was not run again; its figures stay run 33's.

Top (commit fd85120, 12 threads to the tree, 11 from the trunk stage), on the delivered partition's routed views.
The tree step: ``cts: 67 trunk nets, 26 taps``, partition latency 144.8 to 182.5 ps, ``cts: 640 delay buffers, 12 feed
repeaters (27 placed, the rest taken off again)``, ``clock_gate_tap_4_1 fed from clock_trunk_0 at 32.1 ps, 5
repeaters``; setup after its repair -97.5 ps at ``u_part0/scan_in[0]``; hold repair found 9,752 endpoints, inserted
6,747 buffers and stopped at its cap (RSZ-0060) at -93.8 ps. Read again from the written database: setup 75
endpoints (registers -56.6 ps, partition scan inputs -111.7 ps, clock gate enables -40.5 ps), hold 861 endpoints
(scan inputs of registers -141.5 ps, register data inputs -53.3 ps). The top's registers' clocks arrive at 453.7 to
669.0 ps at SS (run 35: 441.5 to 702.9 ps).

Trunk stage: ``trunk: 53 nets with the clock_trunk rule`` (the trunk and the feed repeaters' nets), 716, 262, 215,
192 and 176 violations after its five passes.

Global route with the setup repair (commit fd85120): ``grt: 53 trunk nets keep the clock_trunk rule``, overflow 807,
then ``grt: before the setup repair``, ``worst slack max -265.79``, ``tns max -13425.84`` (run 35 at the same point:
-379.1 ps, TNS -26,966 ps). The repair found 206 endpoints and had reached -126.2 ps (TNS -11,997 ps) after 107 moves;
at move 110, just after removing two buffers, it read -1,821.4 ps and the router's incremental pass stopped the stage:
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (27, 273) usage=65533 limit=3300``. The usage
of 65,533 looks like a count gone below zero; it was not traced. The repair is now off by default (GRT_SETUP_REPAIR,
commit 2262708) and the global route ran again without it. The trunk stage was not run again: its inputs were
unchanged, but the route section's hash, which it shares with the global route, had changed, so its database was
touched to stand.

Global route without the repair (commit 2262708, 11 threads, 22 min): overflow 807 (M6 481, M4 177, M2 147, M5 2),
``trunk wires: 53 of 53 clock_trunk nets have routed wires``, and the stage's report reads ``wns max -265.79``, ``tns
max -13425.84``, hold -433.40 ps on its first min path, and 601.24 ps of setup skew for core_clk (run 35: -379.1 ps,
TNS -26,966 ps, hold -504.5 ps, overflow 827, 666.1 ps).

Detailed route: ``Number of violations = 38159`` after the first pass (run 35: 38,093), which took about 50 minutes
with CI running beside it; the second pass had reached 10% after 7.5 minutes at 22:53, too slow for it to end, and the top to
be finished, read and signed off before this session closed. Run 39's top therefore has no routed database, GDS,
sign-off, flat timing or target figures; the top's sign-off figures stay run 29's.

The olive area of runs/cowes_gemv_run35.png
-------------------------------------------

Record 022 said that run 29's picture (runs/cowes_gemv_final.png) does not show it; looked at again, it does, over
the same four middle partitions. Which layer it is has not been looked into yet; run 39 made no top GDS to look at.

CI
--

``.ci/run`` from a fresh clone with an empty HOME, LANE_BANK_CORES=4: at commit fd85120, beside the top's synthesis and
placement, ``ci: 12 passed, 0 failed`` in about 36 minutes (19:58 to 20:35); at commit 18698e3, beside the top's
detailed route, ``ci: 12 passed, 0 failed`` in about 45 minutes (21:47 to about 22:32).
