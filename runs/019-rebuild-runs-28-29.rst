Both levels rebuilt from the repository: partition run 28 and top run 29
=========================================================================

The build folder of runs 20 to 27 was lost with its machine, so both levels were built again from committed files
alone, with the fixes that run 20's sign-off called for (commits 6d3dc6e to bea38a3). Each line below is the tool's own
or a count read from its report.

Changes against run 20
----------------------

* Synthesis keeps every RTL register (flow/common/synth.tcl puts ``keep`` on the flops after ``proc``), so that
  duplicated pipeline bits and constant registers are no longer merged or dropped: 6,566 flops and 33,206 cells in the
  partition, against 6,470 and 32,997 (a synthesis of the same RTL with and without the attribute).
* The stitching script gives each scan input a port buffer, as it did each scan output: ``scan: 8 scan_in and
  scan_out port buffers added`` (run 20 left ``scan_in[3]`` with none).
* repair_design aims 20% under the slew and capacitance limits at both levels (SLEW_MARGIN, CAP_MARGIN), for the
  115-load net that read 389 ps at SS once routed in run 20.
* The partition's hold margin is 15 ps (10 in run 20). A first try at 20 ps stopped the clock tree step on the stock
  buffer cap, ``[INFO RSZ-0032] Inserted 6961 hold buffers`` then ``[ERROR RSZ-0060] Max buffer count reached``,
  with every endpoint at +0.449 ps or better; the cap is now 30%.

Run 28, partition (commit bea38a3, 8 threads to the tree, 7 for routing)
------------------------------------------------------------------------

* Clock tree: ``Found 4923 endpoints with hold violations``, ``Inserted 7033 hold buffers`` (5,340 in run 20), hold
  at the 15 ps margin, no setup violation.
* Global route: no overflow (``Total 1427386 293664 20.57% 0 / 0 / 0``), setup +5.7 ps after 30 endpoints' repair,
  297 more hold buffers, 39,511 cells.
* Detailed route (7 threads, 2 h 24 min): 11,621 violations after the first pass, then 1,570, 874, 45 and 0.
* Finish (the flow's own report at SS): setup +24.8 ps, no hold, slew, capacitance or fanout violation, design area
  8,484 um2 at 55% utilization.
* The project's checks on the finished partition: ``make targets-lane_bank`` PASS (utilization 55.4% against the plan's
  53% and the bar of 48% to 58%, pins on their edges, signal wires on M1 to M5), SLVT 0.5%; ``make
  scan-shift-lane_bank`` PASS, four chains of 1,641 or 1,642 flops.
* Flat timing of the partition alone (``make flat-timing FLAT_TIMING_LEVEL=lane_bank``): setup +35.7 ps and hold
  +22.3 ps at SS, hold +9.9 ps at FF, clock insertion 281.6 ps with 40.7 ps of skew at SS over 6,566 flops; PASS in
  both modes at both corners.

Sign-off of run 28 (``signoff run signoff/lane_bank.toml -j 6 --record``, 48 min)
--------------------------------------------------------------------------------

``SIGNOFF FAIL lane_bank (not signed off): 24 passed; failed: slack; open: rtl, electrical``. The slack check fails
only on its pending row (``nothing fails under the pending row lane_bank:slack: remove the row``), which is removed:

================================  =====================================  =====================================
figure                            run 20                                 run 28
================================  =====================================  =====================================
setup at SS                       +60.1 ps                               +35.7 ps
hold at SS / FF                   -4.1 ps / -2.2 ps                      +19.6 ps / +9.9 ps
pins over the slew limit          68 (389 ps at SS, 406 ps at FF)        17 at FF only (330.3 ps)
port buffers                      scan_in[3] without one                 every port buffered
rtl check                         738 of 6,791 registers differ          78 of 6,823
IR drop (VSS)                     1.152%                                 1.152%
power on the workload at TT       39.36 mW                               39.56 mW
================================  =====================================  =====================================

* electrical: ``slew/func/FF: 17 pins over; worst u_bank/stage4_row[29]$_DFF_P_/SE 0.3303 ns (at most 0.32)``, the
  same in shift. The 17 pins are on one branch of the scan enable, 103 SE pins behind the placement buffer place3167
  (BUFx24, SLVT), which reads 309.2 ps at SS and 313.3 ps at TT.
