The top's setup repair on global-route parasitics without buffer removal, and run 40
====================================================================================

Run 39's top (record 023) had reached its second detailed-route pass when the last session closed; its build folder
was still in place. Its detailed route was started again from run 39's global route (12 threads, 23:47) and stopped
after 25 minutes, in its first pass, once the trial below had shown a better global route to start from. Each figure
below is the tool's own, read from its log or report. Slack is at SS unless a line says FF; hold is checked at both
corners.

GRT-0228 traced to buffer removal
---------------------------------

In run 39 the setup repair of flow/cowes_gemv/grt_post.tcl stopped the global route stage with ``[ERROR GRT-0228]
Horizontal edge usage exceeds the maximum allowed ... usage=65533``, right after it had removed two buffers. The same
repair was run twice on run 39's written global route, each in the flow's ``run`` target with 3 threads and a scratch
script (not in the repository) that loads the database, takes the tree's rules off as grt_pre.tcl does, and calls
``repair_timing -setup -skip_gate_cloning -repair_tns 100 -max_iterations 400``, detailed placement and the router's
incremental pass:

- as in the hook: read again, the database gives ``worst slack max -317.64`` and ``tns max -10542.44`` (the stage's
  own report inside run 39 read -265.79 ps and -13,425.84 ps); the repair removed its first buffer at move 210 (WNS
  -147.6 to -327.0 ps), and at about move 260 the incremental pass stopped with ``[ERROR GRT-0228] Horizontal edge
  usage exceeds the maximum allowed. (33, 471) usage=65535 limit=3300``, as in run 39;
- with ``-skip_buffer_removal`` added: 438 cells resized, 69 buffers inserted, ``rerouting 115 nets``, no error, 354 s;
  ``worst slack max -156.02``, ``worst slack min -376.91``, ``tns max -1334.64``, the worst endpoint left
  ``u_part0/scan_in[2]``.

A usage of 65,533 or 65,535 is a 16-bit count gone below zero; both failures came after a buffer removal, and none
came without one. That is what was seen, not a traced cause inside the router. The hook now calls the repair with
``-skip_buffer_removal`` and is on by default again (commit da3fd77), and the trunk's own detailed route has a stamp
of its own, so that a change to the global route's hooks no longer routes the trunk again.

Run 40: the top's global route with the repair
----------------------------------------------

Commit da3fd77, ``make cowes_gemv-final COWES_GEMV_CORES=12`` on run 39's clock tree and trunk route (their inputs
unchanged; the new trunk stamp was written by ``make build/cowes_gemv/trunk.hash`` and the trunk database touched to
stand). Global route: overflow 807 (as run 39), then ``grt: before the setup repair``, ``worst slack max -265.79``,
``tns max -13425.84``; the repair found 206 endpoints, resized 309 cells (212 of them to a faster Vt), inserted 37
buffers and swapped pins on 14; ``rerouting 93 nets``; ``grt: after the setup repair``, ``worst slack max -81.10``,
``worst slack min -433.40``, ``tns max -302.26``, in 284 s. Five endpoints are left, the worst the enable of a request
queue's clock gate (``u_arb_cluster/g_queue[3].u_queue/_2312_/ENA``). ``trunk wires: 53 of 53 clock_trunk nets have
routed wires``. The stage's metrics, written before the hook, read hold ``-433.402`` ps with 1,908 violating endpoints
(TNS -60,854 ps), setup skew 601.24 ps and hold skew 700.12 ps for core_clk.

Hold at run 40's global route, read by clock leaf
-------------------------------------------------

