Functional revision and rebuild of both levels: run 46
=======================================================

Six functional defects were found at the top's ports in simulation of the RTL of commit 272ae9b. Each was mended at
its cause, and each has a bench run that fails on the old RTL and passes now (commits 1fdd9a9 and f84feb3). Both
levels were then rebuilt from an empty build folder with the same flow as run 44 (run 46), and both had the whole
sign-off.

The defects and their mends
---------------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - bench run, old RTL
     - bench run, new RTL
   * - a core reset pulse with no rising clock edge re-offered a cleared delta beat, and the activation port was ready
       while its logic was in reset
     - ``m_axis_delta_tvalid`` and ``s_axis_act_tready`` were gated by the pin only, and the registers behind them
       reset synchronously
     - both also gated by the synchronized core reset
     - reset_short: tvalid rose again, tready rose 1 cycle after the release
     - pass, tready at 39 cycles after each of three pulses
   * - a statistics packet taken before the previous one's grant was lost
     - one request flag in lane_stats
     - a count of waiting packets, bounded at four; the ingress keeps its own count per lane and holds a fifth packet
     - stats_burst: one beat for two packets, watchdog
     - pass, 7 of 11 packets taken while the port stalls, then every beat
   * - start groups hung on legal lane-by-lane streams
     - one started-alone flag per lane, cleared at the lane's next configuration, members matched by group number only
     - a signed lead per lane pair pairs the n-th tokens that name each other
     - start_lane_by_lane and start_cross_group: watchdog
     - pass, paired first beats 4 to 9 cycles apart
   * - the down-projection figure was wrong at an input length of 1,024
     - a 12-bit count of returned rows wrapped
     - 13 bits
     - downproj_long: 4,800 cycles
     - pass, 4,096 cycles
   * - two noc resets a few cycles apart issued one read twice, and the extra beats filled another block
     - a FIFO half left its hold on a hold of the other half seen before its own reset
     - a request and acknowledge after every hold, through the reset synchronizers
     - noc_reset_twice: a read issued again while outstanding, wrong deltas
     - pass, 537 tokens, 8,832 reads
   * - a miss or hit returned in the cycle of a statistics grant was dropped
     - the counters cleared at the grant without the return of that cycle
     - the count restarts from that return
     - stats_grant: 461 of 480 misses (with only this mend undone)
     - pass, 480 of 480

The start lead counts the registered start, a cycle late, which keeps the start decision off the lead's update path.
The bench's own NoC model counts reads as owed only from the rise of ``core_rst_n``, so noc_reset_twice gives its short
core pulses only with a single read outstanding (tb/pending). No run checks a hit returned in the cycle of a grant on
its own (tb/pending).

Each run above also fails on the RTL before its mend when run alone (``+test=<name>``, commit 1fdd9a9's bench on the
RTL of commit 272ae9b; stats_grant with only its own mend undone, since the merged statistics requests of the old RTL
stop it earlier). The design check of sign-off allows at most twelve bench runs, so the seven new parts run at the
end of cold, backpressure, core_reset, noc_reset, serial and window, and each stays callable alone.

