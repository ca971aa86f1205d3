cowes-gemv specification
========================

cowes-gemv applies LoRA adapters during decode. Eight lanes each take one token's activations, read their adapter's rows from a shared 64 KB cache and compute the rank-16 down-projection and then the up-projection, in BF16 with FP32 accumulation. The cache is spread over eight banks, one beside each lane, and any lane reads any bank through the top's crossbars. Misses are filled from host memory over an AXI4 read master on its own clock. The block is built in ASAP7 at 850 MHz as eight identical hardened partitions ``lane_bank`` (``u_part0`` to ``u_part7``) and the top ``cowes_gemv``. Ports, packet formats, numerics and the outcome of concurrent requests are in Interface of cowes-gemv, and the chip-level views and budgets in Integration notes.

Sizes
-----

=========================  =========  ==========================================================
parameter                  value      note
=========================  =========  ==========================================================
``LANES``, ``BANKS``       8
``COLUMNS``                4          multiply-accumulate columns per lane, 3 is also supported
``CREDITS``                12         requests in flight per lane, return buffer depth
request queue depth        12         per lane, in the top
rank                       16         accumulators per lane
slice                      64         elements, two slices buffered per lane
miss handler entries       8
R FIFO depth               4          256-bit beats
AR FIFO depth              4          block addresses
=========================  =========  ==========================================================

We set ``COLUMNS`` from a trial synthesis of the lane alone at both values (Yosys generic synthesis, then ASAP7 mapping). Three columns come out larger, because each column reads its accumulators through a 16:1 multiplexer and each accumulator takes writes from three columns. Four columns also come nearer the partition's planned 26,000 cells, so ``COLUMNS`` is 4.

======================  ===========  ======  ====================
synthesis               ``COLUMNS``  cells   area
======================  ===========  ======  ====================
lane alone              4            34,230  4,287 um2
lane alone              3            35,851  4,421 um2
``lane_bank`` in flow   4            30,468  6,993 um2 with SRAMs
``lane_bank`` in flow   4            33,047  7,286 um2 with SRAMs, with statistics
``cowes_gemv`` in flow  4            45,259  6,309 um2, partitions as black boxes
``cowes_gemv`` in flow  4            47,321  registered grant loop, partitions as black boxes
======================  ===========  ======  ====================

The figures come from the synthesis runs recorded in runs/. The top comes out well above the planned 18,000 cells, mostly in flops: the request queues hold about 3,300, the crossbar registers 1,800, the clock-crossing FIFOs 1,200 and the fill path 640, and synthesis adds about 8,000 buffers. The registered grant loop added about 2,000 cells. We take 47,000 cells as the top's corrected planned size and about 33,000 as the partition's. The lane trial and the flow's synthesis of the whole partition use different scripts, so only counts from the same script compare.

Partition ports
---------------

All inputs are registered inside the partition before use, and all outputs leave a register except the delta link outputs, which pass an OR gate or a multiplexer after their registers because the delta and statistics beats share the link. ``req_row``, ``req_epoch`` and ``delta_data`` have no reset and are valid only with their valid signals. ``cmd_way`` and ``cmd_lock`` are 0 for a LOOKUP, and ``cmd_lanes`` and ``cmd_epochs`` are 0 for other commands. The epoch bit of a lane that is not in ``cmd_lanes`` is 0.

