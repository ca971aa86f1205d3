cowes-gemv specification
========================

cowes-gemv applies LoRA adapters during decode. Eight lanes each take one token's activations, read their adapter's rows from a shared 64 KB cache and compute the rank-16 down-projection and then the up-projection, in BF16 with FP32 accumulation. The cache is spread over eight banks, one beside each lane, and any lane reads any bank through the top's crossbars. Misses are filled from host memory over an AXI4 read master on its own clock. The block is built in ASAP7 at 850 MHz as eight identical hardened partitions ``lane_bank`` (``u_part0`` to ``u_part7``) and the top ``cowes_gemv``. Ports, packet formats and numerics are in the interface document.

Sizes
-----

=========================  =========  ==========================================================
parameter                  value      note
=========================  =========  ==========================================================
``LANES``, ``BANKS``       8
``COLUMNS``                4          multiply-accumulate columns per lane (3 is also built)
``CREDITS``                12         requests in flight per lane, return buffer depth
request queue depth        12         per lane, in the top
rank                       16         accumulators per lane
slice                      64         elements, two slices buffered per lane
miss handler entries       8
R FIFO depth               4          256-bit beats
AR FIFO depth              4          block addresses
=========================  =========  ==========================================================

The round trip from a request register to the cycle in which a credit is used again is 11 cycles (9 to the return register, one to consume the row, one to issue the next request), so 12 credits sustain one row per cycle.

Partition ports
---------------

Outer-edge ports face a band, inner-edge ports face the middle channel. All inputs are registered inside the partition before use and all outputs leave a register, except where noted.

==================  ====  =====  ==========  ================================================================
port                dir   width  edge        meaning
==================  ====  =====  ==========  ================================================================
``core_clk``        in    1      inner       clock, at the middle of the inner edge
``core_rst_n``      in    1      outer       synchronous reset, active low, from the top's synchronizer
``test_mode``       in    1      outer       test mode
``scan_en``         in    1      outer       scan shift enable
``scan_in``         in    4      outer       four chains
``scan_out``        out   4      outer
``req_valid``       out   1      outer       a row request this cycle
``req_row``         out   33     outer       row address
``req_epoch``       out   1      outer       the lane's replay epoch
``ret_valid``       in    1      outer       a return this cycle, in request order
``ret_miss``        in    1      outer       the request missed, data is undefined
``ret_epoch``       in    1      outer       epoch of the request
``ret_data``        in    64     outer       the row
``act_valid``       in    1      outer       a link word for this lane
``act_config``      in    1      outer       the word is a configuration word
``act_data``        in    64     outer       link word
``act_ready``       out   1      outer       room for one more 512-bit beat
``act_armed``       out   1      outer       idle, pending set full, first slice present
``act_start``       in    1      outer       copy pending to active and start (one-cycle pulse)
``act_idle``        out   1      outer       no active token and no request in flight
``delta_request``   out   1      outer       the delta register holds a beat
``delta_grant``     in    1      outer       send the beat (one-cycle pulse)
``delta_valid``     out   1      outer       a delta word
``delta_last``      out   1      outer       the word belongs to the token's last beat
``delta_stats``     out   1      outer       the word belongs to a statistics beat
``delta_data``      out   64     outer       four BF16 deltas
``wake_valid``      in    1      outer       the lane's miss has been served (one-cycle pulse)
``fill_data``       in    64     outer       fill row, captured on the same edge as its FILL command
``cmd_valid``       in    1      inner       a bank command this cycle
``cmd_op``          in    3      inner       command, see below
``cmd_row``         in    33     inner       row address (block address and row in block)
``cmd_way``         in    2      inner       way of a FINAL or FILL
``cmd_lock``        in    4      inner       ways an ALLOC must not choose
``cmd_lanes``       in    8      inner       lanes merged into a LOOKUP
``cmd_epochs``      in    8      inner       their epochs, one bit per lane
``rd_valid``        out   1      inner       bank output valid
``rd_kind``         out   2      inner       0 data, 1 miss record, 2 allocation result
``rd_data``         out   64     inner       row, miss record or allocation result
==================  ====  =====  ==========  ================================================================

Activation link words for one lane: a statistics packet is its low word alone with ``act_config`` set, and a token configuration is three words with ``act_config`` set, the low three 64-bit words of the packet in order, and the pending set loads on the third. An activation beat is eight words without ``act_config``, word ``j`` holding elements ``4*j`` to ``4*j+3``. The ingress starts a beat for a lane only when that lane's ``act_ready`` is high, and sends its eight words in eight consecutive cycles. ``act_ready`` must already count a beat whose first word arrived in the previous cycle.

