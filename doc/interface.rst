Interface of cowes-gemv
=======================

cowes-gemv is seen from outside through two AXI4-Stream ports on ``core_clk``, one AXI4 read master on ``noc_clk``, two resets and the scan pins. All activations and configuration arrive in-band on the activation stream, and there are no other software-visible registers. Cycles in this document are ``core_clk`` cycles unless the AXI4 port is named.

Top ports
---------

===========================  =====  =====  ===========================================================
port                         dir    width  meaning
===========================  =====  =====  ===========================================================
``core_clk``                 in     1      850 MHz core clock
``core_rst_n``               in     1      core reset, active low, asynchronous assertion
``noc_clk``                  in     1      800 MHz AXI clock, asynchronous to ``core_clk``
``noc_rst_n``                in     1      AXI reset, active low, asynchronous assertion
``s_axis_act_tvalid``        in     1      activation or configuration beat valid
``s_axis_act_tready``        out    1      beat accepted when high with valid
``s_axis_act_tdata``         in     512    32 BF16 activations, or a configuration packet
``s_axis_act_tdest``         in     3      lane
``s_axis_act_tuser``         in     1      1 marks a configuration beat
``m_axis_delta_tvalid``      out    1      delta beat valid
``m_axis_delta_tready``      in     1      downstream ready
``m_axis_delta_tdata``       out    256    16 BF16 deltas, or statistics
``m_axis_delta_tdest``       out    3      lane that produced the beat
``m_axis_delta_tlast``       out    1      last beat of the lane's token, or a statistics beat
``m_axis_delta_tuser``       out    1      1 marks a statistics beat
``m_axi_arvalid``            out    1      read address valid
``m_axi_arready``            in     1      read address ready
``m_axi_araddr``             out    40     byte address of a 64-byte block
``m_axi_arlen``              out    8      always 1 (two beats)
``m_axi_arsize``             out    3      always 5 (32 bytes)
``m_axi_arburst``            out    2      always 1 (INCR)
``m_axi_rvalid``             in     1      read data valid
``m_axi_rready``             out    1      read data ready
``m_axi_rdata``              in     256    read data
``m_axi_rresp``              in     2      read response
``m_axi_rlast``              in     1      last beat of a burst
``test_mode``                in     1      1 in every test mode (bypasses reset synchronizers, enables clock gates)
``scan_en``                  in     1      scan shift enable
``scan_in``                  in     5      chains 0 to 3 on ``core_clk``, chain 4 on ``noc_clk``
``scan_out``                 out    5      chain outputs, low in RTL until the flow stitches the chains
===========================  =====  =====  ===========================================================

Both streams and the AXI4 port are registered next to their pins, and no output depends on an input in the same cycle except through the reset gating below. ``s_axis_act_tready`` and ``m_axis_delta_tvalid`` are low while ``core_rst_n`` is low, directly from the pin. ``m_axi_arvalid`` and ``m_axi_rready`` are low while ``noc_rst_n`` is low, directly from the pin, and until the AXI side has left reset.

Addresses
---------

Adapter weights live in a 64 GiB window of host memory. A weight address inside the window is a 36-bit byte offset. The four high bits of the 40-bit AXI address come from the window register.

=================  ==============  =====================================================
field              offset bits     use
=================  ==============  =====================================================
byte in row        [2:0]           always 0, a row is 64 bits
row in block       [5:3]           data SRAM ``row[1:0]``, word bit ``row[2]``
bank               [8:6]           consecutive blocks go to consecutive banks
set                [13:9]          32 sets
tag                [35:14]         22 bits
=================  ==============  =====================================================

