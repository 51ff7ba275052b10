.. ==========================================================================
.. bench04_release_repairs.rst : Cases for the repairs of release 1.7
.. ==========================================================================

============================================
bench04 Cases for the repairs of release 1.7
============================================

Release 1.6 broke its specification in seven ways, each found by reading
its RTL against the specification and the interface (design review,
findings V6 to V12). For each, a case or bench run was written from the
documents, run on release 1.6's RTL to see it fail, and run again on the
repaired RTL of release 1.7. Both runs used the same bench, reference model
and cases, so only ``rtl/`` differed. Release 1.6's RTL is that of commit
848f6f5 with its two ECO patches applied.

1. Cases
========

The new runs are listed below. The first six are cases generated with
their expected records and counters by the reference model (``make
cases``); ``reset_skew_seed`` is a bench run that forces a register by its
name, so it is made by ``make bench`` alone and is not part of the sign-off
bench, which also runs netlists.

==================  =========  ==========================================================
Run                 Finding    What it checks
==================  =========  ==========================================================
merge_age_zero      V6         MERGE_AGE 0, one 160-base read with an exact adapter at
                               position 40: 29 records, each merged 1
reset_cut_read      V7         a 640-base read cut by a core reset after its 12th beat:
                               no candidate and no record from its rest or its tail,
                               and the well's next read gives its record
reset_fabric_scan   V8         eight reads taken during a fabric reset of 20 hclk
                               cycles and the resend after it: no candidate
reset_skew_seed     V9         the register that first samples the reset assertion on
                               lane 0's path takes it one edge early: a SEED_DATA write
                               that ends OKAY is in all four lanes, one that ends in
                               ERROR in none
read_wrap           V10        a read of 2^20 bases with an exact adapter 29 bases
                               before its end: end 0x0000F, distance 0
batch_end           V11        the rated workload of 24 beats a well, ended as
                               integration notes section 6.2 gives: no record with
                               split set, CNT_SPLITS 0
verify_burst        V12        bursts of 16 hits on one bus: at least ENGINES / 64
                               results a cycle over every window of 4,096 cycles or
                               more in which 48 or more candidates are inside verify
==================  =========  ==========================================================

``read_wrap`` takes 34 to 38 s alone, because one lane takes a beat of one
well every four cycles, so it runs in ``make bench`` only and is not among
the sign-off bench's runs. ``reset_skew_seed`` names the sampling register
by the macro ``ASF_LANE0_RESET_SAMPLE``: ``dut.u_reset.assert_stage1`` on
release 1.7's RTL, ``dut.u_reset.lane_stage1[0]`` on release 1.6's, where
each pipeline had a first stage of its own.

2. Release 1.6's RTL
====================

Every new run failed on release 1.6's RTL, with the lines below (``make
bench-NAME``, 909 ps).

.. code-block:: text

   merge_age_zero  got      well 5 start 40 end 84 distance 0 merged 3 split 0
                   expected well 5 start 40 end 84 distance 0 merged 1 split 0
                   19 expected records missing
   reset_cut_read  CNT_CANDIDATES is 45, expected 0
                   CNT_RECORDS is 1, expected 0
   reset_fabric_scan
                   CNT_CANDIDATES is 126, expected 0
                   86 results, the model gives 22
   read_wrap       got      well 8 start -29 end 7 distance 0 merged 17 split 0
                   expected well 8 start -29 end 15 distance 0 merged 17 split 0
   batch_end       got      well 489 start 103 end 147 distance 0 merged 21 split 1
                   expected well 489 start 103 end 147 distance 0 merged 21 split 0
                   CNT_SPLITS is 5, expected 0
   verify_burst    backlog of 48 or more for 8414 cycles from cycle 6953:
                   1479 results, 175.7 per kilocycle
                   verify gave 175.7 results per kilocycle while it held work,
                   below ENGINES / 64 (12 engines)

``reset_skew_seed`` was built with
``BENCH_LANE0_RESET_SAMPLE=dut.u_reset.lane_stage1[0]``, the register of
release 1.6 that first sampled the assertion on lane 0's path:

