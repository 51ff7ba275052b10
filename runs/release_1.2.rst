.. ==========================================================================
.. release_1.2.rst : Release 1.2 of the slice
.. ==========================================================================

===========
Release 1.2
===========

Release 1.2 is commit 3a2cf945d9fe (tag ``v1.2``, which a fresh clone does
not hold). It builds with ``git checkout 3a2cf94`` and ``make THREADS=8
signoff``. It holds layout run
pd22 at every level. Against release 1.1 it changes the core reset at the
top (the partitions' third reset stage, and core writes kept whole across
a core reset), adds spare cells at every level and the metal-only ECO
drill, and adds two project checks (the input hold pad and the comparison
with a released hand-off). The partitions' RTL is that of release 1.1. The
commits after it change documents only.

The release was built in run so12 from a fresh clone of the commit with an
empty build folder, at 8 threads, with the three commands below, on
2026-12-24.

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release     07:23 to 08:44 UTC
   make THREADS=8 handoff                             07:31 to 07:38 UTC
   make THREADS=8 eco-drill                           07:38 to 08:17 UTC

Hand-off and ECO drill were started in the same build once every level's
GDS was written and the sign-off command was running, and they write only
their own folders (``build/handoff``, ``build/eco``). Each returned 0.

The final DEF of every level has the SHA-256 of layout run pd22, on which
run so11 (``--record``) wrote ``runs/signoff.csv``: 36606dee68bd221d
(lane), b70bd7b17e0074d6 (verify) and 090e6744f93ee76a (top), by their
first 16 digits. The lane's and verify's are also those of spare-cell run
pd19, which was built at 4 threads.

1. Sign-off verdicts
====================

The sign-off command ran with the release bars at every level, partitions
first. Its verdict lines are listed below.

.. code-block:: text

   SIGNOFF PASS asf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_verify: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check found the locked limits equal to the project's copies. The
record check compared every figure with ``runs/signoff.csv`` from run so11
and passed at every level. The top's bench ran the design's twelve runs
and the six extra runs (merge_wrap, the four reset sweeps and the
back-to-back SEED_DATA sweep).

2. Own checks
=============

``make signoff`` ran the project's own checks on the same build after the
sign-off command. Their closing lines are listed below.

.. code-block:: text

   flat_timing: PASS setup WNS 51.3 ps, hold WNS 9.3 ps in func and shift at SS and FF
   input_hold: PASS flat hold 25.2 ps, top alone over by up to 7.3 ps, within the pad of 20 ps, func and shift at FF
   clock_insertion: PASS insertion 408.7 ps, skew 35.0 ps at SS and FF
   cell_mix slvt: PASS 1.92% SLVT of 133503 cells (limit 25%)
   cell_mix utilization: PASS 51.97% without spare cells (limit 51 to 53%)
   cell_mix utilization: PASS 51.90% without spare cells (limit 51 to 53%)
   cell_mix channels: PASS widest 11.928 um of 6 channels (limit 12 um)
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   scan_shift: PASS 14 chains, 46766 of 46766 scan flops shifted
   xprop: PASS 5 control outputs known for 400 cycles after reset

The two utilization lines are the lane's and verify's, without spare cells
(52.23% and 52.21% with them). Every bit of the four candidate buses was
timed on its own, with 425.8 to 445.3 ps of flat setup slack at SS and
56.8 to 63.3 ps of hold slack at FF, and the bus ends lie within 26.0 ps.

3. Hand-off views
=================

``make handoff`` built 35 files, the spare-cell list of each level among
them, and read every view back in its consumer without error. The slice's
Liberty agrees with the slice's own timing at SS within 1.0 ps at the
``bc_`` and ``rec_`` ports. The manifest names commit 3a2cf945d9fe with a
clean tree. Its LEF lines are listed below.

.. code-block:: text

   003ed0eda49dcb2d5dd8bf96143ce455fcc08772f3da7c6ab0c7dae17ea14eda  asf_lane/asf_lane.lef
   588439b5566786055047037956e10745d9b86a4b9e603c226cfb793de2433f76  asf_verify/asf_verify.lef
   6334d733ff5254d2fdba322b6f9448d5c8ddf897aceb50ac7ba06f62ac0d2d34  asf_top/asf_top.lef

