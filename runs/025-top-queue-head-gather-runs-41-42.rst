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