==================  ====  =====  ==========  ================================================================
port                dir   width  edge        meaning
==================  ====  =====  ==========  ================================================================
``core_clk``        in    1      inner       clock, at the middle of the inner edge
``core_rst_n``      in    1      outer       synchronous reset, active low, from the top's synchronizer
``test_mode``       in    1      outer       test mode
``scan_en``         in    1      outer       scan shift enable
``scan_in``         in    4      outer       four chains
``scan_out``        out   4      outer       four chains, low in RTL until the flow stitches them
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
``act_idle``        out   1      outer       no active token and all credits home
``delta_request``   out   1      outer       a delta or statistics beat waits for a grant
``delta_grant``     in    1      outer       send the beat (one-cycle pulse)
``delta_valid``     out   1      outer       a delta word
``delta_last``      out   1      outer       the word belongs to the token's last beat or to a statistics beat
``delta_stats``     out   1      outer       the word belongs to a statistics beat
``delta_data``      out   64     outer       four BF16 deltas
``wake_valid``      in    1      outer       the lane's miss has been served (one-cycle pulse)
``fill_data``       in    64     outer       fill row, captured on the same edge as its FILL command
``cmd_valid``       in    1      inner       a bank command this cycle
``cmd_op``          in    3      inner       command, see Bank
``cmd_row``         in    33     inner       row address (block address and row in block)
``cmd_way``         in    2      inner       way of a FINAL or FILL
``cmd_lock``        in    4      inner       ways an ALLOC must not choose
``cmd_lanes``       in    8      inner       lanes merged into a LOOKUP
``cmd_epochs``      in    8      inner       their epochs, one bit per lane
``rd_valid``        out   1      inner       bank output valid
``rd_kind``         out   2      inner       0 data, 1 miss record, 2 allocation result
``rd_data``         out   64     inner       row, miss record or allocation result
==================  ====  =====  ==========  ================================================================

On the activation link a statistics packet is its low word alone with ``act_config`` set, and a token configuration is three words with ``act_config`` set, the low three 64-bit words of the packet in order. An activation beat is eight words without ``act_config`` in eight consecutive cycles, word ``j`` holding elements ``4*j`` to ``4*j+3``. ``act_ready`` counts a beat from its first word in the lane's input register, so it falls two cycles after that word is at the port.

On the delta link a beat is four words with ``delta_valid`` high, word ``j`` holding deltas ``4*j`` to ``4*j+3``.

==========================================  ==============================================================
event at the partition port in cycle ``t``  response at the partition port
==========================================  ==============================================================
``act_start``                               active set loaded at the end of ``t+1``, ``act_armed`` and ``act_idle`` low from ``t+2``, first ``req_valid`` in ``t+3``
``delta_grant``                             words in ``t+2`` to ``t+5``, ``delta_request`` low from ``t+2``
``wake_valid``                              the replayed request in ``t+3``
==========================================  ==============================================================

Lane
----

A lane holds a pending and an active configuration set. It counts configuration words modulo 3 and does not check the opcode, except that a single word with opcode 3 at word position 0 is a statistics packet and does not advance the count. From word 0 it keeps the scale and both lengths, from word 1 ``A base`` and from word 2 ``B base``, and the pending set is full after word 2. The group and member fields are kept by the top. ``act_start`` is ignored unless the lane is armed in that cycle. It copies the pending set to the active one, and the lane then issues the down-projection rows from ``A base`` upward, one request per cycle while it has a credit, and straight after them the up-projection rows from ``B base``. Up-projection rows wait in the return buffer until ``h`` is ready.

Each return uses one credit until its row has been consumed (or dropped). Counted from the request register in cycle 0 of the request and return path, the row is consumed in cycle 10 and its credit is used again in cycle 11, so the next request is in the request register in cycle 12 and 12 credits sustain one row per cycle. The return buffer never overflows, and the request queue in the top never holds more than 12 entries.

Returns arrive in request order. The multiply-accumulate stage consumes one buffered row per cycle when the slice that holds its ``x[k]`` is present. The FP32 adder is four stages deep with no bypass, and accumulator group ``n mod 4`` takes row ``n``, so each accumulator is revisited every four rows. With ``COLUMNS`` = 3 the four products of each row are taken three per cycle in row order, product ``3*m+j`` in cycle ``m`` going to accumulator ``(3*m+j) mod 16``. The count ``m`` restarts at the start of the up-projection and at every 64-row block, and the results are bit-identical to ``COLUMNS`` = 4. With every read a hit, 4,096 rows are consumed in 4,096 cycles with four columns and in 5,458 cycles with three.

