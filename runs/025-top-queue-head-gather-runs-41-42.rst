The request queues' head registers gathered at placement: runs 41 and 42
=========================================================================

Record 024 traced the top's remaining hold misses, its clock-pin slew and its flat clock insertion to the gated clock
trees of the eight request queues' head registers. Each head register (33 row bits and the epoch bit) is loaded
through one clock gate (``u_arb_cluster/g_queue[N].u_queue/_2312_``, enable ``pop | ~head_valid``). Read on run 39's
placed database by a scratch script (not in the repository), the 34 flops of each of these gates spanned 115 to 149
um in x and 17 to 123 um in y (half-perimeters 153 to 268 um), along the middle channel and into the vertical channel
at x 157 to 169 um, while the gate itself stood beside the queue's tail storage in a band or a vertical channel,
pulled there by its enable's buffer. The queue's eleven other gates (the tail entries) had their 34 flops within 27
to 53 um. No other clock gate of the top spanned as much, save two in the miss collector and the miss handler (half
perimeters 173 and 137 um), which are not on the worst paths and are left alone.

Each figure below is the tool's own, read from its log or report. Slack is at SS unless a line says FF.

The change (commit 356e2dc)
---------------------------

flow/cowes_gemv/gather.tcl, sourced by the placement hook ahead of scan stitching, takes every clock gate matching
GATHER_GATES (``u_arb_cluster/g_queue*``) whose flops span more than GATHER_SPAN (100 um, half-perimeter) and moves
the gate and its flops onto a small block at the flops' median, where most of them already stood; the legalizer then
moves them and their neighbours onto free sites, and the head's outputs still reach the eight bank arbiters through
nets that repair_design buffers. It is seen to fail on a pattern that matches no gate (``gather: no clock gate matches
nomatch*``, scratch run on run 41's global placement). With GATHER_GATES empty it does nothing.

Run 41 (commit 356e2dc, 12 threads)
-----------------------------------

``make cowes_gemv-cts COWES_GEMV_CORES=12`` from run 39's floorplan (synthesis and floorplan unchanged, so not run
again): ``gather: 8 of 96 named clock gates gathered``, each to a block of about 3 by 3 um (the eight gates' flops then
spanned 2.8 to 8.4 um in x and 2.9 to 4.3 um in y in the placed database). Detailed placement: ``max displacement
57.6 u``, design area 135,060 um2, 73% utilization.

The tree step: ``cts: 67 trunk nets, 26 taps``, ``cts: 284 delay buffers, 11 feed repeaters`` (run 39: 640 and 12);
setup repair to ``worst slack max -84.57``; hold repair found 9,163 endpoints (run 39: 9,752), inserted 6,722 buffers
and stopped at its cap (RSZ-0060). The top's registers' clocks arrive at 438.4 to 600.6 ps at SS (run 39: 453.7 to
669.0 ps). Read again from the written database by the scratch script that classes violating endpoints: setup 55
endpoints (partition scan inputs -102.7 ps, register data inputs -58.5 ps, clock gate enables -49.0 ps), hold 590
endpoints (scan inputs -83.1 ps, data inputs -51.6 ps); run 39 at the same point had 75 setup endpoints and 861 hold
endpoints (scan inputs -141.5 ps).

Trunk stage: ``trunk: 52 nets with the clock_trunk rule``, 170 violations left after its passes.

Global route with the setup repair: overflow 1,504 (M6 781, M2 416, M4 301, M3 3, M7 2, M5 1; run 40: 807), ``grt:
before the setup repair``, ``worst slack max -362.04``, ``tns max -40114.55`` (run 40: -265.79 ps, -13,425.84 ps);
after the repair ``worst slack max -229.66``, ``worst slack min -122.15``, ``tns max -1873.14`` (run 40: -81.10,
-433.40, -302.26). ``trunk wires: 50 of 52 clock_trunk nets have routed wires``: clock_trunk_5 and clock_trunk_6,
on the trunk's way from the port to the die's centre, lost their wires in this global route (run 40 kept 53 of 53);
not traced.

Read again from the global route (the same scratch script): setup 29 endpoints, the worst four the partition scan
inputs in the functional mode (``scan_in[0]`` to ``u_part0``, -256.1 ps: the port's input delay is counted from a
cluster register's clock, which reaches it at 753.0 ps through a second tree level of clock_tap_2_1 that takes 200.5
ps at this global route), then clock gate enables (4, -150.3 ps) and register data inputs (21, -101.4 ps); hold 852
endpoints, scan inputs -134.8 ps (61), data inputs -134.0 ps (527), outputs -79.7 ps (264). The hold figure is 3.5
times better than run 40's at the same point (-433.4 ps), and no head register of a queue is among the worst paths.

The global route's overflow sits in the middle channel: of the 1,433 overflow units that its congestion report
places, 582 are between x 180 and 220 um and 333 between x 260 and 300 um (y 130 to 170 um), where four of the
gathered blocks (queues 2, 3, 6 and 7, at x 183 to 203 um) stand: each block's 34 outputs leave it towards all eight
bank arbiters, so that their pins, which the placer had spread along the channel, now leave a few square microns.

