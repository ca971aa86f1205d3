lane_bank clock tree and global route
=====================================

Synthesis now keeps SLVT out (``SYNTH_DONT_USE = *_ASAP7_75t_SL``), as the plan asks, and lets repair use it. The partition went from 8,212 SLVT cells to none at synthesis, with 33,046 cells (LVT 15,319, RVT 17,727), and placed setup slack fell from +110.2 ps to +23.4 ps at SS.

The first clock tree left the SRAMs on their nearest leaf. Their 25 fF clock pins slowed the leaf, SRAM clocks arrived at 315 to 373 ps against 261 to 309 ps for the flops, and hold repair stopped after 6,959 buffers (RSZ-0060). Hanging the SRAMs on the leaf's parent net was worse (546 ps). The committed tree takes the SRAM clock pins off the net before clock tree synthesis, builds the register tree from a BUFx12 list with clusters of 20 flops within 30 um, and then gives each SRAM its own BUFx12 beside the leaf buffer of its nearest ungated register, driven from that leaf's input.

==============================  ==================  =============================
figure                          clock tree          global route
==============================  ==================  =============================
insertion at SS                 253 to 296 ps       
skew at SS                      43 ps               
insertion at FF                 146 to 180 ps       
setup WNS at SS                 +1.3 ps             +13.6 ps
setup TNS at SS                 0                   0
hold WNS at FF                  +9.6 ps (10 margin)  0 violations
hold buffers                    5,275               5,607
utilization                     54.2%               54%
SLVT                            215 cells (0.58%)   
overflow                                            0 (M2 30%, M3 26%, M4 14%)
antenna                                             0 nets, 0 pins
==============================  ==================  =============================

The partition misses its own share of the clock budget (190 ps of insertion and 25 ps of skew in the plan), partly because the SDC's BUFx4 on ``core_clk`` adds about 28 ps to every arrival. Most hold buffers sit on scan-in paths between gated and ungated registers and on the SRAM inputs, which need about 50 ps of hold.

Detailed routing did not converge. Its first pass took 33 minutes and left 11,344 violations, mostly M2 end-of-line keep-out, and the run was stopped. A second try with plain fillers instead of decaps matched it point for point (2,058 against 2,059 violations at 30%), so the decaps are not the cause. The cause is not known yet; the next run must write the first pass's violation report, and we suspect the pin edges of the 8 um gaps between the SRAM pairs.

Not reached: routed database, GDS, the whole sign-off.