After the last down-projection row the lane drains the adders, rounds the sixteen accumulators to ``h`` with four rounders over four cycles and clears them. After each 64 up-projection rows it drains the adders, scales and rounds the sixteen accumulators into the delta register and raises ``delta_request``. Each such boundary costs about 11 cycles. There is one delta register, so the rounding of a block waits until the previous beat has been sent, and the up-projection runs at about 64 rows per 75 cycles with four columns and per 97 with three. A slice is released when its last row has been consumed. A token stays active until the last word of its last beat has left the delta register. The lane is idle when it has no active token and all 12 credits are home.

Statistics. Each statistics word adds one to a count of waiting packets (at most four), and the lane requests a grant like a delta beat while the count is not zero. When both wait, the delta register goes first. The fields are taken when the statistics beat is granted. The lane pairs each return with its request through a FIFO of 12-bit issue stamps, since every request returns exactly once and in order. It keeps the longest hit latency and the miss count, both restarted from the return of the grant cycle when a statistics beat is granted, the token count, and the down-projection span, counted at the return register from the first to the last down-projection row of the token, both included.

Replay. Every request carries the lane's replay epoch. A return whose epoch differs from the lane's current one is dropped and frees its credit. On a miss return of the current epoch the lane frees its credit, issues no request in that cycle, flips its epoch, stops issuing, sets its next request and next expected return to the missed row, and waits for ``wake_valid``. A wake that arrives while the lane is running is kept in one flag for the next miss. After the wake the lane reissues from the missed row.

Bank
----

The bank has a command register (stage 3), tag compare and data SRAM address (stage 4), data SRAM output and hit or miss decision (stage 5) and the output register ``rd_`` (stage 6). Every command occupies one slot, and each SRAM is used in one fixed stage, so commands never collide inside the bank. Only the SRAMs a command uses are enabled. LOOKUP and ALLOC read both tag SRAMs, FINAL reads one, TAGWRITE writes one and only when it changes something, and the data SRAMs are used only on a hit or a FILL.

========  ====  ==================================================================================================
command   op    action
========  ====  ==================================================================================================
LOOKUP    1     read both tag SRAMs at ``set``, compare four ways, read the hit way's row. ``rd_kind`` 0 with the row on a hit, or 1 with the miss record
ALLOC     2     read the set's tags. Present if a valid way holds the tag, whatever ``cmd_lock`` says. Else choose a victim among the ways not in ``cmd_lock``: the lowest invalid way, else the pseudo-LRU way if unlocked, else the lowest unlocked way, else none. ``rd_kind`` 2 with the result
TAGWRITE  3     must come exactly two cycles after an ALLOC or FINAL of the same bank, and writes at the set that command read. Its own ``cmd_row`` and ``cmd_way`` are ignored. After an ALLOC with a victim it writes the victim's new tag with valid clear, after a FINAL it sets the way's valid bit, and otherwise it writes nothing
FINAL     4     read the tag SRAM that holds ``cmd_way`` at ``set``, for the following TAGWRITE, and make ``cmd_way`` most recently used
FILL      5     write ``fill_data`` into row ``cmd_row[2:0]`` of ``cmd_way`` at ``set``
SWEEP     6     invalidate all 32 tag rows and the pseudo-LRU state
========  ====  ==================================================================================================

A SWEEP writes nothing in its own slot. Rows 0 to 31 of both tag SRAMs are cleared in the 32 cycles after its stage 3, or after reset release, together with the pseudo-LRU state of each set. The top sends no command during that time and for two cycles after.

ALLOC and FINAL of different sets may follow each other in consecutive slots, each TAGWRITE two cycles after its own command. On the same set there is no forwarding, and the miss handler never issues that (an assertion flags it). A LOOKUP in the slot between an ALLOC and its TAGWRITE sees the tags as they were before the write. An assertion checks that at most one way matches on a LOOKUP or ALLOC.

