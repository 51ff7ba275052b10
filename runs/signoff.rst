.. ==========================================================================
.. signoff.rst : Sign-off runs and report excerpts
.. ==========================================================================

=============
Sign-off runs
=============

Each level was judged by the machine's sign-off command, partitions first
and then the top; from release 1.4 on, in both speed grades. Release 1.1 was judged by run so9, ``make THREADS=8
signoff SIGNOFF_FLAGS=--record`` on layout run pd17n, which wrote the main
figures to ``runs/signoff.csv``, and run so10, ``make THREADS=8 signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 05da942 with an
empty build folder. Both gave SIGNOFF PASS at every level, on the same
final DEF. Section 0 gives so10. Sections 1 to 5 give release 1.0's runs
so7 and so8 (layout run pd16), as they were.

Release 1.7 (so19)
==================

Release 1.7 (layout run pd26g, repaired RTL) was judged in both speed
grades by run so19, ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 6a0f738 whose build folder was empty when its
layout started, 05:01 to 07:24 UTC on 2026-12-26, each grade's partitions
before its top. The layout was new, so the run wrote the record
(``runs/signoff.csv``) rather than compared it. The clone lay where the
lock folder was not found for the first two runs, so ``asf_lane`` and
``asf_verify`` list the lock check as not applicable; ``signoff run
--only lock`` of both passed afterwards in the same clone, and the later
four runs compared the lock. The verdict lines:

.. code-block:: text

   SIGNOFF PASS asf_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS asf_verify: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS asf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS asf_lane-1200: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS asf_verify-1200: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS asf_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

An excerpt of ``asf_top-1200``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 197 s
   PASS  bench        16 of 16 items passed, 545 s
   PASS  power        4 of 4 items passed, 787 s
   PASS  coverage     3 of 3 items passed, 854 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  gatesim      24 of 24 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  mutants      2 of 2 items passed, 1671 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The main figures (setup and hold at SS and FF, power at TT, static drop):

=================  ========  ========  ==========  ==========
Configuration      Setup ps  Hold ps   Power mW    Drop
=================  ========  ========  ==========  ==========
asf_lane           82.7      5.4       24.72       0.287%
asf_verify         93.7      9.0       15.34       0.246%
asf_top            93.7      11.3      121.61      1.116%
asf_lane-1200      65.4      5.4       26.09       0.306%
asf_verify-1200    61.4      9.0       16.12       0.268%
asf_top-1200       17.7      11.3      128.51      1.177%
=================  ========  ========  ==========  ==========

Release 1.6 (so18)
==================

