Slew and hold repair on the global route's parasitics: run 43
==============================================================

Record 025 left the routed top of run 41 with 696 pins over the slew limit and hold misses of -150.0 ps at its
finish, on data nets and clock leaves that detour in the middle channel, and run 42 (the flow's placement settings
since commit 5bf928c) read only at its global route. The global route's hook repaired setup alone: the tree's slew and
hold repair had seen placement parasitics only, and nothing repaired them on the routed wires.

Each figure below is the tool's own, read from its log or report. Slack is at SS unless a line says FF.

Scratch trial on run 42's global route
--------------------------------------

A scratch script (not in the repository) read run 42's global route, after the hook's setup repair, on 3 threads and
ran in one incremental global route ``repair_design -slew_margin 10 -cap_margin 10``, then ``repair_timing -hold
-hold_margin 0 -max_buffer_percent 2`` with the HB delay cells allowed, detailed placement and the route's end:

- before: ``worst slack max -80.55``, ``worst slack min -195.03``, ``tns max -774.73``; 599 pins over the slew or
  capacitance limit (``report_check_types -violators``), the worst ``wire23082/A`` at 783.6 ps;
- slew repair: ``Found 412 slew violations``, ``Resized 61 instances``, ``Inserted 414 buffers in 378 nets``, 81 s;
- hold repair: ``Found 301 endpoints with hold violations``, ``Inserted 83 hold buffers``, ``Unable to repair all
  hold violations`` (RSZ-0066), 340 s;
- after: ``worst slack max -118.15``, ``worst slack min -79.67``, ``tns max -5225.18``; 106 pins over the limits, the
  worst a test-mode repeater's input (779.3 ps) and two leaf buffers of clock_tap_2_1 (501.9 and 500.9 ps).

Slew and hold improved, but setup fell by 38 ps and TNS by 4,450 ps, with the setup repair run before the two; the
flow therefore repairs setup after slew and before hold.
The leaves over the limit sit behind ``clkbuf_1_0_0_clock_tap_2_1`` (BUFx12 at 208.8 150.1 um), which drives eight
leaf buffers from x 176.1 to 251.9 um along the middle channel: the tree builder built that 76 um net on placement
estimates, and the global route's detours take its slew to 500 ps. The flow's CTS_ARGS pass no
``-distance_between_buffers``; the two tree trials below tried it.

The change (commit 61fad75)
---------------------------