The pseudo-LRU state is three bits per set, each pointing to the older half, so the cleared state points to way 0. A LOOKUP hit and a FINAL update it, and an ALLOC does not. Its 96 flops have no reset and are cleared by the sweep.

=============================  ===================================================
``rd_data`` of                 bits
=============================  ===================================================
hit                            the row
miss record                    ``[29:0]`` block address, ``[39:32]`` lanes, ``[47:40]`` epochs
allocation result              ``[0]`` present, ``[1]`` none eligible, ``[3:2]`` way (present or victim, 0 when none)
=============================  ===================================================

Unlisted bits are zero, and ``rd_kind`` and ``rd_data`` load only when ``rd_valid`` is set. ``fill_data`` is registered every cycle at stage 3 and copied to a stage-4 register for the write. Row ``r`` of a block in (``set``, ``way``) is held in data SRAM ``r[1:0]`` at address ``{set, way, r[2]}``. Tag SRAM ``p`` holds ways ``2p`` and ``2p+1`` of each set, way ``2p`` in bits ``[22:0]`` and way ``2p+1`` in bits ``[45:23]``, each as ``{valid, tag[21:0]}``.

Stream ingress and start groups
-------------------------------

The ingress holds one 512-bit beat. ``s_axis_act_tready`` is one flop, set when the register is empty and no sweep is awaited, and gated by the reset as described under Resets. An activation beat occupies the lane link for nine cycles, eight words and one empty cycle. The ingress launches an activation beat when the lane's registered ``act_ready`` is high. It launches a token configuration only when the lane's pending flag is clear. The flag is set with the first configuration word and cleared by ``act_start``. A statistics packet is sent at once as one word unless four packets of its lane are counted as waiting. The count rises when the ingress sends a packet and falls when the egress collects the first word of that lane's statistics beat, so it never runs below the lane's own count. Other opcodes are dropped in the register.

A lane is startable when it is armed, its pending flag is set and ``act_armed`` has been seen low since its last start. Each pair of lanes keeps a signed lead, the number of tokens started by the lower lane whose mask names the higher one less the number started by the higher lane whose mask names the lower one. The lead is cleared by the core reset and holds at its limits. A member counts as ready for a lane if the lead shows the member ahead, or if the lead is zero and the member is startable with the same group number and a mask that names the lane. A startable lane starts in the first cycle in which every member in its mask counts as ready. The lane whose beat is blocked in the ingress is started at once when it is startable, even with its group incomplete. A beat is blocked when it is an activation beat whose lane has ``act_ready`` low, or a token configuration whose lane has its pending flag set. Lanes that waited on a forced lane start one cycle after it.

Window. While a window beat is held, no lane is started. The ingress first waits seven cycles, because a lane started just before shows as busy only a few cycles later, and then for every lane idle, every request queue empty, the miss handler idle and no sweep. ``window_write`` and ``sweep_start`` then pulse together, and the beat is dropped once the sweep hold-off has been seen high and then low. After reset the ingress waits for the hold-off in the same way.

Delta egress
------------

The egress grants one lane's beat by round robin, collects its four words and sends them from the output register. It grants only when the output register is empty, at most one other beat is in flight, and four cycles have passed since any grant. A lane is not granted again within six cycles of its own grant. ``tdest``, ``tlast`` and ``tuser`` come from the beat's first word.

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

Each lane has a 12-entry request queue, a head register and an 11-entry ring. A request into an empty queue goes straight to the head, a pop reloads the head on the same edge, and an assertion flags an overflow. In one cycle each bank's arbiter takes the lanes whose head targets it (bank ``row[5:3]``), grants one of them by round robin from the lane after the last winner, merges every other of them whose head has the same row, pops all of them and loads the bank command register with the row, the lane mask and the lanes' epochs. A bank whose slot the miss handler has reserved grants nothing in that cycle. The cluster also sends, for each lane it granted, the bank number and epoch down a pipeline that steers the return crossbar in cycles 7 and 8, and tells the miss handler which lanes were granted with which epoch. The cycle-7 registers are kept as separate north and south copies. ``ret_valid`` is the delayed grant, and an assertion checks it against the bank's ``rd_valid``.

