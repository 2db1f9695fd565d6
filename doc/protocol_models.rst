.. ============================================================================
.. protocol_models.rst  Murphi models of the tile cache protocol
.. ============================================================================

===============
Protocol models
===============

The line protocol of the tile cache and the pipeline of the tag lookup are
checked with two Murphi models before the RTL of ``dwp_tag_lookup`` is
written. ``make model`` (``make -C model`` from the top) translates each model
with rumur, compiles the verifier with ``cc -O2 -mcx16`` and runs it on four
threads, with its output in ``build/model``. The target fails when a verifier
reports an error or a deadlock, runs past 300 seconds or ends without its
summary, and when rumur or the compiler is missing. Both models run at a
reduced size, given in sections 1.2 and 2.2.

1 Line protocol model
=====================

``model/line_protocol.m`` treats the cache lines, the planner and its lookups,
the read master (miss queue and burst table), the NoC, the span sequencer and
the line list as agents that exchange messages. Every step takes one message
whole, so a lookup is a single step here. Its cycle timing is the subject of
section 2. Abort and the resets follow the Conesus-DWP Interface document,
sections 4.3 and 4.4.

1.1 Messages
------------

Each message is checked against the state of its receiver. A message that
arrives in a state that does not expect it fails an assertion. The messages
and the states that expect them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Message
     - From and to
     - Expected state of the receiver
   * - Lookup
     - Planner to tag lookup
     - Job running, and no earlier block of the tile in the same set
   * - Read request
     - Read master to NoC
     - Burst closed, and every line of the burst filling
   * - Read beat, current epoch
     - NoC to read master
     - Head burst issued, beat at the position the burst table expects,
       ``rlast`` where the table expects it, and the line filling with the
       beat's block as its tag
   * - Read beat, old epoch
     - NoC to read master
     - Any state, and the beat is dropped
   * - Bank read
     - Sequencer to line
     - Lookup of the block done, line valid and not filling, tag and data of
       the block asked for, count above zero
   * - Forwarded fill
     - Fill path to sequencer
     - The completing line is the one the sequencer waits on, for the same
       block
   * - Retirement
     - Line list to counts
     - Every line of the tile at a count above zero
   * - Job start
     - Job control
     - Idle, with no line filling or referenced
   * - Abort (CTRL.ABORT)
     - APB side to job control
     - Job running
   * - ``presetn``
     - APB side to job control
     - Any state but an abort. The epoch register returns to its reset
       value, and a running job is aborted and takes the new epoch at its end
   * - Core reset
     - ``rst_n``
     - Any state. The epoch register flips

1.2 Size
--------

The size of the model against the design is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Parameter
     - Design
     - Model
   * - Sets
     - 64
     - 2
   * - Ways
     - 4
     - 1
   * - Distinct blocks
     - any
     - 3 (two in set 0, one in set 1)
   * - Tiles outstanding
     - 8
     - 3
   * - Blocks of a tile
     - up to 64, one a set
     - up to 2, one a set
   * - Beats of a block
     - 4
     - 1
   * - Blocks of a burst
     - up to 8
     - up to 2
   * - Read epochs
     - 2
     - 2

Two blocks sharing a set of one way is the smallest case in which a lookup
must evict or wait. At this size a lookup hits a filling line, evicts a line
at zero, stalls behind older tiles until a retirement, and reallocates a line
whose tile retired while it was still filling. Three tiles over one way put a
stall behind two older tiles. Set 1 lets a tile hold two blocks and two misses
merge into one burst, so that the beats of one burst land in two lines. Core
resets and ``presetn`` can come in any state that decision 3 allows, which
brings beats of an old epoch back across a reset and a new job.

The first cut had two ways in each set and four blocks. With two tiles it had
explored 8.9 million states after 240 seconds without finishing, so the model
was cut to one way. The way choice among several ways is checked in the
pipeline model, which keeps two ways.

1.3 Properties
--------------

The properties below are checked in every reachable state.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - No line with a count above zero or filling is allocated, and a job
       start invalidates none (assertions). Every count equals the references
       held in the line list, a referenced line stays valid with its tag, and
       the valid tags of a set are distinct (invariants).
   * - Data
     - A bank read returns the block it asked for, from a data variable that
       only a completed fill sets. A beat lands in a line allocated for its
       block, and a forwarded block is the one waited for (assertions).
   * - Order
     - Every beat of the current epoch comes at the position the burst table
       expects, with ``rlast`` in step. A filling line is owed exactly one
       fill (invariant). A beat of an old epoch is dropped, and one taken as
       current fails.
   * - Progress
     - No state is stuck (deadlock detection). From every state, with aborts
       and resets excluded from then on, every tile retires and the job
       returns to idle (liveness).

