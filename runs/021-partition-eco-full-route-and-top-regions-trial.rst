The partition's ECO routed whole, and a trial of placement regions at the top (runs 31 and 32)
==============================================================================================

Two things ran side by side: the partition's ECO for its 17 slew pins, now with every wire routed again (run 31), and
a trial of the top's placement from run 29's floorplan, with the return crossbar's halves held in the bands and with
repeaters on the scan enable and test mode trees (run 32, judged at global route). Each line below is the tool's own
or a count read from its report or database.

Partition ECO with a full route (run 31, ``make lane_bank-eco``, 8 threads)
-------------------------------------------------------------------------

The stage reads run 28's finished database with its SPEF, as in run 30, and its edits are the same:
``[INFO RSZ-0034] Found 1 slew violations.``, ``[INFO RSZ-0038] Inserted 1 buffers in 1 nets.``, and ``[INFO
RSZ-0033] No hold violations found.`` with the hold margin now at 5 ps (LANE_BANK_ECO_HOLD_MARGIN), so no endpoint was
below it. What changed is the route: with ECO_FULL_ROUTE = 1 (the default of make lane_bank-eco) the stage takes the
wire off every signal and clock net after the incremental global route and lets the detailed router run to its own end
(LANE_BANK_ECO_ROUTE_PASSES = 64), since runs 25 and 30 showed that its passes rework the whole block anyway and that
old wires beside the change lose their pin access. ``eco: 0 port buffers, 1 new, resized or moved cells, 14 cells
beside them, 39721 nets routed again``. Placement is as before apart from the new buffer: the other cells stay LOCKED
through detailed placement.

==========  =========================  ==============
pass        violations after the pass  elapsed
==========  =========================  ==============
0           11,842                     30 min 42 s
1           1,542                      41 min 17 s
2           883                        24 min 49 s
3           67                         14 min 36 s
4           19                         9 min 10 s
5           10                         4 min 39 s
6           10                         4 min 57 s
7           0                          27 min 31 s
==========  =========================  ==============