Delta words: after a ``delta_grant`` pulse the lane sends the four words of its beat in the next four cycles with ``delta_valid`` high, word ``j`` holding deltas ``4*j`` to ``4*j+3``, and drops ``delta_request`` with the first word. The egress does not grant the same lane again within six cycles of a grant.

Lane
----

A lane holds a pending and an active configuration set. ``act_start`` copies the pending set to the active one. The lane then issues the down-projection rows, one request per cycle while it has a credit, from ``A base`` upward. Each return uses one credit until its row has been consumed (or dropped), so the return buffer never overflows and the request queue in the top never holds more than 12 entries.

Returns arrive in request order. The multiply-accumulate stage consumes one buffered row per cycle when the slice that holds its ``x[k]`` is present. The FP32 adder is four stages deep with no bypass, and accumulator group ``n mod 4`` takes row ``n``, so each accumulator is revisited every four rows. With ``COLUMNS`` = 3 the four products of each row are taken three per cycle in row order, product ``3*m+j`` in cycle ``m`` going to accumulator ``(3*m+j) mod 16``, and rows are consumed at three per four cycles.

After the last down-projection row the lane waits for the adders to drain, rounds the sixteen accumulators to ``h``, clears them and issues the up-projection rows. After each 64 up-projection rows it drains the adders, scales and rounds the sixteen accumulators into the delta register and raises ``delta_request``. A slice is released when its last row has been consumed. A token ends when its last delta beat has been sent, and the lane is then idle.

Statistics. A statistics word sets a request that is granted like a delta beat, after the delta register if both wait. The lane pairs each return with its request through a FIFO of 12-bit issue stamps, since every request returns exactly once and in order, and keeps the longest hit latency, the miss count, the token count and the length of the last down-projection, counted from the return register.

Replay. Every request carries the lane's replay epoch. A return whose epoch differs from the lane's current one is dropped and frees its credit. On a miss return of the current epoch the lane flips its epoch, stops issuing, sets its next request and next expected return to the missed row, and waits for ``wake_valid``. A wake that arrives before the miss return is remembered. After the wake the lane reissues from the missed row.

Bank
----

The bank has a command register (stage 3), tag compare and data SRAM address (stage 4), data SRAM output and hit or miss decision (stage 5) and the output register ``rd_`` (stage 6). Every command occupies one slot, and each SRAM is used in one fixed stage, so commands never collide inside the bank.

========  ====  ==================================================================================================
command   op    action
========  ====  ==================================================================================================
LOOKUP    1     read both tag SRAMs at ``set``, compare four ways, read the hit way's row. ``rd_kind`` 0 with the row on a hit, or 1 with the miss record
ALLOC     2     read the set's tags. Present if a valid way holds the tag, else choose a victim among the ways not in ``cmd_lock``: the lowest invalid way, else the pseudo-LRU way if unlocked, else the lowest unlocked way, else none. ``rd_kind`` 2 with the result
TAGWRITE  3     must come exactly two cycles after an ALLOC or FINAL of the same bank. After an ALLOC with a victim, writes the victim's new tag with valid clear. After a FINAL, sets the way's valid bit. Otherwise writes nothing
FINAL     4     read the tag SRAM that holds ``cmd_way`` at ``set``, for the following TAGWRITE, and make ``cmd_way`` most recently used
FILL      5     write ``fill_data`` into row ``cmd_row[2:0]`` of ``cmd_way`` at ``set``
SWEEP     6     invalidate all 32 tag rows and the pseudo-LRU state, one row per cycle
========  ====  ==================================================================================================

A LOOKUP hit also makes its way most recently used. After its reset and after a SWEEP the bank sweeps for 32 cycles, and the top sends it no command during that time and for two cycles after.

=============================  ===================================================
``rd_data`` of                 bits
=============================  ===================================================
miss record                    ``[29:0]`` block address, ``[39:32]`` lanes, ``[47:40]`` epochs
allocation result              ``[0]`` present, ``[1]`` none eligible, ``[3:2]`` way (present or victim)
=============================  ===================================================

Row ``r`` of a block in (``set``, ``way``) is held in data SRAM ``r[1:0]`` at address ``{set, way, r[2]}``. Tag SRAM ``p`` holds ways ``2p`` and ``2p+1`` of each set, way ``2p`` in bits ``[22:0]`` and way ``2p+1`` in bits ``[45:23]``, each as ``{valid, tag[21:0]}``. The pseudo-LRU state is three flops per set.

Request and return path
-----------------------