* rtl: ``78 of 6823 registers' next states differ from the RTL``, and ``10 registers of the RTL have no partner:
  u_lane.active_down_last[1], u_lane.active_down_last[0], u_lane.active_up_last[1], u_lane.active_up_last[0],
  u_lane.u_mac.product_valid[2] and 5 more``, through which sign-off finds every difference comes. These are constant
  bits and equal bits that synthesis still removes or merges. A Yosys run of the same steps on the partition shows one
  cause: ``wreduce`` narrows u_lane.u_mac.feed_valid from 4 bits to 1, since with four columns every bit has the same
  D, and it does so with the keep attribute set again just before it (``cell $sdff ... parameter \WIDTH 1``). Setting
  keep on the single-bit flops after techmap changed nothing (the same netlist, 6,566 flops). Where the constant low
  bits of active_down_last go was not traced. The next synthesis runs wreduce on every cell but the flops.
* mutants passed with three survivors named in its notes (29, 95 and 97). The core_reset run now resets the core
  while the lanes hold delta beats behind a stalled delta stream; on a copy of the RTL with survivor 29's fault (the
  delta link registers of lane_mac.sv:385 not cleared by reset) it ends ``BENCH FAIL 5 errors``, first ``lane 1 sent
  a delta beat with none expected``, and the twelve runs pass on the design in 15.4 s. Survivors 95 (wake_seen held
  at 0) and 97 (the sweep leaves the pseudo-LRU bits) gave output identical to the design's in all twelve runs and
  are most likely equivalent (signoff/pending); the partition's sign-off mutants have not run again on the new bench.
* Clock arrival at the port registers 241.7 ps mean at SS with 11.5 ps of port skew; drc, lvs, equiv, gatesim,
  routing, macros, grid, corners, crossings and coverage pass.

Run 29, top (commit bea38a3, 8 threads, views from run 28's clock tree database)
-------------------------------------------------------------------------------

* Synthesis 47,318 cells (47,321 in run 22). Chains ``2242 top flops`` or 2,243 each for the four core chains and
  1,099 for the noc chain; ``fanout_tree: scan_en drives 10077 pins through 584 buffers in 3 levels``.
* Clock tree: the partitions' views give ``cts: partition latency 144.8 to 182.5 ps`` and a register target of 558.9
  ps. After the tree the clock reaches the registers at ``468.65`` to ``647.22`` ps at SS, 178.6 ps of skew (131.9 ps in
  run 22). The spread is in the gated branches, which the tree builder does not balance: behind clock_gate_tap_4_1
  alone ``1975 registers, 548.9 to 646.4 ps``. Setup repair stopped at ``-106.232`` ps on ``u_part0/scan_in[1]``. Hold
  repair found ``9297 endpoints with hold violations`` and stopped on its 10% cap at ``-76.892`` ps (TNS -884 ps) with
  6,735 buffers (-15.4 ps with 6,698 in run 22). SLVT 22.3%.
* Global route: 586 units of overflow (M6 329, M4 129, M2 119; 1,051 in run 26) and ``wns max -869.34``, ``tns max
  -305068.00`` on global-route parasitics. The worst path's launch clock crosses three trunk segments that take 273.6,
  294.3 and 89.1 ps of wire (slews of 822 and 883 ps). clock_trunk_6 joins four buffers between x 238 and 392 um on the
  middle channel's centre line, 154 um apart, and has 673 um of guides (337 um of them on M7, the vertical layer): it
  detours over the partitions around the channel's congestion. Those trunk nets lost their double-width rule before
  global routing (the window of record 016), which did not cause the detour but leaves nothing to hold them in the
  channel.
* Cut check on this global route (scripts/target_cuts.tcl): ``middle channel, cluster west edge: ... global route 432
  nets on 467 tracks ... of 306 usable, 153%`` and ``east edge ... 456 nets on 500 tracks ... 163%`` (FAIL; the
  limit is 80%); the band centres pass at 64% and 62%.
* Experiment, not adopted: the same global route with clock nets held to M6 and M7 (``set_routing_layers -clock
  M6-M7`` after the pre-route hook, FLOW_VARIANT clk, 3 threads). Overflow rose to 1,569 (M6 1,057, M7 246), setup to
  -789.9 ps, and the same trunk segments still took 220.1 and 230.7 ps: the layers are not the cause, the channel's
  horizontal capacity at the trunk's line is.
* Detailed route: ``DETAILED_ROUTE_END_ITERATION = 1`` ends after pass 1, not pass 0, so the route has two passes. The
  first left 33,918 violations, the second ``Number of violations = 9567`` (3 h 8 min for both on 8 threads):
  4,579 end-of-line keep-outs, 1,649 shorts (852 on M2, 429 on M4, 276 on M3), 1,261 metal spacing, 1,065 end-of-line,
  373 cut spacing and 550 rechecks, almost all on M2 to M4.

The next floorplan step follows from the guides. The trunk has to own its tracks in the middle channel, either by a
pre-route of the trunk nets before the rest or by a routing blockage for signals on its line, and the arbitration
cluster's horizontal wiring has to spread along the channel, or move into the partitions' inner-edge rows by an RTL change, as
record 016 found.
* Finish (``make cowes_gemv-final``, 23 min): streamed to GDS with the eight partitions merged from run 28's GDS. The
  flow's own report on the extracted top at SS: ``wns max -948.54``, ``tns max -296250.66``, 1,490 setup, 3,166 hold,
  876 slew and 2 capacitance violations; design area 136,079 um2.
* ``make targets-cowes_gemv`` on the finished top: channels (11.77 and 11.88 um), bands, die (619.974 x 300.780 um,
  2.06:1), pin sides and layers pass, SLVT 22.3%; the routing cuts fail as above.

.. image:: cowes_gemv_final.png

The finished top of run 29, M2 to M7 of its GDS: the M7 wiring (olive) covers the partitions around the middle of the
die, over the window where the global route overflowed and the trunk segments detoured.

The routed top's own checks and sign-off (run 29)
-------------------------------------------------

* ``make flat-timing`` on both levels' final netlists and SPEFs (378,054 cells, 61,512 core_clk flops of which 52,528
  in the partitions): setup -948.5 ps and hold -712.3 ps at SS in the functional mode, setup -367.5 ps and hold -668.9
  ps at FF, shift setup -532.2 ps at SS; clock insertion ``1379.5 ps at u_miss_collector/slot_valid[6]`` with 842.2 ps
  of skew at SS. The flow's final report gives the same setup figure at SS (-948.54 ps) and a setup skew of 1,024 ps
  from a queue head launched at 1,358 ps. Every figure fails its target; the clock figures come from the detoured trunk
  segments of the global route, which the detailed route kept.