The grant loop starts from registers beside the arbiters. Each queue keeps its head's bank as a one-hot request vector, and each pair of lanes keeps a bit that says whether their heads hold the same row, bank bits aside, since only heads of one bank are merged. A lane's next head is either its keep candidate (the head, or the incoming request when the head is empty) or its pop candidate (the ring entry behind the head, or the incoming request when the ring is empty), and both are known early in the cycle. Each pair compares keep with pop, pop with keep and pop with pop a cycle ahead, two kept heads keep their bit, and the pops select the next bit and the next request vector. The loop therefore runs from these registers through the round robin, the merge and the pop to that selection and to the queues' load enables. Every request is written into the ring and advances the write pointer, so only the read pointer, the count and the head wait for the pop. The 28 lane pairs cost about 3,600 cells.

Sweep hold-off. A ``sweep_start`` pulse in cycle ``t`` puts SWEEP into the cluster's command register of every bank in ``t+2``, and no command follows there in ``t+3`` to ``t+36``. ``sweep_busy`` is high from ``t+1`` to ``t+35``. After reset ``sweep_busy`` is high during reset and until ``r+33``, where ``r`` is the first cycle after release, and the first command can come in ``r+35``. A miss handler command that arrives during the hold-off is dropped and an assertion fires. The ingress sweeps only while the miss handler is idle.

Misses, fills and replay
------------------------

The miss collector sees every bank's output. It keeps one expected epoch per lane and accepts a miss only for the lanes of its mask whose epoch is the expected one, flipping that lane's expected epoch. Lanes of a record whose epoch is stale are discarded, because their lane has already taken an earlier miss. Each lane has one slot and at most one accepted miss until its wake, so a slot never overflows. The slots are handed to the miss handler one lane at a time through an output register, and eight entries suffice. The collector also takes the allocation results off the cycle-7 bank outputs, at most one per cycle.

For each lane of an accepted miss, the miss handler:

* joins an entry of the same block that has not yet issued its final tag write, adding the lane to its waiting mask,
* wakes the lane at once if the entry of the same block has issued its final tag write, and adds it to the entry's hold,
* otherwise allocates the lowest free entry for the block.

An entry runs these steps:

#. ALLOC with the lock mask of every way of that bank and set that another entry holds, then TAGWRITE two cycles later. If the block is present, the lanes are woken and the entry holds the way. If no way is eligible, the entry waits until some other entry is freed and then retries. A victim way is now invalid with the new tag.
#. Issue the AXI read (two beats of 256 bits) through the AR FIFO, which carries the window and the block address. Reads return in issue order.
#. Write the eight rows with eight FILL commands, rows 0 to 3 from the first beat and 4 to 7 from the second. FILLs read straight from the head of the R FIFO, and a beat counts as received once its four FILLs have issued.
#. FINAL and TAGWRITE two cycles later set the way valid, then the waiting lanes are woken.
#. The entry holds its way locked until every woken lane has been granted a request with the epoch that the collector now expects of it. A lane's first request after its wake is the missed row, so the block is read before it can be chosen as a victim again.

A bank is busy from an ALLOC until its result has reached the miss handler, seven cycles, so that the next ALLOC locks the way just chosen. After a FINAL it is busy until the matching TAGWRITE. In each cycle the miss handler issues at most one command: a due TAGWRITE first, then a FILL, then a FINAL or ALLOC of the lowest ready entry. The final tag write has issued in the cycle in which the TAGWRITE after FINAL is chosen. A lane whose miss arrives in that same cycle joins the group wake, and from the next cycle a lane is woken at once and joins the hold. A wake passes the handler's register and one register in the band.

