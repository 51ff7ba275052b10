.. ==========================================================================
.. release_1.5.rst : Release 1.5 of the slice, power recovered
.. ==========================================================================

===========
Release 1.5
===========

Release 1.5 is commit 0adf2c791a6c (tag ``v1.5``, which a fresh clone does
not hold). It builds with ``git checkout 0adf2c7`` and ``make THREADS=8
signoff``. It holds layout run pd25e, closed at 833 ps, signed off at 909
ps under ``asf_lane``, ``asf_verify`` and ``asf_top`` and at 833 ps under
``asf_lane-1200``, ``asf_verify-1200`` and ``asf_top-1200``. It cuts the
slice's power at TT on the workload from 152.50 to 119.86 mW at 1.1 GHz
and from 162.44 to 126.60 mW at 1.2 GHz, with release 1.4's function,
outline, pins, abstracts and port-register insertion (run records power01
and pd25).

The RTL differs from release 1.4 in the three memory wrappers and in the
two files that instantiate them, and the bench and cases not at all:

.. code-block:: text

   $ git diff --stat 1f35fea 0adf2c7 -- rtl tests/cases tb
    rtl/lane/asf_lane.v           | 78 +++++++++++++++++++++++--------------------
    rtl/lib/asf_sram_256x128.v    | 17 +++++++++-
    rtl/lib/asf_sram_256x64.v     | 17 +++++++++-
    rtl/lib/asf_sram_64x28.v      | 17 +++++++++-
    rtl/verify/asf_verify_queue.v | 13 ++++----
    5 files changed, 97 insertions(+), 45 deletions(-)
   $ git diff 1f35fea 0adf2c7 -- designs
   (no output)
   $ signoff lock
   LOCK PASS

Each memory wrapper clocks its macro through a clock gate opened by the
chip enable, with the scan enable as test enable (commit f513d3c). The
power report behind it is release run so15's (``power/instances.tsv``):
every memory drew 2.96 mW of clock-pin internal power on every cycle
(``u_window_lo.u_macro`` and ``u_window_hi.u_macro`` 3.13 mW each,
``u_seed0..3.u_macro`` 3.10 mW, ``u_queue.g_bank[0..2].u_sram.u_macro``
3.09 mW), 84 mW of the slice in all, while the chip enables were high on
42.4%, 75% and 22.1% of the workload's cycles. The measured gain is 6.41
mW a lane and 6.95 mW in verify at 1.1 GHz (power01, section 2). ``make
formal`` passed on this RTL (engine early end and lane FIFO count, each
with its reach and planted-fault runs).

The release was built in run so16 from a fresh clone of the commit with an
empty build folder, at 8 threads, on 2026-12-25:

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release          04:51 to 06:05 UTC, stopped in
                                                           asf_verify-1200 (disk full)
   signoff run signoff/asf_verify-1200.toml --release      06:07 to 06:18 UTC
   signoff run signoff/asf_top-1200.toml --release         06:18 to 06:38 UTC
   make THREADS=8 checks                                   06:38 to 06:48 UTC
   make THREADS=4 handoff                                  05:29 to 05:42 UTC
   make compare-release BASE=<release 1.4 hand-off>        05:42 UTC
     COMPARE_BOUND=10
   make port-paths BASE_BUILD=<release 1.4 build>          05:42 to 05:48 UTC
   make -k THREADS=4 eco-drill                             06:07 to 06:31 UTC
   .ci/run (second clone, empty HOME)                      04:51 to 05:16 UTC, CI PASS

The release run signed off ``asf_lane``, ``asf_verify``, ``asf_top`` and
``asf_lane-1200`` and then stopped in ``asf_verify-1200``: the machine's
disk had filled with build folders of earlier releases, and the sign-off's
bench build failed on a full disk (``OSError: [Errno 28]``), so ``make``
ended there. Once the old folders were removed, the two configurations
left and ``make checks`` were run in the same build with the same
commands that ``make signoff`` gives them, in the same order. No file of
the build was changed in between, and the ECO drill, which the full disk
had stopped too, was run again.

``.ci/run`` ran to its end on a second fresh clone of the release commit,
with an empty HOME folder, beside the release run, and printed CI PASS
(exit 0). Hand-off, comparison, port paths and ECO drill were started in
the same build once every level's GDS was written, and they write only
their own folders. The final DEF of every level has the SHA-256 of layout
run pd25e on its own build: b6e3e0be180fe2f3 (lane), 17081b86e84fc5b2
(verify) and 6fcb2472e1c81600 (top), by their first 16 digits.