Run 41: detailed route, finish and GDS
--------------------------------------

``make cowes_gemv-final COWES_GEMV_CORES=12`` on run 41's global route (09:07 to 11:13). The detailed route's two
passes: 42,970 violations after pass 0 (run 40: 39,104) and 10,385 after pass 1 (run 40: 7,694), 1 h 46 min in
all; after pass 1, 2,227 shorts (1,408 on M2, 499 on M4, 247 on M3), 4,498 end-of-line keep-outs (3,395 on M2),
1,585 metal spacing markers and 878 end-of-line markers on M2. The flow's finish report: setup ``-248.662`` ps, TNS
``-4362.33`` ps, hold ``-150.024`` ps (TNS -55,316 ps), clock skew 436.9 ps for setup and 488.7 ps for hold, 696
pins over the slew limit, design area 136,098 um2 (run 40: -292.70 ps, -4,740 ps, -355.95 ps, 544.7 ps, 877 pins).
runs/cowes_gemv_run41.png shows its GDS (scripts/gds_picture.py, 800 pixels), with the same olive area of the top's
M7 over the middle partitions as run 40's.

Run 41: flat timing
-------------------

``make flat-timing`` on run 41's routed top with its eight partitions (377,981 cells, 61,512 flops of which 52,528 in
the partitions), the figures of run 40 in brackets:

- functional mode, SS: setup -325.2 ps, TNS -14,706.4 ps (-325.0 ps); hold -96.8 ps (-356.0 ps); clock insertion
  819.8 ps at ``u_arb_cluster/g_compare[2].g_other[1].g_pair.u_match/equal`` (1,035.8 ps, at a queue's head
  register); skew 294.0 ps (496.1 ps); all four fail;
- functional mode, FF: setup +132.8 ps; hold -155.6 ps, TNS -37,521.2 ps (-342.2 ps); insertion 587.3 ps, which
  passes the 595 ps limit (789.0 ps); skew 249.2 ps (449.4 ps), from 338.1 ps at
  ``g_queue[4].u_queue/head_row[0]``, a gathered register, to 587.3 ps.

The worst setup path is no longer in the grant loop: it runs from ``u_part7/u_lane/u_stats/send_word[0]`` through the
partition's delta output to ``u_delta_egress/collect_q[76]``, from the die's southeast partition to the delta
egress, with a 152.4 ps slew on the net out of the partition's port buffer and 108 ps in the AO22 that it drives. The
worst hold ends at ``u_arb_cluster/g_bank[4].u_arbiter/cmd_row[28]``, a bank arbiter's command register in the
middle channel.

Run 42: longer, sparser blocks, to global route
-----------------------------------------------