The detailed route took 2 h 37 min 46 s on 8 threads (run 28's own route: 2 h 16 min 29 s, 0 after its fifth pass),
with no pin left without an access point. On extracted parasitics after the route the stage reads ``worst slack max
24.8`` and ``worst slack min 9.9`` ps, the same as before the edits, and its slew report lists no pin (before: the
17 scan enable pins, ``u_bank/stage4_row[29]$_DFF_P_/SE 320.00 330.33 -10.33 (VIOLATED)`` first). The stage's recipe
then stopped on a copy: the ORFS variant has no routed stage, so ``do-6_report`` writes no 6_final.sdc. The recipe
now copies the ECO's own SDC (6_1_fill.sdc), and the last copies of this run were made by hand with that command.

make targets-lane_bank on the result (build/lane_bank/eco/final.odb): ``vt mix: PASS, SLVT share 0.5% (limit
28%)``, ``pass: utilization 55.4%`` (planned 53%, bar 48% to 58%), pins on their edges, signal wires on M1 to M5,
``targets of lane_bank: PASS``.

``make scan-shift-lane_bank`` on it passed its four chains (1,641 or 1,642 flops each, as in run 28).

Its whole sign-off (``signoff run signoff/lane_bank.toml -j 5 --record``, at commit da6ce3f with the layout set to
build/lane_bank/eco/final and a [frozen] section holding it to run 28's finished database: ports, logic, placement,
clock tree, pins and outline), 45 minutes:

``SIGNOFF FAIL lane_bank (not signed off): 24 passed; failed: routing, drc, lvs, electrical``

* electrical failed only on its pending row: ``nothing fails under the pending row lane_bank:electrical: remove the
  row``. The 17 slew pins are gone; slack passes 36 of 36 items (setup +42.4 ps at SS, hold +10.1 ps, against +35.7
  and +9.9 in run 28), frozen passes 6 of 6, and so do power (39.56 mW), ir, clocks, equiv, rtl, gatesim, mutants
  and the rest.
* routing failed in six rules that run 28 passes: ``Min_Area/M2: 16794``, ``Min_Area/M3: 998``, ``Min_Area/M4: 382``,
  ``Corner_Spacing/M2: 326``, ``Corner_Spacing/M3: 2275``, ``Corner_Spacing/M4: 291``. drc failed in the GDS too:
  ``V1.M2.EN.2: 9528 of 'enclosure of V1 by M2 on one side : 5nm'``, ``M3.S.6: 649`` and ``M2.S.6: 109`` corner
  spacing, ``V1.S.3: 1``. A read of one named net (``act_data[0]``, whose M2 minimum area is the first listed) in
  both databases shows the cause: in run 28's route its via stack at (23.373, 1.161) um carries a patch rectangle on
  M2 and on M3, and the ECO's route has the same stack without them; run 28's final DEF has 57,861 such patch
  rectangles, the ECO's none, although its router reported 0 violations. The cause was found on ORFS's small gcd
  design in ASAP7, routed by the stock flow to 6_1_fill in a scratch folder and counted by a decode of every wire:
  507 patch rectangles after the stock detailed route; 507 again when the route was redone in one session from the
  global route, with the incremental global route, or from the routed database with every wire taken off; 0 in the
  output of flow/lane_bank/eco.tcl run on it. Counted step by step in one session: 507 after the route, after the
  fillers and after global_connect, and 0 after ``extract_parasitics``, which the stage ran before ``write_db``. The
  extractor rewrites the wires without their patch rectangles. The stage now writes its database before it
  extracts, and on gcd its output then holds 523 patch rectangles. (The fillers, which the flow's route has in the
  rows and the ECO's does not, were not the cause.)
* lvs and drc also failed on ``gds/wires: 8 wires, vias or pins of the database are missing from the GDS``, at the
  ends of eight paths where the router left a 3 nm stub with no extension (``VIA23 ( 2850 * ) ( 2853 * 0 ) ;``) and
  KLayout's DEF reader, joining it to the path before it (``Joining path ... because of short-edged begin or end
  segments``, nine times in the merge log, never in run 28's), ended the path 6 nm short. scripts/def_trim_stubs.py,
  now in the ECO's recipe between the report and the GDS, takes such a stub out when it ends its path (8 here; the
  ninth, followed by a via, stays); it stops on a file that is not a DEF (``is not a DEF with a NETS section``, tried
  on a file of one word). With the trimmed GDS ``signoff run ... --only lvs`` in its own folder passed 7 of 7.

So the ECO's result is not the delivered partition: LANE_BANK_DONE (mk/flow.mk) is run 28's finished partition
again, the sign-off views and the top's abstract were written again from it, the [frozen] section is out of
signoff/lane_bank.toml until an ECO result is judged, runs/signoff.csv keeps run 28's figures, and
lane_bank:electrical stays open with the ECO's figures. Next: the ECO again with the corrected stage.

The ECO again with the corrected stage (run 33, ``make lane_bank-eco LANE_BANK_CORES=12``)
-------------------------------------------------------------------------------------------

At commit 9628720, on 12 threads (8 in run 31), started at 03:28 beside run 28's sign-off and CI. The edits and
every pass count were run 31's: 11,842, 1,542, 883, 67, 19, 10, 10 and 0 violations after passes 0 to 7, the route
taking 1 h 46 min 57 s. ``worst slack max 24.8`` and ``worst slack min 9.9`` ps after it, no slew pin. Written before
extraction, the database keeps the patches (``act_data[0]``'s via stack at (23.373, 1.161) um has its M2 and M3
patch rectangles, as in run 28), the DEF has no 3 nm stub ends (``def_trim_stubs: 0 stubs taken out``) and the GDS
merge no joined path. make targets-lane_bank passes as for run 31 (utilization 55.4%, SLVT 0.5%), and
make scan-shift-lane_bank passes its four chains on it.

The chain takes it again (LANE_BANK_DONE = $(LANE_BANK_ECO)), with the [frozen] section back in
signoff/lane_bank.toml, the sign-off views and the top's abstract written from it.

A whole sign-off started at 05:27 (``-j 8 --record``) had passed structure, bench, coverage, grid, crossings, frozen
(6 of 6), parasitics, equiv, slack (36 of 36) and corners, and failed electrical only on its pending row (``nothing
fails under the pending row lane_bank:electrical: remove the row``), when it was stopped at 05:32 so that the row
could go first. The whole run was started again at 05:33 without the row.

The whole run, at the commit that follows this record's first version with the layout set to build/lane_bank/eco/final,
32 minutes on 8 jobs: ``SIGNOFF PASS lane_bank: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults,
record``. Among its items: electrical 13 of 13 (no slew pin over the limit), slack 36 of 36 (setup +42.4 ps at SS,
hold +10.1 ps), routing 6 of 6, lvs 7 of 7, drc, frozen 6 of 6, ir ``drop/VDD: 1.1321 % (at most 1.5)`` and
``drop/VSS: 1.152 %``, power 39.56 mW on the workload; runs/signoff.csv holds its figures. The partition is signed
off. The top's own figures are still run 29's, built on run 28's partition, whose abstract has the same pins and
clock latency; the next top run takes run 33's views and GDS.

Before that, with the chain back on run 28's partition, ``signoff run signoff/lane_bank.toml -j 5 --record`` at commit fb08625
gave ``SIGNOFF OPEN lane_bank (not signed off): 26 passed; open: electrical`` (the 17 pins, worst 330.3 ps at FF),
with the figures of runs/signoff.csv unchanged, in 46 minutes.

Top placement regions and repeaters (run 32, judged at global route)
---------------------------------------------------------------------

Record 020 found the arbitration cluster spread over x 120 to 320 um of the 12 um middle channel, and the detailed
route's violations there (5,700 of run 29's 9,567 between x 160 and 320 um). A read of run 29's placed database by
unit, in 20 um steps along the channel, showed two other units in it: the miss handler at x 20 to 130 um (about 400
um2) and the return crossbar at x 320 to 440 um (about 570 um2), whose input registers (``north_data``, and
``bank_data`` for the south copy) the placer had put beside the bank outputs at the partitions' inner edges. The plan
puts both halves of the crossbar in the bands.