Error responses. Any ``RRESP`` other than OKAY, EXOKAY included, makes the beats of that burst pop without FILLs, and the entry goes back to step 2. Rows filled from a good first beat are written again after the reissue.

Fill path. The fill word passes two registers in each band, north for partitions 0 to 3 and south for 4 to 7, and then one register per partition.

The AXI side writes R beats straight into the R FIFO storage, which serves as the pin register. ``RREADY`` is a register based on the FIFO level. The protocol models and what they found are described in Protocol models.

Clocks and resets
-----------------

The core reset and the noc reset are each synchronized into both domains by two-flop synchronizers of unscanned asynchronous flops, which ``test_mode`` bypasses. In its own domain a reset asserts asynchronously and releases synchronously. In the other domain two further plain register stages follow the synchronizer, and the results ``noc_reset_in_core`` and ``core_reset_in_noc`` are active high. Other logic uses the synchronized reset synchronously, because ASAP7 has no scan flop with an asynchronous reset. ``s_axis_act_tready`` and ``m_axis_delta_tvalid`` are ANDed with the raw ``core_rst_n`` pin and its synchronized copy, and ``m_axi_arvalid`` and ``m_axi_rready`` with the raw ``noc_rst_n`` pin and its synchronized copy. The synchronized copy stays low until the second rising edge after the release, so a pulse that holds no clock edge still clears the registers behind those pins before they can act.

FIFO reset. Each half of a clock-crossing FIFO holds its pointer at zero while it sees either reset. After every hold the write half raises a request once its last acknowledge has cleared, and keeps it until the read half acknowledges, which the read half does only outside its own hold. The read half leaves when the request drops and the write half when the acknowledge drops. Request and acknowledge cross through the same synchronizer and two stages as the resets, so neither reaches the other half ahead of the reset that caused it, and a hold left over from an earlier reset cannot end the exchange for a later one. A short pulse on one reset therefore resets both pointers, and an address written before a noc reset reaches the core side is never read after it. The write-side storage has no reset, and the read data are gated by the half's reset.

Core reset. While the AXI side drains the bursts owed after a core reset, ``RREADY`` stays high and their beats are discarded. An address already waiting at the pins is completed and counted as owed.

Noc reset. Every entry that has not received both beats of its block goes back to step 2, and a partly used first beat is dropped. Rows written from a single beat are written again after the reissue, as after an error response.

Floorplan
---------

The partitions stand in two rows of four, the top row mirrored about x, so that every partition's inner edge faces the middle channel and its outer edge faces a band.

==================  ================  =====================================================================================
region              size              contents
==================  ================  =====================================================================================
partition           141.2 x 112.3 um  one lane and one bank, ``u_part0`` to ``u_part3`` in the top row (west to east), ``u_part4`` to ``u_part7`` below
middle channel      12 um             arbitration cluster at the centre, bank command links, slot reservations, clock trunk
vertical channels   3 x 12 um         request links into the cluster (central channel), activation and delta links, clock branches
north band          32 um             stream ingress and egress, return crossbar of lanes 0 to 3, fill bus of banks 0 to 3
south band          32 um             return crossbar of lanes 4 to 7, fill bus of banks 4 to 7, miss collector
west band           16 um             AXI pins, ``noc_clk`` logic, both clock-crossing FIFOs, miss handler
==================  ================  =====================================================================================

The width is 16 (west band) + 4 x 141.2 + 3 x 12 + 4 (east margin), and the height 2 x 32 + 2 x 112.3 + 12. The flow rounds these to its grids, which gives a die of 621.3 um by 301.1 um, about 2:1.

Partition size. The four 256x64 SRAMs take 4 x 16.72 x 42 = 2,809 um2 and the two 32x46 SRAMs 136 um2. The plan assumed 26,000 cells. The first flow synthesis gave 30,468 cells, which sized the partition at 141.2 x 112.3 um for 53% utilization, and the partition has since grown to about 33,000 cells with the statistics counters.

