.. ==========================================================================
.. mutants01_survivors.rst : Surviving mutants and their answers
.. ==========================================================================

======================================
mutants01 Surviving mutants of the top
======================================

The sign-off mutants check of the top (run so-mutants1, at commit 2a17dd6)
caught 27 of 30 mutants over all modules and 18 of 20 in control logic, and
left the five survivors below. Each was answered with a bench case, or shown
by a proof or an argument to change no output in any state reached after a
reset, as listed.

======  ===========================================  ==================================================
Number  Mutant                                       Answer
======  ===========================================  ==================================================
11      ``u_lane0.u_tail`` well 63 tail entry        equivalent, section 1 (argument)
        clocked by the inverted clock
12      ``u_fifo0.ring_count`` without its reset     equivalent after a reset of four cycles or more,
                                                     section 2 (proof and argument)
26      ``u_reset.u_rst_sync.stage1`` stuck at 1     killed by the release check in reset_core
90      ``u_score.best`` of engine 3 updated         equivalent, section 3 (argument)
        without ``s4_valid & bottom_column``
105     ``u_merge.entry_epoch`` incremented by 0     killed by the merge_wrap run
        at a wrap of the beat count
======  ===========================================  ==================================================

The check was run again with both new cases in their final form (run
so-mutants3, at commit b20162c). It caught 28 of 30 mutants over all modules
and 19 of 20 in control logic, with 11, 12 and 90 left as survivors. The
sign-off notes that the design's own bench alone catches 28 of 30 and 18 of
20, which is what binds at a release, because mutant 105 is caught only by
the extra merge_wrap run. The run so-mutants2 at commit 6ccc055 still left 105,
because its draw mutates entry 4 alone and the first merge_wrap filled
entries 0 to 2 only.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 360 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

1. Tail entry on the inverted clock
===================================

The mutant clocks the tail state, length and count of local well 63 at the
falling edge of the cycle in which it is enabled, half a cycle before the
other wells. The enable (``~rst_n`` or an update of that well in phase 2)
and the next values come from registers of the rising edge, so they are
stable through the cycle, and the entry takes the same value half a cycle
early. The entries are read only at rising edges: the selected entry into
``state``, ``length`` and ``since`` at the end of phase 1, and the pending
bits into the idle-slot search at the end of phase 3. The update is enabled
only in phase 2, so no read falls between the mutant's falling edge and the
original's rising edge, and the phase counter runs freely from reset. During
a reset every entry is clocked each cycle with the reset values, on either
edge. ``scan_en`` is held at 0 outside scan. No proof was run for this
mutant.

2. Lane FIFO count without its reset
====================================

During a core reset the FIFO's head is invalid from the first reset edge,
so the ring is read every cycle while it holds entries, and the ingress is
reset by the same reset, so it pushes nothing after the first reset cycle.
The two-bit count therefore drains to 0 within three cycles, while the
pointers are reset in both designs, and the minimum core reset is 44 cycles.
The one difference left is ``beat_data`` while ``beat_valid`` is low, which
can hold a different stale word after the reset. The lane reads
``beat_data`` only in a slot where ``beat_valid`` is high, and the next
push overwrites it in both designs.

``make formal`` proves this by k-induction with SymbiYosys and Yices, in 5
seconds on this machine at commit 826776a (depth 16 solver steps, two a
clock cycle), and the whole target with the engine proof takes 5 minutes.
The proof reads the FIFO's RTL as it is and a copy, made by a make rule, in
which ``ring_count`` takes its next value also in reset, and drives both
from the same inputs, which change at the falling edge only. Both start in
any equal state, because the mutant has the same registers and therefore the
same power-up states. Every reset lasts at least four cycles, and a push
comes only out of reset or in the first reset cycle. The top was checked for
the latter: ``u_ingress`` and ``u_fifo0`` both take ``core_rst_n``, and
``lane_push`` needs the ingress head valid, which the first reset edge
clears. The proof shows ``beat_valid``, ``pop``, ``beat_data`` while valid,
and the count in every cycle out of reset equal, with the ring entries and
pointers also asserted equal, which the induction needs. ``scan_en`` is left
free, and the clock gates are the kit gate's simulation model.

In the same run the cover task fills the FIFO after a reset at step 15 and
sees the two counts apart during a reset at step 1, so the proof is seen not
to pass vacuously and the mutant does differ inside a reset. With resets of
two cycles allowed the short task fails on the count at step 4, as it must.

.. code-block:: text

   FORMAL PASS lane_fifo_count prove: exit 0 as expected, 5 s
   FORMAL PASS lane_fifo_count reach: exit 0 as expected, 1 s
   FORMAL PASS lane_fifo_count short: exit 2 as expected, 2 s

Two probes on a copy outside the repository failed as expected and are not
part of ``make formal``: resets of three cycles fail at step 6, and a push
allowed in every reset cycle fails at step 3.

3. Best distance without its qualifier
======================================

``best`` takes ``s4_bottom`` whenever ``better`` holds, also in columns
before 45 and in cycles without ``s4_valid``, while ``best_column`` and
``best_pass`` keep their enable. ``better`` holds in column 45 by itself, so
every candidate that reaches the last column writes ``best`` in column 45
with ``s4_valid`` set, in both designs. From column 45 to 61 the candidate's
columns pass stage 4 one a cycle with ``s4_valid`` set, because an early
end is judged only in columns 16 to 44 and the engine is loaded only while
free, so the two designs hold the same ``best`` when the result is formed. A
candidate that ends early never uses ``best``.

A k-induction proof of one engine against its mutant was set up with
SymbiYosys on a copy outside the repository, with both engines loaded only
while free and the result fields compared while valid. Its first runs passed
without meaning, because the load assumption was also applied in the cycle
after the edge, where the engine is already busy, so no candidate was ever
loaded. A cover statement showed this. The corrected runs had not finished
their base case (a candidate takes 62 cycles, 124 solver steps) when this
record was written, so the mutant rests on the argument above.

4. Bench cases
==============

The reset_core run now ends with twelve core resets whose release moves
across both clocks. It reads STATUS back to back and checks the hclk cycle
in which RESEND_BUSY first reads 1, which follows from two synchronizer
flops, two pipeline stages and the partitions' stage. With the first
synchronizer stage stuck at 1, five of the twelve releases were seen one
hclk cycle early on a copy of the RTL.

The merge_wrap run sets MERGE_AGE to 65,535 and opens boundaries in wells
8, 9 and 10 within a few beats. rec_ready is held low while all three come
due, so well 9's drain waits in the merge pipeline while well 10's due beat
passes and its age wraps. Once records flow, well 10's boundary must leave
as aged, and its adapter's later hits open a second boundary. With the
epoch held, that boundary took the later hits and one record was missing,
on a copy of the RTL. The run sends 66,820 dropped beats and takes about
nine seconds, so it stands as an extra bench run of the top's sign-off
configuration.