The record (``runs/signoff.csv``) was written on pd25e's own build by
sign-off runs with ``--record``: whole runs of ``asf_lane``,
``asf_verify``, ``asf_lane-1200`` and ``asf_verify-1200`` (each SIGNOFF
PASS), then ``asf_top`` and ``asf_top-1200`` with the groups bench, goals,
size, placement, routing, power and timing, each after the whole
partition runs of its grade, so that both tops' power rows are this
release's. The release run compared every figure with that record.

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

   flat_timing: PASS setup WNS 113.2 ps (at least 51.3), hold WNS 10.2 ps (at least 8.7) in func and shift at SS and FF, grade 1100
   input_hold: PASS flat hold 28.9 ps, top alone over by up to 1.7 ps, within the pad of 20 ps, func and shift at FF
   clock_insertion: PASS insertion 441.5 ps, skew 42.9 ps at SS and FF
   cell_mix slvt: PASS 1.64% SLVT of 133872 cells (limit 25%)
   cell_mix utilization: PASS 52.00% without spare cells (limit 51 to 53%)
   cell_mix utilization: PASS 51.98% without spare cells (limit 51 to 53%)
   cell_mix channels: PASS widest 11.928 um of 6 channels (limit 12 um)
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   scan_shift: PASS 14 chains, 46766 of 46766 scan flops shifted
   xprop: PASS 5 control outputs known for 400 cycles after reset
   pin_plan: PASS asf_lane, 280 pins as planned (name, direction, edge, layer, position, size)
   pin_plan: PASS asf_verify, 860 pins as planned (name, direction, edge, layer, position, size)
   pin_plan: PASS asf_top, 253 pins as planned (name, direction, edge, layer, position, size)
   port_insertion: PASS mean insertion at the port registers within 10.0 ps of the specified figures and spread within 20.0 ps at SS and FF, the same registers at both
   grade_design: PASS 3 grade descriptions match their base
   flat_timing: PASS setup WNS 113.2 ps (at least 51.3), hold WNS 10.2 ps (at least 8.7) in func and shift at SS and FF, grade 1100
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   flat_timing: PASS setup WNS 37.2 ps (at least 0.0), hold WNS 10.2 ps (at least 5.6) in func and shift at SS and FF, grade 1200
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   cell_mix slvt: PASS 0.76% SLVT of 22344 cells (limit 25%)
   cell_mix slvt: PASS 2.42% SLVT of 26234 cells (limit 25%)
   cell_mix slvt: PASS 4.84% SLVT of 18262 cells (limit 25%)

3. Hand-off and comparison
==========================

``make handoff`` wrote 41 files, as in release 1.4, and read every view
back: the slice's model lies within 0.6 ps of the slice's own timing.
Every LEF has release 1.1's SHA-256 (lane 003ed0eda49dcb2d, verify
588439b556678605, slice e8902fbf0aa0e717).

``make compare-release BASE=<release 1.4 hand-off> COMPARE_BOUND=10``
found die, core rows, pins and LEF of every level the same, and failed on
the slice model: 15 groups of port arcs differ by more than 10 ps, up to
96.7 ps at SS (``bc_data`` setup), 66.9 ps at TT and 47.5 ps at FF.
``make port-paths BASE_BUILD=<release 1.4 build>`` splits each arc into
its clock and the rest, and names the cells of both paths: 556 arcs moved
by more than 5 ps beyond their clock change, and 54 more by their clock
alone. The largest at SS (ps: arc change, clock change, rest):

================  ======  ======  ======  =====================================================
Arc               Change  Clock   Rest    Cause, from the cells on the path
================  ======  ======  ======  =====================================================
``bc_data[17]``   72.1    -11.2   60.9    two HB1 in front of the logic and one behind it
setup                                     became three HB2 in front of it
``bc_data[32]``   -53.1   6.1     -59.2   an HB1 became an HB2 and two HB1 were added behind
hold                                      the port buffer
``bc_valid``      -44.2   -10.1   -34.1   the port buffer BUFx6f is gone, BUFx3 became BUFx2
hold                                      and OA211 became AO221
``rec_data[9]``   -70.6   -12.2   -58.5   the HB1 delay cell of 1.4 is gone from the output
clock to out                              path (INVx1, BUFx2 only)
``rec_valid``     -21.2   -0.9    -20.3   its HB1 is gone as well
clock to out
``bc_ready``      -35.4   -8.3    -27.1   INVx1, BUFx3, BUFx2 became INVx2, BUFx2
clock to out
``rec_ready``     6.4     -15.4   21.9    the logic behind the port was sized anew (AND3x2,
hold                                      AND2x2 to AND3x1, BUFx2, BUFx4)
================  ======  ======  ======  =====================================================

