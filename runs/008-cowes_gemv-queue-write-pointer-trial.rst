Grant loop trial: write pointer out of the loop
===============================================

This run was a trial in a scratch copy and its RTL change is not in the repository. It tests the first step that record 006 proposed.

Every request was written into the request queue's ring, so that the write pointer advances on every request instead of waiting for the grant, and the read pointer followed the head. The head sequence stays cycle-exact: the twelve bench runs passed, including the workload's comparison with the golden stream timeline, and a side-by-side simulation of the old and new queue over 400,000 cycles of random traffic within the credit limit found no difference. Synthesis area moved from 66,778.3 to 66,770.3 um2.

Placed the same way as run 6 and timed with ``scan_en`` and ``test_mode`` held at 0, as sign-off does:

==========================  ============  ============
figure at SS                run 6         trial
==========================  ============  ============
setup WNS                   -105.4 ps     -84.0 ps
setup TNS                   -6,103.7 ps   -2,458.6 ps
worst write pointer D       -105.4 ps     +500.6 ps
worst tail count D          -98.5 ps      -83.5 ps
worst read pointer D        -83.7 ps      -84.0 ps
worst head valid D          -73.1 ps      -31.8 ps
==========================  ============  ============

The write pointer left the loop, but the read pointer and the count sat just behind it, and the loop now ends there::

   Startpoint: u_arb_cluster/g_queue[5].u_queue/head_row[17]
   Endpoint:   u_arb_cluster/g_queue[5].u_queue/read_pointer[1]/D
     head_row QN                 160.5
     row compare                 619.0
     bank arbiter                816.7
     pop                         957.1
     queue logic                1208.2
   data arrival time            1208.2
   data required time           1124.2
   slack (VIOLATED)              -84.0

The row compare alone takes 460 ps of the loop. The next step is to take it out: each queue knows the two values its next head can take (the entry behind the head, or the incoming request), so the 28 pairwise equalities and the bank fields of the next heads can be computed a cycle ahead for each combination and selected by the pops into registers beside the heads. The loop then runs from registered equalities through the round robin and the pop to that selection, which keeps the grant in one cycle and the return timeline cycle-exact. Placement of the queue control beside the arbiters is the other half, and with the compare out of the loop a fence around the control flops alone should be small enough to legalize.