Run 40's written global route, read again in the flow's ``run`` target (3 threads) by a scratch script that groups
every violating hold endpoint by the cell that drives its register's clock pin: ``worst slack min -373.73``, 519
endpoints in 141 leaf groups. The 41 worst groups hold 313 of them, 244 under the gated clocks of the eight request
queues (``u_arb_cluster/g_queue[N].u_queue/_1314_``, the net behind each queue's clock gate); the rest are leaves of
the band and channel taps (``clock_tap_2_1``, ``clock_tap_2_2``) and the miss collector's gated clocks, none worse
than -55.5 ps. The worst path, a scan input (``u_act_ingress/queue_empty_q[6]`` to
``g_queue[1].u_queue/head_epoch``/SI), has its launch clock at 517.1 ps and its capture clock at 1,010.7 ps: behind
the queue's clock gate (GCLK at 475.3 ps) the gated tree's second level drives 68.5 fF (190.8 ps), its third 42.7 fF
(171.6 ps), and the leaf reaches the register with a 412.5 ps slew and 136.7 ps of wire. A queue's registers stand
along the cluster, which runs some 440 um of the middle channel (record 020), so the small tree behind each queue's
clock gate spans the channel, and its nets, which lose their rule before global routing (flow/cowes_gemv/grt_pre.tcl),
detour there. The setup repair does not touch these; it is the cause to take up next (routing the queues' gated clock
nets in detail with the trunk, or holding each queue's registers together).

Run 40: detailed route and finish
---------------------------------

The same make call went on (12 threads): ``Number of violations = 39104`` after the first pass (49 min 44 s) and
``7694`` after the second (1 h 44 min 55 s in all; run 35: 38,093 and 7,174; run 29: 33,918 and 9,567). By rule and
layer after the second pass: eolKeepOut 3,363 (M2 2,742), shorts 1,459 (M2 954, M4 316, M3 154), metal spacing 1,216,
EOL 846, recheck 661, cut spacing 146, Rect Only 3. ``trunk wires: 53 of 53 clock_trunk nets have routed wires``
after the detailed route. Finish and GDS took about 20 minutes more (GDS written at 02:45).

The flow's finish report on the extracted SPEF (6_finish.rpt and its metrics): ``worst slack max -292.70``, ``tns max
-4740.37`` (96 setup endpoints), hold ``-355.954`` ps (TNS -35,096 ps), setup skew 544.73 ps for core_clk, 877 pins
over the slew limit and none over the capacitance limit (run 35: -377.7 ps setup and -559.2 ps hold). The worst setup
path is the grant loop's pop into a queue's clock gate: from a pair compare's ``equal`` register
(``g_compare[7].g_other[3]``) through bank 2's arbiter and the merge to ``g_queue[3].u_queue/_2312_/ENA``, whose last
net (an INVx3 driving 59.1 fF) reaches the gate with a 706.0 ps slew and 233.2 ps of wire: at global route it read
-81.1 ps, so the detailed route's detours in the middle channel cost this path some 210 ps. The worst hold path is the
scan input of ``g_queue[1].u_queue/head_epoch`` again (above), whose capture clock leaves the same gated tree at
1,035.6 ps.

Routing the queues' gated clock nets with the trunk, tried
----------------------------------------------------------

A scratch copy of flow/cowes_gemv/trunk_route.tcl that adds clock nets of the request queues to the trunk's nets was
tried twice on run 40's tree (3 threads), and neither gave a result: with 582 nets (every clock net driven by a clock
gate or clock buffer of a queue) the router's net list took none of the added names (``set_nets_to_route`` looks the
escaped hierarchical names up through the timer) and the script stopped after 48 minutes on ``582 trunk nets without
wires``; with the 54 nets of the head registers' gates (``*_1314_``), added to the router one by one from the
database, the global route of those nets stopped with ``[ERROR GRT-0226] Net clock_trunk_37 ripup type is ZRoute.
Expected LRoute.`` and an assertion in ``grt::FastRouteCore::findCongestedEdgesNets`` (signal 6). Neither is in the
repository. The leaf detours stay open (signoff/pending, cowes_gemv:clocks).

The olive area of the top's pictures
------------------------------------

The picture script shows GDS layers 20 to 79, datatype 0, in KLayout's default palette. Read from run 40's GDS with
the same view, layer 70 (M7) has the fill colour 0x808000, olive, and no other shown layer has it; so the olive area
over the four middle columns of partitions is the top's M7, the one layer that the top routes over a partition,
carrying the bank outputs to both bands and the cluster's long links (runs/cowes_gemv_run40.png). That it is signal
wiring rather than the M7 straps, which cover the whole die evenly, is read from its shape in the picture, not
measured.

Flat timing and the top's own target checks on run 40
-----------------------------------------------------

``make flat-timing`` (each level's final netlist and SPEF in sta, 378,230 cells, 61,512 flops of core_clk, 52,528 of
them in the partitions), beside the sign-off run:

