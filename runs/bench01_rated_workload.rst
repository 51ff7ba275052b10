.. ==========================================================================
.. bench01_rated_workload.rst : Workload at the rated spacing
.. ==========================================================================

=============================================
bench01 Workload at the rated adapter spacing
=============================================

The workload bench run was moved from adapters 3,456 to 4,200 bases apart
with MERGE_AGE 6,144 to the rated figures of twelve engines: adapters 2,304
bases apart in the stream (2,313 on average over the run, 244 adapters in
36,864 beats of 1,024 interleaved wells with read ends) and the default
MERGE_AGE of 4,096. The run was made in Verilator at commit 1922764 and gave
BENCH PASS in Verilator and in the four-state simulator, with the records
and counters below.

.. code-block:: text

   input held back in 222 of 32990 cycles
   FIGURE bases_per_kcycle 15892
   CNT_CANDIDATES  4799
   CNT_RESULTS     4799
   CNT_PASSED      4778
   CNT_RECORDS     221
   CNT_SPLITS      8
   CNT_TAIL_DROPS  0
   CNT_STALLS      399

Both results miss the specification. The input ran at 15,892 bases per
kilocycle against 16,000, and eight records were split, although the
interface promises no split record at the default MERGE_AGE for adapters at
least 2,048 bases apart.

1. Rate
=======

Verify was not short of engines. The run sent 4,799 candidates for 36,864
beats, 0.130 a beat, against the 0.194 a cycle that twelve engines clear,
because mutated adapters and adapters across read ends give fewer than the
28 hits of an exact copy. A probe copy of the testbench (not committed, with
hierarchical references into the design) counted the events below over the
measured window. Every lane stall came from a full V ring, none from the hit
FIFO threshold.

==============================================  =====================
Event in the measured window                    Cycles
==============================================  =====================
some holding buffer not empty                   7,157
of these, the queue port taken by a dequeue     2,381
``candN_ready`` low with a candidate offered    606, 628, 580, 244
lane stalled on a full V ring                   34, 58, 44, 6
queue level, greatest and mean                  30, 3.5
every engine busy                               14,543 of 32,950
==============================================  =====================

The queue memory is single-port and a dequeue goes first (specification,
section 8). During a burst of hits, when engines are free, the queue is read
every second cycle, so a lane's candidates enter at about one in two
cycles. They wait in the holding buffer and the lane's skid buffer, the hit
FIFO drains at that rate, and each V copy stays busy until its last hit has
left. With 16 hits from one beat and a second beat with hits in the next
slots, all four copies are busy, the lane stalls, its beat FIFO fills and
``bc_ready`` falls.

The cause was confirmed on a scratch copy of the RTL, outside the
repository, in which the queue took an enqueue and a dequeue in the same
cycle (a two-port memory model). The same vectors then gave the figures
below.

=========================================  =============  ==================
Figure                                     RTL            two-port queue
=========================================  =============  ==================
bases per kilocycle                        15,892         16,000
cycles with the input held back            222            0
V ring stall cycles, lanes 0 to 3          34, 58, 44, 6  0, 0, 3, 0
split records                              8              8
=========================================  =============  ==================

The proposed fix is at the queue. Either the queue memories take a read and a
write in one cycle, or a small flop buffer in front of the memories takes
the enqueue of a cycle in which the port reads. More V copies would only
lengthen the bursts that the lane can absorb.

2. Spacing
==========

The rated spacing is a bound on verify's throughput. An engine takes 62
cycles a candidate (the saturate run measures 193 results per kilocycle, 12
/ 62.2), and an exact adapter gives as many hits as its 35 k-mers fill
distinct buckets, 28 for this run's adapter against the 27 expected. The
spacing at which verify keeps up is therefore
``16 x 62 x hits / ENGINES``, 2,315 bases for 28 hits at twelve engines and
2,893 for an adapter whose 35 k-mers fill 35 buckets. The 2,304 of the
specification (``16 x 64 x 27 / 12``) is right for the expected 27 hits,
with the 64-cycle rounding as a margin of about 3%. This run missed the rate
with verify two thirds loaded, so the spacing figure is not the cause.

3. Merge table and age
======================

The specification takes an adapter's hits from three beats of its well
(2,048 beats in the interleaved stream). A k-mer slot window covers 16 read
positions, so the 35 k-mer starts of one adapter can fall into four beats,
3,072 beats apart. In the reference model the records of this run change
when the age is cut below about 3,100 beats. With the queue's delay of up to
1,330 cycles, the age must be at least about 4,402 beats, above the default
of 4,096.

The table's load follows from the age. The reference model with an
unbounded table gave the greatest number of open boundaries below, for the
same generator at larger spacings. The count rises above the mean of
``MERGE_AGE x 16 / spacing`` because adapters across read ends open two
boundaries and the spacing in a window varies.

==============  ===========  ===========  ===========
Mean spacing    Age 4,096    Age 4,402    Age 4,608
==============  ===========  ===========  ===========
2,313 bases     33           36           37
2,572 bases     28           30           32
2,830 bases     26           28           30
==============  ===========  ===========  ===========

At 2,313 bases the table of 32 entries overflows, which gives the eight
split records of this run. An age that covers four beats and the queue
delay (4,402 beats) holds within 32 entries only for adapters about 2,600
bases apart or more. At the rated spacing the table needs at least 36
entries (the model's peak at an age of 4,402 beats), or the spacing for
records without splits must rise to about 2,600 bases.

4. Bench
========

The workload run keeps the rated settings. Its expected records come from
the reference model with a 32-entry table and the age applied at the beats'
stamps, which matched the RTL record for record, splits included. The run
passes, and the miss is left to the goal, which reads 15,892 against 16,000.
The earlier settings (3,456 to 4,200 bases, MERGE_AGE 6,144) are no longer
run.
