.. ==========================================================================
.. release_1.1.rst : Release 1.1 of the slice
.. ==========================================================================

===========
Release 1.1
===========

Release 1.1 is commit 05da9426176bb7ac742cf37641ca206b4a13c663 (tag
``v1.1``, which a fresh clone does not hold). It builds with ``git checkout
05da942`` and ``make THREADS=8 signoff``. It holds layout run pd17n at every level. Its RTL, bench, cases,
synthesis and outline are those of release 1.0 (commit 96efdd8, tag
``v1.0``). The layout flow places the merge table in a widened east
region, lets hold repair use the kit's delay cells, builds the clock tree
with sink clusters of 40, repairs setup to 40 and 35 ps and pads the top's
input ports for hold (run record pd17). The commits after it change
documents only.

The release was built in run so10 from a fresh clone of the commit with an
empty build folder, at 8 threads, with the two commands below. The first
ran from 01:48 to 02:27 UTC and the second from 02:39 to 02:44 UTC on
2026-12-24. Both returned 0.

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release
   make THREADS=8 handoff

The final DEF of every level has the SHA-256 of layout run pd17n, on which
run so9 (``--record``) wrote ``runs/signoff.csv``: fa59c89f0e0f4c96 (lane),
2e4c075c4dd80e6b (verify) and 49b7f139b54673c8 (top), by their first 16
digits.

1. Sign-off verdicts
====================

The sign-off command ran with the release bars at every level, partitions
first. Its verdict lines are listed below.

.. code-block:: text

   SIGNOFF PASS asf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_verify: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check found the bench, its models and every case equal to their
locked copies at each level. The record check compared every figure with
``runs/signoff.csv`` from run so9 and passed at every level.

2. Own checks
=============

``make signoff`` ran the project's own checks on the same build after the
sign-off command. Their closing lines are listed below.

.. code-block:: text

   flat_timing: PASS setup WNS 55.6 ps, hold WNS 10.5 ps in func and shift at SS and FF
   clock_insertion: PASS insertion 432.8 ps, skew 32.4 ps at SS and FF
   cell_mix slvt: PASS 1.14% SLVT of 130991 cells (limit 25%)
   cell_mix utilization: PASS 51.97% (limit 51 to 53%)
   cell_mix utilization: PASS 51.90% (limit 51 to 53%)
   cell_mix channels: PASS widest 11.928 um of 6 channels (limit 12 um)
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   scan_shift: PASS 14 chains, 46760 of 46760 scan flops shifted
   xprop: PASS 5 control outputs known for 400 cycles after reset

The two utilization lines are the lane's and verify's. Every bit of the
four candidate buses was timed on its own, with 406.0 to 448.4 ps of flat
setup slack at SS and 51.1 to 64.4 ps of hold slack at FF, and the bus
ends lie within 13.2 ps. The flat check found 209 drivers without
parasitics, each an output with no load (run record checks01).

The same build then gave the results below, outside ``make signoff``.

=============================  ==============================================
Target                         Result
=============================  ==============================================
``make port-insertion``        PASS; ``bc_`` (138) 427.8 and 250.2 ps,
                               ``rec_`` (65) 418.9 and 244.9 ps, AHB (462)
                               153.8 and 85.2 ps mean at SS and FF, the same
                               registers at both corners
``make clock-branches``        PASS; 5 partitions and 1,534 top cells on the
                               clk tree
``make cell-kinds``            PASS; 130,991 placed cells, 5,224 hold buffers
                               traced
``make pictures``              the three pictures in ``doc/images``, committed
                               after the release
=============================  ==============================================

3. Hand-off views
=================

``make handoff`` built 32 files and read every view back in its consumer
without error. The slice's Liberty agrees with the slice's own timing at SS
within 0.8 ps at the ``bc_`` and ``rec_`` ports. The manifest is listed
below.

