.. ==========================================================================
.. model_checking.rst : Murphi models of verify order and lane pipeline
.. ==========================================================================

==============
Model checking
==============

1. Models
=========

Two Murphi models are checked with Rumur before the RTL of the blocks that
they cover. ``murphi/verify_order.m`` models the verify queue, dispatch,
out-of-order completion and retirement. ``murphi/lane_pipeline.m`` models
the lane's window read-merge-write, k-mer path, V ring, hit FIFO, lane-wide
stall, seed writes and per-well tail state, cycle by cycle. Each model has
one rule, a clock cycle, whose ruleset parameters are the inputs of that
cycle, so every interleaving of inputs is explored at cycle accuracy. A
request that a stage does not expect in its state (a completion for a
reorder slot that is not waiting, a hit into a full FIFO, a second queue
access in a cycle) is an assertion failure. Idle fields are undefined, so
states differ only in live data.

``make model`` generates each model with ``rumur``, compiles it with
``cc -O2 -mcx16`` under ``build/model`` and runs it, once for each run of
section 4 with the constants that the run sets. A run fails on any error,
on a missing "No error found" line and after 300 s. The target is in
``murphi/model.mk`` and runs outside CI. Rumur comes from the Debian package
``rumur``.

2. Verify order model
=====================

2.1 Design modelled
-------------------

Each lane bus ends in a two-entry holding buffer, a head offered to the
arbiter and a spare behind it. Its ready is registered and is high when the
buffer will hold at most one candidate after the cycle, so a lane can deliver
a candidate every cycle while the arbiter keeps taking them. The spare moves
up in the cycle in which the head leaves. A round-robin arbiter moves one
candidate a cycle from the heads into the queue, unless the queue is full.
The queue has one port and the enqueue goes first, so a dequeue happens when
no candidate is enqueued, the queue is not empty, an engine is free and a
reorder slot is free. It takes the reorder slot at the tail in that cycle, and the
candidate, read from the single-port queue, loads the free engine in the next
cycle. A busy engine may end in any later cycle. Its result fills its reorder
slot, and the engine is free from the next cycle. The head slot retires into
the result register when that register is empty or is taken in the same cycle.
``res_ready`` is an input of every cycle.

The RTL gives the port to a dequeue in one more case: when the prefetch
buffer behind the queue is empty and 16 or more candidates are queued
(Viridian-ASF adapter finder specification, section 4.1). The model does not
have that rule and was not run again for it, so its results hold for the
enqueue-first order only.

A candidate carries its well and its rank, the number of older open
candidates of the same well. When a result is taken, its rank must be 0,
and every open candidate of that well then moves up one rank.

2.2 Sizes
---------

The model is checked at the sizes below, the smallest at which two lanes
compete for the queue and results of one well complete out of order.

=================  ==========  ================
Item               Model       Specification
=================  ==========  ================
lanes              2           4
holding entries    2           2
wells per lane     1           256
queue depth        2           256
engines            2           4 to 12
reorder slots      4           2 x ENGINES
=================  ==========  ================

2.3 Properties
--------------

The properties checked are listed below.

=====================================  ============================================================
Property                               Form
=====================================  ============================================================
per-well order                         a result taken with rank other than 0 fails
no loss or duplication                 every rank below the well's open count is held exactly once
one owner per busy slot                exactly one engine or the queue read holds each busy slot
slot ring                              taken slots lie between head and tail
single-port queue                      at most one queue access a cycle
holding buffer                         no candidate is delivered into a full holding buffer
no unexpected completion               a completion finds its slot busy
no deadlock                            from every state a state with no open candidate is reachable
=====================================  ============================================================

3. Lane pipeline model
======================

3.1 Design modelled
-------------------

The window path follows the four-cycle slot of the specification: the beat is
registered in cycle 0, the window and the per-well entry are read in cycle 1,
V is merged in cycle 2 and written back in cycle 3. A beat is accepted only in
cycle 0 of a slot, when the lane is not stalled and the previous job has
entered the k-mer path. A slot without a beat scans the next tail group of a
pending well with the window shifted by ``k - b`` beats. The job enters the
k-mer path from cycle 4 by copying V into the lowest free copy, and then looks
up one group a cycle, compares one cycle later and inserts its hit one cycle
after that.