- func, SS: setup -325.0 ps (TNS -12,738.6 ps), hold -356.0 ps; clock insertion 1,035.8 ps at
  ``g_queue[1].u_queue/head_row[14]`` and skew 496.1 ps (539.7 ps at ``u_miss_handler/block[67]`` to 1,035.8 ps),
  against 595 and 100 (run 29: setup -948.5 ps, hold -712.3 ps, 1,379.5 ps and 842.2 ps);
- func, FF: hold -342.2 ps (TNS -35,239.9 ps), insertion 789.0 ps, skew 449.4 ps; setup met;
- shift, SS: setup -505.0 ps (TNS -1,456.0 ps), hold -356.0 ps; shift, FF: setup -336.1 ps, hold -342.2 ps.

``make targets-cowes_gemv``: ``vt mix: PASS, SLVT share 22.5% (limit 28%)``; ``targets of cowes_gemv: PASS`` (channels
11.772 and 11.880 um, bands 32.130, 32.130, 15.984 and 4.050 um, die 619.974 x 300.780 um at 2.06:1, every pin group
on its edge, signal wires on M1 to M7); ``routing cuts: FAIL, 2 failed``: the bands' centres pass at 59% and 62%, and the
middle channel at the cluster's west and east edges carries 437 and 458 nets on 470 and 503 tracks of 306 usable, 154%
and 164% against 80% (run 29: 153% and 163%).

The top's whole sign-off (run 40)
---------------------------------

``signoff run signoff/cowes_gemv.toml -j 11 --record`` at commit 6b8c602 on run 40's layout and run 39's delivered
partition, from 02:51. In the order the checks ended:

- pass: lock, design, bench, coverage, size, structure, equiv, rtl (``6 of 6``, compared with scan_en and test_mode
  at 0), crossings, gatesim (24 of 24), placement, mutants, power, parasitics, corners, exceptions, constrained, sdc,
  grid, macros; antenna not applicable (the kit has no antenna rules);
- lvs, open: ``293 shorts: VDD to VSS to alloc_bank[0] to alloc_none, net19337 to net19442,
  u_arb_cluster/g_bank[7].u_arbiter/_153_ to u_arb_cluster/row_equal[22], ...`` (run 29: 370);
- electrical, open: ``slew/func/SS: 877 pins over; worst u_arb_cluster/g_queue[1].u_queue/head_row[14]$_DFF_P_/CLK
  0.7832 ns (at most 0.32)``, 418 at TT and 388 at FF, the same in the shift mode; capacitance passes;