Function checks at commit 9c40b0a: ``make bench`` 12 of 12 runs pass; ``signoff run --only
lock,design,bench,coverage,mutants``: bench 16 of 16, coverage 3 of 3 and mutants 2 of 2 items pass (48 mutants
caught, 2 hung, 1 set aside by rule); ``make fourstate`` passes; CI from a fresh clone with an empty HOME: 12 passed,
0 failed in 1,297 s (3 flow threads, beside the top's detailed route).

``make signoff`` (mk/signoff.mk) now exists: it builds both levels, then runs sign-off on each and the project's own
checks, and fails unless both levels read SIGNOFF PASS and every check passes. It has not been run as a whole: its
parts ran one by one for run 46, as listed here.

Run 46: both levels rebuilt
---------------------------

The build folder was empty on this machine. The partition ran from synthesis through its layout repair stage and
views with 10 threads (20:20 to 22:28), the top from synthesis to GDS with 12 (22:28 to 00:55), with the same flow
and settings as run 44.

.. list-table::
   :header-rows: 1

   * - figure
     - run 44
     - run 46
   * - lane_bank setup at SS, sign-off
     - +42.4 ps
     - +46.2 ps
   * - lane_bank hold, sign-off
     - +10.1 ps
     - +7.1 ps
   * - lane_bank power on the workload
     - 39.56 mW
     - 39.56 mW
   * - lane_bank cells at synthesis
     - 33,200
     - 33,122
   * - top global route overflow (first route)
     - 1,358
     - 3,648
   * - top setup / hold after the global route hook's repairs
     - -47.1 / -37.1 ps
     - -120.5 / +3.3 ps
   * - top violations after two detailed-route passes
     - 19,330
     - 15,099
   * - top setup at SS, finish report (TNS)
     - -224.6 ps (-8,673 ps)
     - -224.6 ps (-9,978 ps)
   * - top slew pins, finish report
     - 741
     - 944
   * - top design area, finish
     - 136,220 um2
     - 136,441 um2

The partition's whole sign-off at commit 1fdd9a9 (-j 3, 40 minutes): ``SIGNOFF PASS lane_bank: 28 passed; not
applicable: antenna, rebuilt, levels, goals, faults, record``; IR drop 1.13% on VDD and 1.15% on VSS; in its rtl check
78 of 20,559 compare points rest on random cycles.

The top's worst setup path at its global route before the hook's repairs is the arbitration cluster's queue read
pointer into a pair compare (-350.7 ps), as in runs 41 to 45, not the new start-group logic.

The top's whole sign-off at commit 9c40b0a (-j 11, 89 minutes) ended ``SIGNOFF OPEN cowes_gemv (not signed off): 22
passed; open: routing, ir, drc, lvs, slack, clocks, electrical``. Parasitics, levels, power and every function check
pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run 44 (delivered before, sign-off's checks of records 027 and 028)
     - run 46 (whole sign-off)
   * - setup at SS
     - -224.6 ps (179 endpoints)
     - -224.6 ps (163 endpoints, TNS -9.94 ns), -10.0 ps at TT
   * - hold at SS / TT / FF
     - -18.6 / -52.4 / -74.3 ps (516 endpoints)
     - -23.8 / -34.6 / -50.3 ps (531 endpoints at FF)
   * - slew pins at SS / TT / FF
     - 741 / 326 / 301
     - 944 / 464 / 427
   * - clock-pin slew at TT
     - 374.8 ps on 33 pins
     - 71.3 ps on 32 pins
   * - routing check
     - 4 of 44 items, 5,499 shorts, no open
     - 4 of 44 items, 3,862 shorts, no open
   * - LVS shorts
     - 448 (one VDD to VSS)
     - 503 (one VDD to VSS, at act_data[26] and act_data[37])
   * - drc judged items passing
     - not run (run 41: 3 of 24)
     - 3 of 26 (M4.AUX.3 783, M4.S.1 662)
   * - IR drop VDD / VSS
     - 6.16% / 3.03%
     - 5.96% / 3.03%
   * - power on the workload
     - 328.96 mW
     - 329.08 mW
   * - flat clock insertion and skew at SS
     - 858.6 / 325.6 ps
     - 729.6 / 143.1 ps
   * - flat setup at SS / hold at FF
     - -340.8 / -74.3 ps
     - -287.4 / -50.3 ps
   * - routing cuts at the cluster's west and east edges
     - 168% / 170%
     - 142% / 180%
   * - SLVT share, routed
     - 22.5%
     - 21.5%

The violations, shorts and DRC markers sit between y 145 and 155 um in the middle channel, as in runs 41 to 45. The
clock figures improved and the route left fewer violations, but the east cut of the channel rose to 180%, and the
first global route's overflow rose from 1,358 to 3,648: placement moved the cluster's east edge from x 311.3 to
350.3 um. Nothing in the flow changed, so the difference comes from the revised netlist's placement (the top's
synthesis gave 49,325 cells against about 47,300), and was not traced further in this session.

Not run on run 46: the top's layout repair stage (make cowes_gemv-eco), ``make scan-shift`` and ``make signoff`` as a
whole. The next step stands as in record 028: the arbitration cluster's shape in the floorplan, since every run from
41 to 46 fails in the same 12 um strip.
