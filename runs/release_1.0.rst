.. ==========================================================================
.. release_1.0.rst : Release 1.0 of the slice
.. ==========================================================================

===========
Release 1.0
===========

Release 1.0 is commit 96efdd8e629049095a1fc96bdd7eefdfdd29a60a (tag
``v1.0``, which a fresh clone does not hold). It builds with ``git checkout
96efdd8`` and ``make THREADS=8 signoff``. It holds layout run pd16 at every level. Its RTL differs from the
freeze at 6531446 by the changes for findings V1 and V2 of the design
review (enqueue priority in the verify queue, a 40-entry merge table and
MERGE_AGE 4,608 after reset). The commits after it change documents and
tests only.

The release was built in run so8 from a fresh clone of the commit with an
empty build folder, at 8 threads, with the two commands below. The first
ran from 19:22 to 20:09 UTC and the second to 20:15 UTC on 2026-12-23. Both
returned 0.

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release
   make THREADS=8 handoff

1. Sign-off verdicts
====================

The sign-off command ran with the release bars at every level, partitions
first. Its verdict lines are listed below.

.. code-block:: text

   SIGNOFF PASS asf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_verify: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every figure with ``runs/signoff.csv`` from run
so7 and passed at every level. The main figures, which equal those of so7,
are given in the README's table of targets and in the sign-off record.

2. Own checks
=============

``make signoff`` ran the project's own checks on the same build after the
sign-off command. Their closing lines are listed below.

.. code-block:: text

   flat_timing: PASS setup WNS 14.3 ps, hold WNS 5.6 ps in func and shift at SS and FF
   clock_insertion: PASS insertion 399.9 ps, skew 83.9 ps at SS and FF
   cell_mix slvt: PASS 2.94% SLVT of 132541 cells (limit 25%)
   cell_mix utilization: PASS 51.97% (limit 51 to 53%)
   cell_mix utilization: PASS 51.90% (limit 51 to 53%)
   cell_mix channels: PASS widest 11.928 um of 6 channels (limit 12 um)
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   scan_shift: PASS 14 chains, 46760 of 46760 scan flops shifted
   xprop: PASS 5 control outputs known for 400 cycles after reset

The two utilization lines are the lane's and verify's. The candidate buses
have 391.1 to 420.6 ps of flat setup slack at SS and 70.2 to 73.2 ps of
hold slack at FF, and their ends lie within 29.6 ps.

The same build then gave the results below, outside ``make signoff``.

=============================  ==============================================
Target                         Result
=============================  ==============================================
``make port-insertion``        PASS; ``bc_`` 349.4 and 204.0 ps, ``rec_``
                               366.6 and 216.9 ps, ``hclk`` 157.9 and 87.0 ps
                               mean at SS and FF
``make pictures``              the three pictures in ``doc/images``, byte for
                               byte those made from the build of so7
``make model``                 at 3 threads, "No error found" in all five
                               runs: verify_order 211,921 states in 167 s,
                               lane_pipeline 29,042,228 in 257 s, lane_drain
                               1,166,508 in 31 s, lane_wells 10,141,916 in
                               101 s, lane_wells_drain 442,076 in 13 s
``make model-bugs``            each of the six faulty variants fails on its
                               assertion, as section 6 of Model checking
                               lists
=============================  ==============================================

3. Hand-off views
=================

``make handoff`` built 32 files and read every view back in its consumer
without error: the Liberty, SDC, netlist and SPEF in the timer at SS, TT
and FF in func mode and at SS in shift mode, the abstracts and the LVS
netlists in the layout database, and the GDS in KLayout, the slice's with
four asf_lane and one asf_verify. The slice's Liberty agrees with the
slice's own timing at SS within 0.5 ps at the ``bc_`` and ``rec_`` ports
(hand-off record, final layouts). The manifest is listed below.