``make compare-release BASE=`` release 1.1's hand-off (run so10) then gave
the figures below, and failed, as the slice's pins and model moved.

.. code-block:: text

   asf_lane    LEF sha256    003ed0eda49dcb2d     003ed0eda49dcb2d     same
   asf_verify  LEF sha256    588439b556678605     588439b556678605     same
   asf_top     die           447.120 x 223.560    447.120 x 223.560    same
   asf_top     pins          255                  255                  DIFFER (219)
   asf_top     LEF sha256    e8902fbf0aa0e717     6334d733ff5254d2     DIFFERS
   slow     bc_data       64   128    256    80.64  OVER   bc_data[2] rise_constraint, hold_rising from clk
   slow     bc_ready       1     2      8    63.12  OVER   bc_ready cell_rise, rising_edge from clk
   compare_release: FAIL 20 difference(s): asf_top 219 pin(s), asf_top LEF text, ...

The partitions' outlines, pins and LEFs are those of release 1.1, and so
are the slice's outline and core. The pin placer places the slice's pins
from the top's netlist, which the reset fix changed, so 219 of 255 pins
moved along their edges, by 1.152 um at the median and 11.904 um at most,
with the same names, layers and edges. The slice model's largest
differences are listed below, per corner and port group.

========  =========  =========  ==========  ==========  =========  ==========
Corner    bc_valid   bc_data    bc_ready    rec_valid   rec_data   rec_ready
========  =========  =========  ==========  ==========  =========  ==========
SS        25.2       80.6       63.1        434.7       1,499.0    46.9
TT        16.4       52.0       39.1        263.0       905.1      31.7
FF        10.0       37.1       27.4        173.6       596.5      25.0
========  =========  =========  ==========  ==========  =========  ==========

Differences are in ps at any table point. Those of ``rec_valid`` and
``rec_data`` are output transitions at the largest loads, which the two
models tabulate at different load points, so the comparison reads the new
table beyond its last point there and the figure is not a change of the
slice. The constraint and clock-to-output arcs moved with the mean clock
insertion at the port registers, 24.1 ps lower at the ``bc_`` registers and
26.8 ps lower at the ``rec_`` registers (403.7 and 392.1 ps at SS).

4. Reset cases on release 1.1 and on release 1.2
================================================

The cases of run records bench03 and mutants03 were written from the
specification and the interface and run on release 1.1's RTL before any
fix, then on the fixed RTL. The results are listed below.

==================  ==========================================  ===============
Case                Release 1.1 RTL                             Release 1.2 RTL
==================  ==========================================  ===============
reset_write_seed    FAIL, 4 of 120: SEED_DATA OKAY without its  PASS
                    entry
reset_write_core    FAIL, 4 of 160: COMMAND.SNAPSHOT OKAY with  PASS
                    the counters cleared
reset_write_fabric  PASS                                        PASS
reset_cycle         FAIL, the partitions' reset nets one core   PASS
                    cycle early at every entry and release
reset_write_pair    not run on 1.1 (written for mutant 25)      PASS
13 earlier cases    PASS                                        PASS
==================  ==========================================  ===============

The fabric reset case passes on both, because release 1.1 had no fault
there. The release 1.2 column is of ``make bench`` on commit 44907e7, whose
RTL is the release's, and the sign-off's bench in so12 ran the same cases.

5. Metal-only ECO drill
=======================

``make eco-drill`` ran on the release build (run record eco01 gives the
stage and the self-test). The lane's change registers the beat offer and
counts a stalled cycle only while a beat waits. The top's sets
IRQ_STATUS.FLUSH_DONE one core cycle after the merge stage's done pulse.
The spare cells used and the wire added are listed below.

==========  ================  =====  ===================  ==============  =========
Level       Gate              Kind   Spare cell           Place (um)      Added um
==========  ================  =====  ===================  ==============  =========
asf_lane    offer_delay       buf    spare_g011_buf_0     63.69, 77.09
asf_lane    offer_hold        buf    spare_g011_buf_1     63.75, 76.82
asf_lane    beat_waiting      dff    spare_g012_dff_1     91.42, 75.20
asf_lane    stall_n           inv    spare_g012_inv_1     93.64, 75.47
asf_lane    stall_counted     nor2   spare_g012_nor2_0    93.37, 75.47
asf_lane    10 nets                                                       46.39
asf_top     flush_done        inv    spare_g007_inv       262.39, 12.82
asf_top     flush_done_late   dff    spare_g006_dff       223.18, 6.88
asf_top     6 nets                                                        22.39
==========  ================  =====  ===================  ==============  =========