The stall is raised in the cycle of a seed write, while fewer free hit
FIFO entries than the threshold remain (neither filled nor reserved), and
while no V copy is free. It freezes the k-mer path entry, the lookups and
the compares. Insertion and the candidate output are not frozen. A seed
write leaves the seed memory output unknown, and the compare uses a
register that captures the output in the cycle after the lookup.

The data is abstracted to tokens, one for each beat of a well. A scan of the
current read must see its own beat and the two before it. A tail scan must
see the last beat of the ended read at the place that group k takes in V.
The candidate shifter and skid buffer are reduced to a FIFO pop whenever
``cand_ready`` is high.

3.2 Sizes
---------

The model is checked at the sizes below. A token stands for a beat of 16
bases, and a lookup group for four k-mers with at most one hit. The model is
run at one well with seed writes and at two wells without them. Two wells is
the smallest size at which a beat of one well follows a beat of the same
well or of another well into the four-cycle slot, and at which an idle slot
must pick the lowest-numbered of two pending wells. Seed writes act on the
whole lane, not on a well, and with them two wells ran past 300 s, so they
are checked at one well only.

====================  ==========  =====================
Item                  Model       Specification
====================  ==========  =====================
wells                 1 or 2      256
window                2 beats     8 beats (128 bases)
V                     3 beats     9 beats (144 bases)
tail groups           2           3
lookup groups a slot  4           4
V copies              2           4
hit FIFO entries      4           32
free-entry threshold  2 groups    8 entries (2 groups)
seed buckets          1           64
====================  ==========  =====================

The V ring and FIFO sizes are chosen so that the V-copy stall is reached
(the variant without it fails, section 6).

3.3 Properties
--------------

The properties checked are listed below.

=====================================  ============================================================
Property                               Form
=====================================  ============================================================
window data                            after each write the window holds the well's last two beats
scan data                              each scan sees the bases of its own beat or ended read
own V copy                             each compare and each hit leaving the FIFO use their own copy
seed order                             each compare uses the entry current at its lookup
captured seed output                   no compare uses an output clobbered by a seed write
tail groups                            every tail group is scanned once, or dropped after a short read
read-first flag                        the first hit of every read is flagged, no other hit is
no FIFO overflow                       no hit enters a full FIFO
no deadlock                            from every state the pipeline can drain and scan every tail
=====================================  ============================================================

The read-first check and the drain check together exceed the time limit, so
each size is run twice: once with the read-first check and no drain check,
and once with the drain check and no read-first state.

4. Runs
=======

The runs below were made by the ``model`` target of ``murphi/model.mk`` at
commit 168d92c with Rumur 2025.02.02, 8 threads and
``--deadlock-detection stuttering``. Other simulations were running on the
machine at the time, so the times are upper figures.

=================  ===============  =====  ======  =====  ===========  ============  ======
Run                Model            Wells  Seeds   Check  States       Rules         Time
=================  ===============  =====  ======  =====  ===========  ============  ======
verify_order       verify_order.m   --     --      all    199,577      6,386,464     101 s
lane_pipeline      lane_pipeline.m  1      yes     flags  29,042,228   348,506,736   115 s
lane_drain         lane_pipeline.m  1      yes     drain  1,166,508    13,998,096    29 s
lane_wells         lane_pipeline.m  2      no      flags  10,141,916   101,419,160   46 s
lane_wells_drain   lane_pipeline.m  2      no      drain  442,076      4,420,760     12 s
=================  ===============  =====  ======  =====  ===========  ============  ======

All five report "No error found". The whole target took 5 min 27 s.