.. code-block:: text

   commit 96efdd8e629049095a1fc96bdd7eefdfdd29a60a
   tree clean

   1c5683838164ca46d715fe48943d2026dfb1dba1dede364e044892e3c159c12c  asf_lane/asf_lane.gds
   003ed0eda49dcb2d5dd8bf96143ce455fcc08772f3da7c6ab0c7dae17ea14eda  asf_lane/asf_lane.lef
   fb19dee8dae9fb2a69d4b7cfc5523f72143048a2d1de33239bd0c2d534e8e047  asf_lane/asf_lane.spef
   7c11a2e0cb3d0052a3f2fbb818052b7c7e97ad16f1525ac0b5d431c7ca3d60d5  asf_lane/asf_lane.v
   5b26c5773371f5ee217d09c5935fe725e684b4fce74328273dd1d4eb18ab2fcf  asf_lane/asf_lane_fast.lib
   f2a65050d8b257a061ba4051d30f4d81cabe6c28c651e15f07bc9ee4ed1293c3  asf_lane/asf_lane_func.sdc
   19873dae591c752a16fc4886ec51a04a64077da33f13fceb1a6c0a67fc6df579  asf_lane/asf_lane_lvs.v
   453cd745fbf573bfcb0e196ee1bbd9f6323b5a845eff4c020f1328b6dc077c70  asf_lane/asf_lane_shift.sdc
   de923ea751146121c9ec843dd881ae119d46ccfa9af822758308e876abdf932a  asf_lane/asf_lane_slow.lib
   aca4cd1b9b1ac56e71c9f0656d66948dc83a01c7cf332f86cbbbf89455fc8acf  asf_lane/asf_lane_typical.lib
   9736cbc5376fa80e55c0b473ed8620435890a8dd6fdb66f9c9e6a6163a9e3ac6  asf_verify/asf_verify.gds
   588439b5566786055047037956e10745d9b86a4b9e603c226cfb793de2433f76  asf_verify/asf_verify.lef
   c399ef2f368a196d276cef0b850d2d799ba369dd1e3b54cfabe2af0d647f6ae2  asf_verify/asf_verify.spef
   7724dbdffc02a9418c0a793bd2d9ae201b496a91db61f1fb1dd20207da50db24  asf_verify/asf_verify.v
   e818a02d1e433883d03ca480fb2089bb4474a1f8850a7e2465a1adda86445e60  asf_verify/asf_verify_fast.lib
   b31ba4ea6c869fceae29cb2f851fd0a7cad5c1a31a03d9ec7d83530984498cf2  asf_verify/asf_verify_func.sdc
   0c32bccd838916a39046e2dc98f02f44b8876e93ba6c92e40764348b50f95154  asf_verify/asf_verify_lvs.v
   d4ebe60b55cb90372f0fecccd6b1e29f839a1ef502e0cc68be6381447791b5d2  asf_verify/asf_verify_shift.sdc
   1c16f3a4dc65e300ef97fbf90931bdeb613589ab4ae4c77f3fe39177a0dceb45  asf_verify/asf_verify_slow.lib
   aff75b9fadd7ed143c9a5efbac96e320032c5788ad5ad15f511a8707da4592b0  asf_verify/asf_verify_typical.lib
   417c0ee865f3f009410b6fd8899003c72b7b40c88cea63f7aefc0cc0d6af564a  asf_top/asf_top.gds
   8b7feb695ad122b7401179769989bd5335173e0ff0d1db16a2c0ad369b661239  asf_top/asf_top.lef
   1b4b142a4a9395ad9754e47253a2550c6b75a0bbdf4466ce8ede4570fd911c91  asf_top/asf_top.spef
   9296693b30110970320d36c10e7b7f2f35c43a8d139b342815cf30247bcb25fd  asf_top/asf_top.v
   049a8b4c367960fdcdc4b9bfc7b5162821ce352ed9662f2f41546f172f82449a  asf_top/asf_top_fast.lib
   ae7e0904539a41513f2c76556fbfea2a62a7a2f1fe586241aaa1a8d139b64931  asf_top/asf_top_func.sdc
   05a8d01cf70b077e99821c76159e610c11dd48ee9dcbaf2e42b6c454ceb1af79  asf_top/asf_top_lvs.v
   6aa8a2c3ec974c40bba994cdef9f827544cc0e089a8a2539d4dfbc8cd5cd5e68  asf_top/asf_top_shift.sdc
   a49500f25b6cb62142bec3876b863568f6b76a507da8d11ca4b6b8d17959f14c  asf_top/asf_top_slow.lib
   7ebeb3d0657f5b9b0f87bb785af705643ee77fe7b839f2f06568f5fe1ede7173  asf_top/asf_top_typical.lib
   e5278f8aa323fe2501134ce866e187837a4d6f68fdf3fdc8f29bea6f312df42a  README
   0bc66289c82b24d29d71846e836789931b20d5815844e8cb395da97a820ce39f  compare.rpt

A GDS file holds the time at which it was written in its library header,
so the GDS checksums change from build to build while the layout does not.
The lane's LEF, SPEF, netlist and fast Liberty have the checksums of the
hand-off of pd14, because the lane did not change.

4. Second clean rebuild
=======================

After the release, a second fresh clone of 96efdd8 with an empty build
folder was built with ``make THREADS=8 gds``. Its final DEF, routed netlist
and SPEF have the SHA-256 of the release build at every level, listed below
by their first 16 digits, and KLayout's layout comparison found each GDS
identical to the release build's (210, 178 and 267 cells).

==========  ================  ================  ================
Level       final DEF         netlist           SPEF
==========  ================  ================  ================
asf_lane    98229429c4abce50  7c11a2e0cb3d0052  fb19dee8dae9fb2a
asf_verify  91fd3fd3a9fb3b8f  7724dbdffc02a941  c399ef2f368a196d
asf_top     0eae6756953c3fd8  9296693b30110970  1b4b142a4a9395ad
==========  ================  ================  ================

5. What was not run
===================

The items below were not run at the release, or were run only in part.

* The sign-off's DRC ran the kit's deck on sampled windows: 36 of 153 in
  the lane, 36 of 140 in verify and 207 of 1,035 in the slice. After the
  release, ``signoff run --only drc --seed 2`` on the same build drew
  another sample of the same size at each level. It passed at each, with
  markers only in rules that stock blocks break too (12, 11 and 16 rules).
  The other windows were not run.
