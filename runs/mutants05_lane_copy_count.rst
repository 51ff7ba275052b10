.. ==========================================================================
.. mutants05_lane_copy_count.rst : Lane mutant 23 under the locked bench
.. ==========================================================================

==================================================
mutants05 Lane mutant 23: a V copy's hit count
==================================================

In the whole sign-off run of ``asf_lane-1200`` on layout run pd24d's
build (22:03 UTC on 2026-12-24) the lane's draw of 30 mutants left one
survivor, 23, besides two mutants proved equivalent and one set aside (29
of 30 caught, 96.7%, and 20 of 20 in control logic; the check passes).
Release 1.3's lane run (so14) caught all 30 with the bench of that
release, and so did the 1.1 GHz lane run of release run so15 on the same
layout and bench: some run of the bench fails on mutant 23 with ``clk`` at
909 ps and none with ``clk`` at 833 ps, against ``hclk`` at 2 ns in both,
so the cycles at which the fabric's traffic meets the core differ. Which
run catches it at 909 ps was not read. The bench is locked as it stands at commit b560c4c, so no test
can be added for this release; the survivor is answered by the probe below
and stays listed.

The mutant
==========

``rtl/lane/asf_lane_vring.v`` line 102, in copy 0 of the ring of four V
copies: the condition ``counted_insert & (counted_insert_vidx == INDEX)``
is stuck at 1, so copy 0's busy counter adds the hits of every insert, of
whichever copy, and removes only its own hits. Copy 0 then stays busy
nearly always, and its 5-bit counter wraps.

Probe
=====

A scratch copy of the tree (not committed) applied the mutant to copy 0
and counted, per lane and copy, the cycles with the copy busy, and the
wraps of its counter. The bench's workload run, built and run with
``make bench-workload`` in the simulator at 909 ps, against the same run
of the unchanged tree:

==========================  ==================  ==================
Figure                      unchanged           mutant 23
==========================  ==================  ==================
verdict                     BENCH PASS          BENCH PASS
records checked             221                 221
cycles of the run           43,452              45,863
stall cycles (CNT_STALLS)   259                 1,885
FIGURE bases_per_kcycle     16000               14901
copy 0 busy, lane 0         --                  43,502 of 45,863
copy 0 counter wraps        --                  18 to 42 a lane
==========================  ==================  ==================

Every record stays right, because the other three copies carry the hits
and a wrap to zero while hits of copy 0 were pending did not occur in the
run. The fault shows as 1,626 more stall cycles, a run 5.5% longer and a
rate of 14,901 bases per kilocycle, under the specification's 16,000. The
bench prints the rate as a figure and passes on its records alone; the
sign-off's goal on that figure is judged at the top on the unchanged
design, while a mutant is judged by the bench's verdict only. A bench that
fails its workload run below the rated 16,000 bases per kilocycle would
catch this mutant, and is the better test it asks for once the bench may
change again. Until then it is a listed survivor of the lane.
