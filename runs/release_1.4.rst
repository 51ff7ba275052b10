.. ==========================================================================
.. release_1.4.rst : Release 1.4 of the slice, two speed grades
.. ==========================================================================

===========
Release 1.4
===========

Release 1.4 is commit 1f35feadd974 (tag ``v1.4``, which a fresh clone does
not hold). It builds with ``git checkout 1f35fea`` and ``make THREADS=8
signoff``. It holds layout run pd24d, closed at 833 ps, and signs it off
in two speed grades: at 909 ps (1.1 GHz, as specified) under
``asf_lane``, ``asf_verify`` and ``asf_top``, and at 833 ps (1.2 GHz) under
``asf_lane-1200``, ``asf_verify-1200`` and ``asf_top-1200`` (specification,
section 14). Its RTL and cases are release 1.3's, and its bench is the
locked bench, which differs from 1.3's by the folded runs only:

.. code-block:: text

   $ git diff --stat 28c6210 1f35fea -- rtl tests/cases
   (no output)
   $ git diff --stat b560c4c 1f35fea -- rtl tests/cases tb
   (no output)
   $ signoff lock
   LOCK PASS

No path report at 833 ps called for an RTL change: every miss of release
1.3's layout at 833 ps was logic depth inside a partition that had been
built and repaired at 909 ps, and synthesis and layout at 833 ps closed it
(run record pd24). ``make formal`` was not run again, since no RTL
changed.

The release was built in run so15 from a fresh clone of the commit with an
empty build folder, at 8 threads, on 2026-12-24:

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release          22:22 to 00:31 UTC (six
                                                           configurations and make checks)
   make THREADS=8 handoff                                  22:32 to 22:44 UTC
   make compare-release BASE=<release 1.3 hand-off>        22:44 UTC
   make port-paths BASE_BUILD=<release 1.3 build>          22:44 to 22:48 UTC
   make THREADS=4 eco-drill                                22:48 to 23:25 UTC
   .ci/run (second clone, empty HOME)                      22:27 to 22:54 UTC, CI PASS

``.ci/run`` ran to its end on a second fresh clone of the release commit,
with an empty HOME folder, beside the release run, and printed CI PASS
(exit 0). Hand-off, comparison and ECO drill were started in the same
build once every level's GDS was written, and they write only their own
folders. The final DEF of every level has the SHA-256 of layout run pd24d
on its own build: e0d2499f8185c06b (lane), 2f2bfabb7837f5c7 (verify) and
f6a8b4c256a85eaa (top), by their first 16 digits.

The record (``runs/signoff.csv``) was written on pd24d's own build by
sign-off runs with ``--record`` and the groups bench, goals, size,
placement, routing, power and timing, one a configuration. A slice's
power counts each partition's own whole run, so the 1.2 GHz top's record
followed whole runs of ``asf_lane-1200`` and ``asf_verify-1200`` (both
SIGNOFF PASS, 21:48 to 22:15 UTC); the 1.1 GHz top's power row stayed
release 1.3's 152.401 mW, because no whole 1.1 GHz partition run preceded
its record run. The release run compared every figure with that record.

1. Sign-off verdicts
====================

The sign-off command ran with the release bars, each grade's partitions
before its top. Its verdict lines are listed below.

.. code-block:: text

   SIGNOFF PASS asf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_verify: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS asf_lane-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_verify-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2. Own checks
=============

``make checks`` ran after the sign-off in the same build (excerpts):

.. code-block:: text

   flat_timing: PASS setup WNS 111.4 ps (at least 51.3), hold WNS 8.9 ps (at least 8.7) in func and shift at SS and FF, grade 1100
   input_hold: PASS flat hold 23.8 ps, top alone over by up to 1.7 ps, within the pad of 20 ps, func and shift at FF
   clock_insertion: PASS insertion 435.7 ps, skew 34.8 ps at SS and FF
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   scan_shift: PASS 14 chains, 46766 of 46766 scan flops shifted
   xprop: PASS 5 control outputs known for 400 cycles after reset
   pin_plan: PASS asf_lane, 280 pins as planned (name, direction, edge, layer, position, size)
   pin_plan: PASS asf_verify, 860 pins as planned (name, direction, edge, layer, position, size)
   pin_plan: PASS asf_top, 253 pins as planned (name, direction, edge, layer, position, size)
   port_insertion: PASS mean insertion at the port registers within 10.0 ps of the specified figures and spread within 20.0 ps at SS and FF, the same registers at both
   grade_design: PASS 3 grade descriptions match their base
   flat_timing: PASS setup WNS 111.4 ps (at least 51.3), hold WNS 8.9 ps (at least 8.7) in func and shift at SS and FF, grade 1100
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   flat_timing: PASS setup WNS 35.4 ps (at least 0.0), hold WNS 8.9 ps (at least 5.6) in func and shift at SS and FF, grade 1200
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived

3. Hand-off and comparison
==========================

``make handoff`` wrote 41 files (release 1.3: 35) and read every view back:
each level's constraints now come in both grades, ``LEVEL_func.sdc`` at
909 ps and ``LEVEL-1200_func.sdc`` at 833 ps, and the read-back timed the
grade's functional constraints at SS and FF besides the others. The
slice's SS model lies within 1.2 ps of the slice's own timing. Every LEF
has release 1.1's SHA-256 (lane 003ed0eda49dcb2d, verify 588439b556678605,
slice e8902fbf0aa0e717).

``make compare-release BASE=<release 1.3 hand-off>`` found die, core rows,
pins and LEF of every level the same, and failed on the slice model: 18
groups of port arcs differ by more than 5 ps, up to 126.9 ps at SS
(``bc_data[61]`` setup), 87.5 ps at TT and 60.5 ps at FF. ``make
port-paths BASE_BUILD=<release 1.3 build>`` splits each arc into its clock
and the rest, and names the cells of both paths. 539 arcs moved by more
than 5 ps, 149 of them by their clock alone. The causes, at SS:

* Clock: the port registers are reached 8 to 21 ps earlier at their worst
  path's register than in 1.3, though the mean insertion of each group is
  inside its band: the tree was built anew at 833 ps, and the latency
  stage chose other root delays (BUFx4 on ``clk``, BUFx6f on ``hclk``)
  and delayed early registers.
* ``bc_data`` setup: the path behind each input was synthesized and
  repaired at 833 ps, with fewer delay cells and faster logic:
  ``bc_data[61]`` ran through ten cells in 1.3 (three HB delay cells) and
  through seven in 1.4 (one), 85.8 ps faster beyond the clock.
* ``bc_data`` and ``bc_valid`` hold: the hold repair pads in front of the
  held port buffers, so the delay cells sit at other places (``bc_data[25]``
  has one more HB1, ``bc_valid`` 52.8 ps more hold margin).
* ``rec_`` and ``bc_ready`` outputs: the launching paths were sized for
  833 ps (``bc_ready`` INVx1, BUFx3, BUFx2 for INVx1, BUFx2_SL, BUFx2), up
  to 77.3 ps faster clock-to-output beyond the clock at ``rec_data[3]``.

A chip that moves from release 1.3 to 1.4 must time the slice with 1.4's
views and check hold at its neighbours' ``rec_`` inputs again, as the
integration notes say for every release (section 12).

4. Metal-only ECO drill
=======================

``make eco-drill`` applied the drill's two changes (a lane change and a
top change) to the routed lane and top on spare cells, metal only, and
printed ECO DRILL PASS: no instance changed, base layers equal, both
drilled netlists proved equivalent to the patched RTL, and the drilled
levels' timing, DRC, LVS and frozen checks passed. The top's timing before
and after the drill at 833 ps: setup 37.4 and 37.3 ps at SS, hold 14.7 and
13.0 ps at FF.

5. Targets of the release
=========================

Items 1, 3 and 4 of the release against release 1.3 (so14, pd23d):

