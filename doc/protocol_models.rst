Protocol models
===============

We check the miss, fill and replay protocol of cowes-gemv with two Murphi models, written ahead of the miss handler's RTL. ``messages.m`` follows requests, misses, miss handler entries, AXI reads, fills and wakes as messages between the lanes, banks, collector and miss handler. ``pipeline.m`` follows one bank cycle by cycle from stage 3 to stage 6, with its tag read-modify-writes and fills. Both are checked with rumur, and ``make model`` runs them through ``model/murphi/run.sh``. The runner compiles each verifier with ``cc -O2 -mcx16``, uses two threads, stops a model after 300 s, and fails when rumur is missing, a model reports an error or runs out of time. Output goes to ``build/murphi``.

The runner also checks two variants of ``pipeline.m`` with one rule removed. Each must produce its counterexample, so a check that stops biting fails the run.

Message model
-------------

The model is the smallest size at which requests collide and a block in use can be evicted.

* Two lanes with two credits each. Lane 0 reads blocks 0, 3 and 1, lane 1 reads blocks 1, 3 and 2, each block two rows, and each lane reads its token once.
* Two banks of one set with two ways. Blocks 0, 1 and 2 share the set of bank 0, block 3 is in bank 1.
* Two miss handler entries, one per lane as in the design.
* A block is two AXI beats of one row each. Reads return in issue order. Any beat may carry an error response, and a noc reset may drop every read in flight at any time.

Each rule is one message: a request, a grant with its bank lookup, a return to the lane, a miss record taken by the collector, an ALLOC and its TAGWRITE with the result, an AXI read address, a read beat, a FILL, a FINAL, the final TAGWRITE, a wake, and the noc reset. Grants happen in request order per lane, and a lane's miss record is collected before its return reaches the lane, as the collector is three stages ahead of the lane. Idle fields are undefined so that equal states compare equal.

Checks:

* Ownership. An ALLOC never picks as victim a way whose fill is in progress, or a way that a woken lane has not yet read. No block is valid in two ways, no two entries hold one block, and no two entries hold one way.
* Data. A hit returns the row of its own block. We check this at the lookup, because a wrong row is an error even when the lane drops it. A FILL only writes a way that is invalid and tagged with its block.
* Order. Every return of the current epoch is the lane's next expected row, so no row is consumed twice or skipped.
* Messages. A second wake to a lane, a return of the current epoch while the lane waits, a miss record for a lane that is already in an entry, a full entry table, and a first request after a wake to another block are errors.
* Deadlock. A state with no enabled rule is an error (``--deadlock-detection stuck``), except the end state, in which both lanes have consumed their tokens and every entry is free.
* Liveness. From every reachable state a state is reachable in which a given lane is not waiting, and one in which both tokens are finished. This is rumur's liveness, which assumes no fairness.

Pipeline model
--------------

The model is one bank with one set, ways 0 and 1 in one tag SRAM word, three blocks of two rows and three miss handler entries. Each rule is one clock cycle. The command entering stage 3 is chosen freely among those the spec allows.

* A LOOKUP of any block in any cycle that is not taken.
* An ALLOC by an entry that needs one, with the lock mask of the ways other entries hold. At most one tag read-modify-write is in flight.
* A TAGWRITE exactly two cycles after every ALLOC or FINAL, and in no other slot.
* A FILL of any missing row of an entry's victim, from the cycle after its ALLOC result is in stage 6.
* A FINAL once all rows are filled, again with one read-modify-write in flight.
* An idle slot.

The tag SRAM is read in stage 3 and its output compared in stage 4. The TAGWRITE in stage 3 writes the whole word, made from the word that its ALLOC or FINAL read, now in stage 5. The data SRAM is read or written in stage 4. The miss handler sees the ALLOC result in stage 6. An entry may be released in any cycle after its final tag write.

Checks:

* No tag update is lost. The tag word always equals the word built from the intended change of every TAGWRITE.
* A hit is only taken on a way whose rows all hold its block.
* A FILL only writes an invalid way.
* No block is valid in two ways.

Results
-------

===================  =========  ===========  =======  =============================================
model                states     rules fired  time     outcome
===================  =========  ===========  =======  =============================================
``messages.m``       1,844,450  9,631,877    70-85 s  no error, both liveness properties hold
``pipeline.m``       1,121,398  7,041,214    21 s     no error
two RMWs in flight   23,768     109,947      < 1 s    counterexample, tag update lost
ALLOC before result  161,572    663,618      4 s      counterexample, hit on a way of another block
===================  =========  ===========  =======  =============================================

The two models run on two threads and the variants on one, which keeps their counterexamples the shortest and the same from run to run. Times are from the shared build machine, and the time of ``messages.m`` includes its liveness proof. Every cover point was reached: a wake ahead of the miss return, ALLOC present and victim, a valid way taken as victim, two lanes waiting on one entry, two entries at once and a woken lane before its read in ``messages.m``, and ALLOC present, victim and none, a LOOKUP between an ALLOC and its TAGWRITE and a FILL right after a TAGWRITE in ``pipeline.m``.