flow/cowes_gemv/grt_post.tcl now runs, in one incremental global route: slew and capacitance repair, the setup repair
as before, then hold repair to GRT_HOLD_MARGIN (5 ps, the partition ECO's margin) with the HB delay cells and a cap
of 2% more cells, then detailed placement. Clock nets are not repaired there.

Run 43 (commit 61fad75, 14 threads)
-----------------------------------

``make cowes_gemv-cts COWES_GEMV_CORES=12`` (15:05 to 15:33), then ``make cowes_gemv-final COWES_GEMV_CORES=14``
(15:33 to 19:01), from run 39's floorplan. Placement and the tree have run 42's settings and gave run 42's figures
again to the count (eight gathered blocks of 14.2 by 3.6 um, 278 delay buffers, 9,073 hold endpoints, 6,720 hold
buffers and RSZ-0060 at the cap, ``worst slack max -81.37``), although run 42 ran on 3 threads and run 43 on 12.

Trunk stage: ``trunk: 52 nets routed``, 169 violations left after its passes.

Global route (38 min 53 s with the hook): overflow 1,358 (M6 804, M2 304, M4 244, M5 3, M7 2, M3 1), as run 42.
``grt: before the setup repair``, ``worst slack max -369.54``, ``tns max -24021.07``. The hook's repairs: ``Found 422
slew violations``, ``Found 2 capacitance violations``, ``Resized 63 instances``, ``Inserted 436 buffers in 387
nets``; the setup repair ended at -41.073 ps (its last row: 363 resized, 107 inserted); hold repair ``Found 1586
endpoints with hold violations`` (at the 5 ps margin) and ``Inserted 13 hold buffers``. ``grt: after the slew, setup
and hold repairs``: ``worst slack max -53.41``, ``worst slack min -37.08``, ``tns max -1301.99`` (run 42 after its
setup repair alone: -41.07, -153.56, -132.13). ``trunk wires: 49 of 52``: clock_trunk_7, clock_trunk_57 and
clock_trunk_65 (the trunk's last level to the feeds at x 239.5 um in the middle channel) lost their wires in the
repair's incremental route, although their buffers did not move (read from the trunk and global route databases by a
scratch script); the detailed route routed them again, and ``trunk wires: 52 of 52`` holds after it. The comment in
flow/cowes_gemv/trunk_route.tcl, which said that the global route stage runs no repair, was written before the setup
repair of record 024 and now names this loss.

Detailed route (2 h 11 min, two passes): 79,146 violations after pass 0 and 35,424 after pass 1 (run 41: 42,970 and
10,385), 13,120 of them shorts (9,297 on M2, 2,878 on M4, 1,067 on M3), 11,764 end-of-line keep-outs and 4,147 metal
spacing markers. Of the 29,061 markers in the route's report, 24,637 lie between y 140 and 160 um and 21,911 of those
between x 120 and 320 um: the cluster's stretch of the middle channel, as in every run since 29, but three and a half
times as many as run 41's. Two changes stand between run 41 and run 43: run 42's sparser gathered blocks and
the 449 buffers of the hook's slew and hold repair. Run 42 was not routed in detail, but the routing cuts step
(scripts/target_cuts.tcl, the nets that cross the middle channel at the cluster's west and east edges on the global
route) separates them: run 41 158% and 161% of the usable tracks (451 and 450 nets), run 42 159% and 165% (450 and
462 nets, read on its global route after this session's start by the same script), run 43 175% and 171% (501 and
483 nets). The sparser blocks left the cuts where they were; the repairs' buffers added 51 and 21 nets across them.

Finish (16 min 28 s) and GDS: setup ``-245.19`` ps (271 endpoints), TNS ``-18864.6`` ps, hold ``-90.17`` ps (454
endpoints, TNS -11,094.6 ps), clock skew 457.3 ps for setup and 523.0 ps for hold, 400 pins over the slew limit and
none over the capacitance limit, design area 136,316 um2 (run 41: -248.66 ps, -4,362.33 ps, -150.02 ps with TNS
-55,316 ps, 436.9 and 488.7 ps, 696 pins and one, 136,098 um2). The worst setup path runs from
``u_arb_cluster/grant_epoch[7]`` to ``u_miss_handler/unlocked[5]`` through two nets of 396 and 391 ps slew (131 and
130 ps of wire delay each) in the middle channel; the worst hold path from ``u_arb_cluster/mh_row_q[2]`` to
``g_bank[1].u_arbiter/cmd_row[2]``. runs/cowes_gemv_run43.png shows its GDS (scripts/gds_picture.py, 800 pixels).

Run 43: flat timing, targets and sign-off's timing checks
---------------------------------------------------------

The whole sign-off takes about two hours on this top (record 025) and would not have ended in this session after the
detailed route; with the route three and a half times as dirty as run 41's, its routing, drc and lvs figures would
only restate that. The timing and the project's own target scripts ran on run 43's finished database instead, at
commit d12fed7 (the shift-mode reset bound below), beside CI.

``make flat-timing`` (379,370 cells, 61,512 flops of which 52,528 in the partitions), run 41's figures in brackets:

- functional mode, SS: setup -407.7 ps, TNS -36,092.1 ps (-325.2 ps, -14,706.4 ps), from
  ``u_part3/u_lane/u_request/req_row[31]`` through a queue to ``g_compare[3].g_other[1].g_pair.u_match/equal``, with
  195.6 ps in one repeater's wire; hold -17.5 ps, TNS -184.1 ps (-96.8 ps); clock insertion 861.6 ps at
  ``g_bank[5].u_arbiter/cmd_row[20]`` (819.8 ps), skew 330.3 ps (294.0 ps);
- functional mode, FF: setup +159.2 ps; hold -94.5 ps, TNS -21,337.2 ps (-155.6 ps, -37,521.2 ps); insertion 625.2
  ps, over the 595 ps limit again (587.3 ps), skew 284.3 ps (249.2 ps);
- shift mode: setup +3,542.2 ps at SS and +4,073.8 ps at FF (-544.2 and -369.7 ps before the reset bound), hold as in
  the functional mode.

``make targets-cowes_gemv``: SLVT share 22.2% (23.3%), channels, bands, die, pins and layers pass; routing cuts fail at
175% and 171% (see above).

``signoff run signoff/cowes_gemv.toml --only slack,clocks,electrical --out <scratch> -j 8``:

- slack, 29 of 36 items: setup -245.2 ps at SS (271 of 22,417 endpoints, ``grant_epoch[7]`` to
  ``u_miss_handler/unlocked[5]``), met at TT and FF and in the shift mode; hold -17.5 ps at SS (28 endpoints), -55.1
  ps at TT (226) and -94.5 ps at FF (500, ``mh_row_q[2]`` to ``g_bank[1].u_arbiter/cmd_row[2]``), in both modes
  (run 41's whole run: -203.6 ps setup; hold -118.7, -132.4 and -155.6 ps, 859 endpoints at FF);
- electrical, 7 of 13 items: 400 pins over the 320 ps slew limit at SS, 140 at TT and 152 at FF (696, 311 and 289),
  the worst a test-mode repeater's input (``test_mode_tree_0_6_repeater_4_1_buffer/A``, 797.5 ps at SS) and
  ``wire23098/A`` (623.3 ps); none over the capacitance limit;
- clocks, 14 of 16 items: clock-pin slew 387.8 ps at TT against 60 on 44 of 10,097 pins in both modes, the worst
  ``g_compare[6].g_other[3].g_pair.u_match/equal``'s clock pin (run 41: 86.2 ps on 25 pins), a leaf in the middle
  channel, where the detailed route left its shorts; not traced further.

The verdict of that run: ``SIGNOFF PARTIAL cowes_gemv (not signed off): 0 passed; open: slack, clocks, electrical``.
CI (.ci/run from a fresh clone, empty HOME, 3 threads beside these checks): 12 passed, 0 failed at commit d12fed7 in
1,933 s.

The shift-mode reset bound (commit d12fed7)
-------------------------------------------

Run 41's sign-off failed shift-mode setup by -544.2 ps on four endpoints, all outputs: ``core_rst_n`` to
``m_axis_delta_tvalid`` and ``s_axis_act_tready``, ``noc_rst_n`` to ``m_axi_arvalid`` and ``m_axi_rready``. With
the synchronizers bypassed in shift, each reset reaches these outputs through the gate that holds the handshake low
in reset, port to port; the SDC bounded every path from a reset to half the shift period and the outputs carry a
half-period output delay, so those paths had 0 ps. constraints/cowes_gemv_shift.sdc now gives these four the whole
shift period less the output delay, with its reason; the bound to the registers and the missing hold check stay.
``signoff run --only sdc,constrained,exceptions,slack`` on run 41's layout at that commit: sdc 21 of 21, constrained
19 of 19 and exceptions 3 of 3 items pass, and no shift-mode setup item fails.

Timing improved where the repairs reached (hold at FF from -155.6 to -94.5 ps, slew pins from 696 to 400) and the
route got worse; the flow keeps the repairs until a global route trial (next steps) shows whether they can be kept
out of the middle channel.

Clock nets longer than 40 um: two tree trials
---------------------------------------------

The tree's long nets were counted on the tree databases by a scratch script (half-perimeter of each clock net's pins,
trunk and feed nets aside). Run 43's tree: 1,564 nets, 94 over 40 um, 32 over 60 um, the longest
``clknet_leaf_10_clock_tap_0_2`` (151.1 um, 14 scan flops along the south band); ``clknet_1_0_0_clock_tap_2_1`` is 82.8
um. Two trials of the tree step on run 42's placement (the same as run 43's), each on one thread in a scratch build
folder beside run 43's detailed route:

