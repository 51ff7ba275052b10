.. ==========================================================================
.. mutants02_partition_survivors.rst : Surviving mutants of the partitions
.. ==========================================================================

=============================================
mutants02 Surviving mutants of the partitions
=============================================

The sign-off mutants check of the two partitions (``--only mutants``, runs
lane0 and verify0 at commit 96efdd8, the draw of so7) left four survivors in
the lane and five in verify. The slice's bench runs at every level, so each
answer below is stimulus in the read_edges case, which model/generate.py
writes from the reference model, or a proof. No file under rtl/ and no part
of the draw was changed. The runs before and after are listed below.

==========  =======  ========  ================  ================  ===================
Level       Run      Commit    All               Control           Survivors
==========  =======  ========  ================  ================  ===================
asf_lane    lane0    96efdd8   27 of 30, 90.0%   19 of 20, 95%     9, 15, 31, 103
asf_lane    lane1    6fd011c   30 of 30, 100%    20 of 20, 100%    none
asf_verify  verify0  96efdd8   26 of 30, 86.7%   19 of 20, 95%     0, 5, 13, 15, 102
asf_verify  verify1  6fd011c   29 of 30, 96.7%   19 of 20, 95%     0, 102
==========  =======  ========  ================  ================  ===================

Each survivor, what it changes and its answer are listed below.

======  =======================================  ===========================================
Number  Mutant                                   Answer
======  =======================================  ===========================================
9       lane ``idle_shift[1]`` stuck at 0 in     killed in read_edges (section 1)
        ``idle_shift == 2'd0``
15      lane ``entry_length[2]`` of local well   killed in read_edges (section 1)
        82 stuck at 1
31      lane ``lose_beat ? 2'd3 : state`` with   killed in read_edges (section 2)
        the constant's bit 1 inverted
103     lane ``ahead`` stuck at 1 in ``~ahead``  killed in read_edges (section 2)
5       verify ``target[10]`` stuck at 1         killed in read_edges (section 3)
13      verify ``k <= keep_limit`` of engine 9   killed in read_edges (section 3)
        with the constant's bit 0 inverted
15      verify ``joined < low_min`` of engine 6  killed in read_edges (section 3)
        stuck at 0 in a group of four
0       verify ``s4_column >= 6'd16`` of engine  equivalent, proof (section 4)
        8 stuck at 1
102     verify ``s4_valid`` of engine 2 stuck    survives, argument (section 5)
        at 1 in the result column's enable
======  =======================================  ===========================================

1. Tail groups in idle slots
============================

Mutant 9 gives an idle slot that scans group 2 of a tail, with no beat of
the next read written, the window without its shift at some bases of V. The
tail of well 60 now hits only in group 2, because adapter bases 10, 21 and
26 are changed, and read base 49, which that V base holds without the shift,
differs from adapter base 3. Mutant 15 reads the ended read's beat number
of local well 82 with bit 2 set. Well 328 now sends a read of nine beats,
whose last beat number 8 has bit 2 clear, so its tail hits are placed 64
bases late. The failing runs of lane1 show both.

.. code-block:: text

   9:  record mismatch: got well 60 start 78 end 122 distance 4 merged 6
                   expected well 60 start 78 end 122 distance 3 merged 6
   15: record mismatch: got well 328 start 168 end 212 distance 0 merged 26
                   expected well 328 start 104 end 148 distance 0 merged 26

2. A beat that loses a tail group
=================================

Both mutants act where a beat finds its read's tail state below its own
beat number, which happens only when an earlier beat of the read was
dropped at the ingress. The model took no such read, so it now accepts the
later beats of a read that lost a beat while the lane is disabled and the
read does not end, where the specification defines only the tail rules. The
case disables the lane, sends a read of four beats on well 76, then a read
whose first beat is ill-formed, then a read of four beats, and enables the
lane again. The second beat must lose group 0 and the third finds nothing
pending. Mutant 103 loses nothing and mutant 31 loses again at the third
beat, so CNT_TAIL_DROPS reads 2 and 4 against 3.

3. Engines on the band's edges
==============================

The case ends with two bursts from one beat each, with the queue empty, so
the candidates reach idle engines in hit order. The first gives thirteen
candidates, ten with the adapter at context base 13 and its last base
changed to T (distance 1), and three out of band on T's, which end early.
The second gives fourteen candidates with the adapter at context base 0
under a threshold of 0, so every cell but the band's edge exceeds the
threshold and all twelve engines are busy. Mutant 5 loads engine 10 at every
dispatch and stopped at 11 of 13 results, mutant 13 gave a record with
distance 0 against 1, and under mutant 15 three of the fourteen candidates
failed (merged 11 against 14).

