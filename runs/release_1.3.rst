.. ==========================================================================
.. release_1.3.rst : Release 1.3 of the slice
.. ==========================================================================

===========
Release 1.3
===========

Release 1.3 is commit 28c621061de8 (tag ``v1.3``, which a fresh clone does
not hold). It builds with ``git checkout 28c6210`` and ``make THREADS=8
signoff``. It holds layout run pd23d: the partitions of run pd22 with their
pins fixed from their plans, and a top with the slice's pins at release
1.1's places and its clock trees trimmed to the port-register figures of
the specification (section 10). Its RTL and cases are those of release 1.2:

.. code-block:: text

   $ git diff --stat 3a2cf94 28c6210 -- rtl tests/cases
   (no output)

The release was built in run so14 from a fresh clone of the commit with an
empty build folder, at 8 threads, with the commands below, on 2026-12-24.
An earlier run, so13, of commit d6714d5 (the same files but for
``runs/signoff.csv``) rebuilt the same layout and passed every check at
every level except the top's record check: the top's setup slack of 83.0
ps lay 21.2 ps from the 104.3 ps recorded on pd22, more than 2% of the
period. The record was renewed on pd23d with ``--record --only timing``
(commit 28c6210) and the release was run again. The hand-off, ECO drill
and comparisons were made first in so13's build and then again in so14's,
with the same results; the figures below are so14's unless named.

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release          16:14 to 17:38 UTC
   make THREADS=8 handoff                                  16:21 to 16:28 UTC
   make THREADS=8 eco-drill                                16:28 to 17:11 UTC
   make compare-release BASE=<release 1.1 hand-off>        after the hand-off
   make compare-release BASE=<release 1.2 hand-off>        after the hand-off

``.ci/run`` ran to its end on a second fresh clone of the release commit,
with an empty HOME folder, from 16:14 to 16:53 UTC, beside the release run,
and printed CI PASS (exit 0). It ran again on commit eb10df6, after the two
changes that followed the release, from 16:59 to 17:24 UTC, and printed
CI PASS.

Hand-off and ECO drill were started in the same build once every level's
GDS was written and the sign-off command was running, and they write only
their own folders. The final DEF of every level has the SHA-256 of layout
run pd23d: ad701fe9d834a5d6 (lane), e2cd64bad8516d2d (verify) and
45221da0bb8918ce (top), by their first 16 digits. The partitions' DEFs
differ from pd22's in the pins' status only (``FIXED`` for ``PLACED``).

1. Sign-off verdicts
====================

The sign-off command ran with the release bars at every level, partitions
first. Its verdict lines are listed below.

.. code-block:: text

   SIGNOFF PASS asf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_verify: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every figure with ``runs/signoff.csv``, whose
top placement, routing and timing figures were renewed on pd23d.
The top's bench ran the design's twelve runs and the six extra runs, as in
release 1.2; their folding into the design's runs was not done (section 7).

2. Own checks
=============

``make signoff`` ran the project's own checks on the same build after the
sign-off command. Their closing lines are listed below.

.. code-block:: text

   flat_timing: PASS setup WNS 51.3 ps, hold WNS 8.7 ps in func and shift at SS and FF
   input_hold: PASS flat hold 28.6 ps, top alone over by up to 2.0 ps, within the pad of 20 ps, func and shift at FF
   clock_insertion: PASS insertion 459.6 ps, skew 43.6 ps at SS and FF
   cell_mix slvt: PASS 1.98% SLVT of 133609 cells (limit 25%)
   cell_mix utilization: PASS 51.97% without spare cells (limit 51 to 53%)
   cell_mix utilization: PASS 51.90% without spare cells (limit 51 to 53%)
   cell_mix channels: PASS widest 11.928 um of 6 channels (limit 12 um)
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   scan_shift: PASS 14 chains, 46766 of 46766 scan flops shifted
   xprop: PASS 5 control outputs known for 400 cycles after reset
   pin_plan: PASS asf_lane, 280 pins as planned (name, direction, edge, layer, position, size)
   pin_plan: PASS asf_verify, 860 pins as planned (name, direction, edge, layer, position, size)
   pin_plan: PASS asf_top, 253 pins as planned (name, direction, edge, layer, position, size)
   port_insertion: PASS mean insertion at the port registers within 10.0 ps of the specified figures and spread within 20.0 ps at SS and FF, the same registers at both

