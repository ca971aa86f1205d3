Integration notes
=================

cowes-gemv is delivered as one hard block, ``cowes_gemv``, in ASAP7 with routing on M1 to M7. Its size is given in cowes-gemv specification, section Floorplan. It holds eight hardened ``lane_bank`` partitions and the top's own logic in the channels and bands between them. The block has two asynchronous clocks, two active-low resets, two AXI4-Stream ports, one AXI4 read master and five scan chains. Ports and protocols are described in Interface of cowes-gemv.

Clocks
------

============  =======  ================================  ====================================================
clock         period   pin                               use
============  =======  ================================  ====================================================
``core_clk``  1176 ps  south edge, 8 um from the west    lanes, banks, streams, miss handler
``noc_clk``   1250 ps  middle of the west edge           AXI4 read master and the AXI halves of two FIFOs
============  =======  ================================  ====================================================

The two clocks are asynchronous. Either clock may run slower than its rated frequency. The crossings assume no ratio between the two clocks. Every path between them ends on a synchronizer's first stage, or on FIFO words that are read only after their pointer has passed a synchronizer, and these paths are bounded to one core period without clock latency and without a hold check. ``core_clk`` is balanced inside the block from its pin to every flop, with the insertion delay and skew budgets given in cowes-gemv specification, section Clock tree. ``noc_clk`` stays inside the west band.

Resets
------

``core_rst_n`` and ``noc_rst_n`` are active low and asynchronous. Each is synchronized inside the block into both clock domains, so the chip needs no synchronizer of its own. In the functional mode a reset pulse of any width is taken, because the synchronizers assert asynchronously. The clock of a domain must run while its reset is released, because all other flops reset synchronously.

The resets may be applied alone and in any order. At power-up we assert both, so that no read is owed. A core reset alone lets the AXI side finish the reads it has already issued, so the NoC must keep serving them. After a noc reset the NoC must not return beats for reads issued before it. The activation stream is ready again a fixed number of cycles after ``core_rst_n`` is released, given in Interface of cowes-gemv, section Latency and throughput.

Port timing
-----------

Every port is registered next to its pin. The outside delay is counted from the mean clock arrival at the block's port registers, so the chip's launching and capturing flops are timed against that arrival.

==================================  ========  =============  =========  ====================
ports                               clock     outside delay  min delay  drive and load
==================================  ========  =============  =========  ====================
``s_axis_act_*``                    core_clk  470 ps         0 ps       BUFx4 in, 4 fF out
``m_axis_delta_*``                  core_clk  470 ps         0 ps       BUFx4 in, 4 fF out
``m_axi_*``                         noc_clk   625 ps         0 ps       BUFx4 in, 12 fF out
``scan_en``, ``scan_in[3:0]``       core_clk  half a period  20 ps      BUFx4 in
``scan_out[3:0]``                   core_clk  half a period  0 ps       4 fF out
``scan_in[4]``                      noc_clk   half a period  20 ps      BUFx4 in
``scan_out[4]``                     noc_clk   half a period  0 ps       4 fF out
==================================  ========  =============  =========  ====================

The resets are driven by a BUFx4 and bounded to one core period from the pin, without a hold check. Clock uncertainty is 28 ps for setup and 8 ps for hold on both clocks, with 5% on-chip variation on cells and wires. ``test_mode`` is static and is held at 0 in the functional mode.

Pins
----

=========================================  ======================================
pins                                       side
=========================================  ======================================
``s_axis_act_*``, ``m_axis_delta_*``       north, within 100 um of the middle
``m_axi_*``, ``noc_clk``, ``noc_rst_n``    west, within 80 um of the middle
``core_clk``, ``core_rst_n``               south edge at the southwest corner
``scan_*``, ``test_mode``                  south, within 60 um of the middle
=========================================  ======================================

Scan
----

There are five chains. Chains 0 to 3 are on ``core_clk``. Each runs from ``scan_in`` through the same chain of ``u_part0`` to ``u_part7`` in turn and then through the top's own ``core_clk`` flops to ``scan_out``. Chain 4 holds the ``noc_clk`` flops. Shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1, which opens every clock gate and bypasses the reset synchronizers. The chains are stitched by location after placement, so their order and length are known only from the placed netlist.

Views
-----

================  ======================================================================================
view              content
================  ======================================================================================
GDS               the block with the partitions and SRAMs merged
LEF               abstract with pins, M1 to M7 blockages and the M7 supply pins
Liberty           timing model, one per corner (slow and fast)
netlist           Verilog of the top with the partitions as cells
SPEF              parasitics of the top, one file for both corners (ASAP7 has one set of extraction rules)
SDC               one per mode, functional and scan shift
================  ======================================================================================

The views will be built by make from a clean checkout.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its supply pins on M7 straps over the whole block. The chip's upper grid is taken to feed those straps at points on a 20 um grid. The static IR drop budget is 3% of the supply, split 1.5% inside a partition and 1.5% in the top, because the two drops add. Each 256x64 SRAM is taken as 4 mW and each 32x46 SRAM as 1.5 mW, and with 32 and 16 of them the SRAMs take 152 mW.

Not yet done
------------

The top is routed but not signed off. make builds the partition's Liberty and LEF (``make lane_bank-views``), but no Liberty or LEF of the top, and no make target builds the top's hand-off views listed above. The second revision, the fairness ECO of the bank arbiters' round-robin pointer, is described in the specification, section Fairness revision. Its ECO on the layout is ``make cowes_gemv-fairness``, judged by ``signoff/cowes_gemv_eco.toml``, and its layout on run 48's top misses setup by far more than the top does (record 031 in runs/), so it is not delivered. Every figure in these notes is a budget or a plan, not a result.