.. code-block:: text

   commit 05da9426176bb7ac742cf37641ca206b4a13c663
   tree clean

   1fec17f931f64f2bd684bc68f786a1eb65361a10989234abcac3b7f5367a361d  asf_lane/asf_lane.gds
   003ed0eda49dcb2d5dd8bf96143ce455fcc08772f3da7c6ab0c7dae17ea14eda  asf_lane/asf_lane.lef
   f7d2585e68860fe0740d59f14b9e101f9ae6cc92de6b21a32817d4afa0b1842e  asf_lane/asf_lane.spef
   cc673cae5a5d2bf4c99b404aa19e367b2a60236ae39eae875676e31582da2f86  asf_lane/asf_lane.v
   3acc593fbc45b2cabdb1f088545eb2ddd174e4b1ddbb7ff9cab076dd4aea1d49  asf_lane/asf_lane_fast.lib
   98566a2f31c8cc6cac58f83fc9b408d686044baee4ee58b9f3738b3b925cb975  asf_lane/asf_lane_func.sdc
   5d8f5ddeec73a421a39af46964c4cbf650b9eebcf7c12d2a1cfb113ff682726c  asf_lane/asf_lane_lvs.v
   4105a31a334eaddf345b5d923c83477dd3555bd4f517642d9e735d6e1ed3f858  asf_lane/asf_lane_shift.sdc
   b640cd98e1b93b003b9e17098b76b7706356cd1134d36f8fc66ff9e46ab9e74d  asf_lane/asf_lane_slow.lib
   6557169779198af578ca80a392c46155a4bbc2a7696e478913aa5da01f7869ef  asf_lane/asf_lane_typical.lib
   ba86a9e0ac781f65e3ad6dabf3095649c8831b5fcbafc4b749abfd70ce77da30  asf_verify/asf_verify.gds
   588439b5566786055047037956e10745d9b86a4b9e603c226cfb793de2433f76  asf_verify/asf_verify.lef
   e7eda02cd4d868a7d80240c4d0917799ffa49c0fccee48d9ab32557ae99dcb37  asf_verify/asf_verify.spef
   4e92bd1bee7d1a81cbbb2cb605e5956b03bf80dfd5112feef5a55c9ce5ec0460  asf_verify/asf_verify.v
   1762b8a61413ae49aad9250321c0fb20f21d09b49dd8b643a7cd376fa379c830  asf_verify/asf_verify_fast.lib
   4f6ad2201270839e7cfdf2131d55b8590e377af22ec53f7e2fe874d59f9de4e3  asf_verify/asf_verify_func.sdc
   c67b8219a0dd4df766963a0e2f97ce5c707a460c9df3a399e9a57fb1c9620f2f  asf_verify/asf_verify_lvs.v
   31233cfa4e8a5b6d1a18a12f2e4d77b2e269ef948046afeeb5175c12f8a9aa78  asf_verify/asf_verify_shift.sdc
   a4731e016c5489bc205aa6bd21ee36d1d32e5b75207e973c56626ee15e2387c7  asf_verify/asf_verify_slow.lib
   eba6796aac23d5d858ac5b379c2fe06e6911912adf8bee94e84dae87a75b2a7e  asf_verify/asf_verify_typical.lib
   991d7dec0cadcab80c792986ba91e533c3254d03979e885a0c68acb2ba235392  asf_top/asf_top.gds
   e8902fbf0aa0e71797ad75b494d78ab5e9c093aa327bc0feb49e52f8a09c5e18  asf_top/asf_top.lef
   60c374571b0ae5e5858efc762da966c5ab048532109995691d88e8d7b2c88eba  asf_top/asf_top.spef
   31571a26e367248fe6fe4ed4e1696bd73bd09eb43fb2c56b2cf3d35b894b49ee  asf_top/asf_top.v
   9b9c7584c5c4754c33157f7d3bf2c17cfa886862ae836461df75f0ac63906cbd  asf_top/asf_top_fast.lib
   c319e232b6e85c91a288fbdcd80adeaced80ddbf26f368dde16aca0dd7105c7b  asf_top/asf_top_func.sdc
   4f096e7601bf9112a32ef69178b5f1f7082a8749e2561001e2dc871bfd5668a9  asf_top/asf_top_lvs.v
   ebe14e8a3588494e05d6490f8b69af0f0243dcb057a95465c2c5fc094df1ed76  asf_top/asf_top_shift.sdc
   2e29da9fca6606f76dcdc6b8f6ebad7ab6db0ca9e64477f16c70b9010aabe37a  asf_top/asf_top_slow.lib
   90bb812f69853a6cb11d9ea71b337eca11f43c21462b8776b2c9ec38a8686800  asf_top/asf_top_typical.lib
   e5278f8aa323fe2501134ce866e187837a4d6f68fdf3fdc8f29bea6f312df42a  README
   1f777d430045ca69ac0b06bb6d6bda060fc6e2336750e11652dd643b0365eb44  compare.rpt

A GDS file holds the time at which it was written, so the GDS checksums
change from build to build while the layout does not. The lane's and
verify's LEFs have the checksums of release 1.0, because their outlines and
pins did not change.

4. Targets of release 1.1
=========================

The targets that release 1.1 set itself are listed below against release
1.0 (so8) and this release (so10). Run record pd17 gives the trials and
causes.

=====================================  ===================  ======================  =======================  ========
Item                                   Target               1.0 (so8, pd16)         1.1 (so10, pd17n)        Result
=====================================  ===================  ======================  =======================  ========
Top, over the adjusted capacity at GR  at most 500 tracks   5,787 (4,322 in the     0                        met
                                                            run table)