Release 1.6 (commit 848f6f5; layout run pd25e with the metal-only ECO of
run record eco02) was judged in both speed grades by run so18, ``make
THREADS=8 signoff SIGNOFF_FLAGS=--release`` from a clean checkout with an
empty build folder, 12:01 to 17:34 UTC on 2026-12-25: the base's six
configurations (each grade's partitions before its top), then the ECO's
four, whose [frozen] tables start from release 1.5's final DEFs and whose
goals hold the ECO's targets. The records it compared with were written on
the same layouts (c46a228 for the ECO's configurations). The verdict
lines:

.. code-block:: text

   SIGNOFF PASS asf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_verify: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS asf_lane-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_verify-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS asf_lane-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS asf_top-eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS asf_lane-eco-1200: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS asf_top-eco-1200: 32 passed; not applicable: antenna, rebuilt

The ECO'd lane's and top's frozen check, from the 909 ps runs:

.. code-block:: text

   asf_lane-eco       PASS  frozen   5 of 5 items passed: placement, base_layers, clock_tree, pins, outline 0 changes
   asf_lane-eco       figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 5
   asf_lane-eco       PASS  goals    5 of 5 items passed
   asf_lane-eco       PASS  faults   1 of 1 items passed
   asf_lane-eco       PASS  equiv    6 of 6 items passed
   asf_top-eco        PASS  frozen   5 of 5 items passed: placement, base_layers, clock_tree, pins, outline 0 changes
   asf_top-eco        figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 7
   asf_top-eco        PASS  goals    9 of 9 items passed
   asf_top-eco        PASS  faults   1 of 1 items passed
   asf_top-eco        PASS  equiv    6 of 6 items passed

The figures of so18 are in ``runs/release_1.6.rst`` and in the README.

Release 1.4 (so15)
==================

Release 1.4 (commit 1f35fea, layout run pd24d) was judged in both speed
grades by run so15, ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` from
a clean checkout with an empty build folder, 22:22 to 00:31 UTC on
2026-12-24: the 1.1 GHz configurations first, then the 1.2 GHz ones, each
grade's partitions before its top. The record it compared with was written
on pd24d's own build (release record 1.4). The verdict lines:

.. code-block:: text

   SIGNOFF PASS asf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_verify: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS asf_lane-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_verify-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of so15 are in ``runs/release_1.4.rst`` and in the README.

0. Release 1.1 (so10)
=====================

The closing lines of the lane's and the top's reports in so10 are listed
below, with verify's verdict.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 453 s
   PASS  mutants      2 of 2 items passed, 503 s
   PASS  power        3 of 3 items passed, 509 s
   PASS  ir           2 of 2 items passed, 561 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS asf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_verify: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  mutants      2 of 2 items passed, 645 s
   PASS  drc          3 of 3 items passed, 860 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of so10 are listed below. Power is at TT on the workload
run's activity; the top's figure holds the partitions' estimates, memories
included.

==========================  ===========  ===========  ===========
Figure                      asf_lane     asf_verify   asf_top
==========================  ===========  ===========  ===========
Synthesized cells           19,285       21,790       14,982
Placed cells                21,681       25,816       18,451
Cell area (um2)             4,643        4,591        3,443
Setup slack (ps)            68.8         75.5         77.2
Hold slack (ps)             9.2          10.3         9.8
Clock latency (ps)          210.6        242.9        422.2
Clock skew (ps)             26.3         20.1         28.5
Port register skew (ps)     13.0         11.6         11.5
Power (mW)                  31.2         22.3         152.5
Static drop (%)             0.356        0.192        1.408
Lines, branches covered     100%, 98.5%  100%, 99.0%  100%, 99.4%
Mutants caught              30 of 30     29 of 30     28 of 30
Control mutants caught      20 of 20     19 of 20     18 of 20
Router wire length (um)     208,093      193,231      263,542
==========================  ===========  ===========  ===========

The top's survivors are 11, 12, 90 and 106 as in so8 (mutants01), and
verify's are 0, which ``make formal`` proves equivalent, and 102 (run
record mutants02, section 5). The lane's draw has no survivor with the
read_edges stimulus added after release 1.0.

1. Lane partition
=================

The lane's RTL and layout did not change from pd14 to pd16. The closing
lines of its report in so8 are listed below.

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 321 s
   PASS  drc          3 of 3 items passed, 485 s
   PASS  gatesim      24 of 24 items passed, 580 s
   PASS  mutants      2 of 2 items passed, 713 s
   PASS  power        3 of 3 items passed, 750 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS asf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

2. Verify partition
===================

The closing lines of verify's report in so8 are listed below.

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 485 s
   PASS  sdc          20 of 20 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 496 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS asf_verify: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

3. Top
======

The top's first whole run on layout run pd08 failed structure, crossings,
equivalence and the RTL comparison for want of configuration entries (the
record's reserved bits, htrans[0], the crossing schemes and the inserted
scan), and electrical on eight pins over the 320 ps slew limit (run record
pd07). After those entries and the top's slew repair of pd09, every check
that applied passed. In so6 the workload run at the rated spacing left the
goals check open at 15,892 bases per kilocycle. In so7 and so8 every check
passed, the goals included. The closing lines of so8 are listed below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 581 s
   PASS  ir           2 of 2 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 675 s
   PASS  drc          3 of 3 items passed, 920 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures are 14,982 synthesized cells of its own and 113,880 over
both levels, setup slack 50.9 ps at SS and hold slack 9.3 ps, clock latency
356.4 ps, skew 58.7 ps, port register skew 21.5 ps, and 152.9 mW (147.4 mW
of it the partitions' estimate, memories included) with a static drop of
1.485% against the top's 2.0% share. The bench reached 100% of lines and
99.4% of branches.

4. Mutants
==========

The mutants check draws 30 mutants over all modules of a level and 20 in
control logic, and runs the level's bench against each. Its figures in the
release run so8 are listed below. Under ``--release`` only the design's own
bench counts, so the top's merge epoch mutant 106 survives there, which the
extra merge_wrap run catches (19 of 20 in control logic with it in so7).

==========  ============  ==============  ==========================================
Level       All           Control         Survivors
==========  ============  ==============  ==========================================
asf_top     28 of 30      18 of 20        11, 12 (all), 90, 106 (control)
asf_lane    27 of 30      19 of 20        9, 15, 31 (all), 103 (control)
asf_verify  26 of 30      19 of 20        0, 5, 13, 15 (all), 102 (control)
==========  ============  ==============  ==========================================

The top's survivors are answered in mutants01 Surviving mutants of the top.
The check itself proved two other mutants of the lane's draw and one of the
top's equivalent. The partitions' survivors, which are listed below as the
check names them, had no answer at the release. Run record mutants02
answers them with a later bench case and a proof.

==========  ======  ==========================================================================
Level       Number  Mutant
==========  ======  ==========================================================================
asf_lane    9       asf_lane_window.v:74, idle_shift[1] stuck at 0 in ``idle_shift == 2'd0``
asf_lane    15      asf_lane_tail.v:68, entry_length[2] of well 82 stuck at 1
asf_lane    31      asf_lane_tail.v:107, bit 1 of the constant in ``lose_beat ? 2'd3 : state``
asf_lane    103     asf_lane_tail.v:105, ahead stuck at 1 in ``~ahead``
asf_verify  0       asf_verify_score.v:176, ``s4_column >= 6'd16`` stuck at 1
asf_verify  5       asf_verify.v:131, target[10] stuck at 1
asf_verify  13      asf_verify_score.v:36, bit 0 of the constant in ``k <= keep_limit``
asf_verify  15      asf_verify_score.v:70, ``joined < low_min`` stuck at 0
asf_verify  102     asf_verify_score.v:218, s4_valid stuck in the result column
==========  ======  ==========================================================================

The lane's four and verify's 0, 15 and a result-column mutant of s4_valid
survived the same checks in so6 too, and were not listed then.

5. Figures
==========

The main figures of the two partitions, from the reports of so8, are listed
below.

==========================  ===========  ===========
Figure                      asf_lane     asf_verify
==========================  ===========  ===========
Synthesized cells           19,285       21,790
Placed cells                21,800       26,429
Cell area (um2)             4,658        4,667
Setup slack (ps)            93.7         49.6
Hold slack (ps)             8.1          5.2
Clock latency (ps)          215.7        236.9
Clock skew (ps)             20.7         26.4
Port register skew (ps)     11.6         14.0
Power (mW)                  31.3         22.3
Static drop (%)             0.356        0.150
Lines, branches covered     100%, 98.5%  100%, 99.0%
Mutants caught              90.0%        86.7%
Control mutants caught      95%          95%
DRC markers judged          0            0
==========================  ===========  ===========

The power and drop figures rest on the memories' estimated power (3 mW a
256x128, 2 mW a 256x64 and 0.6 mW a 64x28), and every path through a memory
is timed on its typical-only view with a 10% derate, so those figures are
estimates.
