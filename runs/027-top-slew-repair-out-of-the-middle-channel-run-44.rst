Slew repair kept out of the middle channel: run 44
==================================================

Record 026 left the routed top of run 43 with 35,424 violations after the detailed route's two passes, against run
41's 10,385, nearly all in the middle channel between the partition rows. Its global route hook's slew and
capacitance repair had added 436 buffers (and the hold repair 13), and the nets across the channel's cuts at the
cluster's west and east edges had risen from 450 and 462 (run 42's global route) to 501 and 483 (175% and 171% of the
usable tracks). The build folder was empty at this session's start (a new machine), so both levels were built again
from the repository.

Each figure below is the tool's own, read from its log or report. Slack is at SS unless a line says FF.

The change (commit 6941d43)
---------------------------

flow/cowes_gemv/grt_post.tcl now finds the middle channel from the partitions' rows (between the top of the south row
and the bottom of the north row, over the die's width), marks every signal net with a global route guide in it
dont_touch (the database net's flag, which the resizer reads), runs the slew and capacitance repair, and clears the
flags again; nets that were dont_touch before keep their flag. The setup repair and the hold repair after it are
unchanged. A scratch run of the same loop on the partition's global route of this session, with a band of 40% to 60%
of the die's height standing in for the channel, held 8,215 of 38,888 routed nets, and the repair inserted 895
buffers in 424 other nets at a margin of 60 (scratch script, not in the repository); every flag was still set after
the repair and was cleared.

Run 44: the partition
---------------------

``make lane_bank-eco LANE_BANK_CORES=14`` from an empty build folder, 21:07 to 22:50 (103 min): the finished
partition's detailed route 874, 45 and 0 violations in its last passes, ``worst slack max 24.80``; the ECO's full
route 11,842, 1,542, 883, 67, 19, 10, 10 and 0 violations, ``worst slack max 24.8``, ``worst slack min 9.9``: the same
trajectory and slack as runs 28, 31, 33, 35 and 39 (records 021 and 023). Its sign-off was not run again; its figures
stay run 33's.

Run 44: the top
---------------

``make cowes_gemv-final COWES_GEMV_CORES=12`` from 22:57, on the partition's views of this session. Placement and the
tree gave run 42's and run 43's figures again: ``cts: 278 delay buffers, 11 feed repeaters (27 placed, the rest taken
off again)``, ``Found 9073 endpoints with hold violations`` and RSZ-0060 at the cap, ``worst slack max -81.37``
(placement 23:17, tree 23:27). Trunk stage: ``trunk: 52 nets with the clock_trunk rule``.

Global route (23:27 to 23:45, 18 min 19 s with the hook; run 43 took 38 min 53 s): overflow 1,358 (M6 804, M2 304,
M4 244, M5 3, M7 2, M3 1), as runs 42 and 43; ``grt: before the setup repair``, ``worst slack max -369.54``, ``tns
max -24021.07`` (run 43 the same). The hook: ``grt: 20146 of 61854 routed signal nets enter the middle channel (y
144.45 to 156.33 um) and are left out of the slew repair``; the slew repair ``Found 155 slew violations``, ``Resized
26 instances``, ``Inserted 77 buffers in 135 nets`` (run 43: 422 slew and 2 capacitance violations, 436 buffers in
387 nets); the setup repair found 232 endpoints, ``Inserted 118 buffers, 7 to split loads``, ``Resized 535
instances``; the hold repair ``Found 1593 endpoints with hold violations`` and ``Inserted 52 hold buffers`` (run 43:
13). ``grt: after the slew, setup and hold repairs``: ``worst slack max -47.07``, ``worst slack min -37.09``, ``tns
max -514.73`` (run 43: -53.41, -37.08, -1,301.99). ``trunk wires: 49 of 52``, the same three trunk nets without wires
as in run 43 (clock_trunk_7, 57 and 65).

Routing cuts on this global route (scripts/target_cuts.tcl, 1 thread, 32 s): the middle channel at the cluster's west
edge (x 159.52 um) 478 nets on 515 tracks, 168% of 306 usable, and at its east edge (x 311.26 um) 479 nets on 521
tracks, 170% (run 43: 175% and 171%, 501 and 483 nets; run 42: 159% and 165%, 450 and 462 nets); the bands' centres
pass at 62% and 64%. Keeping the slew repair out of the channel took back only part of run 43's rise.

Which repair adds the nets
--------------------------

A scratch copy of this run's hook (not in the repository) split its three repairs into three incremental routes on a
copy of the trunk's database (2 threads, 32 min, beside the detailed route) and counted after each, with the same
rule as the cuts step, the nets across the two cut lines above:

======================================  ==========  ==========  ========================
step                                    west edge   east edge   slack
======================================  ==========  ==========  ========================
global route, before any repair         442         454         -369.54 ps
slew repair (channel nets left out)     449         454         -369.54 ps
setup repair                            457         462         -41.07 ps (run 42's figure)
hold repair (45 buffers)                479         482         -51.42 ps, hold -45.83 ps
======================================  ==========  ==========  ========================

The hold repair, with 45 buffers, adds 22 and 20 nets across the cuts, more than the other two together, and takes
10 ps of setup. Its endpoints are the cluster's registers, whose clock leaves detour in the channel.

A second scratch script read run 44's global route and the trunk database before it, and sorted the nets across the
two cut lines by whether any of their cells is new since the trunk stage: 466 and 477 of them join old cells only,
and only 6 and 2 touch a new hold buffer and 6 and 0 a new setup buffer. Against the 442 and 454 nets before any
repair, the rise is therefore in old nets whose routes the hook's incremental route changed (cells moved by the
detailed placement after the repairs, or routes ripped up and laid again through the crowded channel), not in the
buffers' own nets. A third scratch script compared the cells' places in the two databases: the hook moved 1,262 of
73,916 old cells, 512 of them in the middle channel, and 2,683 nets touch a moved cell; whether the detailed
placement's moves or the router's rip-up lays the old nets across the cuts was not separated.

Detailed route, finish and GDS
------------------------------

The detailed route (23:45 to about 01:00, two passes, 12 threads, beside the scratch runs on 2): 56,526 violations
after pass 0 and 19,330 after pass 1 (run 43: 79,146 and 35,424; run 41: 42,970 and 10,385), of them 5,950 shorts
(4,135 on M2, 1,049 on M4, 533 on M3), 7,589 end-of-line keep-outs and 2,603 metal spacing markers. 17,348 of the
19,330 markers in the route's report lie between y 140 and 160 um and 16,060 of those between x 120 and 320 um. Over
the three routed runs on this floorplan's tree the violations left follow the cuts of the global route: 158% and 161%
gave 10,385 (run 41), 168% and 170% gave 19,330 (run 44), 175% and 171% gave 35,424 (run 43). ``trunk wires: 52 of
52`` after the detailed route.

Finish and GDS (to 01:12; ``make cowes_gemv-final`` took 135 min 48 s in all): setup ``wns max -224.58`` ps, ``tns max
-8673.48`` ps, hold -70.88 ps on the first min path (``u_arb_cluster/g_queue[4].u_queue/tail_row[102]`` to its
``read_pointer[3]``), setup skew 452.6 ps (source ``g_queue[5].u_queue/head_request[4]`` at 848.7 ps), ``max slew
violation count 741``, ``max cap violation count 1``, design area 136,220 um2 (run 43: -245.19, -18,864.6, -90.17,
457.3, 400, 0, 136,316; run 41: -248.66, -4,362.33, -150.02, 436.9, 696, 1, 136,098). Against run 43, setup, TNS
and hold improved and the slew violators rose again, the channel's nets being left to the tree and the setup repair.
runs/cowes_gemv_run44.png shows its GDS (scripts/gds_picture.py, 800 pixels).

Trial: the hold repair kept out of the channel too
--------------------------------------------------

A second scratch copy of the hook (not in the repository) also marked the channel's nets dont_touch for the hold
repair, on a copy of this run's trunk database (2 threads, 00:30 to about 01:10): ``Inserted 13 hold buffers``,
``worst slack max -52.00``, ``worst slack min -153.56``, ``tns max -537.62``, and the cuts at 459 and 461 nets, 162% and
165%, near run 42's. It was not routed in detail. It gives back the channel's tracks at the price of the hold that run
44's hold repair fixed at global route (-37.09 ps there, -70.88 ps at finish); the flow keeps run 44's hook until a
hold repair can keep its buffers out of the channel or the cluster's clock leaves stop detouring there.

Run 44: flat timing and targets
-------------------------------

``make flat-timing`` on run 44's finished top with its eight partitions (61,512 flops, 52,528 of them in the
partitions), run 43's figures in brackets:

