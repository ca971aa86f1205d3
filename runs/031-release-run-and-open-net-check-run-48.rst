The release run, the ECO stages' open-net check and the fairness ECO: run 48
===========================================================================

``make signoff`` from a clean checkout of commit 9b45be1 stopped in the fairness ECO's stage and signed off nothing,
neither the partition nor the top. This record gives the two faults behind that, what changed, and run 48, which
rebuilt both levels from an empty build folder on a new machine to test the changes.

Each figure below is the tool's own, read from its log or report. Slack is at SS unless a line says FF.

The release run stopped at its first failing stage
--------------------------------------------------

The target built the partition, the top, the patched synthesis and the fairness ECO in one make call before any
sign-off, so a failing ECO ended the run with no sign-off at all. Now (commit 20f09bd) each configuration is built and
signed off in turn: the partition, the top on it, and the ECO on the top. A failing build is listed as a miss with its
log's last lines, the levels built on it are skipped as misses, and the rest go on; then the project's own checks run,
each listed as pass or miss, those whose level was not built listed as misses without running. Every line goes to
build/signoff/summary.txt as well, and the target fails unless each level reads ``SIGNOFF PASS`` and each check
passes. With stand-in targets (a missing make target as the top's build, ``help`` as a check) the target listed:

::

   MISS  cowes_gemv: the build (no-such-target) failed, not signed off; its last lines:
         make[1]: *** No rule to make target 'no-such-target'.  Stop.
   MISS  cowes_gemv_eco: not built, since cowes_gemv was not built
   pass  help

and exited with 2.

The ECO stages' open-net test read the SPEF from before the edits
-----------------------------------------------------------------

The fairness stage stopped on run 47's top because its last test named 1,032 drivers "not fully extracted" (record
030). The test called extract_parasitics and then read the timer's annotation in the same session. On the flow's
example block gcd, routed here for the purpose, a fresh session found 444 unannotated drivers before
extract_parasitics and the same 444 after it; with the block's SPEF read first it found 13 (outputs with no load),
and after the wires of three nets were taken off and extract_parasitics was run, still the same 13. So
extract_parasitics does not annotate the timer, and the test read the SPEF from before the edits: a new cell's
driver, such as the first of the 1,032 (``u_pointer/eco__41_/Y``), reads as open, and a net opened by the router reads
as whole. The top's own ECO stage (flow/cowes_gemv/eco.tcl) had the same test.

Both stages now look for open nets after the flow's final report, which extracts the ECO's database in a session of
its own and writes 6_final.spef: scripts/open_nets.tcl reads 6_final.odb with that SPEF and stops on any driver with
loads that is not fully annotated, before the GDS is streamed (commit 39de1df). ``make open-nets-selftest`` builds
gcd through the flow and sees the check pass on it (``open nets: none``), fail on a copy with three nets' wires taken
off (``open nets: 3 drivers with loads are not fully extracted``; tests/cases/open_nets_break.tcl writes the copy and
extracts it) and fail on a missing SPEF, in 2 min 23 s. CI runs it.

How many router passes the fairness ECO takes
---------------------------------------------

OpenROAD's published router source (FlexDR's main loop, read, not traced in the installed build) turns its rip-up mode to INCR for passes 0 to 2 when some nets already have
wires, and in that mode a pass rips up and routes only nets that had no wires when the router started: here the
ECO's 460 changed nets. From pass 3 on it reworks every region with a violation, which on this top is the whole
middle channel. So COWES_GEMV_FAIRNESS_ROUTE_PASSES, the last pass counted from 0, now defaults to 2, the three
passes of the first kind; run 47's attempt had one.

Run 48: both levels from an empty build folder
----------------------------------------------

A new machine, an empty build folder, commit 39de1df.

- The partition through its layout repair stage and views on 10 threads, 20:13 to 22:10. Its whole sign-off: ``SIGNOFF
  PASS lane_bank: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults``. Setup +46.216 ps, hold
  +7.057 ps at FF, 39.555 mW, cell area 5,491.53 um2 and 165,089 um of wire, each equal to run 46's in
  runs/signoff.csv; the item ``record``, which compares them, passed (18 of 18).
- CI from a fresh clone with an empty HOME at commit 39de1df, on 3 threads beside the top's run: ``ci: 13 passed, 0
  failed`` (23:09 to about 23:40).
- The top on 12 threads, 22:12 to 01:10, on that partition: 58,905 violations after the detailed route's first
  pass and 16,494 after its second, setup -251.30 ps and TNS -7,689.35 ps in the finish report, the same figures as
  run 47 (the layouts were not compared otherwise). Its whole sign-off was not run again in this session; run 47's at
  commit 3f1f6e2 (record 030) is the top's latest.
- ``make cowes_gemv-fairness`` on run 48's top, with the three incremental passes and the new open-net check, 13
  threads, 01:10 to 02:43, finished with a layout and GDS (below).