Each move is the top's placement and repair of its port paths, built anew
on the partitions' new views; the clock changes are up to 15.4 ps at the
worst path's register while each group's mean insertion is inside its
band (section 2). A chip that moves from release 1.4 to 1.5 must time the
slice with 1.5's views and check hold at its neighbours' ``rec_`` inputs
again (integration notes, section 13).

4. Metal-only ECO drill
=======================

``make -k eco-drill`` applied the drill's two changes (a lane change and a
top change) to the routed lane and top on spare cells, metal only. It did
not print ECO DRILL PASS:

.. code-block:: text

   PLACEMENT PASS                      (lane and top: no instance changed)
   BASE LAYERS PASS                    (lane and top)
   EQUIVALENCE PASS asf_top
   EQUIVALENCE FAIL asf_lane (exit 2)  undecided: the search used up its share at 843 s of 1200
   TIMING PASS                         (top)
   TIMING FAIL                         (lane: hold -8.4 ps at FF through the change)

The drilled top passed every step. In the lane, the checker found no
relation between the registers within its budget; on pd25e's own build it
stayed undecided with the clock gates taken as enables, with the reset
named and six threads for 1,500 s, and with the memory gates set back to
ICGx1, so the undecided proof is not the size of those gates. The lane's
drilled change also misses hold by 8.4 ps at FF on a path through the
changed spare gates (8.2 ps at SS), where the drill's timing step takes no
repair. Neither was mended in this release, and the drill's sign-off runs
of both drilled levels, which follow the steps above, did not run.

5. Targets of the release
=========================

The targets of the release against release 1.4 (so15, pd24d) are listed
below. Power is the sign-off's at TT on the workload, memories at the
locked estimates.

======================================  =========================  ====================  ===================================  ======
Item                                    Target                     1.4 (so15, pd24d)     1.5 (so16, pd25e)                    Result
======================================  =========================  ====================  ===================================  ======
Power, slice, 1.1 GHz                   at most 137.2 mW           152.50 mW             119.86 mW                            met
Power, slice, 1.2 GHz                   at most 146.2 mW           162.44 mW             126.60 mW (130.10 mW scaled)         met
Power, lane, 1.1 and 1.2 GHz            at most 1.4's              31.26, 33.27 mW       24.85, 26.22 mW                      met
Power, verify, 1.1 and 1.2 GHz          at most 1.4's              22.17, 23.60 mW       15.22, 16.00 mW                      met
Logic (power less memory estimates),    reported                   22.86, 16.17,         16.45, 9.22, 5.26 mW; 17.82, 10.00,  reported
lane, verify, top's own, 1.1 and 1.2                               5.29; 24.87, 17.60,   5.71 mW
GHz                                                                5.75 mW
Sign-off at 909 and 833 ps, every       SIGNOFF PASS               PASS                  PASS                                 met
level
Flat setup, 833 ps, lane instances and  at least 20 ps             35.4 ps; bits 299.5   37.2 ps; bits 311.7 ps               met
candidate bits
Flat setup, 909 ps                      at least 51.3 ps           111.4 ps              113.2 ps                             met
Flat hold at FF, both periods           at least 8.7 ps            8.9 ps                10.2 ps                              met
Placed setup at SS, 833 ps              within 5% (-41.6 ps)       38.9, 49.7, 44.1 ps   see run record pd25 (flow timer)     met
Outline                                 1.4's                      99,958 um2            99,958 um2                           met
Pins of every level                     as planned                 280, 860, 253         280, 860, 253                        met
LEFs                                    1.1's SHA-256              same                  same                                 met
Port-register insertion, SS and FF      bands of 10 ps, spread 20  ``bc_`` 422.4, 244.4  ``bc_`` 425.7, 249.5; ``rec_``       met
                                        ps                         ``rec_`` 424.1,       420.2, 247.0; spread at most 14.3
                                                                   243.1                 ps