- ``-distance_between_buffers 30`` added to the tree's arguments (a copy of flow/cowes_gemv/cts_pre.tcl): 1,584 nets,
  93 over 40 um, 27 over 60 um, the same longest net; 292 delay buffers, 9,099 hold endpoints, ``worst slack max
  -79.09`` (run 43: 278, 9,073, -81.37);
- CTS_CLUSTER_SIZE 10 in place of 20: 1,817 nets, 96 over 40 um, 27 over 60 um, the longest 133.3 um
  (``clknet_2_2_0_u_miss_collector/_2286_``); 275 delay buffers, 8,993 hold endpoints, ``worst slack max -81.48``.

Neither shortens the long nets: they are branches that follow registers strung along the bands and channels, and
they are long on any tree of this placement. What makes them slow is the global route's detour in the middle
channel, so the fix lies in routing them ahead of the congested nets (next steps), not in the tree's settings, which
stay as they are.

Next steps
----------

1. Separate the two causes of the detailed route's regression (35,424 violations against run 41's 10,385) at global
   route, where ideas are judged, before another detailed route: the global route's overflow was the same with and
   without the hook's new repairs (1,358), so it does not foresee the detailed route here. The congestion report's
   usage in the middle channel between x 120 and 320 um, and the count of pins per channel bin, before and after the
   repairs, are the figures to read; the repairs' buffers in that stretch can be kept out of it (placed at the
   channel's edge or over the bands) or the slew repair limited to nets outside it.
2. Route the tree's nets in the middle channel ahead of the global route, as the trunk is: the tree trials above
   show that the tree's settings do not shorten them, and the worst setup path of run 43 and the clock insertion of
   861.6 ps at SS (flat) sit on nets that detour there. The trial of record 024 stopped in the router (GRT-0226) with
   107 such nets through set_nets_to_route.
3. A scripted ECO stage on the routed top's extracted parasitics, once the route is close to clean; the partition's
   stage (flow/lane_bank/eco.tcl) routes every net again, which on the top costs a full detailed route (2 h 11 min in
   run 43).
4. The cluster's own wiring in the middle channel (158% and 161% of its usable tracks at its edges in run 41's global
   route) stays the structural issue behind the routing, drc and lvs misses.