=====  ========================================  ===================
cycle  stage                                     where
=====  ========================================  ===================
0      lane request register                     partition
1      queue head                                cluster
2      grant and bank command register           cluster
3      command register, tag SRAM address        partition
4      tag compare, data SRAM address            partition
5      data SRAM out, miss decided               partition
6      bank output register                      partition, inner edge
7      crossbar input register                   band
8      crossbar output register beside the lane  band
9      return register                           partition
=====  ========================================  ===================

Each lane has a 12-entry request queue whose head is a register. In one cycle each bank's arbiter takes the lanes whose head targets it, grants one of them by round robin from the lane after the last winner, merges every other of them whose head has the same row, pops all of them and loads the bank command register with the row, the lane mask and the lanes' epochs. A bank whose slot the miss handler has reserved grants nothing in that cycle. The cluster also sends, for each lane it granted, the bank number and epoch down a pipeline that steers the return crossbar in cycles 7 and 8, and tells the miss handler which lanes were granted with which epoch.

Misses, fills and replay
------------------------

The miss collector sees every bank's output. It keeps one expected epoch per lane and passes a miss record on only for the lanes of its mask whose epoch is the expected one, flipping that lane's expected epoch. Lanes of a record whose epoch is stale are discarded, because their lane has already taken an earlier miss. At most one record per lane is then in the miss handler at a time, so eight entries suffice.

For each lane of an accepted record, the miss handler:

* joins an entry of the same block that has not yet issued its final tag write, adding the lane to its waiting mask,
* wakes the lane at once if the entry of the same block has issued its final tag write,
* otherwise allocates a free entry for the block.

An entry runs these steps, one bank operation at a time, and a bank has at most one tag read-modify-write in flight:

#. ALLOC with the lock mask of every way of that bank and set that another entry holds, then TAGWRITE two cycles later. A bank takes no further ALLOC until the result of its previous one has reached the miss handler, so that the way just chosen is in the next lock mask. Present: wake the lanes and hold the way. None eligible: retry later. Victim: the way is now invalid with the new tag.
#. Issue the AXI read (two beats of 256 bits) through the AR FIFO. Reads return in issue order.
#. Write the eight rows with eight FILL commands, rows 0 to 3 from the first beat and 4 to 7 from the second.
#. FINAL and TAGWRITE two cycles later set the way valid, then the waiting lanes are woken.
#. Hold: the entry keeps its way locked until every woken lane has been granted a request of its new epoch. A lane's first request after its wake is the missed row, so the block is read before it can be chosen as a victim again.

An AXI response other than OKAY sends the entry back to step 2 once both beats of the burst have arrived. A lane whose record arrives between an entry's FINAL and its TAGWRITE joins the entry, and from the TAGWRITE on it is woken at once and joins the hold. A hold ends when the lane is granted with the epoch that the collector now expects of it. The protocol models and what they found are described in doc/protocol_models.rst.

Clocks and resets
-----------------

The core reset and the noc reset are each synchronized into both domains by two-flop synchronizers of unscanned asynchronous flops, which ``test_mode`` bypasses. In its own domain a reset asserts asynchronously and releases synchronously. In the other domain two further plain register stages follow the synchronizer. Other logic uses the synchronized reset synchronously, because ASAP7 has no scan flop with an asynchronous reset.

Floorplan
---------

The die is 576 um by 282 um. The partitions stand in two rows of four, the top row mirrored about x, so that every partition's inner edge faces the middle channel and its outer edge faces a band.

==================  ==========  =====================================================================================
region              size        contents
==================  ==========  =====================================================================================
partition           130 x 103   one lane and one bank, ``u_part0`` to ``u_part3`` in the top row (west to east), ``u_part4`` to ``u_part7`` below
middle channel      12 um       arbitration cluster at the centre, bank command links, slot reservations, clock trunk
vertical channels   3 x 12 um   request links into the cluster (central channel), activation and delta links, clock branches
north band          32 um       stream ingress and egress, return crossbar of lanes 0 to 3, fill bus of banks 0 to 3
south band          32 um       return crossbar of lanes 4 to 7, fill bus of banks 4 to 7, miss collector
west band           16 um       AXI pins, ``noc_clk`` logic, both clock-crossing FIFOs, miss handler
==================  ==========  =====================================================================================

The width is 16 (west band) + 4 x 130 + 3 x 12 + 4 (east margin) = 576 um, and the height 2 x 32 + 2 x 103 + 12 = 282 um, about 2:1.