- slack, open (22 of 36 items pass): setup ``-0.2927 ns`` at SS (95 of 22,417 endpoints), ``-0.005603 ns`` at TT (1),
  hold ``-0.35595 ns`` at SS (218), ``-0.34286 ns`` at TT (458), ``-0.34223 ns`` at FF (875), pulse width
  ``-0.24926 ns`` at SS (17 clock pins of the queues' head registers), shift-mode output setup ``-0.50503 ns`` at SS
  (``core_rst_n to m_axis_delta_tvalid``, 4 of 304 endpoints);
- drc, open (3 of 23 items pass): on 385 windows, M4.AUX.3 506, M4.S.1 434, M4.S.2 128, M4.W.3 40, M5.AUX.3 36,
  M5.W.3 20, M3.S.1 19 and more, at y 146 to 154 um (the middle channel);
- clocks, open (14 of 16 items pass): ``slew/func/TT: 767.75 ps (at most 60),
  u_arb_cluster/g_queue[1].u_queue/head_row[14]$_DFF_P_/CLK; 202 of 10097 pins over``, the same in the shift mode; the
  port registers' clock spread, which failed in run 29 (405.1 ps from the mean), passes.
- ir, open: ``drop/VDD: 24.3 % (at most 1.5), 170 mV at clkbuf_2_1__f_u_arb_cluster/g_queue[1].u_queue/_1314_
  (231.066, 155.25)`` and ``drop/VSS: 1.822 %`` (12.8 mV at a queue cell), static, on the 465 points of power.sources
  (run 29: 32.4% and 3.03%);
- routing, open (4 of 37 items pass): 9,426 violations in the check's list, 1,371 shorts (M2 957, M4 316, M3 154),
  2,743 end-of-line keep-outs on M2, 2,122 metal spacing markers on M4 (run 29: 9,028, 1,519 shorts);
- levels, open: ``lane_bank: no run of its own has judged this GDS``: the partition rebuilt in run 39 has not had a
  whole run of its own, so the power check counted the partitions at 0 mW: ``13.66 mW on the run test=workload, mode
  func, corner TT``, the top's own cells (run 29: 330.5 mW with 39.56 mW for each partition);
- goals pass; rebuilt, frozen and faults not applicable; record wrote 18 figures to runs/signoff.csv.

Verdict after 2 h 21 min: ``SIGNOFF OPEN cowes_gemv (not signed off): 21 passed; open: routing, ir, drc, lvs, slack,
clocks, electrical, levels``. runs/signoff.csv now holds run 40's figures for the top (hold_slack_ns -0.355954,
setup_slack_ns -0.50503 from the shift mode's output setup, power_mw 13.664).

What run 40 changed, against run 29's sign-off: setup -948.5 to -292.7 ps at SS and hold -712.3 to -356.0 ps at SS
(-342.2 ps at FF), shorts in the GDS 370 to 293, VDD drop 32.4 to 24.3%, the port registers' clock spread from failing
(405.1 ps) to passing (28.8 ps), flat insertion 1,379.5 to 1,035.8 ps and skew 842.2 to 496.1 ps. Every remaining
miss of timing and clocks sits on the request queues: the pop into a queue's clock gate (setup) and the queues' gated
clock trees (hold, clock slew, pulse width, flat insertion), in the middle channel, whose cut counts are unchanged.

Next, in order of what the figures point to: (1) the queues' gated clock trees, either kept off the congested
channel by holding each queue's registers together at placement, or routed ahead of the rest once the router takes
them (GRT-0226 above); (2) a repair on the extracted parasitics of the routed top as an ECO stage, for the pop path
that the detailed route made 210 ps slower; (3) the partition's whole run on its run-39 GDS, so that levels and the
top's power read it.

CI
--

``.ci/run`` from a fresh clone with an empty HOME, LANE_BANK_CORES=4 at commit da3fd77 (00:05 to 00:36, beside the
top's global route) and LANE_BANK_CORES=3 at commit a4bf4d6 (03:30 to 04:07, beside the top's sign-off): ``ci: 12
passed, 0 failed`` both times; and LANE_BANK_CORES=3 at commit b985697 (05:54 to 06:26, beside the power and IR checks): ``ci: 12 passed, 0 failed``.

The partition's whole run on its run-39 GDS, and levels
-------------------------------------------------------

``signoff run signoff/lane_bank.toml -j 12 --record`` at commit b8d9297 on the partition rebuilt in run 39 (its ECO's
result, build/lane_bank/eco/final), 31 minutes: ``SIGNOFF PASS lane_bank: 28 passed; not applicable: antenna,
rebuilt, levels, goals, faults, record``, with the same 16 figures as run 33's (setup +42.4 ps, hold +10.1 ps, 39.56
mW), so runs/signoff.csv did not change. ``signoff run signoff/cowes_gemv.toml --only levels`` (own --out) then read
``nothing fails under the pending row cowes_gemv:levels: remove the row``; with the row removed it gives ``PASS
levels 1 of 1 items passed``. The top's whole run was not repeated; its power figure (13.66 mW, partitions at 0) is
from before the partition's run, and a run of the power check alone was started after it (below, if it ended in time).

``signoff run signoff/cowes_gemv.toml --only power -j 8`` (own --out, 05:53 to about 06:18): ``each lane_bank counts
with the 39.56 mW of its own run``, ``power_mw=330.14`` (run 29: 330.5 mW). The whole run's static IR figures above
were computed with the partitions at 0 mW; ``--only ir`` (own --out, 06:20 to 07:11, 3,048 s) with them counted: ``drop/VDD: 24.302 %``, 170 mV at the same clock buffer of the cluster, and ``drop/VSS: 3.0339 % (at most 1.5), 21.2 mV at u_part7 (545.346, 87.723)``, as in run 29.
