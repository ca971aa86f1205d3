Partition run 20: routed on M2 to M5 and signed off whole
=========================================================

Run 20 took the partition from synthesis to GDS with the changes of record 015 (``make lane_bank-final`` at commit
4b37c04, 8 threads, 2 h 46 min; detailed routing alone 2 h 5 min, against 1 h 52 min with M6 in run 13), wrote its
views one corner a session (``make lane_bank-views``), and ran ``signoff run signoff/lane_bank.toml -j 6 --record``
(33 min).

Flow figures: synthesis 32,997 cells (33,046 before -nofsm); the scan stitching script reported ``scan: 4 scan_out
port buffers added``; the clock tree's hold repair inserted 5,340 buffers; global route left no overflow, with M5 at
4.4% and M4 at 13.8% of their resources; detailed routing ended with 0 violations. The abstract's obstructions cover
M1 to M5 only (``views: obstructions kept on M1 M2 M3 M4 M5, 7 other layers left out of the LEF``), and the LEF of the
routed partition is identical to the one that the top's flow read from the clock tree database.

Sign-off ended ``SIGNOFF FAIL lane_bank (not signed off): 24 passed; failed: slack; open: rtl, electrical``:

* slack: setup +60.1 ps at SS (+45.9 in run 18); hold ``-0.004076 ns ... scan_in[3] to
  u_lane/u_stats/span[22]$_SDFFE_PP0P_/SI; 1 of 13415 endpoints miss`` at SS, and -2.2 ps at FF into
  ``u_bank/rd_data[41]`` SI, 7 endpoints. The project's flat timing (``make flat-timing FLAT_TIMING_LEVEL=lane_bank``)
  gave the same figures at both corners and in both modes, and clock insertion 280.8 ps with 37.8 ps of skew at SS.
* electrical: ``slew/func/SS: 68 pins over; worst u_lane/u_stats/_2711_/A 0.3893 ns (at most 0.32)``, the same at
  the other corners (0.406 ns at FF), on a net of 115 loads driven by a placement buffer, BUFx10; and ``port_buffers:
  1 ports meet logic with no buffer or pad between: scan_in[3]``. The scan output ports, open since run 18, pass.
* rtl: ``738 of 6791 registers' next states differ from the RTL``, against 1,481 in run 18. The state machine of
  u_lane.u_mac now keeps the RTL's two state bits, but those two are among the 738, with chiefly the 384 accumulator
  bits of u_lane.u_mac, the 32 bits of u_lane.u_stats.downproj_cycles and the adder stages. 106 RTL registers are
  ``only in the RTL``: duplicated pipeline bits such as u_lane.u_mac.add_index and add_valid, which synthesis merges
  with their equals, and the constant low bits of the last-row counts. That the 738 differ because they read those
  registers is the likely cause, not a proven one.
* Passing among the rest: routing (no signal wire above M5), drc, lvs, equiv, gatesim, macros, clocks (arrival 240.5 ps,
  skew 32.7 ps at SS), power 39.36 mW at TT (SRAMs 33.5 mW), IR drop 1.152%, mutants and coverage.

Next: the ECO stage on the finished partition (record 018) for the port buffer, the four slow nets and the hold misses;
keeping equal registers apart in synthesis for the rtl check.