- ``make targets-cowes_gemv`` on run 48's top failed on the routing cuts alone: SLVT share 21.5%, channels 11.772 and
  11.880 um, bands, outline 619.974 x 300.780 um (2.06:1), pin groups and layers pass; the middle channel at the
  cluster's west and east edges carries 404 and 517 nets, 142% and 182% of its 306 usable tracks against 80%, and the
  bands' centres 75% and 78%.
- ``make flat-timing`` on run 48's top with its eight partitions (commit b452102, 2 threads, beside the ECO), against
  run 46's: functional mode at SS setup -384.6 ps (TNS -18,013.3 ps; run 46 -287.4 ps), hold -8.2 ps (-4.7); at FF
  setup +38.0 ps, hold -51.1 ps (TNS -12,815.4 ps; run 46 -50.3 ps); shift mode setup met at both corners, hold
  -8.2 ps at SS and -51.1 ps at FF. Flat clock insertion 724.6 ps and skew 139.4 ps at SS, 494.8 ps and 114.9 ps at
  FF, against 595 ps and 100 ps.
- ``make scan-shift`` on run 48's finished databases: ``scan_shift: PASS, lane_bank in 69 s`` (4 chains) and
  ``scan_shift: PASS, cowes_gemv in 599 s`` (5 chains, the longest 15,419 flops).

The fairness ECO on run 48's top
--------------------------------

The edit gave ``fairness: 256 logic cells removed, 264 added, 8 idle buffers removed, 136 nets emptied, 460 nets
changed``, as on run 47. The router's three passes left 25,610, 17,136 and 16,759 violations (the top's own route
left 16,494), the flow's final report took 14 min 21 s, and the open-net check read ``open nets: none``. Its log also
holds 479 warnings ``STA-0101 object 'NULL' not found``: on gcd the same warning comes from the clock tree's dummy
loads (``clkload0/Y`` and the like), outputs with no net, which the check leaves out by design.

runs/cowes_gemv_fairness_run48.png is M1 to M7 of the ECO's GDS with the partitions merged (scripts/gds_picture.py,
800 pixels); at that scale it does not differ from run 47's picture of the top.

The finish report against the top's (run 48):

.. list-table::
   :header-rows: 1

   * - figure
     - top
     - fairness ECO
   * - setup at SS (TNS)
     - -251.3 ps (-7,689 ps)
     - -1,735.1 ps (-193,190 ps)
   * - setup endpoints failing
     - 130
     - 430
   * - hold (TNS)
     - -44.5 ps (-8,703 ps)
     - -45.9 ps (-8,937 ps)
   * - pins over the slew limit, over the capacitance limit
     - 959, 1
     - 1,151, 19
   * - design area
     - 136,443 um2
     - 136,444 um2

The worst path runs from bank 0's pointer flop ``first[6]`` through the arbiter's grant logic to
``u_arb_cluster/merged[7]``, driven by an AND3x1 at (313.5, 153.9) um in the middle channel with 146 fF of load and a
slew of 1.41 ns, and reaches ``g_bank[0].u_arbiter/cmd_lanes[7]`` at D after 1.66 ns of wire. That net is what the
edit takes as the served bit (the root net of cmd_lanes' D). A query of the ECO's database found its six pins: the
driver, three patched pointer cells within 2.5 um of it, the cmd_lanes flop 46 um west and an OR5. Having gained
pins, the net lost its wire and was routed again in the channel: its extracted capacitance is 143.3 fF in the ECO's
SPEF against 16.3 fF in the top's. So the new cells stand where they should, and it is the new wire through the
congested channel that misses. The next step is a repair of the changed nets' drive before the route (a buffer on
each served bit next to its driver, or repair_design on the changed nets), judged at the ECO's global route; it was
not started in this session.

Part of sign-off on the ECO's layout, ``signoff run signoff/cowes_gemv_eco.toml --only
lock,design,equiv,frozen,routing,lvs,parasitics,corners,slack -j 8`` (commit a34ea2a, from 02:43):

- lock, design, equiv (6 of 6, 79 s, against the patched synthesis), frozen (7 of 7, 420 s, the pointers' cells
  excepted), parasitics (3 of 3) and corners (11 of 11) pass.
- lvs fails on 484 shorts, the top's own count and its VDD to VSS short among them; no open.
- slack fails: setup -1.7351 ns at SS (430 of 22,669 endpoints), -1.2481 ns at TT and -1.0526 ns at FF, each
  ending at ``g_bank[0].u_arbiter/cmd_lanes[7]`` at D; hold -23.5 ps at SS, -33.3 ps at TT and -52.5 ps at FF (514
  endpoints), the top's hold paths.
- routing fails, 4 of 45 items (3,358 s), with 19,473 rule markers, among them Cut_Short on V2 to V4 in the middle
  channel (y 145 to 151 um). The run ended ``SIGNOFF FAIL cowes_gemv_eco (not signed off): 6 passed; failed:
  routing, lvs, slack``, the rest not run.

Not run
-------

- ``make signoff`` as a whole: its parts were run one by one as listed above, and the top's and the ECO's whole
  sign-offs were not run on run 48; of the ECO's, only the items listed above.