The verify order model was changed after these runs to give the enqueue
priority over a dequeue, as the RTL does from commit 778cb44. At commit
628b735 the ``model`` target with ``MODEL_RUNS=verify_order:verify_order:``
and 3 threads checked it again in 165 s (211,921 states, 6,781,472 rules,
"No error found"), and ``model-bugs`` for its three faulty variants found
the errors of the table in section 6 again. The lane runs were not repeated,
because the lane RTL did not change. A
two-well drain run with seed writes was stopped at the 300 s limit before
it finished, which is why the two-well runs leave seed writes out.

At the release commit 96efdd8, in the build of sign-off run so8, ``make
MODEL_THREADS=3 model`` ran all five again with "No error found": the lane
runs reached the state counts of the table above, and verify_order 211,921
states, in 167, 257, 31, 101 and 13 s in the order of the table. ``make
MODEL_THREADS=3 model-bugs`` then found the error of each of the six faulty
variants of section 6.

5. Rules that the model writer had to decide
============================================

The specification leaves the points below open. The models take the rule
given, and the RTL must do the same or the model must change.

#. A dequeue takes its reorder slot in the cycle of the queue read, and the
   engine is loaded in the next cycle, so dispatch needs an engine that is
   free in the cycle of the read.
#. An engine freed by a completion can be loaded from the next cycle.
#. The head slot retires into the result register in the cycle in which
   the previous result is taken.
#. ``candN_ready`` is high when the holding buffer will hold at most one
   candidate at the end of the cycle, after the arbiter's take and the
   lane's delivery of that cycle. Formed before the delivery, it lets a
   lane deliver into a full buffer (section 6).
#. The stall is decided from the state at the start of the cycle.
   Insertion into the hit FIFO and the candidate output are not frozen.
#. The seed output capture register is loaded in the cycle after the
   lookup. A seed write in that cycle does not reach the captured value.
#. A job reads the ended read's length and tail state in cycle 1. Its own
   last flag replaces them in cycle 3, after the job has taken its tail
   group from them.
#. The read-first and tail-first bits are updated in hit order, when the
   beat's last lookup group has been inserted, not with the per-well entry
   in cycle 3 (section 7.1).
#. The hit FIFO must have more entries than the threshold plus the
   reservations held by a frozen compare, and the V ring more copies than
   the k-mer path holds while frozen (sections 7.2 and 7.3). The
   specification's 32 entries, threshold 8 and four copies meet both.

A lost tail group at a beat (tail state less than the beat number) and at an
idle slot (``b`` greater than the group) are written as assertions. Neither
was reached, so those branches of the specification are defensive only.

6. Faulty variants
==================

Each model has constants that build a faulty variant, and ``make
model-bugs`` runs each variant and fails when one of them finds no error.
The run at commit 168d92c gave the errors below.

================  ==================  ================================================================
Variant           Fault               Error
================  ==================  ================================================================
skip_rob          retire any done     result out of per-well order
                  slot first
enq_priority      dequeue with an     two accesses to the single-port queue in one cycle
                  enqueue
early_ready       ready formed        candidate into a full holding buffer
                  before the
                  delivery
no_capture        no seed capture     compare used a clobbered seed output
no_v_stall        no stall for a      no V copy free without a stall
                  full V ring
flag_at_window    read-first bits     read_first flag on the wrong hit
                  updated in cycle 3
================  ==================  ================================================================

7. Counterexamples
==================

7.1 Read-first bits updated with the window
-------------------------------------------

With the read-first and tail-first bits updated with the per-well entry in
cycle 3, a read whose first hit comes from its last beat is flagged twice.
The last beat copies the read-first bit into the tail-first bit in cycle 3,
but its own hits enter the FIFO in cycles 6 to 9, so the first of them
clears a read-first bit that has already been copied, and a later tail hit
of the same read is flagged again. The next read's first beat can also set
the bit before those hits arrive. The bits are now updated in hit order,
after the beat's last group has been inserted (section 5). The
``flag_at_window`` variant keeps the failing rule.

7.2 Hit FIFO threshold above its reach
--------------------------------------