flow/cowes_gemv/regions.tcl (PRE_GLOBAL_PLACE_SKIP_IO_TCL) makes inclusive regions from PLACE_REGIONS. The trial
started from run 29's floorplan database (flow/cowes_gemv/plan.tcl and the floorplan stage unchanged) and ran the
flow's placement with 4 threads, then its clock tree and global route with 7.

* A first version made whole bands the regions (and the west band one for the miss handler). The global placer keeps
  a region's area for its members alone, so the rest of the top had the channels only, 11,700 um2 for about 6,000 um2
  of cells at a density of 0.60: ``overflow: 0.904`` at iteration 470 of the first placement and rising, with the
  wire length growing five times; it was stopped. The same with a density of 0.40 was also stopped.
* The second version holds the crossbar's halves in a strip of 8.64 um along each band's inner edge:
  ``regions: north_band holds 4612 cells, 635 um2 of 5338 um2 (12%)``, ``south_band holds 4620 cells, 638 um2``.
  The middle channel then holds only the cluster and the glue between units: x 140 to 480 um at 42 to 65% cell
  density, almost nothing west of x 80 um: the miss handler, which has no region, went to the south band (median x
  239 um, y 9 um, against 87 and 152 um in run 29). The cluster moved to
  the die's centre, its median x from 230 to 316 um, its core (arbiters, compares and the cluster's glue) between
  x 244 and 402 um (5th to 95th percentile).
* With the same regions and a density of 0.40 the cluster spread over x 100 to 480 um at 25 to 37% and the grant
  loop failed at placement (``g_queue[0].u_queue/head_request[3]`` -69.2 ps, against +0.9 ps in run 29); that
  variant went no further.

