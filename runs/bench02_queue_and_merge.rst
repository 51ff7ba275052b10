.. ==========================================================================
.. bench02_queue_and_merge.rst : Queue priority and merge table size
.. ==========================================================================

==============================================
bench02 Queue priority and merge table size
==============================================

The workload bench run at the rated spacing of 2,304 bases (bench01) ran
the input at 15,892 bases per kilocycle against the goal of 16,000 and split
eight records. Both causes were fixed in the RTL, and the fixes were judged
by the bench and by the top's layout.

1. Queue (finding V1)
=====================

The single-port queue served a dequeue first, and a dequeue is followed by
a cycle without one, so while engines were free the pick from the holding
buffers slowed to one candidate in two cycles. Three changes were tried on
scratch copies of the RTL with the vectors of bench01. The figures are from
the workload and saturate runs in the simulator.

=====================================================  =============  ==========  ================
Queue                                                  Bases/kcycle   Held back   Results/kcycle
=====================================================  =============  ==========  ================
dequeue first (RTL before the fix)                     15,892         222         193
two-entry staging buffer ahead of the memories         15,977         47          --
four-entry staging buffer                              16,000         0           193
enqueue first while the prefetch buffer holds one      15,977         47          193
enqueue first                                          16,000         0           193
=====================================================  =============  ==========  ================

The four-entry staging buffer was committed first (8208ef0). It added
1,024 cells to verify's synthesis (22,914), and the floorplan, which sizes a
partition at 52% utilization, made verify 3.24 um wider (69.552 um). The
slice outline then grew to 450.36 x 225.18 um, away from the outline fixed
at RTL freeze (layout run pd15). Enqueue first reaches the same rate with
no flop and leaves verify's outline as it was, so it replaced the staging
buffer (778cb44). An engine then waits for a dequeue only while the holding
buffers have candidates and the queue is not full. All thirteen bench runs
passed with it on the cases of that time, and the verify order model
passes with the new priority (Model checking, section 4).

2. Merge table (finding V2)
===========================

One adapter's hits come from up to four beats of its well, so MERGE_AGE
must cover 3,072 beats and the queue's delay, about 4,402 beats in all. The
default became 4,608. The reference model of the workload run at that age
gives the split records below for each table size, with at most 37
boundaries open at once.

==========  ===============  =========================================
Entries     Split records    Top at global route (8 threads)
==========  ===============  =========================================
32          59 of 221        +75.3 ps, 311,342 um, 0.0% above capacity
40          0                +23.1 ps, 353,946 um, 1.1% above capacity
48          0                -5.2 ps, 413,619 um, 2.0% above capacity
==========  ===============  =========================================

The top's figures are setup WNS at SS, wire length and the share of the die
over the router's capacity. The 32-entry figures are those of pd14; 40 and
48 entries are layout runs pd16 and pd16a, both with enqueue first. The
first trial, pd15, had 48 entries and the staging buffer, and its top reached
detailed routing at -159.7 ps of setup and -27.1 ps of hold, with the
merge table spread over the east region, the east channel and the middle
channel east; the ECO stage stopped on it. With 48 entries the merge
table's clock branches were detoured around the congestion and the
latest register clock rose from 441 ps to 643 ps at global route. The table
was held at 40 entries (628b735).

3. Result
=========

With enqueue first, 40 entries and MERGE_AGE 4,608 (commit a8a16b1, cases
regenerated), all thirteen bench runs pass in the simulator, and the
workload run gives the lines below.

.. code-block:: text

   input held back in 0 of 32768 cycles
   FIGURE bases_per_kcycle 16000
   CNT_SPLITS      0

The saturate run gives 193 results per kilocycle, 1,029 per mille of the
ENGINES / 64 rate. The top of pd16 routed with no DRC violation, and its
ECO stage resized one buffer for seven slew misses at the slow corner.
The 40 entries hold at the rated spacing with three entries to spare in
this run. A scratch copy of the workload generator (not committed) counted
the open boundaries of the reference model with an unbounded table at the
default age for other adapter steps and generator seeds 11 to 16. The
greatest counts are below. The model stamps boundaries at the input beat,
without the queue's delay.

================================  ============  ======================
Mean spacing (bases)              Seed 11       Seeds 11 to 16
================================  ============  ======================
2,039 to 2,071                    40 to 41      42
2,297 to 2,329                    36 to 37      37
2,587 to 2,620                    31 to 33      34
================================  ============  ======================

Adapters closer than the rated spacing can therefore split records, each
flagged by ``split``.