.. code-block:: text

   SEED_DATA 5a5a5a5, rst_n 2 cycles after the address phase:  OKAY, lanes 3 to 0 1110 hold the new entry
   ERROR ... SEED_DATA 5a5a5a5 ended OKAY, lanes 3 to 0 0001 kept another entry
   SEED_DATA 5a5a5a5, rst_n 3 cycles after the address phase:  OKAY, lanes 3 to 0 1110 hold the new entry
   ERROR ... SEED_DATA 5a5a5a5 ended OKAY, lanes 3 to 0 0001 kept another entry

The start of a record is printed as a signed value, so -29 is 0xFFFE3.

3. Release 1.7's RTL
====================

On the repaired RTL every run of ``make bench`` passed, the 19 earlier runs
among them, with the workload at 16,000 bases per kilocycle and saturate at
193 results per kilocycle. ``verify_burst`` judged one window:

.. code-block:: text

   backlog of 48 or more for 4660 cycles from cycle 7074: 904 results, 193.9 per kilocycle

On release 1.7's RTL ``reset_skew_seed`` forced ``dut.u_reset.assert_stage1``
one edge early at each of its 21 offsets, and every write that ended OKAY
was in all four lanes (``lanes 3 to 0 1111 hold the new entry``), and every
one that ended in ERROR in none. ``reset_cut_read`` counted no candidate
from the cut read and 28 from the well's next read, ``read_wrap`` gave the
record with end 0x0000F, and ``batch_end`` no split record.

The workload case also fails now when the input is taken below 16 bases a
cycle at the rated spacing (16,000 bases per kilocycle measured at 909 and
833 ps). It was seen to fail with a least rate of 16,001 given in its
script, and it is the better test for the lane mutant of run record
mutants05, which kept every record right at 14,901 bases per kilocycle.

4. Merge table epochs
=====================

The top's control draw of sign-off run so19 left one mutant alive: merge
entry 29 never loads its epoch when a boundary opens in it, so it keeps
the epoch of an earlier boundary. The case ``merge_epoch`` was written
after that run. It opens a boundary in all 80 entries, carries the 16-bit
beat count past its wrap, flushes them, and opens them again 80 beats
apart; each well must merge a hit 20 beats before its boundary is due and
open a new boundary with a hit 40 beats after it. A reopened entry that
keeps its old epoch looks a wrap older and leaves early. On a copy of the
RTL in which entry 29 does not load its epoch the case failed, and on the
RTL of release 1.7 it passed (12.2 s):

.. code-block:: text

   got      well 129 start 20 end 64 distance 0 merged 1 split 0
   expected well 129 start 20 end 64 distance 0 merged 2 split 0

It joins the sign-off bench's merge runs, which run so19 did not hold.
``signoff run signoff/asf_top.toml --only bench,mutants`` on commit
e90b405, in the build of run so19, drew the same mutants and caught this
one with the merge runs (``merge,merge_wrap,merge_age_zero,merge_epoch``):
28 of 30 caught and 19 of 20 in control logic, mutants 11, 12 and 90
surviving as before. It
catches the fault only where the entry's epoch starts at 0 or the wrap of
``merge_wrap`` ran before it in the same simulation, as it does in the
sign-off's run. The RTL starts a boundary's age at its table write, so a
result up to about 16 beats past the model's due beat still merges; the
specification leaves the delay of a due boundary's record free, and the
case keeps its hits 20 and 40 beats from the due beat.

5. Changes to the reference model
=================================

The reference model disagreed with the specification on three rules and
was brought to them: a boundary opened at MERGE_AGE 0 takes no later
result (specification, section 5.2), a well's read in progress at a core
reset is not scanned until its next first beat (interface, section 7.2),
and a fabric reset clears ENABLE (interface, section 7.3). It sets
``before_start`` on a candidate only for a position before its read's
start. Each rule has a check in ``model/check_model.py`` that stopped on the
model before the change. The merge table has 80 entries in the model as in
the RTL, which renewed the expected records of ``merge`` and
``merge_wrap``; no other existing case changed.

6. Not checked
==============

``verify_burst`` judges whole windows, so a slow stretch inside a long
window can be averaged out by a fast one, and its first ten adapters are
48 beats apart, closer than the rated spacing, to build the backlog that it
judges. ``reset_skew_seed`` models a sampling register that resolves one
edge early, not metastability itself. The four-state simulator runs of the
new cases were not made.