The pin check and the port-register insertion check are new. Their
figures are listed below (ps, mean and spread of each group).

.. code-block:: text

   ports  corner   registers    mean ps     min ps     max ps
   bc     slow           138      430.8      426.6      438.4
   rec    slow            65      425.7      419.8      431.4
   ahb    slow           463      153.6      149.5      162.9
   bc     fast           138      251.9      249.1      256.8
   rec    fast            65      253.4      252.3      258.6
   ahb    fast           463       84.2       80.1       92.6

   ports  corner    target ps    mean ps   error ps  spread ps  verdict
   bc     slow          427.8      430.8        3.0       11.8  within
   rec    slow          418.9      425.7        6.8       11.6  within
   ahb    slow          153.8      153.6       -0.2       13.3  within
   bc     fast          250.2      251.9        1.7        7.7  within
   rec    fast          244.9      253.4        8.5        6.3  within
   ahb    fast           85.2       84.2       -1.0       12.5  within

3. Hand-off and comparisons
===========================

``make handoff`` built 35 files and read every view back in its consumer
without error. The slice's Liberty agrees with the slice's own timing at
the ``bc_`` and ``rec_`` ports within 0.6 ps. The manifest names commit 28c621061de8 with a clean tree. Every LEF has release 1.1's SHA-256:

.. code-block:: text

   e8902fbf0aa0e71797ad75b494d78ab5e9c093aa327bc0feb49e52f8a09c5e18  asf_top/asf_top.lef
   003ed0eda49dcb2d5dd8bf96143ce455fcc08772f3da7c6ab0c7dae17ea14eda  asf_lane/asf_lane.lef
   588439b5566786055047037956e10745d9b86a4b9e603c226cfb793de2433f76  asf_verify/asf_verify.lef

``make compare-release`` against release 1.1's hand-off (run so10) and
against release 1.2's (run so12) gave the summary below. Both fail. The
outline, pins and abstracts of every level equal release 1.1's; against
release 1.2 the slice's 219 pins are back at 1.1's places. The model
differences are not a measure of the slice's timing: ``compare_release.py``
of this commit reads the base's tables at the new model's index points
where the two models' points differ, beyond the last point of a table
too, and the model writer chooses its points from each build's slews and
loads (for example an output load axis ending at 319.9 fF in release 1.1
and at 92.16 fF in 1.3). A comparison at the same table points was not
in this release (section 7).

.. code-block:: text

   against 1.1:  asf_top pins 255 same, LEF e8902fbf0aa0e717 same; partitions same
                 model, largest at SS: bc_data 142.85, rec_data 377.24 (rise_transition) ps
   against 1.2:  asf_top pins DIFFER (219), LEF DIFFERS; partitions same
                 model, largest at SS: bc_data 113.69, rec_data 369.22 (rise_transition) ps

After the release, the comparison inside both tables' ranges and the
port-arc split of run record model01 (``compare_release.py`` and
``port_paths.tcl`` as committed after this release) were run on this
release's hand-off and build against release 1.1's. The comparison gave
the same largest differences as above (up to 377.24 ps at SS, rec_data
transition), so they are not an artefact of the index points. The split
times every ``bc_`` and ``rec_`` port of both builds and takes the clock
arrival at each arc's port register out of its change. Its summary at SS
is listed below (ps, 1.3 minus 1.1); 658 arcs moved by more than 5 ps
beyond their clock change at the three corners, and 56 more by the clock
alone.

.. code-block:: text

   group      kind     ports    arc    clock    rest
   bc_data    hold        64   110.3    24.3    86.1
   bc_data    setup       64  -138.0    27.9  -110.1
   bc_ready   late         1    98.4    34.5    63.9
   bc_valid   setup        1   -66.4    21.8   -44.6
   rec_data   late        62   -88.6    24.7  -113.3
   rec_ready  hold         1    22.5    31.2    -8.8
   rec_valid  late         1    28.8    27.5     1.3

