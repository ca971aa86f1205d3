Partition layers and abstract for the top's routing
===================================================

Record 013 left the top's global route without convergence, with the partition abstract's M6 obstruction taking M7
above the partitions as well. Two more probes of the global router alone ran on the same database (the top's clock
tree database of run 19 written as DEF, the stock cell LEFs, an edited copy of the partition abstract, a 0.25 layer
adjustment on M2 to M7), each stopped once the router had printed its resource table (GRT-0053):

.. list-table::
   :header-rows: 1

   * - partition abstract
     - M5
     - M6
     - M7
   * - as written (obstructions M1 to M6, supply pins on M6)
     - 2,095,632
     - 1,478,858
     - 1,454,552
   * - M5 obstruction taken out, M6 kept
     - 2,095,632
     - 1,478,858
     - 1,454,552
   * - M6 obstruction taken out (record 013)
     - 2,095,632
     - 2,727,404
     - 4,478,502
   * - M6 obstruction and the M6 supply pins taken out
     - 2,095,632
     - 3,007,260
     - 4,478,502

So the router takes the layer above a partition's highest obstruction too: an M6 obstruction removes M7 over the
partitions, and with M4 obstructed, M5 stays blocked whether M5 itself is obstructed or not. The M6 supply pins cost
M6 only about 280,000 resources.

The partition's own global route of run 10 used M6 for 7,714 of 1,717,483 resources (3%) and M5 for 3.6%: its
signals need little above M4. The partition therefore routes its signals on M2 to M5 from run 20 on
(MAX_ROUTING_LAYER = M5), keeps its M5 and M6 supply straps, and keeps the M6 straps as its supply pins, as the plan
has them. Its abstract (flow/abstract/views.tcl) now keeps obstructions only on M1 to M5, each over the whole die,
and leaves out those above and on the implant layers. The whole-die rectangle makes the clock tree database's view
and the routed one agree, since the bloated rectangles followed the outermost cell, which filling moved by 11 nm, and
the implant layers followed the Vt mix; those were the 12 obstruction differences that sign-off's macros check found
between the two (cowes_gemv:macros). The project's target check now holds the partition's routed signal wires to M5
and still holds its supply wires to M6.

The same run also carries the two fixes that the partition's whole sign-off run called for (record 011): synthesis
keeps the RTL's state encodings (synth -nofsm at both levels), and the scan stitching script gives each scan_out port
a buffer where the RTL's tie left none (it added four).