Allocation ahead of the previous result
---------------------------------------

The first version of the specification allowed an ALLOC as soon as the previous read-modify-write of the bank had issued its TAGWRITE. The previous ALLOC's result only reaches the miss handler from stage 6, so the new ALLOC's lock mask misses the way just allocated. That way is now invalid, and the new ALLOC takes it again as the lowest invalid way. Two entries then fill one way, and the final tag write of one sets the tag of the other valid over its data. Bench case, one bank, both ways invalid, cycles counted at the command register:

#. Cycle 1: ALLOC of block A, victim way 0. Cycle 3: TAGWRITE, way 0 is invalid with tag A.
#. Cycle 5: ALLOC of block B with an empty lock mask, because A's result has not reached the miss handler. Way 0 is again the lowest invalid way.
#. Cycles 6 and 8: FILL of A's rows into way 0. Cycle 7: TAGWRITE, way 0 is invalid with tag B.
#. Cycle 9: FINAL of A's entry, way 0. Cycle 11: TAGWRITE sets way 0 valid, with tag B.
#. Cycle 12: LOOKUP of B hits way 0 and returns A's rows.

The model found the failure with the second ALLOC in cycle 5, and that version allowed it from cycle 4. We decided that an ALLOC to a bank is issued only after the result of the previous ALLOC to that bank has reached the miss handler, and ``pipeline.m`` passes with that rule (``ALLOC_AFTER_RESULT``).

Overlapping read-modify-writes
------------------------------

Ways ``2p`` and ``2p+1`` share a tag word, and each TAGWRITE writes the whole word it read two cycles before. Without the rule of one read-modify-write in flight per bank, a FINAL and an ALLOC of the same set lose one update. Bench case, one bank:

#. Cycle 1: ALLOC of block A, victim way 0. Cycle 3: TAGWRITE, way 0 is invalid with tag A.
#. Cycles 6 and 7: FILL of A's two rows into way 0.
#. Cycle 8: FINAL of A, way 0, reads the word.
#. Cycle 9: ALLOC of block B, lock way 0, reads the same word and picks way 1.
#. Cycle 10: the FINAL's TAGWRITE sets way 0 valid.
#. Cycle 11: the ALLOC's TAGWRITE writes the word read in cycle 9, which clears way 0 again. Block A is lost, and the lanes woken for it would miss again.

The spec's rule prevents this, and ``pipeline.m`` passes with it (``ONE_RMW``). A bench should still drive this sequence and expect the bank to be given the FINAL and ALLOC at least three cycles apart.

Decisions
---------

These choices were needed to write the models. The specification now states each of them.

* An ALLOC waits for the result of the previous ALLOC to the same bank, as described above.
* "Has issued its final tag write" means that the TAGWRITE after FINAL has issued. A lane whose record arrives between FINAL and that TAGWRITE joins the entry and is woken with the others.
* A lane woken at once by an entry in hold is added to that entry's hold, so the way stays locked until that lane has also been granted. Without it, the woken lane's block can be evicted before its replay reads it. At the model's size that needs a second token, and ``messages.m`` also passes with ``HOLD_WOKEN`` false, so a bench case should cover it.
* The miss handler releases a lane from a hold when the cluster reports a grant of that lane with the collector's current expected epoch for it, which is the lane's new epoch.
* An error response on either beat of a read sends the entry back to step 2 once both beats of the burst have arrived. Rows already filled from the good beat are written again.
* After a noc reset, every entry that had not received both beats reissues its read, and rows filled from a single beat are written again.
* A TAGWRITE writes the whole tag word, without bit enables.

Two properties follow from the sizes and need no logic.

* With two lanes and two ways, ALLOC never returns none, because each lane is in at most one entry and so at most one other entry locks a way of the set. In the design, none needs four entries holding ways of one set and a fifth miss to that set, so it is rare but reachable. ``pipeline.m`` reaches it with three entries on two ways.
* Each lane has at most one record in the miss handler, so eight entries never run out. ``messages.m`` checks this at two lanes and two entries.

What the models leave out
-------------------------

* Merged grants. A merged grant gives both lanes the same lookup, which the message model covers as two grants in a row.
* Arbitration order, slot reservation and timing in ``messages.m``. Grants, bank commands and AXI beats interleave freely, apart from the collector running ahead of the lane, so the model allows more orders than the pipeline does.
* Two tokens per lane. With each lane reading its token twice, ``messages.m`` did not finish in ten minutes with one thread, so each lane reads its token once, starting from an empty cache.
* Core reset, the window packet and SWEEP, and the AR and R FIFO depths.
* Credits beyond two, more than one set per bank, and pseudo-LRU beyond one bit for two ways.
* In ``pipeline.m``, the lanes, the AXI side and the second tag SRAM, whose word is independent of the first. Holds are not modelled, so an entry releases its way in any cycle after its final tag write.