The causes in the split's path lists are the port paths themselves. In
release 1.1 each ``rec_data`` output ran through one to three delay cells
(HB1xp67, HB2xp67) after its register, and in 1.3 through one BUFx2, so
its clock-to-output is up to 114 ps shorter at SS beyond the clock. The
``bc_data`` input paths were repaired differently (fewer delay cells on
the hold side), and ``bc_ready``'s output path changed. These are
differences of the top's repair against release 1.1, not of its pins or
tree, and are listed as a miss (section 7). The split's clock part, 22 to
35 ps at SS, does not agree with the mean insertion of ``make
port-insertion`` (3.0 and 6.8 ps over 1.1's at ``bc_`` and ``rec_``). The
split reads the arrival at each arc's worst-path register under the
model's constraints, which have no driving cell on ``clk``, and the
check reads the mean over the group with the constraints' driving cell.
The difference was not resolved in this release.

The slice's own timing of the port registers, which the chip's tree is
balanced to, is the port-register insertion of section 2, within its band
of release 1.1's figures.

4. Metal-only ECO drill
=======================

``make eco-drill`` took the drill's two changes (a lane change and a top
change on named spare cells, run record eco01) through this build's routed
layouts. Its closing lines are listed below.

.. code-block:: text

   asf_lane  added 0  removed 0  moved 0  resized 0  flipped 0  status 0  pins 0   PLACEMENT PASS
   asf_lane  BASE LAYERS PASS   EQUIVALENCE PASS asf_lane   TIMING PASS
   asf_top   added 0  removed 0  moved 0  resized 0  flipped 0  status 0  pins 0   PLACEMENT PASS
   asf_top   BASE LAYERS PASS   EQUIVALENCE PASS asf_top    TIMING PASS
   SIGNOFF PARTIAL asf_lane-eco (not signed off): 11 passed; ...
   SIGNOFF PARTIAL asf_top-eco (not signed off): 11 passed; ...
   ECO DRILL PASS

The drilled layouts passed the sign-off command's timing, DRC, LVS and
frozen checks (``--only``, so the verdict is PARTIAL by design).

5. Targets and margins
======================

The targets of this release, and the margins that it had to keep against
release 1.2, are listed below against releases 1.1 (run so10, layout
pd17n) and 1.2 (run so12, layout pd22).

=====================================  =====================  ====================  ====================  ====================  ========
Item                                   Target                 1.1 (so10, pd17n)     1.2 (so12, pd22)      1.3 (so14, pd23d)     Result
=====================================  =====================  ====================  ====================  ====================  ========
RTL and cases                          as in 1.2              --                    --                    no difference         met
Pins of every level                    as planned, the        --                    219 slice pins        253, 280 and 860      met
                                       slice's at 1.1's                             moved                 as planned
LEF of every level                     1.1's SHA-256          e8902fbf0aa0e717      6334d733ff5254d2      e8902fbf0aa0e717      met
                                       (slice)                                      (slice)
``bc_`` insertion, SS and FF           427.8, 250.2 ps        427.8, 250.2 ps       403.6, 239.1 ps       430.8, 251.9 ps       met
                                       within 10 ps
``rec_`` insertion, SS and FF          418.9, 244.9 ps        418.9, 244.9 ps       392.1, 234.3 ps       425.7, 253.4 ps       met
                                       within 10 ps
AHB insertion, SS and FF               153.8, 85.2 ps         153.8, 85.2 ps        163.3, 89.9 ps        153.6, 84.2 ps        met
                                       within 10 ps
Spread in each group, SS and FF        at most 20 ps          17.1 ps               21.6 ps (``rec_``)    13.3 ps               met
Slice model at the ports               within 5 ps of 1.1,    --                    up to 80.6 ps         up to 377 ps          listed
                                       or listed with cause
