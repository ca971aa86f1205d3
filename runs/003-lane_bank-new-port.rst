lane_bank with the statistics counters
======================================

Adding the statistics counters gave the partition a new output, ``delta_stats``. The early sign-off run on the next placement failed its constrained check, because the SDC listed the link outputs by name and the new port had no output delay. The SDC now takes the ``act_`` and ``delta_`` outputs by direction, and the same database passed.

The flow SDC leaves ``scan_en`` free so that shift paths get hold repair, so the flow's own report sees ``scan_en`` to the scan flops' SE pins as its worst path. The functional mode holds ``scan_en`` at 0 and is timed separately.

::

   detailed place report_worst_slack
   worst slack max 81.10
   detailed place report_tns
   tns max 0.00

================================  =========  =========
figure                            run 3      run 4
================================  =========  =========
flops                             6,472      6,472
clock gates                       73         73
utilization                       50.3%      50.3%
setup WNS, flow SDC               +49.4 ps   +81.1 ps
setup WNS, functional mode        +68.3 ps   +110.2 ps
hold WNS before the clock tree    -7.4 ps    -7.6 ps
early sign-off                    FAIL       PARTIAL, 5 of 5 pass
================================  =========  =========

The worst functional path of run 4 runs from the MAC's product index to the first stage of column 3's adder. Synthesis mapped 8,212 of 33,421 instances to SLVT (24.6%), which passes the 28% limit but goes against the plan of LVT first and SLVT only in repair, so the next synthesis keeps SLVT out. Hold before the clock tree is not meaningful and was not repaired.

Not run: clock tree, routing, parasitic extraction, the whole sign-off.
