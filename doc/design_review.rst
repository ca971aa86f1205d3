Design review
=============

The plan was reviewed before design work against the requirements alone, and again later for the cases in the second table. Each row gives the failing case, its severity, the fix in the specification, and the run or check that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Cold lanes report two misses each before they see the first, so eight lanes overflow eight miss entries or a stale entry wakes a lane early.
     - serious
     - One-bit replay epoch on every request. The miss collector accepts only misses of a lane's expected epoch and drops returns of an old epoch.
     - message model, bench ``cold``
   * - R2
     - Two tag read-modify-writes overlap on one single-port tag word and the second restores a valid bit the first cleared, or a busy bank never offers a free slot.
     - serious
     - Reserved read and write slots for every read-modify-write, the write exactly two slots after the read, at most one in flight per bank.
     - pipeline model, bench ``alias``
   * - R3
     - A reset of one domain alone leaves the FIFO pointers out of step, so stale beats are taken as fill data and finished reads are issued again.
     - serious
     - Each reset synchronized into both domains, both FIFO halves held in reset until both domains are out of reset, owed bursts drained after a core reset, reads reissued after a noc reset.
     - bench ``core_reset``, ``noc_reset``
   * - R4
     - A port takes a transfer one edge after its reset asserts, and ARVALID stays high in reset.
     - serious
     - Unscanned asynchronous synchronizer flops bypassed by ``test_mode``, and every valid and ready output gated by the raw reset and its synchronized copy.
     - bench ``core_reset``, ``noc_reset`` assertions; bench ``reset_short`` (a core reset pulse with no clock edge, run at the end of ``core_reset``)
   * - R5
     - A miss that joins an entry whose final tag write has issued is never woken.
     - serious
     - Such a lane is woken at once and joins the entry's hold mask.
     - message model
   * - R6
     - The next token's configuration overwrites the running token.
     - serious
     - Pending and active configuration sets, the pending set copied at token start, a further configuration held in the ingress.
     - bench ``back_to_back``
   * - R7
     - Lanes started 16 cycles apart never merge and both bench figures fail.
     - serious
     - Start groups with a member mask, the workload run as one group on one resident adapter, figures from the window after warm-up.
     - bench ``workload``
   * - R8
     - ``downproj_cycles`` counted from the first request reads 4,104.
     - minor
     - Counted from the first to the last row return, both included, with the limit on cycles times columns (16,386).
     - bench ``workload``
   * - R9
     - With three columns a weight of every row is never used.
     - serious
     - Three-column schedule in row order, product ``3m+j`` into accumulator ``(3m+j) mod 16``.
     - trial synthesis at both values, runs/
   * - R10
     - The installed SRAM models OR writes, so invalidation leaves ways valid.
     - serious
     - Own plain-overwrite models, used in every simulation and named as the macro model.
     - every bench run
   * - R11
     - The middle channel and the bands lack routing tracks.
     - serious
     - Requests at the outer edge, miss records on the bank output, 32 um bands, cuts at most 80% of usable tracks, a die of about 2:1 (576 x 282 um in the plan, 621 x 301 um once the partition was sized from its trial synthesis).
     - flow/cowes_gemv/cuts.tcl (``make cowes_gemv-cuts``) on the placed top; global route of the top is still to come
   * - R12
     - The skew budget leaves no room for OCV.
     - serious
     - Pin match 15 ps and partition skew 25 ps, 81 ps with OCV.
     - not covered yet: the flat clock script is still to be written (signoff/pending, flat-clock-targets)
   * - R13
     - Four data SRAMs do not fit the inner edge as drawn.
     - serious
     - Two mirrored pairs with pins facing across an 8 um gap, row about 85 um.
     - flow/lane_bank/macros.tcl, scripts/check_floorplan.tcl
   * - R14
     - Activation ready is combinational from ``tdest``.
     - minor
     - Ready from the port register only.
     - sign-off port budgets
   * - R15
     - The SLVT share pooled over levels hides a failing top.
     - minor
     - 28% at each level.
     - own Vt-mix script at each level
   * - R16
     - The fill bus to the far banks is about 590 um.
     - minor
     - A register on every link over 450 um.
     - placed timing of the top
   * - R17
     - A second bank output register in the channel makes a hit 10 cycles.
     - minor
     - One bank output register at the inner edge.
     - bench ``workload``, ``FIGURE hit_latency_cycles``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Whole tokens sent one lane after another fill the first lane's buffer, and the stalled stream keeps the second lane from ever arming, so neither starts.
     - serious
     - A lane that blocks the ingress while its group is incomplete is started alone and counts as started for the others.
     - bench ``serial``
   * - S2
     - Cached rows survive a change of the window register or a reload of host memory and give wrong weights.
     - serious
     - A window packet waits until lanes and fills are idle, then every bank invalidates its tags. A window packet with the same value flushes the cache.
     - bench ``window``
   * - S3
     - A foreign reset's asynchronous assertion reaches running logic of the other domain, so some flops see it and others do not.
     - serious
     - In the other domain each reset passes a synchronizer and two more register stages, so its assertion is synchronous there.
     - sign-off crossings, bench ``core_reset``, ``noc_reset``
   * - S4
     - After a noc reset a completed read is issued again, and its late response is taken as the next block's data.
     - serious
     - Only entries without both beats reissue, and a single beat already received is discarded.
     - bench ``noc_reset``
   * - S5
     - Start group membership is undefined, so a lane waits forever for a member that has no more work.
     - serious
     - A member mask in each token configuration, membership ending at the group's start.
     - bench ``serial``, ``workload``

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A second ALLOC to a bank issued before the first one's result is back has no lock on the way just chosen, picks the same invalid way, and a later lookup of the second block hits the first block's rows.
     - serious
     - A bank takes no ALLOC until its previous ALLOC's result has reached the miss handler.
     - ``make model`` (pipeline model, and its variant without the rule must fail)

Fairness revision
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A lane that waits between two lanes merging on every grant of its bank is passed over by each of those grants, because each moves the pointer past the higher of the two. The first stepping served it at the next grant.
     - minor
     - None, the pointer moves as the revision states. The wait ends when the pair leaves the bank, which a lane's stream does after at most eight rows, but a second such pair arriving behind the first extends it.
     - ``make eco-wait`` (the middle lane served at the ninth grant, at the second without the patch)