Figures of the second version at density 0.60, against run 29 (the flow's reports, slow corner):

=====================================  ==================  ==================
figure                                 run 29              run 32 (regions)
=====================================  ==================  ==================
grant loop at placement (reg to reg)   +0.9 ps             +33.6 ps
setup WNS at placement                 -61.3 ps            -57.4 ps
setup WNS after the tree               -534.2 ps           -469.0 ps
hold WNS after the tree                -688.2 ps           -674.2 ps
hold buffers at the tree (limit hit)   6,735               6,765
setup WNS / TNS at global route        -869.3 / -305,068   -642.0 / -66,117
hold WNS at global route               -710.3 ps           -344.4 ps
global route overflow                  586                 3,897
overflow on M6 / M4 / M2               329 / 129 / 119     2,504 / 671 / 496
=====================================  ==================  ==================

The overflow gathers where the cluster now stands: the congestion report's entries sum to 1,158 units in the middle
channel between x 240 and 360 um and 2,019 over the partitions beside it (M6 between the partitions' straps, 3 tracks
to a cell), against 300 and 169 in run 29. The region does what the plan asks of the crossbar, but the cluster that
it lets move to the centre overflows more than it did spread out, so PLACE_REGIONS stays empty in the flow and the
mechanism stays for the next floorplan.

In both databases the worst setup path at global route is the grant loop into a queue's clock gate, and its launch
clock comes through the trunk segment ``clock_trunk_6``: its driver and three sinks stand in the middle channel
(316.8, 238.3 and 392.5 um, y 150 to 152 um), 155 um apart, but its guides climb on M7 over the partitions to the
north band at y 285 to 291 um, run along the band and come down again, 733 um of guides in run 32 (673 in run 29),
102 fF, 221 ps of wire and 668 ps of slew at ``clock_trunk_7_buffer/A``. The net has lost its double-width rule
(``ndr NULL``). The middle channel's horizontal tracks are taken by the cluster's nets before the trunk gets any, so
the trunk's own tracks must be held for it before global route (pre-routed segments or a routing blockage that only
the trunk may use); that is the next step for the top's clock, in both floorplans.
The global router of this OpenROAD has set_nets_to_route, which routes named nets alone; routing the trunk's nets
first and keeping their routes while the rest is routed is the first thing to try, not yet tried.

Repeaters on the scan enable and test mode trees
-----------------------------------------------

Run 29's sign-off read ``scan_en_tree_2_3_buffer/A 1.701 ns`` of slew (four second-level inputs of the scan enable
tree over 1.3 ns, and ``test_mode_tree_0_3_buffer/A`` 1.144 ns) against 320 ps: the trees end in a few buffers spread
over the die, driven over up to 600 um of wire, and the flow's repair leaves these nets alone since every stage holds
them constant. flow/cowes_gemv/repeaters.tcl, called from flow/cowes_gemv/place.tcl after each tree is built, gives
every sink more than 120 um (Manhattan) from its net's driver a chain of BUFx8 repeaters along an L-shaped path. On
run 29's placed database, legalized and estimated at SS in a scratch session: ``repeaters: 585 nets of scan_en_tree
get 46 repeaters``, ``9 nets of test_mode_tree get 40 repeaters``, and no pin of either tree over 320 ps (the first
version, which left the trees' leaf nets out, still had ``test_mode_tree_0_6_buffer/Y`` at 430 ps, since the test
mode's leaves reach clock gates across the die). In run 32 the flow gave 30 and 31. It failed once on a bad input: the
first version stopped with ``repeaters: net scan_en has no driving cell`` on a tree whose root is the port's own net,
which is now started from the port's pin. The slew of the routed trees is for the next top run to show.

CI
--

``.ci/run`` from a fresh clone with an empty HOME: at commit abd492e ``ci: 12 passed, 0 failed`` in 29.5 minutes
(02:20 to 02:50, beside the ECO's sign-off), and at commit fb08625 ``ci: 12 passed, 0 failed`` in 38 minutes
(03:09 to 03:47, beside run 28's sign-off and the second ECO on 12 threads). At commit cbede5a, with run 33's
partition delivered and the [frozen] section in signoff/lane_bank.toml, ``ci: 12 passed, 0 failed`` in 26 minutes
(06:05 to 06:31). CI's top synthesis now names the partition's clock tree views on its command line, since the
flow's own now come from the finished partition.

Not done
--------

The top was not routed in detail, finished or signed off again: its databases, figures and open items remain run
29's. Run 32's databases are not the flow's, since they started from run 29's floorplan with other thread counts; the
next top run starts from synthesis with the delivered partition's views.