Progress is checked with a check variable, ``calm``, which any state can set
and which then disables aborts and both resets. The liveness property asks
for idle with ``calm`` set, so no abort or reset can be what rescues a stuck
job, while abort and job start must still reach idle by themselves.

1.4 Left out
------------

The model leaves out the following, each covered elsewhere or by the
testbench.

* The choice among several ways, and the cycle timing of a lookup
  (section 2).
* Beats within a block. A block is one beat, so the gathering of four beats
  into one bank write is not checked.
* Address adjacency and the 4 KB limit. Any miss that follows a miss of the
  same tile may join its burst.
* The patch register file, its slot rule and the span order. The sequencer
  reads or skips the looked-up blocks of the oldest tile whose last span is
  not issued, in any order.
* The start handshake, the APB side and the crossing of the abort, which
  arrives as one step, and the stream transfer that an abort lets finish.
* The capacity of the line list in entries, and read error responses.
* The count of outstanding bursts and the stale window of the AR port stage,
  in whose place the model assumes the reset spacing of decision 3.

2 Lookup pipeline model
=======================

``model/lookup_pipeline.m`` steps the lookup pipeline one clock cycle at a
time, with the tag arrays and the valid, filling and count flops as tables.
The planner may issue a lookup every cycle. Only the stalls and forwarding
that the specification states are modelled.

2.1 Stages
----------

The work of each stage in one cycle is as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - 1
     - Presents the set to the tag arrays. The read is held while stage 3
       holds a miss, and the word appears at the SRAM output in the next
       cycle.
   * - 2
     - Compares the SRAM output with the block, using the valid flops as they
       stand, and registers the hit vector. Stage 3's result (set, way, tag,
       valid) replaces the word of that way.
   * - 3
     - On a hit, adds one to the count. On a miss, chooses a way from the
       count, valid and filling flops as registered at the start of the cycle,
       writes the tag, sets valid and filling and sets the count to one. Its
       result is forwarded to stages 1 and 2. With no free way it stalls and
       holds stages 1 and 2.

Retirement decrements and fill completions are steps of their own between
cycles. Stage 3 sees the flops of the start of its cycle either way, so a
decrement after a cycle stands for one made in that cycle. A job start
requires no tile and no fill outstanding, and it clears only the valid flops.
The tag arrays keep their words.

2.2 Size
--------

The model has 2 sets of 2 ways, 4 distinct blocks (three in set 0, one in set
1), up to 3 tiles outstanding and up to 2 blocks a tile. Three blocks over two
ways make every outcome of stage 3 occur in set 0: a hit on a valid or filling
line, allocation of an invalid way, eviction of a valid way at zero, and a
stall with both ways referenced by older tiles or filling. Because a lookup
can follow another of the same set one or two cycles later, both distances at
which a tag write meets a younger lookup's compare or read are reached. Set 1
puts lookups of another set in between and gives tiles of two blocks. Three
tiles over two ways give more tiles than ways.

2.3 Properties
--------------

The properties below are checked in every reachable state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Outcome
     - Each outcome of stage 3 (hit way, allocated way with its eviction, or
       stall) equals that of a lookup made alone on the arrays and flops of
       the start of the cycle (assertion). At most one way hits.
   * - Ownership
     - No line with a count above zero or filling is evicted (assertion).
       Every count equals the references in the line list, and the valid
       tags of a set are distinct (invariants).
   * - Distinct lines
     - The blocks of a tile map to distinct lines (invariant).
   * - Progress
     - No state is stuck, and from every state every lookup completes, every
       tile retires and every fill ends (liveness).

2.4 Left out
------------

The model leaves out the following.

* A count that gains and loses in the same cycle. The model applies the two
  in turn, so the testbench must cover the case.
* The limit of one retirement and one fill a cycle. The model allows more,
  which only adds behaviour.
* Core reset and abort, the read master, and tiles of more than two blocks.

3 Results
=========

The figures below are from one run of ``make model`` on four threads of a
machine that was running other jobs. The time is the verifier's own and
includes the liveness pass.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Line protocol
     - 1,953,434
     - 10,172,430
     - 74 s
     - no error
   * - Lookup pipeline
     - 879,080
     - 4,242,770
     - 58 s
     - no error