Inside a partition the data SRAMs stand along the inner edge in two mirrored pairs (MY and R0). Their signal pins are all on one 42 um side, so each pair faces its pins across an 8 um gap that holds the read multiplexer and address logic, and the row of four is about 85 um long. The tag SRAMs sit in front of the row toward the command pins. ``cmd_``, ``rd_`` and ``core_clk`` are on the inner edge, every other port on the outer edge.

Routing cuts. A horizontal cut of height ``h`` offers M4 (pitch 48 nm) and M6 (pitch 64 nm) tracks, 36.5 per um, less the power straps, derated by the router's 0.75 to about 25 usable tracks per um. No cut may exceed 80% of that.

=====================================  ======  ======  ========
cut                                    bits    usable  share
=====================================  ======  ======  ========
band centre (32 um)                    550     820     67%
middle channel at the cluster (12 um)  175     307     57%
=====================================  ======  ======  ========

A band's centre cut carries about 256 return bits, 64 fill, 64 activation, 64 delta, 70 request and 30 control bits. The top's floorplan script prints these counts and global route is judged against them. A bank's 64-bit output leaves its register at the inner edge and goes to both bands on M7 over the partitions; the top routes M6 and M7 over a partition, since the partition's signals stop at M5. Every link longer than 450 um has a register, which the fill bus needs on its way to the east banks.

Pins. The stream pins are in the middle of the north edge, the AXI pins in the middle of the west edge, the clock and reset of ``core_clk`` at the southwest corner and the test pins on the south edge, as listed in Integration notes, section Pins.

Clock tree
----------

``core_clk`` enters at the southwest corner, runs east along the south band and up the central vertical channel to the middle of the die, and then as a balanced H-tree along the middle channel to each partition's clock pin at the middle of its inner edge. The trunk is built of placed BUFx16f buffers about 90 um apart with a double-width, double-spacing rule, which is as short as the route up the west band. The top's own flops are grouped by band and channel, each group with a tap fed from the nearest H-tree leaf, and the clock gates get taps of their own, because the tree builder does not balance a gated branch against a plain one. After the tree is built, flow/cowes_gemv/cts_post.tcl aims every tap and every clock gate at the partitions' flops: late taps move to an earlier trunk net, and early ones get delay buffers.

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

The partition grid has M1 and M2 rails with M5 and M6 straps, including straps over the SRAMs, and its supply pins are its M6 straps. The partition's signals route on M2 to M5, so its M6 holds only those straps, and its abstract obstructs M1 to M5 only: the top routes M6 between the straps and M7 over every partition. (With the partition's signals on M6 as well, the abstract's M6 obstruction left the top's global router almost no resource over the partitions, M7 included; runs/013 and runs/015 give the probe's figures.) The top adds M7 straps over everything and M5 and M6 straps in the channels and bands. It is fed at M7 points on a 20 um grid that stands for the chip's upper grid. The static IR drop budget and the SRAM power it assumes are given in Integration notes, section Power.

Timing budgets
--------------

* Grant loop: from the registered row equalities and bank requests through the round robin, the merge and the pop to the next equalities and the queues' load enables, closed at the slow corner with scan, clock gates, 5% OCV and 28 ps uncertainty. The row compare, 460 ps at SS after placement, runs a cycle ahead outside the loop.
* Long links: at most 450 um from register to register, one cycle each.
* Ports: the outside delays, drivers and loads are given in Integration notes, section Port timing. Every port is registered next to its pin, which leaves 1176 - 470 - 28 = 678 ps for the pin wire and the register's setup on the streams.
* Vt mix: at most 28% SLVT cells at each level. The partition's synthesis maps to LVT and RVT cells, and SLVT cells enter only in timing repair, which leaves the routed partition at 0.5% (run 28). The top's synthesis maps to all three flavours, and the routed top's SLVT share is 22.5% (run 44).
* Layers: partitions M1 to M6 (signals M2 to M5, supply straps up to M6), top M1 to M7.