Inside the design a row is named by its 33-bit row address ``offset[35:3]`` and a block by its 30-bit block address ``offset[35:6]``. ``m_axi_araddr`` is ``{window, block address, 6'b0}``. Row addresses count modulo ``2**33``, so a token's rows wrap to the bottom of the window.

Configuration packets
---------------------

A beat with ``s_axis_act_tuser`` = 1 is a configuration packet. Only its low 192 bits are read. The opcode is ``tdata[3:0]``. Bits that a packet's opcode does not use, and ``tdest`` of a window packet or of an ignored opcode, are ignored.

=======  ===================  ================================================================
opcode   name                 effect
=======  ===================  ================================================================
1        token configuration  loads the pending configuration set of lane ``tdest``
2        window               sets the window register and invalidates the whole cache
3        statistics           lane ``tdest`` sends one statistics beat on the delta stream
other    none                 the beat is accepted and discarded
=======  ===================  ================================================================

Token configuration fields:

==============  ===========  =================================================================
field           bits         meaning
==============  ===========  =================================================================
opcode          [3:0]        1
group           [10:8]       start group number
members         [23:16]      lanes of the start group, one bit per lane, the lane's own bit has no effect
scale           [31:24]      signed power of two applied to every delta (two's complement, -128 to 127)
input length    [42:32]      elements of the activation vector, a multiple of 64 from 64 to 1,024
output length   [53:43]      elements of the delta vector, a multiple of 16 from 16 to 1,024
A base          [96:64]      row address of the first down-projection row
B base          [160:128]    row address of the first up-projection row
==============  ===========  =================================================================

Lengths outside the ranges given are not supported.

Each lane holds one running token and one pending configuration. A token configuration for a lane without a pending configuration is taken at once, also while the lane runs a token. A token configuration for a lane whose pending configuration has not yet started waits in the ingress register, which stalls the stream for every lane.

A window packet has opcode 2 in ``[3:0]`` and the four high AXI address bits in ``[7:4]``. A window packet is held in the ingress register, so the stream stalls, and no lane is started while it is held. After a short settling time, and once every lane is idle with no request in flight and the miss handler is empty, the window register is written and every bank invalidates its 32 tag rows. The packet leaves the ingress register when the invalidation has finished, about 38 cycles after the write. Every read issued after the write uses the new window, also for tokens configured before the window packet. A window packet with an unchanged value is the way to flush the cache after host memory under a cached block has changed.

A statistics packet never waits for its lane's token. Every packet is answered with its own beat, and a lane holds up to four packets whose beat has not yet left it. A fifth packet for that lane stays in the ingress register, so the stream stalls until one of those beats has left the lane. The lane answers each packet with one beat on the delta stream with ``tuser`` and ``tlast`` set. A delta beat that is waiting in the lane when the statistics beat would be granted goes first. The fields are taken when the beat is granted, and the hit latency and miss fields then restart from the hit or miss return of that cycle, if there is one. Bits ``[255:96]`` are zero.

=====================  ===========  ==============================================================================
field                  bits         meaning
=====================  ===========  ==============================================================================
down-projection        [31:0]       cycles of the lane's last finished down-projection, from the return of its first row to the return of its last row, both counted, 0 until a down-projection has finished since reset
hit latency            [47:32]      longest time in cycles from a request in the lane's request register to its hit return in the lane's return register, since the last statistics beat, and 0 when no hit has returned since then
misses                 [63:48]      miss returns taken since the last statistics beat, saturating at 65,535
tokens                 [95:64]      tokens finished since reset
=====================  ===========  ==============================================================================

Activation beats
----------------

A beat with ``s_axis_act_tuser`` = 0 carries 32 BF16 elements of lane ``tdest``'s next token, element ``i`` of the beat in ``tdata[16*i+15:16*i]``. A token's activations are ``input length / 32`` beats in element order, sent after the token's configuration packet. Each lane buffers two 64-element slices, and a slice is freed when its last row has been consumed. A beat for a lane whose buffer is full waits in the ingress register and stalls the stream for every lane.

For merged reads, lanes of one start group should receive their slices interleaved, so that each has its first slice early. A stream that sends one lane's whole token before the next lane's still completes, because a lane that blocks the ingress while it waits for its group is started alone.

Delta beats
-----------

Each lane produces ``output length / 16`` beats per token. Beat ``j`` carries deltas ``16*j`` to ``16*j+15``, delta ``i`` of the beat in ``tdata[16*i+15:16*i]``, with ``tdest`` set to the lane and ``tlast`` on the token's final beat. Beats of one lane leave in order, and a statistics beat may come between them. The order between lanes is free. A receiver tells a statistics beat from a token's last beat by ``tuser``.

Start groups
------------

Lanes of one start group begin their down-projection in the same cycle, so that their reads of a shared adapter merge. A lane is armed when it has no running token and no request in flight, its pending configuration is complete, and the first 64-element slice of that token is in its buffer. Tokens are paired across lanes in order. A lane's n-th token whose members field names another lane is paired with that lane's n-th token that names it, both counted since the core reset. An armed lane starts in the first cycle in which the paired token of every other lane named in its members field is armed with the same group number, or has already been started alone. Starting copies the pending configuration into the running one and empties it.

A lane is started alone when the ingress register holds a beat for it that it cannot take, either an activation beat while its buffer is full or a token configuration while its pending configuration is waiting, and it is armed but its group is incomplete. This avoids a deadlock when whole tokens are sent one lane after another, at the cost of merging. A token started alone no longer holds back the tokens paired with it, and the lane's later tokens wait for their own pairs.

Stream rules
------------

The design relies on these rules, and a stream that breaks them can stop for good.

* A member mask names only lanes that will get a token to pair with, and paired tokens carry the same group number and member mask. A lane may be at most seven tokens ahead of a member, counting in each lane the started tokens that name the other. Only lanes started alone get ahead, so a stream that sends whole tokens one lane after another sends a lane at most eight tokens in a row that name the same member.
* A lane's next token configuration waits until its pending token has started, and that token starts only when its first slice is in the buffer and the lane's running token has finished. So every activation beat of a lane's token ``n-1`` and the first two beats of token ``n`` must come before the configuration packet of token ``n+1``.
* The tokens of every lane must be complete in the stream before a window packet, because no lane starts while it is held and a running lane that needs activations behind it never becomes idle.
* The delta stream must be drained independently of the activation stream, because lanes that cannot send their deltas stop taking activations.

Data formats and arithmetic
---------------------------

A row is 64 bits holding four BF16 weights, weight ``c`` in bits ``[16*c+15:16*c]``.

Down-projection over an input of length ``L`` reads ``4*L`` rows from ``A base``. Row ``n`` holds ``A[4*g+c][k]`` for ``c`` = 0 to 3, with ``g = n mod 4`` and ``k = n / 4``. Weight ``c`` times ``x[k]`` is added into accumulator ``4*g+c``.

Up-projection over an output of length ``M`` reads ``4*M`` rows from ``B base``, in blocks of 64 rows that produce 16 deltas each. Row ``n`` of block ``b`` holds ``B[16*b+4*g+c][r]`` with ``g = n mod 4`` and ``r = n / 4`` (``n`` from 0 to 63). Weight ``c`` times ``h[r]`` is added into accumulator ``4*g+c``, and accumulator ``j`` gives delta ``16*b+j``.

Arithmetic is defined bit for bit:

* Subnormal BF16 and FP32 inputs are taken as zero of the same sign, and a subnormal result is replaced by zero of the same sign.
* A product of two BF16 values is exact in FP32. Its exponent range is then applied, so that below ``2**-126`` in magnitude it becomes zero and at ``2**128`` or above infinity.
* Accumulators start at +0. Each addition is IEEE 754 binary32 addition with round to nearest even, in row order for each accumulator. A sum of exactly zero from operands of opposite sign is +0.
* ``h[r]`` is accumulator ``r`` after the down-projection, rounded to BF16 to nearest even.
* Delta ``i`` is its accumulator times ``2**scale`` (exact, then the exponent range rule above), rounded to BF16 to nearest even. A rounding that carries past the largest finite value gives infinity.
* Any NaN operand, and infinity minus infinity, gives the canonical NaN (FP32 ``0x7FC00000``, BF16 ``0x7FC0``). Zero times infinity is a NaN.

Latency and throughput
----------------------

=====================================================  ==========================================================
item                                                   value
=====================================================  ==========================================================
``s_axis_act_tready`` after ``core_rst_n`` rises        the first beat is taken at the 39th rising edge of ``core_clk`` after ``core_rst_n`` rises, the reset synchronizer included
``s_axis_act_tready`` after a window packet             high again 47 cycles after the cycle in which the packet was taken, when every lane is idle
shortest spacing of accepted beats                     counted from the previous accepted beat, by that beat's kind: 9 cycles after an activation beat, 4 after a token configuration, 2 after any other beat (window packets excepted), whatever comes next
hit, request register to return register               9 cycles without another lane's request or a miss handler command for the same bank in that cycle
rows per lane                                          one per cycle with four columns when every read hits, and in the up-projection about 64 rows per 75 cycles with four columns and per 97 with three
delta beats                                            at most one grant per 4 cycles, about one beat per 4.5 cycles sustained. After ``m_axis_delta_tready`` has been low, two beats may leave in consecutive cycles.
=====================================================  ==========================================================

Backpressure
------------

* Activation stream. ``s_axis_act_tready`` is high exactly when the ingress register is empty and no window invalidation or reset sweep is pending. It does not depend on ``s_axis_act_tvalid``. A beat is taken in a cycle in which both are high.
* Delta stream. Once ``m_axis_delta_tvalid`` is high it stays high with its data until ``m_axis_delta_tready`` is high. ``m_axis_delta_tready`` may be held low for any time. The lanes then stall, their buffers fill and the activation stream stops.
* Read address. ``m_axi_araddr`` holds until ``m_axi_arready``. Up to eight reads are outstanding, one per miss handler entry.
* Read data. ``m_axi_rready`` is a register that stays high while the beat FIFO has room for one more beat after the one taken in the same cycle. Beats must return in issue order, two per burst with ``m_axi_rlast`` on the second.

Clocks and resets
-----------------

``core_clk`` and ``noc_clk`` are asynchronous. Each reset is asserted asynchronously and released synchronously inside its own domain. Inside the other domain each reset is seen only through a synchronizer with two further register stages, so that its assertion is never a raw asynchronous event there. After either reset the clock-crossing FIFOs are empty on both sides before they are used again.

===================  ==============================================================================================
event                outcome
===================  ==============================================================================================
``core_rst_n`` low   Lanes, request queues, arbiters, miss handler and ingress and egress registers clear. Pending and running configurations and buffered activations are lost, the window register returns to 0 and the statistics restart. Every bank then invalidates its 32 tag rows, and the activation stream is not ready until that has finished. The AXI side keeps ``m_axi_rready`` high, completes an address already waiting at the pins, discards the beats of every burst still owed and issues no new read until they have all arrived. In the first two ``noc_clk`` cycles after ``core_rst_n`` falls, an address queued before the reset may still reach the pins. It is completed and counted as owed.
``noc_rst_n`` low    The AXI side clears, and the NoC must not return beats for reads issued before the reset. Once both domains are out of reset, the miss handler reissues the read of every entry that has not yet received both beats of its block, and discards a single beat already received. Entries that hold both beats finish normally. Lanes see only a longer miss.
both low             As ``core_rst_n`` alone, with nothing owed.
===================  ==============================================================================================

Read responses. Any ``m_axi_rresp`` other than OKAY, EXOKAY included, on either beat makes the miss handler issue the read again once both beats have arrived. Lanes see only a longer miss.

Concurrent requests
-------------------

None of these cases changes a delta. They change only timing and the statistics, except that a window packet changes the memory that later reads come from.

====================================================  ============================================================================================================================================================
case                                                  outcome
====================================================  ============================================================================================================================================================
two lanes request the same row of one bank            one bank read, returned to both in the same cycle (merged read)
two lanes request different rows of one bank          the round-robin winner is served, the other waits, and the order between lanes is free
a miss in a block whose fill is in progress           the lane joins the fill and is woken with the others
a miss that arrives as the fill's final tag is set    the lane is woken with the others
a miss in a block whose final tag is set              the lane is woken at once and replays
younger misses of a lane that is already waiting      discarded, counted as one miss
a read and a fill of the same block                   the read misses until the tag is set valid, then hits
a miss in a set whose four ways all have fills        the fill waits until another fill finishes, the lane sees a longer miss
a token configuration for a busy lane                 taken at once if its pending configuration is free, else held in the ingress
a statistics packet for a busy lane                   taken at once while fewer than four of the lane's packets wait for their beat, else held in the ingress; the beat follows any delta beat waiting in the lane
an activation beat for a lane with a full buffer      held in the ingress
a window packet while lanes are busy                  held until every lane is idle and every fill has finished, no lane starts meanwhile
====================================================  ============================================================================================================================================================