Flat setup WNS, SS, func               at least 45 ps         55.6 ps               51.3 ps               51.3 ps               met
Flat hold WNS, FF                      at least 5.6 ps        10.5 ps               9.3 ps                8.7 ps                met
Skew across both levels                at most 50 ps          32.4 ps               35.0 ps               43.6 ps               met
Insertion, slice pin to any sink       within 595 ps          432.8 ps              408.7 ps              459.6 ps              met
Insertion inside a partition           within 350 ps          255.2 ps              260.5 ps              257.9 ps              met
Top global route, final overflow       none, at most 500      0                     0                     0                     met
                                       tracks over
Placed cells without spare cells       at most 131,617        130,991               131,617               131,723               missed
Slice power, TT, workload              at most 152.527 mW     152.527 mW            152.401 mW            152.401 mW            met
Spare groups and reach                 as in 1.2              --                    1.38, 1.15, 2.11%     the same lists        met
Input hold pad check                   passes                 --                    25.2 ps, over 7.3     28.6 ps, over 2.0     met
ECO drill                              passes                 --                    ECO DRILL PASS        ECO DRILL PASS        met
Top mutants inside the release count   every one answered     --                    25 and 106 by extra   as in 1.2             missed
                                                                                    runs only
=====================================  =====================  ====================  ====================  ====================  ========

The spread row gives the largest group spread at SS or FF. The spare lists
of the hand-off are byte for byte those of release 1.2 at every level. The
input hold pad check covers the latency change: it times the slice's
inputs flat with the routed trees and fails when the top alone reads them
more than its pad better (doc/checks.rst, section 3.6).

6. What was not run
===================

* The design's bench was not changed in this release: merge_wrap and the five reset
  sweeps still run as extra bench runs, which count for the bench but not
  for the release's coverage and mutant figures. Their folding into the
  design's twelve runs was finished after the release commit (run record
  mutants04: top survivors 11, 12 and 90, with the runs over the bench's
  40 s) and is not in this release.
* The slice's Liberty was written as in release 1.2, with the model
  writer's own table points, and ``compare-release`` of this commit
  compares at the base's points. A post-step onto fixed table points and a
  comparison inside both tables' ranges were written after the release
  commit (run record model01) and are not part of this release's
  hand-off. Run on this release's hand-off afterwards (section 3), the
  comparison inside both ranges still gave up to 377 ps against 1.1.
* No attempt was made to bring the placed count back to 131,617.
* Reset sweeps were not run on netlists, and no sign-off ran on the
  drilled layouts beyond timing, DRC, LVS and frozen.
* The tree buffer table of the integration notes (section 3) is that of
  run pd17n and was not drawn again.

7. Listed misses and weaknesses
===============================

The items below are missed or open in this release. Each is also in the
README's known weaknesses.

=========================================  ==============================  ================================================
Item                                       Figure                          Cause, and what limits it
=========================================  ==============================  ================================================
Placed cells without spare cells           131,723 against at most         the top's setup repair after the tree grew from
                                           131,617                         904 to 1,181 cells with the pins at 1.1's places
                                                                           (worst endpoints ``scan_out[0]`` to ``[3]``);
                                                                           no attempt was made
Slice model at the ports against 1.1       up to 377 ps (SS, rec_data      the top's port paths differ from 1.1's (delay
                                           transition), inside both        cells on ``rec_data`` outputs in 1.1, input
                                           tables' ranges                  repair on ``bc_data``); section 3
Fixed table points of the slice model      not in this release             written after the release commit (model01)
Top mutants 25 and 106 inside the          caught by extra runs only       the design's bench was not changed (section 6)
release's count
``rec_`` insertion at FF                   8.5 ps over, band 10 ps         the root buffer's least delay against the tree's
                                                                           SS to FF ratio (run record pd23)
Skew across both levels                    43.6 ps, up from 35.0 ps        gated ``clk`` branches up to 28 ps late; within
                                                                           the bound of 50 ps
Top spare share                            2.11%                           as in release 1.2
=========================================  ==============================  ================================================

The weaknesses listed in release 1.2's record (section 9) stand, apart from
the moved pins, which this release takes back.