Test and scan
-------------

Every flop is scanned except the reset synchronizers and the first stage of each data synchronizer, and no chain ends on a first stage. Each partition has four chains, and the top's five chains are described in Integration notes, section Scan. In RTL the chains are connected from partition to partition, each partition drives its ``scan_out`` low, ``scan_out[4]`` is tied low and ``scan_in[4]`` is unused. Clock gates are ASAP7 ICG cells with ``test_mode`` on the test enable. Chains are stitched by location after placement.

Fairness revision
-----------------

The second stepping changes where each bank's round-robin pointer moves after a grant. In the first stepping it moves to the lane after the winner. In the revision it moves to the lane after the highest lane that the grant served, the winner and every lane merged with it, so the next grant of that bank searches first among the lanes above all of them. A grant of lanes 1, 4 and 6 leaves the pointer at lane 7, and a grant that serves lane 7 leaves it past the last lane, where the next grant takes the lowest lane that requests, as after reset. A bank that grants nothing keeps its pointer.

The pointer stays the register ``first`` of ``rr_pointer``, eight flops per bank that hold the lanes at or after the pointer, reset to all lanes and loaded on a grant. Its next value is the set of lanes above the highest lane in ``merged``, which the pops already take. The revision therefore adds no flop, the round robin still starts from registers, and the pointer's longer input path ends beside the pops, well short of the queues' load enables. The one-flop form, a grant flag that lets the pointer move a cycle later from the command register's lane mask, either grants in the following cycle from the old pointer or puts that move ahead of the round robin, which lengthens the loop.

A lane that waits between two lanes that merge on every grant is passed over by each of those grants, and is served once one of the pair leaves the bank (Design review, row F1).

The layout of the first stepping is frozen, and the revision reaches it as an ECO. Its RTL and scripts stay as they are, so that make rebuilds the frozen database. ``eco/fairness.patch`` holds the change to the RTL, the bench check and the reference of the grant loop's equivalence check, and ``make eco-source`` applies it to a copy in ``build/eco_fairness/src``. The ECO on the layout is ``make cowes_gemv-fairness`` (flow/cowes_gemv/fairness.tcl) on the delivered top. It takes each bank's pointer logic out and puts in that bank's pointer cells from the patched synthesis, which ``scripts/fairness_map.py`` lists, at the centroid of the old ones. The pointer's flops, their scan and clock connections and any hold buffers in front of them stay. The merged bits are taken from the nets that the arbiter's ``cmd_lanes`` register stores. Only the new cells are legalized, with every other cell locked, and only the nets that they touch are routed again. The partitions, pins and clock tree are untouched, and the cells added stay under 300. ``signoff/cowes_gemv_eco.toml`` judges the result with the top's limits, its ``equiv`` check against the patched synthesis and a ``[frozen]`` table that allows only the pointers' own cells to change.

=======================  =====================================================================================
target                   result
=======================  =====================================================================================
``eco-source``           the patched copy and ``designs/cowes_gemv_eco.json``, whose files point into it
``eco-bench``            the twelve bench runs on the patched copy, with the pointer checked after every grant
``eco-wait``             one arbiter alone, the wait of a lane between two merging lanes
``eco-grant``            the registered grant loop against its reference, both patched
``eco-synth``            ``build/eco_fairness/synth.v``, the patched top synthesized as the top's flow does it
``cowes_gemv-fairness``  the ECO on the delivered top's layout, in ``build/cowes_gemv/fairness``
``eco-selftest``         each of these checks failing on its bad input
=======================  =====================================================================================

The patched top synthesizes to 49,891 cells against the frozen RTL's 49,325 in the same flow, with the same 59 flops in each arbiter. The pointer's inputs now leave the merge beside the pops, and at synthesis the worst path into ``first`` has 682.5 ps of slack at SS against the loop's worst of 492.6 ps (493.5 ps before).
