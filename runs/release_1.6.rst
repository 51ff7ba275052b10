.. ==========================================================================
.. release_1.6.rst : Release 1.6 of the slice, metal-only ECO
.. ==========================================================================

===========
Release 1.6
===========

Release 1.6 is commit 848f6f53453fe16e9a1ce34385f09949e0b3fee1 (tag ``v1.6``, which a fresh clone does not
hold). It builds with ``git checkout 848f6f5`` and ``make THREADS=8
signoff``. It holds release 1.5's layout (run pd25e) with a metal-only ECO
on spare cells (run record eco02): a lane's CNT_STALLS count takes only
stalled cycles in which the lane is enabled, and ID reads version 2
(0xA5F0020C). The ECO'd lane and top are signed off at 909 ps under
``asf_lane-eco`` and ``asf_top-eco`` and at 833 ps under
``asf_lane-eco-1200`` and ``asf_top-eco-1200``. Verify is release 1.5's,
signed off under ``asf_verify`` and ``asf_verify-1200``, and the base is
signed off again under its own six configurations.

The base is frozen. ``rtl/``, ``tb/`` and ``tests/cases/`` are release
1.5's and join the locked files, and the ECO's RTL and bench changes are
patches in ``eco/`` that make applies to a copy in ``build/eco/src``:

.. code-block:: text

   $ git diff --stat 0adf2c7 848f6f5 -- rtl tb tests/cases
   (no output)
   $ git diff --stat 0adf2c7 848f6f5 -- designs
    designs/asf_lane-eco-1200.json | 100 ++++++++++++++++++++++++++++++++++++
    designs/asf_lane-eco.json      | 100 ++++++++++++++++++++++++++++++++++++
    designs/asf_top-eco-1200.json  | 113 +++++++++++++++++++++++++++++++++++++++++
    designs/asf_top-eco.json       | 113 +++++++++++++++++++++++++++++++++++++++++
    4 files changed, 426 insertions(+)
   $ signoff lock
   pass files: 0 of 114 locked files are missing or changed
   LOCK PASS

