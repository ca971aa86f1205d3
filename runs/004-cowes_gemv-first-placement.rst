cowes_gemv first placement
==========================

The top was synthesized with ``lane_bank`` as a black box from the placed partition's Liberty, floorplanned from the partition's real size (621.27 x 301.05 um die, partitions at x = 15.98, 169.34, 322.70 and 476.06 um), placed and scan-stitched. Chains 0 to 3 continue from ``u_part7``'s chain outputs through the top's ``core_clk`` flops (2,218 flops each) and chain 4 holds the 1,097 ``noc_clk`` flops.

======================  ====================================
figure                  value
======================  ====================================
synthesized cells       45,259 (6,309 um2), planned 18,000
placed cells            49,971, of which 8,329 buffers
scan flops              9,970
SLVT in synthesis       31.1% (limit 28%)
setup WNS, SS           -105.4 ps, TNS -6,103.7 ps
hold WNS, FF            -0.3 ps (before the clock tree)
slew over limit         7 pins, worst 357.8 ps against 320
early sign-off          PARTIAL, every judged check passes
======================  ====================================

The worst path is the grant loop, from a request queue's head through a bank arbiter to another queue's write pointer::

   Startpoint: u_arb_cluster/g_queue[3].u_queue/head_valid
   Endpoint:   u_arb_cluster/g_queue[0].u_queue/write_pointer[0]/D
   data arrival time   1225.0
   data required time  1119.6
   slack (VIOLATED)    -105.4

The placer left each request queue's storage beside its lane's request pins in the bands, because the storage has many more pins toward the request link than toward the arbiters, so the loop crosses the die. A fence experiment that put the cluster in the middle channel, the crossbar halves in the bands and the miss path in the west band made things worse: the miss collector to miss handler path, combinational from the south band to the west band, failed by 626.6 ps, detailed placement could not legalize 288 cells (DPL-0036), and with placement blockages global placement diverged (GPL-0304). The next run fences the cluster alone.

The cut counts of the placed nets (pins crossing each cut, not yet a route) stay inside the plan:

====================================  ======  =========  ==========
cut                                   usable  planned    placed
====================================  ======  =========  ==========
north band centre                     824     550 (67%)  247 (30%)
south band centre                     825     550 (67%)  267 (32%)
middle channel, cluster west edge     314     175 (56%)  160 (51%)
middle channel, cluster east edge     314     175 (56%)  225 (72%)
====================================  ======  =========  ==========

The SLVT share of the synthesized netlist breaks the 28% limit, and the flow now keeps SLVT out of synthesis. The channels came out 12.15 and 12.20 um wide because the floorplan rounded them up to the row and column grids. They now round down, since 12 um is an upper limit.

Not run: clock tree, global route, the whole sign-off.
