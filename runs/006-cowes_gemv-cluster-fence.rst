cowes_gemv with the arbitration cluster fenced
==============================================

Run 6 placed the top with ``-105.4 ps`` of setup slack, the grant loop crossing the die because each request queue sat beside its lane (record 004). Run 7 tried to hold the cluster together with fences and made it worse, so the committed flow still has none.

The fences were three rectangles: a bar in the middle channel for the arbiters and the cluster's glue, and a north and a south arm in the central vertical channel for queues 0 to 3 and 4 to 7. A cross-shaped single fence did not work, because the global placer takes a fence as its bounding box (61,664 um2 with the partitions counted as free).

=====================================  =================  =================
figure                                 run 6, no fences   run 7, fences
=====================================  =================  =================
setup WNS at SS                        -105.4 ps          -194.8 ps
setup TNS at SS                        -6,103.7 ps        -8,422.9 ps
hold WNS at FF, before the tree        -0.3 ps            -0.3 ps
pins over the 320 ps slew limit        7                  68
utilization of the core                73%                73%
early sign-off                         PARTIAL, no fail   PARTIAL, no fail
=====================================  =================  =================

Detailed placement could not legalize an arbiter cell inside the bar (DPL-0017), at 85% and again at about 60% of the bar's area, and adding the repair buffers to the fence's group did not help. Removing the fences just before legalization did (largest move 57.9 um). The grant loop still failed::

   Startpoint: u_arb_cluster/g_queue[2].u_queue/head_valid
   Endpoint:   u_arb_cluster/g_queue[4].u_queue/write_pointer[0]/D
   data arrival time   1314.2
   data required time  1119.4
   slack (VIOLATED)    -194.8

Each queue's control logic sat far along its 138 um arm, about 100 um from the bar for queue 4, and the tail storage's wide data nets broke the slew limit. The loop ends on a queue's write pointer, because a request goes straight to the head only when the queue pops in the same cycle, so the pointer waits for the grant.

Next, in this order: keep the queue's pointers and head beside the arbiters while the tail storage stays in the arm, either by a smaller fence around the control flops alone or by writing every request into the tail so that the write pointer no longer waits for the grant (the head then loads from the tail or from the request, which keeps the return timeline cycle-exact); and buffer ``scan_en`` before global placement, which stopped repair with RSZ-3006 in this run. The top's synthesis also still maps 30.5% SLVT, over the 28% limit, because only the partition keeps SLVT out of synthesis so far.