The patches are ``eco/asf_lane.patch`` (``stat_stall <= stall &
cfg_enable``), ``eco/asf_top.patch`` (``VERSION = 8'd2``),
``eco/bench.patch`` (ID read as 0xA5F0020C, cases taken from the copy) and
``eco/model.patch`` (the model's stall count and the new case
``stall_enable``). The flow scripts and settings of the base are 1.5's, so
make rebuilds its databases: the release run's final DEFs before any ECO
step have pd25e's SHA-256.

.. code-block:: text

   asf_lane   b6e3e0be180fe2f3
   asf_verify 17081b86e84fc5b2
   asf_top    6fcb2472e1c81600

The release was built in run so18 from a fresh clone of the commit with an
empty build folder, at 8 threads, on 2026-12-25, in one uninterrupted run.
An earlier release run of the same layout, so17 on commit 5ca342c (the
commits since then change documents only), was ended with every other
process when its machine was restarted, after the six base configurations
had passed; it is not counted, and so18 started again from an empty build
folder. The restart also cleared the machine's build folders, release 1.5's
among them, so release 1.5's hand-off, the base of the comparisons below,
was built again from its commit (``git checkout 0adf2c7``, ``make
THREADS=8 handoff`` in a fresh clone with an empty build folder, 12:01 to 12:20 UTC, exit 0; its final DEFs have
pd25e's SHA-256, as above).

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release          12:01 to 17:34 UTC, exit 0
   make THREADS=8 handoff                                  12:20 to 12:30 UTC, exit 0
   make THREADS=8 compare-release BASE=<release 1.5        12:30 UTC, exit 0
     hand-off> COMPARE_BOUND=10
   make THREADS=8 eco-masks-release MASKS_RELEASE=<release 12:30 to 12:40 UTC, exit 0
     1.5 hand-off>
   make THREADS=8 eco-selftest                             12:40 to 12:50 UTC, ECO SELFTEST PASS
   make THREADS=8 eco-drill                                12:50 to 13:14 UTC, ECO DRILL PASS
   .ci/run (second clone, empty HOME)                      13:14 to 13:36 UTC, CI PASS

The steps after ``make signoff`` ran in the same build once ``make eco``
had written every layout, beside the sign-off runs, at the same thread
count, and write only their own folders. ``.ci/run`` ran to its end on a
second fresh clone of the release commit with an empty HOME folder and
printed CI PASS (exit 0).

1. Sign-off verdicts
====================

The sign-off command ran with the release bars, each grade's partitions
before its top, and the ECO's configurations after the base's. Its verdict
lines are listed below.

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

2. Own checks
=============

``make checks`` ran on the base and ``make eco-checks`` on the ECO after
the sign-off in the same build (excerpts):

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

3. ECO stage
============

The stage mapped the change onto three spare AO22 cells (lane
``spare_g012_ao22``; top ``spare_g006_ao22`` and ``spare_g004_ao22``),
reconnected their pins and routed the five touched nets of the lane and
the seven of the top again, as in run record eco02, whose DEFs the release
run's equal (lane ``ff43cd31c2236f8e``, top ``43ebeed3d2abdf79``). The
stage's own checks printed:

.. code-block:: text

   (asf_lane)
   added 0  removed 0  moved 0  resized 0  flipped 0  status 0  pins 0
   PLACEMENT PASS
   19 base layers compared, 0 differ
   BASE LAYERS PASS
   Verdict: EQUIVALENT (exit 0) [proof against the patched RTL; rest of line left out]
   EQUIVALENCE PASS asf_lane
   timing.rpt (833 ps), changed paths: slow setup 90.2 hold 116.4, fast setup 291.4 hold 46.4 ps; TIMING PASS
   timing-1100.rpt (909 ps), changed paths: slow setup 156.2 hold 116.4, fast setup 337.4 hold 46.4 ps; TIMING PASS
   (asf_top)
   added 0  removed 0  moved 0  resized 0  flipped 0  status 0  pins 0
   PLACEMENT PASS
   19 base layers compared, 0 differ
   BASE LAYERS PASS
   Verdict: EQUIVALENT (exit 0) [proof against the patched RTL; rest of line left out]
   EQUIVALENCE PASS asf_top
   timing.rpt (833 ps), changed paths: slow setup 374.2 hold 275.1, fast setup 718.1 hold 123.6 ps; TIMING PASS
   timing-1100.rpt (909 ps), changed paths: slow setup 374.2 hold 275.1, fast setup 718.1 hold 123.6 ps; TIMING PASS
   MASKS PASS (asf_lane)
   MASKS PASS (asf_top)
   (own checks on the ECO'd netlists)
   flat_timing: PASS setup WNS 113.4 ps (at least 51.3), hold WNS 10.2 ps (at least 8.7) in func and shift at SS and FF, grade 1100
   input_hold: PASS flat hold 27.2 ps, top alone over by up to 3.3 ps, within the pad of 20 ps, func and shift at FF
   clock_insertion: PASS insertion 441.5 ps, skew 42.9 ps at SS and FF
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   scan_shift: PASS 14 chains, 46766 of 46766 scan flops shifted
   xprop: PASS 5 control outputs known for 400 cycles after reset
   grade_design: PASS 3 grade descriptions match their base
   flat_timing: PASS setup WNS 113.4 ps (at least 51.3), hold WNS 10.2 ps (at least 8.7) in func and shift at SS and FF, grade 1100
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   flat_timing: PASS setup WNS 37.4 ps (at least 0.0), hold WNS 10.2 ps (at least 5.6) in func and shift at SS and FF, grade 1200
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   eco_design: PASS 4 ECO descriptions match their base
   ECO CHECKS PASS

Sign-off's frozen check gave 0 cells added, removed, moved and resized and
5 (lane) and 7 (top) nets rerouted, within the ECO's goals.

4. Masks
========

``make eco-masks-release`` compared every layer of the 1.6 hand-off's GDS
with release 1.5's hand-off:

.. code-block:: text

   asf_lane: 36 layers compared
   base layers that differ: none
   metal layers that differ: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6
   MASKS PASS
   asf_verify: 36 layers compared
   base layers that differ: none
   metal layers that differ: none
   MASKS PASS (every layer equal)
   asf_top: 44 layers compared
   base layers that differ: none
   metal layers that differ: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7
   MASKS PASS

The masks of the change are the lane's V1 to M6 and the top's V1 to M7
(the top's GDS holds the four lanes). ``make eco-selftest`` saw the
comparison fail on the changed lane with one cell added and with one cell
moved, as it saw the placement and base-layer checks, the proof (changed
lane against the unpatched RTL: NOT-EQUIVALENT, exit 1) and the ECO design
check on a stale description: ECO SELFTEST PASS.

5. Hand-off and comparison
==========================

``make handoff`` wrote 41 files (lane and top from the ECO, verify from the
base) and read every view back: the slice's model lies within 0.6 ps of the
slice's own timing. Every LEF has release 1.1's SHA-256 (lane
003ed0eda49dcb2d, verify 588439b556678605, slice e8902fbf0aa0e717).
Verify's netlist, SPEF, LEF, Liberty and constraints have release 1.5's
SHA-256. Its GDS equals 1.5's on every layer (section 4), and its spare list
gains the column that tells free spares from used ones.

``make compare-release BASE=<release 1.5 hand-off> COMPARE_BOUND=10``
printed:

.. code-block:: text

   FIGURE largest_model_ps 0.000
   compare_release: PASS outline, pins and LEF of 3 levels as in the base, slice model within 0.00 ps of the base at the bc_ and rec_ ports (bound 10 ps)

The clock tree is frozen (sign-off's clock_tree check: 0 changes), so the
port-register insertion, skew and insertion are 1.5's (section 2).

6. Manifest
===========

The hand-off's ``MANIFEST`` lists each file with its SHA-256. The
checksums that changed against release 1.5 are those of the lane's and the
top's GDS, netlists, LVS netlists, SPEF, Liberty and spare lists, and of
verify's spare list and GDS file (whose layers are equal).

7. Targets against release 1.5
==============================

The targets of the release are listed below against release 1.5 (so16).

Figures of 1.6 are from run so18 (sign-off and ``make checks`` /
``make eco-checks``) unless another run is named; release 1.5's are from
its release run so16. "909" and "833" are the two grades' periods.

====  ========================================  =============================  ==============================  ==============================  ======
Item  Target                                    Release 1.5 (so16)             Release 1.6                     Bar                             Result
====  ========================================  =============================  ==============================  ==============================  ======
0     ``rtl/``, ``tb/``, ``tests/cases/``       the release's own              1.5's (``git diff`` empty);     unchanged, locked               met
                                                                               ``signoff lock`` 114 files
0     Base final DEFs at 8 threads              b6e3e0be, 17081b86, 6fcb2472   the same, before the ECO        pd25e's SHA-256                 met
0     ``designs/`` against 0adf2c7              n/a                            four ECO entries added only     base entries unchanged          met
0     Verify in the hand-off                    n/a                            netlist, SPEF, LEF, Liberty,    1.5's                           met
                                                                               SDC 1.5's SHA-256; GDS equal
                                                                               on every layer
1     Specification and interface first         n/a                            fb693fc, before the patches     before any patch                met
1     Flops, scan                               14 chains, 46,766 flops        14 chains, 46,766 flops shift   as 1.5                          met
                                                                               through (ECO'd netlists)
1     New case ``stall_enable``                 n/a                            fails on 1.5's RTL (256, 260,   fails on 1.5, passes on the     met
                                                                               272); passes on the patched     patched RTL and ECO'd netlists
                                                                               RTL and in the sign-off's
                                                                               gate-level runs
1     Mutant of the gating (1.5 behaviour)      n/a                            caught (sign-off faults check)  caught                          met
1     Lines and branches, lane and top          100/98.5%, 100/99.4%           the same                        90%                             met
1     Mutants, all and control                  lane 30/30, 20/20; top 28/30,  the same at both grades         85% and 70%                     met
                                                19/20
2     Cells added, removed, moved, resized      n/a                            0 at lane and top               0 (goals)                       met
2     Nets rerouted                             n/a                            lane 5, top 7                   5 and 7 (goals)                 met
2     Equivalence with the patched RTL          n/a                            lane and top equivalent:        every point decided             met
                                                                               sign-off equiv, own proof
2     Hold through the changed nets             n/a                            46.4 ps (lane, FF), 123.6 ps    at least 0                      met
                                                                               (top, FF)
2     Setup through the changed nets            n/a                            lane 156.2 / 90.2 ps, top       at least 0                      met
                                                                               374.2 / 374.2 ps (909 / 833)
2     Setup, lane, verify, top at 909           79.4, 100.4, 109.3 ps          77.6, 100.4, 109.3 ps           at least 0                      met
2     Setup, lane, verify, top at 833           53.4, 68.9, 33.3 ps            51.6, 68.9, 33.3 ps             at least 0                      met
2     Hold at FF, lane, verify, top             9.1, 10.1, 11.7 ps             9.3, 10.1, 11.7 ps              at least 0                      met
2     Flat setup and hold at 909                113.2, 10.2 ps                 113.4, 10.2 ps                  51.3 and 8.7 ps                 met
2     Flat setup and hold at 833                37.2, 10.2 ps                  37.4, 10.2 ps                   20 and 8.7 ps                   met
2     ``make eco-drill``                        lane hold -8.4 ps, proof       ECO DRILL PASS (drilled lane    passes                          met
                                                undecided (exit 2)             hold 28.8 ps at FF)
3     Base layers                               n/a                            equal at lane, verify, top      no difference                   met
3     Changed layers                            n/a                            lane V1 to M6, top V1 to M7,    listed                          met
                                                                               verify none
3     Hand-off                                  41 files                       41 files, read back; model      every level; LEFs at 1.1's      met
                                                                               within 0.6 ps; LEFs at 1.1's
                                                                               SHA-256
3     Slice arcs against 1.5                    n/a                            largest 0.00 ps (SS, TT, FF)    within 10 ps                    met
3     ``bc_`` and ``rec_`` insertion (SS, FF)   425.7/249.5, 420.2/247.0 ps    the same (tree frozen)          1.1's within 10 ps              met
3     AHB mean insertion                        6.8 ps over at SS              the same (tree frozen)          5 ps                            missed
3     Skew; insertion slice, partition          42.9; 441.5, 268.9 ps          the same (tree frozen)          50; 595, 350 ps                 met
3     Power, slice 909 / 833                    119.86 / 126.60 mW             119.86 / 126.60 mW              121.06 / 127.87 mW              met
3     Power, lane 909 / 833                     24.85 / 26.22 mW               24.85 / 26.22 mW                25.09 / 26.48 mW                met
3     Power, verify 909 / 833                   15.22 / 16.00 mW               15.22 / 16.00 mW (unchanged)    15.37 / 16.16 mW                met
3     Static drop                               within the lock                lane 0.287 / 0.306%, verify     lock                            met
                                                                               0.223 / 0.243%, top 1.122 /
                                                                               1.184% (estimates)
3     Scan shift and four-state simulation      pass                           pass on the ECO'd netlists      pass                            met
4     Run record, notes, specification, README  n/a                            eco02, integration section 14,  written                         met
                                                                               specification, README
5     Release run                               so16 stopped on a full disk,   so18 uninterrupted, clean       one run, empty build folder     met
                                                finished in parts              checkout, empty build folder
5     ``runs/signoff.csv``                      n/a                            ECO rows (c46a228)              renewed                         met
5     ``.ci/run`` on the release commit         CI PASS                        CI PASS                         runs to its end                 met
====  ========================================  =============================  ==============================  ==============================  ======

8. What was not run
===================

* LVS with a deck: the kit has none; the sign-off's LVS traces the GDS's
  metal and vias to the cells' pins. DRC samples windows, and whether the
  sampled windows cover the changed nets was not checked.
* Port-register insertion (``make port-insertion``) ran on the base's
  netlists only; the ECO touches no clock net.
* The drill's sign-off runs only timing, DRC, LVS and frozen, as before.

9. Listed misses and weaknesses
===============================

* The mean insertion at the AHB port registers is 6.8 ps over its figure
  at SS (bar 5 ps), as in release 1.5; the clock tree is frozen, so the
  ECO could not change it.
* The changed masks span V1 to M6 in the lane and V1 to M7 at the top, ten
  and twelve layers: the router was free to use every routing layer for
  the touched nets and was not held to fewer (run record eco02).
* The lane's sign-off setup at 909 ps reads 77.6 ps against 1.5's 79.4 ps,
  and its output hold 1.8 ps more. No path changed; the sign-off takes
  another register's clock pin as the reference of every port delay in the
  changed lane, 1.8 ps later (eco02, section 6). Why it takes another
  register was not looked into.
* The top's version change rests on ``_07001_``, the one net that
  synthesis left as the ID decode's complement (eco02, section 1).
* The ECO configurations' bench runs, with the new case, take 78 to 90 s
  against the bench's 40 s.
* The 1.2 GHz grade's power holds the memories at the locked 1.1 GHz
  estimates; the scaled figure (130.10 mW) is the project's own sum.
* Mutants 11, 12 and 90 survive the top's bench and verify's 0 and 102
  survive verify's, as in release 1.5 (arguments and a proof in run
  records mutants01, mutants02 and mutants04); the lane's branches are
  98.5% covered (two idle-slot arms of ``behind``). Lane mutant 23
  survives the base's ``asf_lane-1200`` run, as in release 1.5 (run record
  mutants05).
* The kit has no LVS deck, and the sign-off's DRC samples windows; whether
  the sampled windows cover the changed nets was not checked.
* Port-register insertion (``make port-insertion``) ran on the base's
  netlists only; the ECO touches no clock net.
* The drill's sign-off runs only timing, DRC, LVS and frozen.
* ``signoff lock`` fails on releases 1.0 to 1.4 against today's locked
  files, whose RTL is release 1.5's; they are built by their commits.
* Run so17 was ended by the machine's restart and is not counted; release
  1.5's hand-off, the base of the comparisons, is a rebuild from its
  commit, not the file set of run so16, which the restart cleared. Its
  final DEFs have pd25e's SHA-256.