- functional mode, SS: setup -340.8 ps, TNS -24,845.6 ps (-407.7 ps, -36,092.1 ps; run 41 -325.2 ps, -14,706.4 ps);
  hold -18.6 ps, TNS -254.0 ps (-17.5 ps); clock insertion 858.6 ps at ``u_arb_cluster/g_bank[5].u_arbiter/cmd_row[20]``
  (861.6 ps), skew 325.6 ps (330.3 ps);
- functional mode, FF: setup +163.7 ps; hold -74.3 ps, TNS -22,130.3 ps (-94.5 ps, -21,337.2 ps); insertion 623.2 ps
  against 595 (625.2 ps), skew 282.9 ps (284.3 ps);
- shift mode: setup +3,579.7 ps at SS and +4,085.3 ps at FF, hold as in the functional mode.

``make targets-cowes_gemv``: SLVT share 22.5% (run 43: 22.2%); channels, bands, die, pins and routing layers pass
(signal wires of 64,617 nets on M2 to M7); routing cuts fail at 168% and 170% (above).

Run 44: sign-off's timing and routing checks
--------------------------------------------

The whole sign-off takes about two hours on this top (record 025) and would not have ended within this session's
time after the rebuild. ``make lane_bank-views`` wrote the partition's sign-off views (59 s), and sign-off's timing
checks ran on run 44's finished top at commit 6941d43. A first call with the views missing stopped its timing checks
at once (``there is no file build/lane_bank/views/lane_bank_slow.lib``); its output folder was emptied while its
routing check was still running and the call below started in the same folder, so that routing check's figures are
not used, and the routing check ran again alone in a folder of its own.