Partition size. The four 256x64 SRAMs take 4 x 16.72 x 42 = 2,809 um2 and the two 32x46 SRAMs 136 um2. At 26,000 cells of about 0.16 um2 on average the logic takes about 4,200 um2, so macros and cells need 7,100 um2, which at 53% utilization is the 13,390 um2 of a 130 x 103 um partition. The final size follows the trial synthesis and is recorded in runs/.

Inside a partition the data SRAMs stand along the inner edge in two mirrored pairs (MY and R0). Their signal pins are all on one 42 um side, so each pair faces its pins across an 8 um gap that holds the read multiplexer and address logic, and the row of four is about 85 um long. The tag SRAMs sit in front of the row toward the command pins. ``cmd_``, ``rd_`` and ``core_clk`` are on the inner edge, every other port on the outer edge.

Routing cuts. A horizontal cut of height ``h`` offers M4 (pitch 48 nm) and M6 (pitch 64 nm) tracks, 36.5 per um, less the power straps, derated by the router's 0.75 to about 25 usable tracks per um. No cut may exceed 80% of that.

=====================================  ======  ======  ========
cut                                    bits    usable  share
=====================================  ======  ======  ========
band centre (32 um)                    550     820     67%
middle channel at the cluster (12 um)  175     307     57%
=====================================  ======  ======  ========

A band's centre cut carries about 256 return bits, 64 fill, 64 activation, 64 delta, 70 request and 30 control bits. The top's floorplan script prints these counts and global route is judged against them. A bank's 64-bit output leaves its register at the inner edge and goes to both bands on M7 over the partitions, because the top routes only M7 over a partition. Every link longer than 450 um has a register, which the fill bus needs on its way to the east banks.

Pins. The stream pins are grouped in the middle of the north edge, the AXI pins and ``noc_clk`` in the middle of the west edge, ``core_clk`` and ``core_rst_n`` at the southwest corner, and the scan and test pins on the south edge.

Clock tree
----------

``core_clk`` enters at the southwest corner, runs up the west band to the middle channel and east to the centre, and then as a balanced H-tree along the middle channel to each partition's clock pin at the middle of its inner edge. The trunk is about 650 um of M6 and M7 with placed buffers and a double-width, double-spacing rule. Band and channel flops take taps sized to the partitions' internal latency.

================================================  =============================================
item                                              budget at SS
================================================  =============================================
trunk, clock pin to partition clock pin           350 ps, the eight pins matched within 15 ps
partition internal insertion                      190 ps, skew 25 ps
insertion to any flop                             595 ps limit, 540 planned (567 with 5% OCV)
skew over all ``core_clk`` flops                  100 ps limit, 50 planned, 81 with OCV
================================================  =============================================

The skew with OCV counts 5% of the 620 ps of unshared tree on paths that cross the H-tree root, 31 ps, on top of the 15 ps pin match and the 25 ps partition skew plus 10 ps for the taps. ``noc_clk`` enters in the middle of the west edge and stays inside the west band.

Power grid
----------

The partition grid has M1 and M2 rails with M5 and M6 straps, including straps over the SRAMs, and its supply pins are on M6. The top adds M7 straps over everything and M5 and M6 straps in the channels and bands. It is fed at M7 points on a 20 um grid that stands for the chip's upper grid. The static IR drop limit of 3% is shared 1.5% to the partition and 1.5% to the top, because the drops add. Each 256x64 SRAM is taken as 4 mW and each 32x46 as 1.5 mW.

Timing budgets
--------------

* Grant loop: about 22 gate levels and about 100 um of wire inside the cluster, closed at the slow corner with scan, clock gates, 5% OCV and 28 ps uncertainty.
* Long links: at most 450 um from register to register, one cycle each.
* Ports: 470 ps of outside delay on the streams and 625 ps on the AXI4 port, counted from the mean clock arrival at the port registers, driven by a BUFx4 and loaded with 4 fF (streams) or 12 fF (AXI4). Every port is registered next to its pin, which leaves 1176 - 470 - 28 = 678 ps for the pin wire and the register's setup on the streams.
* Vt mix: at most 28% SLVT cells at each level. The flow maps to LVT first and uses SLVT only in repair.
* Layers: partitions M1 to M6, top M1 to M7.

Test and scan
-------------

Every flop is scanned except the reset synchronizers and the first stage of each data synchronizer, and no chain ends on a first stage. Each partition has four chains. The top's chains 0 to 3 run through the same chain of every partition in turn and then through the top's own ``core_clk`` flops, and chain 4 holds the ``noc_clk`` flops. Clock gates are ASAP7 ICG cells with ``test_mode`` on the test enable. Chains are stitched by location after placement. The shift mode runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1.
