.. ==========================================================================
.. release_1.7.rst : Release 1.7 of the slice, repaired RTL and new layout
.. ==========================================================================

===========
Release 1.7
===========

Release 1.7 is commit e90b40576583bbad7432d75385ddcf51ba3d77e1 (tag
``v1.7``, which a fresh clone does not hold). It builds with ``git checkout e90b405`` and ``make THREADS=8
signoff``. It repairs seven faults of release 1.6's RTL against the
specification and the interface (design review, findings V6 to V12; run
record bench04), writes the slice's timing model with its own 5% OCV
(V13), and lays every level out again from the repaired RTL (layout run
pd26g). Release 1.6's two ECO changes are part of the RTL. The outline,
pins, abstracts and port-register insertion figures are release 1.6's.

``rtl/``, ``tb/asf_tb.sv`` and ``tests/cases/`` changed, and are no longer
locked at release 1.5; ``tb/models/`` and the three limits files stay
locked (``signoff lock``: LOCK PASS, 7 locked files). Release 1.6's ECO
(``eco/``, ``flow/release_eco.mk``, ``signoff/*-eco*.toml``,
``designs/*-eco*.json``) stays in the tree outside the build and CI, and
runs at commit 848f6f5.

The sign-off run so19 was made on commit 6a0f738, in a fresh clone whose
build folder was empty when its layout started. The commits after it add
the case ``merge_epoch`` (bench, generator, case files and the run lists
of ``designs/`` and ``tools/sim.mk``), the record ``runs/signoff.csv``
that the run wrote, the hand-off comparison's chip derate, pictures,
documents and generator comments. The bench change was run on e90b405 in
the same build by the sign-off's bench and mutant checks (section 1); no
layout input changed:

.. code-block:: text

   $ git diff --stat 6a0f738 e90b405
    designs/asf_lane-1200.json           |    2 +-
    designs/asf_lane.json                |    2 +-
    designs/asf_top-1200.json            |    2 +-
    designs/asf_top.json                 |    2 +-
    designs/asf_verify-1200.json         |    2 +-
    designs/asf_verify.json              |    2 +-
    doc/design_review.rst                |    3 +-
    doc/images/asf_lane.png              |  Bin 497593 -> 498664 bytes
    doc/images/asf_top.png               |  Bin 65864 -> 67281 bytes
    doc/images/asf_verify.png            |  Bin 469574 -> 483361 bytes
    doc/integration.rst                  |   86 ++-
    doc/specification.rst                |    8 +-
    flow/handoff_compare.tcl             |   13 +-
    model/generate.py                    |  103 ++-
    runs/bench04_release_repairs.rst     |  169 +++++
    runs/signoff.csv                     |   84 +--
    tb/asf_tb.sv                         |    1 +
    tests/cases/merge_epoch/config.hex   |   71 ++
    tests/cases/merge_epoch/counters.hex |    2 +
    tests/cases/merge_epoch/records.hex  |  242 +++++++
    tests/cases/merge_epoch/script.hex   | 1213 ++++++++++++++++++++++++++++++++++
    tools/sim.mk                         |    2 +-
    22 files changed, 1940 insertions(+), 69 deletions(-)

The run was:

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--record            05:01 to 07:24 UTC (layout, six
     (fresh clone of 6a0f738)                              configurations, make checks)
   signoff run ... --only lock (asf_lane, asf_verify)      07:28 UTC
   git pull to e90b405, same build:
   signoff run signoff/asf_top.toml --only bench,mutants   07:28 to 07:41 UTC
   signoff run ... --only bench (asf_lane, asf_verify)     07:28 to 07:38 UTC
   make THREADS=8 handoff                                  07:28 to 07:40 UTC
   make -k THREADS=8 eco-drill (the project's own build,   05:34 to 06:13 UTC
     same final DEFs)
   .ci/run (third clone of 21dee7b, empty HOME)            05:07 to 05:33 UTC, CI PASS
   .ci/run (fresh clone of e90b405, empty HOME)            07:37 to 08:03 UTC, CI PASS

The clone's build folder was empty when a first start of the run, on
commit 01b746c, began its layout at 04:49. That start was stopped during
the layout, when the workload case's least rate was added (6a0f738), and
the run was started again in the same folder; the layout's inputs were
the same, so its finished stages stood. The final DEFs of the run equal
those of the project's own build of the same commits (section 4).

1. Sign-off verdicts
====================

The sign-off command ran each grade's partitions before its top, with
``--record``, which wrote ``runs/signoff.csv`` from this layout, the
layout being new. Its verdict lines are listed below.

.. code-block:: text

   SIGNOFF PASS asf_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS asf_verify: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS asf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS asf_lane-1200: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS asf_verify-1200: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS asf_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone lay where the lock folder was not found for the first two runs,
so ``asf_lane`` and ``asf_verify`` list the lock check as not applicable;
``signoff run --only lock`` of both passed in the same clone afterwards,
and the later four runs compared the lock (``PASS lock``). No run was made
with ``--release``: the layout was new, so the record was what the run
wrote, and the record check compared nothing.

On e90b405, in the same build, ``--only bench,mutants`` of ``asf_top`` and
``--only bench`` of ``asf_lane`` and ``asf_verify`` ran the bench with the
case ``merge_epoch``:

.. code-block:: text

   asf_top   PASS  bench        16 of 16 items passed, 286 s
             PASS  mutants      2 of 2 items passed, 800 s
             28 of 30 caught; 19 of 20 control, mutant 98 caught by the merge runs
   asf_lane  PASS  bench        15 of 15 items passed, 262 s
   asf_verify PASS bench        15 of 15 items passed, 322 s

2. Own checks
=============

``make checks`` ran after the sign-off in the same build (excerpts):

.. code-block:: text

   flat_timing: PASS setup WNS 114.9 ps (at least 51.3), hold WNS 9.3 ps (at least 8.7) in func and shift at SS and FF, grade 1100
   input_hold: PASS flat hold 16.2 ps, top alone over by up to 13.2 ps, within the pad of 20 ps, func and shift at FF
   clock_insertion: PASS insertion 469.7 ps, skew 65.9 ps at SS and FF
   cell_mix slvt: PASS 3.97% SLVT of 145189 cells (limit 25%)
   cell_mix utilization: PASS 52.09% without spare cells (limit 51 to 53%)
   cell_mix utilization: PASS 52.04% without spare cells (limit 51 to 53%)
   cell_mix channels: PASS widest 11.928 um of 6 channels (limit 12 um)
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   scan_shift: PASS 14 chains, 49925 of 49925 scan flops shifted
   xprop: PASS 5 control outputs known for 400 cycles after reset
   pin_plan: PASS asf_lane, 280 pins as planned (name, direction, edge, layer, position, size)
   pin_plan: PASS asf_verify, 860 pins as planned (name, direction, edge, layer, position, size)
   pin_plan: PASS asf_top, 253 pins as planned (name, direction, edge, layer, position, size)
   port_insertion: PASS mean insertion at the port registers within 10.0 ps of the specified figures and spread within 20.0 ps at SS and FF, the same registers at both
   grade_design: PASS 3 grade descriptions match their base
   flat_timing: PASS setup WNS 114.9 ps (at least 51.3), hold WNS 9.3 ps (at least 8.7) in func and shift at SS and FF, grade 1100
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   flat_timing: PASS setup WNS 38.9 ps (at least 0.0), hold WNS 9.3 ps (at least 5.6) in func and shift at SS and FF, grade 1200
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   cell_mix slvt: PASS 1.82% SLVT of 22416 cells (limit 25%)
   cell_mix slvt: PASS 4.16% SLVT of 26445 cells (limit 25%)
   cell_mix slvt: PASS 10.46% SLVT of 29080 cells (limit 25%)

3. Cases
========

Each repair has a case or bench run that fails on release 1.6's RTL and
passes on release 1.7's (run record bench04): ``merge_age_zero``,
``reset_cut_read``, ``reset_fabric_scan``, ``reset_skew_seed``,
``read_wrap``, ``batch_end`` and ``verify_burst``. The first three and the
last two are among the sign-off bench's runs; ``reset_skew_seed`` and
``read_wrap`` run in ``make bench`` only. ``make bench`` passed all 26 runs
on the repaired RTL before ``merge_epoch`` was added, and the sign-off's
bench passed with it on e90b405 (section 1). The workload case now also
fails below 16 bases a cycle at the rated spacing.

4. Layout
=========

Layout run pd26g (run record pd26) built the same final DEFs in the
release run's fresh clone as in the project's own build (SHA-256
e4be3806bd818fd6, f4dc192f97321fea and a34f1487b4f8fcd2 for the lane,
verify and the top, by their first 16 digits). The top's latency stage
moved the gates of the ``rec_`` and ``bc_`` port registers up one level
of the tree, because the 80-entry merge table deepened its east branch.

5. Hand-off
===========

``make THREADS=8 handoff`` in the same build, on e90b405, wrote and read
back the hand-off: 41 files, index of commit e90b405. Every LEF has
release 1.1's SHA-256 (lane 003ed0eda49dcb2d, verify 588439b556678605,
slice e8902fbf0aa0e717), so the outline, pins and abstracts are those
that a chip is integrated against. The slice's Liberty views are written
with the 5% OCV derates in place. The comparison of the slice model with
the slice's own timing at SS, with a chip's 5% cell-delay derate on the
model's clock-to-output arcs:

.. code-block:: text

   bc_valid setup                   -67.9     -67.9       0.0
   bc_data hold                     279.0     279.6       0.6
   rec_ready hold                   246.8     247.2       0.4
   bc_ready clock to out, max       674.9     675.6       0.7
   rec_data clock to out, min       515.2     515.1      -0.1
   largest difference between model and own timing: 0.7 ps

Spare cells: 300 in each lane, 300 in verify and 386 at the top, none
used.

6. Targets against release 1.6
==============================

The targets are listed in the README, section 2, with release 1.6's
figures beside them; its figures name this run.

7. What was not run
===================

* LVS with a deck: the kit has none; the sign-off's LVS traces the GDS's
  metal and vias to the cells' pins. DRC samples windows.
* A run with ``--release``: the record was written by this run (section 1).
* The four-state simulator runs of the new cases; the verify order model
  for the new queue rule (Model checking, section 2.1); ``make formal``
  (the engine and the lane FIFO did not change).
* ``make compare-release`` against release 1.6's hand-off, which was not
  rebuilt; the pin plans and LEF checksums stand for the outline, pins and
  abstracts, and the slice model changed by design (integration notes,
  section 15).

8. Listed misses and weaknesses
===============================

* The ``rec_`` port registers' mean insertion at SS lies 8.2 ps from its
  figure, inside the 10 ps band with little to spare (run record pd26).
* The top's setup slack at 833 ps is 17.7 ps (release 1.6: 33.3 ps), its
  SLVT share 10.46% (4.84%), and the slice's power at 1.1 GHz 121.61 mW,
  over release 1.6's goal of 121.06 mW and inside the specification's
  137.2 mW. These came with the merge table's 7,900 more cells; the paths
  that set the slack were not read.
* The skew across both levels is 65.9 ps, inside 100 ps and over the 50 ps
  goal of releases 1.5 and 1.6.
* ``read_wrap`` and ``reset_skew_seed`` run in ``make bench`` only, not in
  the sign-off bench (run record bench04).
* Mutants 11, 12 and 90 survive the top's bench and verify's 0 and 103
  survive verify's, as in earlier releases (run records mutants01,
  mutants02 and mutants04). The top's control mutant 98 (merge entry 29
  keeps its epoch) survived run so19; the case ``merge_epoch`` was written
  for it afterwards and catches it in the follow-up mutant run on e90b405
  and on a mutated copy of the RTL (bench04, section 4). Lane mutant 23
  (mutants05) was caught at both grades.
* ``verify_burst`` judges whole windows, and its first adapters are closer
  than the rated spacing; the ENGINES / 64 figure is measured, not proved.
* The 1.2 GHz grade's power holds the memories at the locked 1.1 GHz
  estimates; the scaled figure (132.01 mW) is the project's own sum.
* ``signoff lock`` fails on releases 1.0 to 1.4 against today's locked
  files; they are built by their commits.