Top, overflow at GR                    none                 1 gcell edge            none                     met
Top wire length                        at most pd16's       299,678 um routed       263,542 um routed        met
Skew across both levels, SS and FF     at most 50 ps        83.9 ps                 27.9 and 32.4 ps         met
Insertion, slice pin to any sink       at most 595 ps       399.9 ps                432.8 ps                 met
Insertion inside a partition           at most 350 ps       250.9 ps                255.2 ps                 met
Lane pins apart, SS                    a few ps             --                      1.2 ps                   met
Flat setup WNS, SS, func               at least 45 ps       14.3 ps                 55.6 ps                  met
Flat hold WNS, FF                      at least 5.6 ps      5.6 ps                  10.5 ps                  met
Placed cells, slice                    at most 125,900      132,541                 130,991                  missed
Slice power, TT, workload              no rise              152.859 mW              152.527 mW               met
=====================================  ===================  ======================  =======================  ========

Power splits as below, from the sign-off's power check on the workload
run's activity at TT (four lanes, verify and the top's own cells).

======================  =========  =========
Slice power (mW)        1.0        1.1
======================  =========  =========
Clock network           12.732     12.661
Registers               12.406     12.349
Combinational logic     4.332      4.129
Memories                123.390    123.389
======================  =========  =========

The findings of the 1.0 review were settled as follows. The README
picture is drawn from the merged GDS below M7, with the partitions and
memories outlined. The AHB port registers counted 57 and 56 because of a
cap on the check's path search, and the check now finds 462 at both
corners. The 209 unannotated drivers are all unloaded outputs, and the
flat check now fails on any other. Every candidate bit is timed on its
own. The lane port registers are counted once each, 1,405 in every lane
(run record checks01). The interface gives the outcome of a THRESHOLD
write against candidates in flight, and of every other write that can meet
work in flight (Interface, section 8.2). Verify's mutant 102 stays a
survivor under that outcome, by an argument only.

5. What was not run
===================

* The sign-off's DRC ran the kit's deck on sampled windows, as in 1.0. The
  other windows were not run.
* The kit has no LVS deck. The sign-off's LVS traced the GDS's metal and
  vias to the cells' pins, and the hand-off LVS netlists were read back
  but not compared with a layout.
* Power and static drop rest on estimated memory power, and activity comes
  from a bench run without cell delays, so both are estimates. The lanes
  all take the activity of ``u_lane0``.
* Memory arcs rest on the kit's typical-only memory views.
* ``make model`` was not run on this commit. It reads no file that
  changed since it last passed (release 1.0).

6. Listed misses and weaknesses
===============================

Nothing is open at the sign-off. The items below are known at the release.

=======================================  =========================================  ==============================================
Item                                     Figure (so10 unless named)                 Cause
=======================================  =========================================  ==============================================
Placed cells over the 1.1 target         130,991 against 125,900                    hold cells on partition and slice inputs
                                                                                    (2,665) stay with the 0 ps budgets; those on
                                                                                    memory inputs (1,917) go only with a memory
                                                                                    clock lead, which broke the skew target;
                                                                                    three attempts in pd17, section 4
Top input hold pad                       20 ps at global route, 364 cells           flat timing measures the slice's inputs from
                                                                                    the whole slice's mean register; fixed figure
Top mutants surviving                    28 of 30 and 18 of 20: 11, 12, 90 and 106  as in 1.0 (mutants01); 106 is caught only by
                                                                                    the extra merge_wrap run
Verify mutant 102                        29 of 30 and 19 of 20                      equivalent at the slice's outputs under the
                                                                                    interface's THRESHOLD rule, by argument only
Engines read THRESHOLD and the adapter   a candidate in flight takes either value   the engines compare against the live
live                                                                                configuration in every column
Partition reset release                  one core cycle before the top              the partitions take the second pipeline stage
                                                                                    without a stage of their own, against the
                                                                                    specification's reset section
Split records below the rated spacing    up to 42 open boundaries against 40        as in 1.0 (bench02)
                                         entries at about 2,050 bases
Partition views, slice model, M9         as in 1.0                                  as in 1.0 (hand-off record)
obstruction
Flat check's parasitics by driver        a missing top segment of a boundary net    run record checks01
                                         still counts as annotated
=======================================  =========================================  ==============================================

7. After the release
====================

The commits after the release change documents only. The checks below were
run on the release or on the documents' commit, each from a fresh clone.

================================================  ==============================================
Run                                               Result
================================================  ==============================================
``make THREADS=8 gds``, second clone of 05da942   final DEF, netlist and SPEF with the SHA-256 of
                                                  the release build at every level, and each GDS
                                                  identical in KLayout's comparison (190, 205
                                                  and 279 cells), in 5 min 13 s
``make formal`` on the release build              all six tasks gave their expected exit status
``make check-selftest`` on 05da942                19 passed, 0 failed
``.ci/run`` on 797b2cc with an empty HOME          CI PASS in 10 min 39 s
================================================  ==============================================