The nets changed are, in the lane, ``net6662`` (the buffered
``beat_valid``), ``_15624_`` (the stall register's old next state),
``clknet_leaf_74_clk``, four new nets and the two groups' low tie nets,
and at the top ``net11072`` (the done pulse), ``clknet_leaf_128_clk``, two
new nets and two tie nets. The checks gave the results below.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Instances against the base (DEFs)   PLACEMENT PASS at both levels: none added,
                                    removed, moved, resized or flipped
Base layers (KLayout XOR)           BASE LAYERS PASS: 19 layers, 0 differ, at both
                                    levels
Equivalence with the patched RTL    EQUIVALENCE PASS at both levels
Timing before and after             TIMING PASS at both levels
Sign-off of the drilled layouts     timing, DRC, LVS and frozen passed at both
                                    levels (11 checks each, verdict partial by
                                    the choice of checks)
==================================  ==============================================

The worst slack in mode func before and after the drill is listed below,
from the drill's own sessions with extracted parasitics, in ps.

==========  ======  ==========  ==========  ==========  ==========  ================
Level       Corner  Setup base  Setup ECO   Hold base   Hold ECO    Through change
==========  ======  ==========  ==========  ==========  ==========  ================
asf_lane    SS      68.9        68.8        31.8        31.8        168.4 / 78.3
asf_lane    FF      167.0       167.1       3.9         4.0         320.8 / 21.4
asf_top     SS      97.7        97.7        23.3        23.3        530.1 / 120.1
asf_top     FF      250.6       250.7       9.3         9.3         704.4 / 49.1
==========  ======  ==========  ==========  ==========  ==========  ================

The last column gives the worst setup and hold slack of any path through
the change. The drilled layouts are not released; the released layout is
the base.

6. Targets of release 1.2
=========================

The margins that release 1.2 keeps from release 1.1, and its other
targets, are listed below against release 1.1 (so10, pd17n) and this
release (so12, pd22).

=====================================  =====================  =====================  =====================  ========
Item                                   Target                 1.1 (so10, pd17n)      1.2 (so12, pd22)       Result
=====================================  =====================  =====================  =====================  ========
Outline of every level                 as in 1.1              --                     the same               met
Partition pins and LEFs                as in 1.1              --                     the same checksums     met
Slice pins and LEF                     as in 1.1, or listed   --                     219 of 255 pins moved  listed
Slice model at the ports               within a few ps        --                     up to 80.6 ps (SS      listed
                                                                                     constraint arcs)
Flat setup WNS, SS, func               at least 45 ps         55.6 ps                51.3 ps                met
Flat hold WNS, FF                      at least 5.6 ps        10.5 ps                9.3 ps                 met
Skew across both levels, SS and FF     at most 50 ps          27.9 and 32.4 ps       35.0 and 24.4 ps       met
Insertion, slice pin to any sink       within 595 ps          432.8 ps               408.7 ps               met
Insertion inside a partition           within 350 ps          255.2 ps               260.5 ps               met
Top, overflow at GR                    none                   none                   none                   met
Top, over the adjusted capacity at GR  at most 500 tracks     0                      0                      met
Placed cells without spare cells       at most 131,053        130,991                131,617                missed
Slice power, TT, workload              at most 152.527 mW     152.527 mW             152.401 mW             met
Spare cells, share of each level       about 1 to 2%          --                     1.38%, 1.15%, 2.11%    met
Spare reach                            about 25 um            --                     20.2, 20.7, 24.7 um    met
Input hold pad                         derived or checked     fixed 20 ps            checked: 25.2 ps flat  met
                                                                                     hold, top alone over
                                                                                     by 7.3 ps
=====================================  =====================  =====================  =====================  ========

The 131,053 of the placed-cell target is release 1.1's count and the 62
cells that the reset fix adds at the top (run pd18c). Three placements of
the spare groups missed it (run record pd21): the top's count moves by 250
to 620 cells whenever the partitions' views change, more than the gap. The
spare cells' leakage at TT is about 0.24 uW for the slice (run record
pd19), inside the power figure. The spare reach is the farthest point of
each level's standard-cell area from a group.

