Top: placement, clock tree and global route on the M1-M5 abstract
==================================================================

Four runs took the top from synthesis to global route with the partition abstract of record 015. Each line below is the
tool's own or a count read from its report.

Run 21, trial (the previous partition's clock tree database, abstract rewritten by the new views script, 4 threads)
-------------------------------------------------------------------------------------------------------------------

* Placement: the scan enable's new buffer tree took ``fanout_tree: scan_en drives 10070 pins through 584 buffers in 3
  levels``, test_mode 159 pins through 8 buffers. Chains: four core chains of 2,241 or 2,242 top flops and a noc chain of
  1,097.
* Clock tree: the taps came out between 530 and 612 ps at SS, the partitions' registers at the target of 562.4 ps.
  Repair then found ``9113 endpoints with hold violations`` (WNS -232.8 ps, TNS -168 ns); with gate cloning off, the
  330 ps early clone of run 15 was gone, so that was not the cause. The capped repair stopped at ``-42.974`` ps after
  6,711 buffers. A hold report at FF showed why so many buffers: the misses are on scan inputs, 70 to 85 ps each, and
  each BUFx2 adds about 12 ps there.
* Global route: the router counted 2,627,268 M6 and 4,480,392 M7 resources (1,478,858 and 1,454,552 in run 16). After
  five passes 20,686 units of overflow were left, all but 102 of them horizontal, in x 150 to 350 um and y 100 to 200 um:
  over the partitions beside the middle channel and in it, where the arbitration cluster sits. The nets named there
  most often were the top's buffered nets and the cluster's own (queues, arbiters, pair compares), then rd_data and
  cmd_row. The router then took the non-default rule off five clock nets and started ten passes again; the run was
  stopped.

Runs 22 to 24 (the new partition's clock tree views, 4 threads to the tree, 8 for routing)
--------------------------------------------------------------------------------------------

* Hold repair may use the HB delay cells (flow/cowes_gemv/cts_post.tcl). Repair went from ``-232.789`` ps to
  ``-15.384`` ps (TNS ``-174.159`` ps) with 6,698 buffers, where the cap stopped it again; without them it had been at
  -96 ps after 230 buffers. Setup after repair: ``-89.741`` ps on ``u_part0/scan_in[3]``, the functional mode's timing of
  a scan input from its pin into the first partition.
* Clock latency at SS, partitions' registers included: 463.2 to 595.1 ps, 131.9 ps of skew (report_clock_latency on
  placement parasitics).
* Global route, run 22: the layer adjustments of the platform's FASTROUTE_TCL are stored by the floorplan, so a
  FASTROUTE_TCL given to the routing stage never applies; that first try was stopped during pin access. The pre-route
  hook (flow/cowes_gemv/grt_pre.tcl) sets 0.10 on M6 and M7 instead and takes the tree builder's rules off. Five passes
  then left 10,614 units of overflow in the same place (against 20,686 in the trial, which had 0.25 and no HB cells);
  that try was stopped too, and the hook now also takes the trunk's rule off the 24 trunk nets with a pin inside the
  congested window (x 100 to 420 um, y 75 to 225 um), so that the router does not restart its passes on them. 18 trunk
  nets keep it.
* Run 22, again: ten passes, ``Total ... 1051`` units of overflow (M6 572, M4 270, M2 188), and then the stock stage's
  incremental pass around power recovery, routed without -allow_congestion, stopped it: ``[ERROR GRT-0116] Global
  routing finished with congestion``.
* Run 23: with that pass allowed to keep the overflow, the same 1,051 units, and then ``[ERROR EST-0005] Run
  global_route before estimating parasitics for global routing``: the incremental pass had dropped the routes.
* Run 24: the empty incremental pass (RECOVER_POWER is 0 and the incremental repair is skipped) is left out by the hook.
* Run 26: with antenna repair skipped as well (the kit has no antenna rules, and after an overflowed global route its
  pass left no routes behind, which is what stopped runs 23 and 24), the stage completed: the same 1,051 units of
  overflow (M6 572, M4 270, M2 188, M5 11, M7 9, M3 1), 1.42 m of wire, and on global-route parasitics ``worst slack max
  -635.54`` with ``tns max -23856.94`` at SS. The worst path runs through the arbitration cluster, from a pair compare's
  ``equal`` register to a queue's clock-gate enable, with wire slews of 400 to 600 ps where its nets detour around the
  congestion; at placement the same loop had +28 ps. Its detailed route was started with two passes on 8 threads and
  stopped at 30% of the first, with 8,446 violations and about an hour to go for that pass alone.
* Run 27: detailed route of one pass on 10 threads from the same global route (DETAILED_ROUTE_END_ITERATION = 1).

What the figures say: the layers and the derating cured the global route's resource problem, but the arbitration
cluster in the 12 um middle channel still has more horizontal wiring than the channel and M6 above the partitions
beside it can take, and the detours cost the grant loop 660 ps. The next floorplan step is the one record 013 named:
spread the cluster's pair compares and queues along the middle channel, or move them into the partitions' inner-edge
rows, and judge that at global route.