AHB mean insertion                      within 5 ps of its figure  8.7 ps over           6.8 ps over at SS, 4.4 at FF         missed
Skew across both levels                 at most 50 ps              34.8 ps               42.9 ps                              met
Insertion, pin to sink and partition    595 and 350 ps             435.7, 258.7 ps       441.5, 268.9 ps                      met
Slice Liberty arcs against 1.4          within 10 ps, else listed  --                    up to 96.7 ps at SS; listed with     listed
                                        with cause                                       causes in section 3
Placed cells without spare cells        at most 132,750            131,433               131,986                              met
Synthesized cells, lane, verify, top    38,000, 48,000, 20,000     19,311, 21,805,       19,484, 21,805, 14,895               met
                                                                   14,895
Cell area of each level                 at most 1.4's plus 1%      7,914, 6,852, 76,118  7,909, 6,846, 76,103 um2             met
                                                                   um2
SLVT share, each level                  at most 5%                 1.18, 2.82, 4.76%     0.76, 2.42, 4.84%                    met
Static drop, top and partitions         2.0% and 0.5%              1.502, 0.382, 0.320%  1.184, 0.306, 0.243% at 833 ps                                 met
Starting utilization, channels          52%, at most 12 um         51.99/52.00%, 11.928  52.00/51.98%, 11.928 um              met
Spare groups                            as in 1.4                  --                    the same lists                       met
Input hold pad check                    passes                     23.8 ps, over 1.7     28.9 ps, over 1.7                    met
Scan chains, flops                      14, 46,766                 46,766                46,766                               met
Coverage and mutants, each level and    their limits               met                   met; survivors as in mutants04 and   met
grade                                                                                    05 (section 7)
Equivalence of the placed lane in CI    proved                     proved                proved                               met
ECO drill                               passes                     ECO DRILL PASS        not passed: lane hold -8.4 ps,       missed
                                                                                         lane proof undecided
======================================  =========================  ====================  ===================================  ======

6. What was not run
===================

* Models against release 1.3 and earlier (``compare-release`` was run
  against 1.4 only, as the release asks).
* LVS with a deck: the kit has none; the sign-off's LVS extracts from the
  GDS and compares pins and ports. DRC samples windows.
* No power change beyond the memory gates was tried (power01, section 4
  gives the reasons), so no target needed a second or third attempt.

7. Listed misses and weaknesses
===============================

* The mean insertion at the AHB port registers is 6.8 ps over its figure
  at SS, inside the 10 ps band but over the 5 ps that this release asks
  (1.4: 8.7 ps). The root delay on ``hclk`` comes in whole cells, and no
  cell at the pin, along the wire or at the tree came nearer both corners
  than 4.3 ps at the placed estimate (run record pd25).
* The slice's model at the ``bc_`` and ``rec_`` ports differs from release
  1.4's by up to 96.7 ps at SS (section 3): the top was laid out anew and
  its hold repair put delay cells at other places on the port paths.
* ECO drill: the drilled top passes every step, but the drilled lane
  misses hold by 8.4 ps at FF through the change and its equivalence
  proof stays undecided (exit 2) within its budget (section 4); ``make
  eco-drill`` does not pass on the 1.5 build.
* The release run stopped in ``asf_verify-1200`` on a full disk and was
  completed in the same build by the commands that ``make signoff`` gives
  the configurations left (section 1).
* Lane mutant 23 survives the 1.2 GHz lane run (29 of 30, the check
  passes), as in release 1.4; the locked bench can take no better test
  (run record mutants05). Verify's mutants 0 and 102 survive in both
  grades, proved equivalent and argued as in mutants02 and mutants04.
* The memory gates' gain rests on the kit memory's model, which charges
  the same clock-pin energy on every edge whether or not the memory is
  enabled (run record power01, section 5). The layout sizes the memory
  gates to ICGx4, where the wrappers name ICGx1.
* The lane's setup repair after the tree took 742 cells against 341 in
  release 1.4; the cause inside the repair was not found (run record
  pd25).
* The sign-off's 1.2 GHz power holds the memories at the locked 1.1 GHz
  estimates (each configuration must include its level's locked limits,
  which set them); the scaled figure, 130.10 mW, is the project's own sum.
* The hand-off's extension of an output's first load segment has no
  planted bad input; the port-arc split's clock change at the ports'
  worst-path registers disagrees with the mean insertion check,
  unresolved.
* The top's spare cells are 2.11% of its cells; the folded bench runs take
  longer than the bench's 40 s; the kit has no LVS deck and DRC samples
  windows; power, drop and memory paths are estimates.