4. Early end before column 16
=============================

Mutant 0 judges an early end also in the columns below 16. In those columns
the band still holds row 0, whose value is 0, and no cell is negative, so
the column's least value is 0 and never exceeds the threshold. ``make
formal`` proves this on one engine with SymbiYosys and Yices by k-induction
(274 to 343 s in the runs made): with loads only into a free engine and out of reset,
and the configuration and load fields free in every cycle, no valid stage-4
column below 16 has ``s4_exceeds`` set. The mutant changes ``early_end``
only in such a cycle, so both designs keep the same state and outputs. The
proof reads a copy of the engine in which its two clock gates are written
as enables of the same flops, since the kit gate passes an edge exactly
when its enable was high before it, with ``scan_en`` at 0. A cover reaches
column 15 under a threshold of 0, and the same property up to column 17
fails at step 23, as it must.

5. Result column written while invalid
======================================

Mutant 102 writes the result column also when the last column reaches
stage 4 without ``s4_valid``. The engine's column register stops at 61 after
a full candidate and stage 4 then repeats that column, so the write repeats
in each idle cycle and in the four cycles after the next load, from the
frozen column data. The value written differs only when ``cfg_threshold``
moves to or from 31 (``pass_all``) while the result waits for the reorder
buffer, which takes the lowest engine first, so engine 2 waits at most two
cycles. A failing result then reports the best column instead of 53, and a
result passed only by a threshold of 31 reports 53. The first never reaches
a slice output, because the merge stage reads nothing of a failing result
but ``read_first``. The second changes a record's end, but it needs a
THRESHOLD write timed through the handshake to within two cycles of a
result in engine 2, and the model cannot say which threshold a candidate in
flight takes, so no case was written. The mutant is not equivalent at
verify's ports and stays a survivor. The check still passes (95% in control
logic against 70%).

The Viridian-ASF adapter finder interface, section 8.2, now gives the
outcome of a THRESHOLD write. A candidate in an engine during the write is
judged against the old or the new value, which is free, and its pass flag,
distance and end all come from that one value. The mutant's passing result
with the end of a failing one matches neither value, but it cannot reach a
slice output. Engine 2 waits only while engine 0 or 1 offers a result in the
same cycle. Candidates are loaded at most one a cycle and every full
candidate takes the same number of cycles, so one of those results must
have ended early. No candidate ends early under a threshold of 31, because
the top cell of the band in any column up to 44 is at most 28. The
threshold must therefore be below 31 two or three cycles before engine 2's
result, at 31 in the cycle before it and off 31 again while it waits, which
takes two writes within four core cycles. Core writes reach the core at
least six core cycles apart, because each waits for the acknowledge of the
one before to cross to ``hclk`` and back through two-flop synchronizers.
Under that outcome the mutant is equivalent at the slice's outputs, by
argument only, and stays a survivor for that reason. Its other change, the
end of a failing result, needs a single write and shows only at verify's
ports, where the merge stage does not read it.

6. Bench and other checks
=========================

The read_edges run grew from 197 to 245 beats and from 10,565 to 15,355
cycles, 1.33 to 1.77 seconds in the simulator. ``make bench`` passed every
run, and the top's bench, coverage and mutants checks gave the figures
below (runs top0 at 96efdd8 and top1 at 6fd011c).

==========================  =========================  =========================
Figure                      top0                       top1
==========================  =========================  =========================
Bench runs                  16 of 16 items             16 of 16 items
Lines covered               100%, 1,039 of 1,039       100%, 1,039 of 1,039
Branches covered            99.4%, 504 of 507          99.4%, 504 of 507
Mutants, all                28 of 30, 93.3%            28 of 30, 93.3%
Mutants, control            19 of 20, 95%              19 of 20, 95%
==========================  =========================  =========================

The top's survivors 11, 12 and 90 are those of mutants01 in both runs. The
three branches left open are the same in both and include both idle-slot
arms of ``behind`` in the lane's tail logic, so no case yet has an idle slot
that finds a group already lost.

Run top0 was made from an export of commit 96efdd8 outside the work tree.
The partitions' own bench and coverage checks, the gate-level runs, the
four-state bench and a whole sign-off were not run. Each kill was confirmed
only by the runs lane1 and verify1 on the final case, not commit by commit.