Each model was also run with one constant or line changed, to see every kind
of check fail once and to settle the questions in section 4. The runs are
listed below. The switches are the constants at the top of each model.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Change
     - Result
     - States
   * - ``ABORT_CLEARS_CACHE`` false
     - invariant, a filling line owed no fill (5.1)
     - 95
   * - ``RESET_SPACING`` false
     - assertion, read beat with no burst outstanding (5.2)
     - 649
   * - ``RESET_SPACING`` false, and beats with no burst outstanding dropped
     - assertion, old-epoch beat taken as current (5.2)
     - 5,821
   * - Old-epoch beats accepted as current
     - assertion, read beat with no burst outstanding
     - 218
   * - Allocation ignores filling
     - assertion, allocating a line in use
     - 1,250
   * - Job done without waiting for beats
     - invariant, idle holds a burst
     - 259
   * - Bank read of a filling line
     - assertion, bank read returns another block
     - 32
   * - Read master holds bursts while a lookup is pending
     - deadlock
     - 1,617
   * - ``HOLD_READ_ON_MISS`` and ``FORWARD_STAGE1`` false
     - assertion, outcome differs (5.3)
     - 1,035
   * - ``FORWARD_STAGE2`` false
     - assertion, outcome differs (5.4)
     - 1,120
   * - Retirement waits while stage 3 stalls
     - deadlock
     - 14,180
   * - One line never ends its fill
     - liveness violated
     - 329,840
   * - ``FORWARD_STAGE1`` false
     - no error
     - 879,080
   * - ``HOLD_READ_ON_MISS`` false
     - no error
     - 811,050
   * - Read held only in a cycle with a tag write
     - no error
     - 874,904

4 Decisions
===========

The models required the decisions below. Each belongs in the specification
of the tag lookup and the read master.

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - No.
     - Decision and reason
   * - 1
     - An abort stops planning, lookups, the sequencer and burst issue, waits
       until no issued burst is outstanding, and then clears the line list,
       the miss queue and the valid, filling and count flops of every line.
       A line allocated by a miss that was never issued is filling with no
       beat to come, so the clearing must take in the filling flops and the
       miss queue (5.1). No reference walk is needed at an abort.
   * - 2
     - A burst whose ``m_axi_arvalid`` is already high when an abort comes
       counts as issued, because AXI does not let it be withdrawn. The abort
       waits for its beats.
   * - 3
     - Two changes of the epoch register (a core reset, or a ``presetn`` that
       returns it to its reset value) reuse the one-bit epoch, and a beat from
       before both can then return with the running epoch (5.2). The stale
       window of the AR port stage takes the place of a limit on the spacing
       of resets. After a core reset no address is offered and every beat is
       dropped until each burst offered before it has returned, for any
       number of resets (Conesus-DWP Interface, section 4.3). The model
       leaves the window out and assumes instead that the register changes
       to an epoch only when no burst of that epoch is still at the NoC
       (``RESET_SPACING``).
   * - 4
     - Beats of another epoch, and beats with no burst outstanding, are
       accepted and dropped in every state. Under the assumption of decision
       3 the model shows that no beat of the running epoch arrives with no
       burst outstanding, so it treats one as an error.
   * - 5
     - A merged burst stays open while the next lookup of its tile is pending,
       also when that lookup stalls. This cannot deadlock, because a stalled
       lookup waits only for older tiles, whose bursts are all closed.
   * - 6
     - A block that no tap uses may retire while its line is filling. The
       line is then at zero but stays out of allocation until the fill ends.
   * - 7
     - The sequencer checks only the valid and filling flops of the line
       named by the line list and makes no tag read. A line with a count
       above zero keeps its tag, so the single port of the tag arrays stays
       with the lookups.
   * - 8
     - A reference count never exceeds the number of tiles outstanding,
       because a tile holds a line at most once. Four bits hold 0 to 8.
   * - 9
     - The stage 1 read is held whenever stage 3 holds a miss, taken from the
       registered hit vector, so that the read enable does not wait for the
       way choice. Holding it only in a cycle with a tag write is equally
       correct.
   * - 10
     - The forward from stage 3 into stage 1 never acts, because the held read
       never shares a cycle with a tag write. The run without it reaches the
       same states. It can be left out of the RTL. It would take the place of
       the hold only in an array that reads and writes in one cycle.
   * - 11
     - A lookup held in stage 2 while stage 3 stalls compares in the cycle it
       advances, from the SRAM output, which holds while the array is neither
       read nor written. No tag write happens during the stall, and the write
       in the cycle the stall ends is forwarded.
   * - 12
     - Stage 3 chooses from the count and filling flops of the start of its
       cycle. A line freed in a cycle is seen one cycle later, which costs at
       most one cycle of stall.
   * - 13
     - A job start clears only the valid flops. The stale words in the tag
       arrays never hit, because the compare uses valid.
   * - 14
     - With only lines at zero evicted, eight tiles over four ways cannot
       deadlock. A stalled lookup belongs to the youngest tile being looked
       up. Every older tile has finished its lookups and its bursts are
       issued, so it retires without the stalled one, and each holds at most
       one line of the set. Once they retire and their fills end, the set has
       a line at zero that is not filling. Both models confirm this with more
       tiles than ways.