======================================  =========================  ====================  ===================================  ======
Item                                    Target                     1.3 (so14, pd23d)     1.4 (so15, pd24d)                    Result
======================================  =========================  ====================  ===================================  ======
Sign-off at 909 ps, every level         SIGNOFF PASS               PASS                  PASS                                 met
Sign-off at 833 ps, every level         SIGNOFF PASS               --                    PASS                                 met
Flat setup and hold, 833 ps             0 and 5.6 ps               -24.7, 8.7 ps         35.4, 8.9 ps                         met
Flat setup and hold, 909 ps             51.3 and 8.7 ps            51.3, 8.7 ps          111.4, 8.9 ps                        met
Lane instances and candidate bits,      at least 0                 -2.0 ps (lane 1)      35.4 ps; bits 299.5 ps               met
flat setup at 833 ps
Placed setup at SS, 833 ps              within 5% (-41.6 ps)       --                    38.9, 49.7, 44.1 ps                  met
Outline                                 1.3's                      99,958 um2            99,958 um2                           met
Pins of every level                     as planned                 280, 860, 253         280, 860, 253                        met
LEFs                                    1.1's SHA-256              same                  same                                 met
Port-register insertion, SS and FF      bands of 10 ps,            ``bc_`` 430.8, 251.9  ``bc_`` 422.4, 244.4; ``rec_``       met
                                        spread 20 ps               ``rec_`` 425.7,       424.1, 243.1; AHB 162.5, 90.7;
                                                                   253.4; AHB 153.6,     spread at most 16.0 ps
                                                                   84.2
Skew across both levels                 at most 50 ps              43.6 ps               34.8 ps                              met
Insertion, pin to sink and partition    595 and 350 ps             459.6, 257.9 ps       435.7, 258.7 ps                      met
Port arcs moved over 5 ps against 1.3   listed with cause          --                    539 arcs, up to 126.9 ps; causes     listed
                                                                                         in section 3
Placed cells without spare cells        at most 134,400            131,723               131,433                              met
Synthesized cells, lane, verify, top    38,000, 48,000, 20,000     19,285, 21,790,       19,311, 21,805, 14,895               met
                                                                   15,002
Power at 1.1 GHz, TT, workload          at most 155.4 mW           152.401 mW            152.50 mW                            met
Power at 1.2 GHz, memories scaled       at most 169.6 mW           --                    162.44 mW by sign-off + 3.50 mW      met
                                                                                         = 165.94 mW
Static drop, 1.2 GHz, top, partitions   2.0% and 0.5%              --                    1.502%; 0.382%, 0.320%               met
SLVT share, each level                  at most 25%, reason over   1.98% (slice)         lane 1.18%, verify 2.82%, top        met
                                        5%                                               4.76% (slice 2.00%)
Starting utilization, channels          52%, 12 um                 51.97/51.90%, 11.928  51.99/52.00%, 11.928 um              met
Spare groups and reach                  as in 1.3                  --                    the same lists                       met
Input hold pad check                    passes                     28.6 ps, over 2.0     23.8 ps, over 1.7                    met
ECO drill                               passes                     ECO DRILL PASS        ECO DRILL PASS                       met
======================================  =========================  ====================  ===================================  ======


6. What was not run
===================

* ``make formal``: no RTL changed since its last run (release 1.1 to 1.3).
* A release-bar run of the 1.1 GHz partitions before the top's record run;
  the 1.1 GHz top's power row is release 1.3's (within 2% of this run's).
* The survivors' argument for lane mutant 23 was probed at 909 ps only
  (run record mutants05); which 909 ps run catches it was not read.
* Models against release 1.1 and 1.2 (``compare-release`` was run against
  1.3 only, as the release asks).
* LVS with a deck: the kit has none; the sign-off's LVS extracts from the
  GDS and compares pins and ports. DRC samples windows.

7. Listed misses and weaknesses
===============================

* The slice's model at the ``bc_`` and ``rec_`` ports differs from release
  1.3's by up to 126.9 ps at SS (section 3): the port paths were
  synthesized and repaired at 833 ps and the tree was built anew.
* The AHB port registers' mean insertion at SS is 8.7 ps over its figure,
  inside the 10 ps band with little to spare.
* Lane mutant 23 survives the 1.2 GHz lane run (29 of 30, the check passes);
  the locked bench can take no better test in this release (run record
  mutants05).
* The sign-off's 1.2 GHz power holds the memories at the locked 1.1 GHz
  estimates (each configuration must include its level's locked limits,
  which set them); the scaled figure is the project's own sum.
* The 1.1 GHz top's record row for power is release 1.3's.
* The hand-off's extension of an output's first load segment has no
  planted bad input.
* The port-arc split's clock change at the ports' worst-path registers
  disagrees with the mean insertion check, unresolved.
* The top's spare cells are 2.11% of its cells; the folded bench runs take
  longer than the bench's 40 s; the kit has no LVS deck and DRC samples
  windows; power, drop and memory paths are estimates.