7. Other rows at the boundary cycles
====================================

The other rows of the interface's table of writes during operation and of
its reset behaviour were read against the RTL of release 1.2 for the same
kind of fault at the boundary cycles. The findings are listed below.

* Release 1.1 took a pending write again in every core cycle of a core
  reset, because the reset held the acknowledge low. The configuration
  copies and seed enables were in reset then, but the counter snapshot was
  copied again, which gave the SNAPSHOT fault of finding V5. Release 1.2
  takes no write during a core reset.
* CTRL, THRESHOLD, MERGE_AGE and the adapter words: the core copy takes a
  write in one cycle and the hclk copy on the acknowledge, so after OKAY
  the resend carries the new value and after ERROR the old one. No fault.
* COMMAND.FLUSH and an IRQ_STATUS clear act in the cycle the core takes
  them. A core reset behind them clears the merge table and the flags, as
  the interface now states. No fault.
* A fabric reset during a core write clears the acknowledge through the
  synchronized ``hresetn``, and the outcome stays free, as the interface
  gives. The fabric case passes on both releases.
* The resend after a core reset now waits for the aborted request's
  acknowledge to fall, which it does within the reset's 40 ns minimum.
* In release 1.1 a beat popped from the top's lane FIFO in the core cycle
  before the top entered reset reached a lane already in reset. Beats in
  flight are lost at a core reset either way, so no outcome changed.

8. What was not run
===================

* The sign-off's DRC ran the kit's deck on sampled windows, and the drilled
  layouts' changed nets were not checked to lie in sampled windows. The
  router's own check covered both drilled databases and found nothing.
* The kit has no LVS deck. The sign-off's LVS traced the GDS's metal and
  vias to the cells' pins.
* Power and static drop rest on estimated memory power and activity from a
  bench run without cell delays, and memory arcs on typical-only views.
* The patched RTL of the drill was not simulated, and the drill's
  sign-off ran its timing, DRC, LVS and frozen checks only.
* The reset sweeps were not run on netlists, and not in the four-state
  simulator except reset_write_pair.
* ``.ci/run`` was started on commit 3a2cf94 and stopped by hand after its
  first level, to give the release run the machine; it was not run to the
  end on this release.
* ``make model`` was not run. Its models read no file that changed.
* No second clean rebuild was made.

9. Listed misses and weaknesses
===============================

Nothing is open at the sign-off. The items below are known at the release.

=======================================  =========================================  ==============================================
Item                                     Figure (so12 unless named)                 Cause
=======================================  =========================================  ==============================================
Slice pins moved against 1.1             219 of 255, up to 11.9 um along the edge   the pin placer follows the top's netlist,
                                                                                    which the reset fix changed; pinning them to
                                                                                    1.1's places needs a top rebuild
Slice model moved against 1.1            up to 80.6 ps at SS (constraint arcs)      the slice's clock insertion at its port
                                                                                    registers fell by 24 to 27 ps
Placed cells over the 1.2 aim            131,617 against 131,053                    the top's count follows the partitions'
                                                                                    views; three attempts in pd21
Top spare share                          2.11%                                      48 groups for the reach in narrow channels
Top mutants surviving the design bench   90% and 90%: 11, 12, 25, 90 and 106        11 and 90 by argument (mutants01), 12 proved
                                                                                    (make formal); 25 and 106 are caught only by
                                                                                    the extra runs reset_write_pair and
                                                                                    merge_wrap (mutants03, mutants01)
Verify mutant 102                        29 of 30 and 19 of 20                      equivalent at the slice's outputs under the
                                                                                    interface's THRESHOLD rule, by argument only
Reset sweeps outside the release count   extra bench runs                           the design's bench holds its twelve runs
Engines read THRESHOLD and the adapter   a candidate in flight takes either value   as in 1.1
live
Split records below the rated spacing    up to 42 open boundaries against 40        as in 1.0 (bench02)
Flat check's parasitics by driver        a missing top segment still counts         run record checks01
=======================================  =========================================  ==============================================

10. After the release
=====================

The commits after the release change documents only. On the release
commit ``make formal`` gave every task its expected exit status and ``make
check-selftest`` passed 33 cases (31 bad inputs failed, 2 unchanged inputs
passed), both in the main line's working copy, whose build files the
release does not change.