``signoff run signoff/cowes_gemv.toml --only slack,clocks,electrical,routing --out <scratch> -j 8``:

- slack, 29 of 36 items: setup -224.6 ps at SS (179 of 22,417 endpoints, TNS -8.671 ns,
  ``u_arb_cluster/g_queue[1].u_queue/head_request[5]`` to the enable of g_queue[5]'s clock gate, the grant loop's pop),
  met at TT and FF and in the shift mode; hold -18.6 ps at SS (35 endpoints), -52.4 ps at TT (228) and -74.3 ps at FF
  (516, ``g_queue[4].u_queue/tail_row[102]`` to its ``read_pointer[3]`` scan input), in both modes (run 43: -245.2 ps;
  -17.5, -55.1 and -94.5 ps, 500 endpoints at FF);
- electrical, 1 of 13 items: 741 pins over the 320 ps slew limit at SS, 326 at TT and 301 at FF (run 43: 400, 140 and
  152), the worst ``test_mode_tree_0_6_repeater_4_1_buffer/A`` (811.2 ps at SS) and
  ``u_arb_cluster/g_compare[3].g_other[2].g_pair.u_match/_206_/A`` (743.6 ps); one pin over the capacitance limit,
  ``hold25153/Y`` at 24.5 fF against 23.04 fF (a hold buffer; which repair placed it was not traced);
- clocks, 14 of 16 items: clock-pin slew 374.8 ps at TT against 60 on 33 of 10,097 pins in both modes, the worst
  ``u_arb_cluster/g_compare[6].g_other[3].g_pair.u_match/equal``'s clock pin, as in run 43 (387.8 ps on 44 pins).

That call took 45 min 43 s and ended ``SIGNOFF PARTIAL cowes_gemv (not signed off): 0 passed; open: routing, slack,
clocks, electrical``; its own routing check also passed 4 of 44 items, as the separate one below.

``signoff run signoff/cowes_gemv.toml --only routing --out <scratch> -j 3`` (18 min 34 s): 4 of 44 items pass (no
signal net open among 64,617, nothing outside the die, nothing above M7); its violation list has 20,966 lines, the
shorts item counts 5,499 shorts (rule markers: 4,160 on M2, 1,049 on M4, 535 on M3, 103 on M6, 40 on M5, 1 on M7), and
the end-of-line keep-outs on M2 alone 5,260 (run 41's whole run: 36 of 40 items failing, 12,506 lines, 2,255 shorts).
Its verdict: ``SIGNOFF PARTIAL cowes_gemv (not signed off): 0 passed; open: routing``.

The drc, lvs, ir and the other checks were not run on run 44's layout; their figures stay run 41's.

CI (.ci/run from a fresh clone, empty HOME, 3 threads beside the top's synthesis and placement on 12): ``ci: 12
passed, 0 failed`` at commit 6941d43 in 17 min 15 s.

Next steps
----------

1. Find what lays old nets across the cuts in the hook's incremental route (the detailed placement's moves around
   the repairs' cells in the channel, or the router's rip-up), and keep the hook from doing it, so that run 44's hold
   (-74.3 ps at FF) is kept with the cuts of the scratch trial (162% and 165%); judge it by the cuts and the hold at
   global route, then route it in detail.
2. The cluster's clock leaves that detour in the channel (setup skew 452.6 ps at finish, flat insertion 858.6 ps)
   are the cause behind the hold repair's buffers there: route the tree's middle-channel clock nets ahead of the
   global route like the trunk (record 024's trial stopped on GRT-0226 with 107 nets).
3. A scripted ECO stage on the routed top once the route is close to clean.
4. The middle channel's cuts stay over 150% in every run: the cluster's own wiring in a 12 um channel is the
   structural cause, a floorplan matter of the plan.