To spread the gathered registers' pins, gather.tcl was changed so that each block is GATHER_AREA (4) times its cells'
area and GATHER_ASPECT (4) times as long as wide, its cells on an even grid over it, laid along its channel (of the
two ways round, the one that overlaps the partitions less), and a block whose place another gathered block already
holds moves along the channel by its own length. The change ran in a separate checkout of commit 356e2dc with its
own build folder (copies of run 41's synthesis, floorplan, partition and views), 3 threads, beside run 41's
detailed route; its code was then committed unchanged with its comments and settings as commit 5bf928c. A first
start of that checkout's make began the partition's ECO, since the fresh checkout's files were newer than the
partition's results, and was stopped within a minute, before it had written anything but its log; the checkout's
files were then dated back and the partition copied into its build folder.

``gather: 8 of 96 named clock gates gathered``, blocks of 14.2 by 3.6 um: queues 2, 3, 6 and 7 along the middle
channel (queue 3 moved from x 185.4 to 213.8 um and queue 7 from 199.8 to 185.6 um, off blocks already placed), and
queues 0, 1, 4 and 5 upright in the vertical channel at x 163 um (queue 5 moved from y 118.6 to 132.8 um). Detailed
placement: max displacement 57.6 um, design area 135,058 um2. The tree step: 278 delay buffers, hold repair found
9,073 endpoints, inserted 6,720 buffers and stopped at its cap; ``worst slack max -81.37``; the top's registers'
clocks at 445.0 to 601.9 ps at SS.

Global route with the setup repair: overflow 1,358 (M6 804, M2 304, M4 244, M5 3, M7 2, M3 1), ``trunk wires: 52 of
52``; before the repair ``worst slack max -369.54``, ``tns max -24021.07``; after it ``worst slack max -41.07``,
``worst slack min -153.56``, ``tns max -132.13``. Read again by the scratch script: setup 28 endpoints (register data
inputs -80.5 ps, one partition scan input -61.9 ps, clock gate enables -53.4 ps), hold 285 endpoints (data inputs
-195.0 ps, 204 of them; scan inputs -142.5 ps, 81). The congestion report places 1,280 overflow units, 490 of them
between x 180 and 220 um and 284 between x 260 and 300 um in the middle channel (run 41: 582 and 333). The worst hold
path ends at a bank arbiter's command register (``g_bank[5].u_arbiter/cmd_row[20]``) whose leaf of clock_tap_2_1
takes 207.2 ps at FF for 31.0 fF, a leaf net that detours in the middle channel; the launch register (``u_arb_cluster/mh_row_q[20]``,
behind the cluster's clock gate ``_379_``) gets its clock 304.7 ps earlier. Run 42 was not routed in detail: with the top's whole
sign-off of run 41 on eleven threads, its detailed route would not have ended in this session.

Against run 40 at the same point (-81.1 ps, -433.4 ps, overflow 807), run 42 is better in setup and hold and worse in
overflow; against run 41 it is better in setup and overflow and 31 ps worse in hold. The flow's settings are now run
42's.

Run 41: whole sign-off
----------------------

``signoff run signoff/cowes_gemv.toml -j 11 --record`` at commit 979beec on run 41's final database and GDS, with
the partition's sign-off of run 39's GDS in place (so the partitions count with their 39.56 mW and their current).
Passed: lock, design, bench, size, structure, coverage, equiv, rtl, crossings, gatesim, mutants, placement, power,
grid, parasitics and corners. Open, against run 40's whole run:

- slack: setup -203.6 ps at SS (74 of 22,417 endpoints, ``g_compare[7].g_other[3].g_pair.u_match/equal`` to
  ``g_queue[3].u_queue/_2312_/ENA``), met at TT (run 40: -5.6 ps) and FF; hold -118.7 ps at SS (303 endpoints,
  ``u_part6/req_row[4]`` to ``g_queue[6].u_queue/head_request[5]``), -132.4 ps at TT (538) and -155.6 ps at FF (859,
  ``g_queue[4].u_queue/head_row[1]`` to ``g_bank[1].u_arbiter/cmd_row[1]``); run 40: -292.7, -356.0, -342.9 and
  -342.2 ps; the pulse-width misses of run 40 (17, -249.3 ps) are gone; shift-mode output setup -544.2 ps at SS
  (``core_rst_n`` to ``m_axis_delta_tvalid``, run 40 -505.0 ps);
- electrical: 696 pins over the 320 ps slew limit at SS, 311 at TT and 289 at FF (run 40: 877, 418, 388), the worst
  ``u_arb_cluster/place16456/A`` at 930.7 ps, a data net in the middle channel, no longer a clock pin; one pin over
  the capacitance limit (``place16457/Y``, 92.93 fF against 92.16);
- lvs: 314 shorts, one of them joining VDD, VSS, ``alloc_bank[0]`` and ``alloc_bank[2]`` (run 40: 293);
- drc: 21 of 24 judged rules fail on the 385 windows checked (M4.AUX.3 622, M4.S.1 554, M4.S.2 211, M5.AUX.3 54,
  M4.W.3 52, M3.S.1 26, M5.W.3 22, M5.S.2 18 and more; run 40: 20 of 23), nearly all at y 145 to 154 um;
- ir: VDD 4.98% (34.9 mV at ``place18562``, 242.0 269.7 um, in the north band) and VSS 3.03% (21.2 mV in u_part7),
  against 1.5% (run 40's whole run: VDD 24.3% at a clock buffer of a queue's gated tree, VSS 1.82% with the partitions
  at 0 mW; 3.03% with them counted);
- routing: 4 of 40 items pass; the check's violation list has 12,506 lines, 2,255 of them shorts, nearly all in the
  middle channel;
- clocks: 14 of 16 items pass; clock-pin slew 86.2 ps at TT against 60 on 25 of 10,097 pins, the worst
  ``u_miss_collector/record_lane[0]`` (run 40: 767.8 ps on 202 pins, at the queues' head registers).

The verdict, after 2 h 6 min: ``SIGNOFF OPEN cowes_gemv (not signed off): 22 passed; open: routing, ir, drc, lvs,
slack, clocks, electrical``; levels passes. Power on the workload 328.9 mW (runs/signoff.csv, written by --record).
CI (.ci/run from a fresh clone, empty HOME, 3 threads beside the sign-off): 12 passed, 0 failed at commit 630da98,
and at 356e2dc beside run 41's global route.

Next steps
----------

1. Take run 42 (the flow's settings now) through the detailed route and the whole sign-off; at its global route it
   had the best setup of the three (-41.1 ps), and hold 31 ps worse than run 41's.
2. The remaining hold and slew misses sit on clock leaves and data nets that detour in the middle channel (the worst
   hold path at run 42's global route: a leaf of clock_tap_2_1 taking 207.2 ps at FF for 31 fF). Routing the
   channel's clock leaf nets ahead of the global route, as the trunk is, would hold their tracks; the trial of record
   024 stopped in the router (GRT-0226) with 107 such nets, so the nets need adding through the router's own calls.
3. A scripted ECO stage on the routed top's extracted parasitics for the last setup and hold endpoints, once the
   route is close to clean.
4. The middle channel's congestion (158% and 161% of its usable tracks at the cluster's edges) stays the structural
   issue; gathering the heads moved overflow into their blocks' surroundings (M6 481 to 781 and 804 units).