5 Counterexamples
=================

Each counterexample below is given as the verifier reports it, in the
model's numbering of blocks, lines, tiles and epochs.

5.1 Abort left a line filling
-----------------------------

With the abort of the architecture plan, the read master stopped issuing, the
abort released every tile's references and ended when no beat was
outstanding, and the cache was not cleared. The steps are as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Event
   * - 1
     - Job start, tile 0 opens and plans block 0.
   * - 2
     - Block 0 misses. Line 0 is allocated (filling, count 1) and its burst
       waits in the miss queue, still open for the next miss.
   * - 3
     - Abort. No burst has been issued, so no beat is outstanding.
   * - 4
     - The abort ends. The tile's reference is released and the queued miss
       is dropped. Line 0 stays filling with no fill to come, so it can never
       be allocated again, and the next job start would invalidate a filling
       line.

The fix is decision 1, which the Interface document's abort already
describes. Issuing every queued miss before the abort ends would also remove
the fault, at the cost of a longer abort. The testbench covers it with
``m_axi_arready`` held low, so that one AR waits and further misses queue
behind it, and an abort in that state. The waiting AR must complete, no other
AR may follow, and the next job must read every block again.

5.2 Epoch reused
----------------

The steps are as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Event
   * - 1
     - Blocks 2 and 1 miss in one tile and merge into one burst, which is
       issued in epoch 0.
   * - 2
     - ``presetn`` returns the epoch register to its reset value, 1 in this
       trace, and the job is aborted.
   * - 3
     - Core reset before the burst returns. The register flips back to 0 and
       the burst table is cleared.
   * - 4
     - The old beat returns with the running epoch and no burst outstanding.

Two core resets give the same trace. With beats that find no burst dropped,
as the read master does, the verifier instead reports a new job's burst in
epoch 0 that takes the old burst's beat into its own line. In the design the
core reset of step 3 opens the stale window of decision 3, which drops the old
beat and offers no new burst until it has returned. The testbench covers the
case with two core resets while every burst of a job is held (Conesus-DWP
Verification, section 3.2).

5.3 Tag write and younger read in one cycle
-------------------------------------------

This is the fault of the Conesus-DWP Design Review, finding L4, reproduced without the
hold and without the forward into stage 1. The array then returns the word of
the cycle before the write. The steps are as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 1 to 3
     - Tile 0 looks up block 2 and allocates set 0, way 0.
   * - 4 to 6
     - Tile 1 looks up block 1. In cycle 6 it misses in stage 3 and writes
       block 1 into way 1.
   * - 6
     - Tile 2's lookup of block 1, two cycles behind tile 1's, reads set 0 in
       the cycle of that write and gets the old word of way 1.
   * - 7 to 8
     - Tile 2 compares the stale word and misses, where a lookup alone would
       hit way 1.

The hold of decision 9 removes it. The testbench covers it with a miss
followed two cycles later by a lookup of the same block, which must hit the
new line, and by a lookup of the block the miss evicted, which must miss.

5.4 Compare without the stage 2 forward
---------------------------------------

Without the forward into stage 2, tile 1's lookup of block 3, issued one cycle
after tile 0's lookup of block 3, compares in the cycle in which tile 0
writes the tag. It misses where a lookup alone would hit, and would allocate a
second way for the same block. The forward is kept. The testbench covers it
with back-to-back lookups of one block that misses, which must give one line
with a count of two and one read burst.