* ``signoff run signoff/cowes_gemv.toml -j 9 --record`` (whole) had passed lock, design, bench, coverage, size,
  structure, rtl (which the top fails no more now that synthesis keeps its registers), placement, mutants and grid
  when this record was written. equiv and gatesim failed only on their pending rows, which are removed. crossings
  failed on ``u_ar_fifo.wr_binary[2], u_ar_fifo.rd_binary[2], u_r_fifo.wr_binary[2], u_r_fifo.rd_binary[2]: matches
  no crossing``: the synchronizer entry listed the binary counts' top bits, which synthesis used to merge with the
  equal Gray bits and now keeps apart. With them taken out of the entry, ``signoff run --only crossings`` passes.
  The top's mutants name one survivor, the R FIFO's rd_peer_seen (already listed).
* ``make scan-shift-cowes_gemv`` on the routed top with its partitions: ``scan_shift: PASS, 5 chains`` (four core
  chains of 15,370 or 15,379 flops through the partitions, the noc chain of 1,099), 19 min.
* Later in the same whole run: slack open, ``setup/func/SS: -0.94854 ns ... u_arb_cluster/g_compare[6].g_other[4]
  .g_pair.u_match/equal$_DFFE_PP_/QN to u_arb_cluster/g_queue[6].u_queue/_2312_/ENA; 1470 of 22417 endpoints miss``
  and ``hold/func/SS: -0.7123 ns``, 2,557 endpoints, as flat timing found. electrical open, ``slew/func/SS: 872 pins
  over; worst scan_en_tree_2_3_buffer/A 1.701 ns``: the scan enable tree, which every stage holds constant and no
  repair touches, has second-level nets that detour like the trunk. lvs open, ``370 shorts: VDD to VSS to
  alloc_bank[1] to alloc_bank[2]``, the rest mostly in the return crossbar halves, most likely the detailed route's
  unresolved shorts. parasitics, corners and grid pass; macros fails only on its pending row, which is removed.
* Not finished: the whole run's drc had checked 97 of the top GDS's 385 windows in 27 minutes (two at a time) when
  the session ended, and power, ir, clocks, sdc, constrained, exceptions and routing had not reported. Those items have
  no result from run 29 yet.