With three FIFO entries and a threshold of three, a stall freezes a compare
that holds a reservation, so the free count never reaches the threshold and
the lane stops. The sizing rule of section 5 was written from this trace.

7.3 One V copy
--------------

With one V copy, the stall for no free copy freezes the compares of the job
that holds it, and the copy is never freed. The sizing rule of section 5
covers this case.

7.4 Holding buffer ready formed early
-------------------------------------

With the registered ready formed before the cycle's delivery, a buffer that
holds one candidate and receives a second in the same cycle still raises
ready, and the lane delivers a third candidate into the full buffer in the
next cycle. The ``early_ready`` variant keeps this rule. The RTL forms ready
from the next-state valids of both entries (rule 4 of section 5).

7.5 Ended read in the reference
-------------------------------

A one-beat read that scans the previous read's tail set the ended read
to itself in cycle 3, before its tail scan entered the k-mer path, and the
scan was then checked against the wrong read. The model's job now carries
the ended read from cycle 1, which is rule 7 of section 5.

8. What the models leave out
============================

The items below are not checked.

* The lane model has two wells at most, so the search for the lowest
  pending well among more than two is not checked. Seed writes are checked
  with one well only, so a seed write that meets beats of two wells is not
  checked.
* The lane is always enabled. The disabled lane, which updates the tail
  state as if scanned, is not modelled.
* Engine run time is unbounded, so the 62-cycle limit is not modelled.
* The verify model's queue is read in the cycle of dispatch and loads the
  engine in the next cycle. The RTL's prefetch buffer behind the queue
  memories, which holds one read candidate until an engine and a reorder
  slot are free, is not modelled.
* A lane may withdraw a candidate that it offered, which covers the
  valid/ready rule as a superset.
* Beat tokens are counted modulo 3 and reads modulo 4, so two jobs of one
  well that far apart are not told apart.
* The drain check asks that a drained state be reachable from every state,
  not that it be reached under fairness.
* The shifter, skid buffer, context zeroing, hashing, and the per-read
  suppression of the straddling slots are outside the lane model.

9. Proposed directed bench cases
================================

Each counterexample and each rule of section 5 that the RTL can break has a
directed case below, for the testbench.

====  ==================================================  ============================================================
Case  Stimulus                                            Expected outcome
====  ==================================================  ============================================================
M1    one well, a read whose only hits come from its      exactly one candidate of the read has ``read_first`` = 1,
      last beat, then a one-beat read of the same well    the first, and the next read's first hit also has it
      in the next slot with adapter k-mers in its tail
M2    three one-beat reads of one well back to back,      every tail group is scanned once or counted in
      each with hits                                      ``stat_tail_drop``, one flagged candidate a read with hits
M3    seed write in the cycle after a lookup that the     the frozen compare uses the old entry, and a lookup in the
      write changes                                       cycle after the write sees the new one
M4    every k-mer hits, ``cand_ready`` low until the      ``stat_stall`` rises, no hit is lost, candidates resume in
      FIFO reaches its threshold, a seed write during     hit order with their own context
      the stall
M5    hits from three beats held by low ``cand_ready``    the lane stalls on the V ring and every candidate carries
      so that all four V copies are taken                 its own beat's context
M6    two candidates of one well, the second ending       results leave in candidate order
      early in another engine
M7    holding buffers full while the queue is being       the dequeue goes first and the enqueue follows a cycle
      read                                                later, no candidate lost
M8    every reorder slot taken, the newest engine         dispatch waits, results leave in dispatch order
      finishing first, ``res_ready`` low then high
M9    a lane delivering every cycle while the queue       ``candN_ready`` falls with both entries full, no candidate
      port is taken by dequeues, so both holding          is lost or doubled, records and counters exact
      entries fill (section 7.4)
====  ==================================================  ============================================================

Case M9 is the workload bench run. A probe of that run (a copy of the
testbench with references into the design, not committed) saw
``candN_ready`` low with a candidate offered in 244 to 628 cycles a lane,
and the run checks every record and counter. The two-well lane runs found
no error, so they add no case.
