Partition ECO on the finished database (run 25)
===============================================

The ECO stage (``make lane_bank-eco``, flow/lane_bank/eco.tcl, 6 threads) was rewritten after run 17 so that untouched
cells stay put: it reads the finished database of run 20 with its SPEF for both corners, removes the fillers, adds the
edits, locks every cell whose master and place are unchanged around detailed placement, takes the wires off only the
nets of new, resized or moved cells, and routes incrementally.

The edits came out as planned: ``eco: buffer eco_port_scan_in_3_ at scan_in[3]``; ``[INFO RSZ-0034] Found 4 slew
violations``, ``[INFO RSZ-0038] Inserted 4 buffers in 4 nets``; hold repair found 122 endpoints (WNS -2.243 ps) and
passed its 10 ps margin with about 120 buffers; in all ``1 port buffers, 129 new, resized or moved cells, 254 nets
routed again``.

The incremental detailed route did not converge. Its passes still visit every routing region of the block, about 35
minutes each on 6 threads beside the top's detailed route, and the violation count did not fall fast enough:

.. list-table::
   :header-rows: 1

   * - pass
     - violations at its end
   * - 0
     - 805 (none in its first 20% of regions)
   * - 1
     - 612
   * - 2
     - 613 at 40%, stopped

The run was stopped at 08:30 so as to leave the machine to the top. Its violations were not read by type, so the cause
is not known; the counts grew in steps as the passes reached certain bands of regions, which suggests a few places
rather than the 254 nets as such. The partition that the top and sign-off use is therefore still run 20's, and the
port buffer, slew and hold items stay open (lane_bank:electrical, lane_bank:slack).