* The kit has no LVS deck. The sign-off's LVS traced the GDS's metal and
  vias to the cells' pins and extracted no device, and at the top it
  traced the partitions to their pins only. The hand-off LVS netlists were
  read back but were not compared with any layout.
* The hand-off read-back of the GDS checks structure (one top cell, the
  outline, the instances), not DRC.
* Activity for power comes from a bench run without cell delays, so glitch
  power is left out. Power and static drop rest on estimated memory power
  and are estimates.
* Memory arcs rest on the kit's typical-only memory views at every corner
  and are estimates, in the partitions' views and the slice's.
* The second clean rebuild of section 4 was compared by its layout files
  only. The sign-off command and the own checks were not run on it.

6. Listed misses and weaknesses
===============================

Nothing is open at the sign-off. The misses and weaknesses below are
known at the release, with their figures and causes.

=======================================  =========================================  ==============================================
Item                                     Figure (so8 unless named)                  Cause
=======================================  =========================================  ==============================================
Top mutants surviving                    28 of 30 and 18 of 20: 11, 12 (all),       11 and 90 change no output after reset, by
                                         90 and 106 (control)                       argument only; 12 drains during any reset of
                                                                                    four cycles or more, proved on the FIFO; 106
                                                                                    is caught only by the extra merge_wrap run,
                                                                                    which does not count at a release
                                                                                    (mutants01 Surviving mutants of the top)
Lane mutants surviving                   27 of 30 and 19 of 20: 9, 15, 31 (all)     no bench case reaches them; not answered at
                                         and 103 (control)                          the release (sign-off record, section 4)
Verify mutants surviving                 26 of 30 and 19 of 20: 0, 5, 13, 15        no bench case reaches them; not answered at
                                         (all) and 102 (control)                    the release (sign-off record, section 4)
Split records below the rated spacing    up to 42 open boundaries against 40        one adapter's hits span up to four beats, so
                                         entries at about 2,050 bases (reference    closer adapters hold more boundaries open than
                                         model, bench02)                            the table keeps; split records are flagged
Flat setup slack                         14.3 ps at a lane 1 interface              first seen after the RTL change for V1 and
                                         (77.3 ps in pd14)                          V2; the path was not traced further, and the
                                                                                    budgets were not set again
Partition minimum input delays of 0 ps   about 3,200 hold buffers on partition      safe by the flat hold slack (rebudget record,
                                         inputs (pd14)                              section 5), left as the single rebudget left
                                                                                    them
AHB port registers                       57 at SS and 56 at FF                      not found; the other port groups count the
                                         (``make port-insertion``)                  same at both corners
Partition views carry the 5% derates     22 to 32 ps of pessimism on partition      the model writer folds derates into the
                                         inputs at the top (hand-off record)        checks; left as signed off
Slice model                              crossings and ``rst_n`` timed as           the model writer leaves out exceptions with
                                         ordinary paths                             -through or -to
Slice M9 obstruction                     covers the whole outline around the        the abstract writer's obstruction on the top
                                         supply pins                                layers; the chip can't route over the slice
                                                                                    on M8 or M9
Models                                   lane model at two wells without seed       a two-well run with seed writes ran past the
                                         writes; verify model without the           300 s limit; the prefetch buffer was not
                                         prefetch buffer                            modelled (Model checking, section 8)
=======================================  =========================================  ==============================================

7. After the release
====================

The commits after the release change documents, tests and proofs only. The
read_edges case gained stimulus for the partitions' survivors, and ``make
formal`` a proof on one verify engine (run record mutants02). The checks
below were run on commit eab7991 from a fresh clone (runs m1, ``signoff run
--only bench,coverage,mutants`` for each level, and ``make formal``).

==========  ==============  ==============  ==================================
Level       Mutants, all    Control         Other figures
==========  ==============  ==============  ==================================
asf_lane    30 of 30        20 of 20        bench 15 of 15, branches 98.5%
asf_verify  29 of 30        19 of 20        bench 15 of 15, branches 99.0%,
                                            survivors 0 (proved) and 102
asf_top     28 of 30        19 of 20        bench 16 of 16, lines 100%,
                                            branches 99.4%, survivors 11, 12
                                            and 90
==========  ==============  ==============  ==================================

``make formal`` passed in 5 minutes 41 seconds on eab7991: the proof that
no early end is judged below column 16, its cover, and the wider property
that must fail and did. The proof of the top's survivor 12, the lane FIFO
count without its reset, was added to it later (mutants01, section 2). In
a fresh clone of commit b28f2dd ``make formal`` passed all six tasks in
4 minutes 52 seconds, and ``.ci/run`` passed with an empty HOME. The top's 19 of 20 counts the extra merge_wrap run, as
every run without the release bars does. The release sign-off itself was
not repeated on these commits, so its figures stay those of so8.

The port insertion, flat timing and clock insertion checks were later
corrected and run again on the pd16 build (run record checks01). The AHB
port register item of the table above came from a cap on the check's path
search, not from the design, and the check now counts 462 registers at SS
and at FF.

