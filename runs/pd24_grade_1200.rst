.. ==========================================================================
.. pd24_grade_1200.rst : The layout closed at 833 ps for the 1.2 GHz grade
.. ==========================================================================

=========================================================
pd24 One layout for both grades, closed at 833 ps
=========================================================

The 1.2 GHz grade (specification, section 14) asks the slice's layout to
meet 833 ps at every level and across both levels, and still 909 ps with
release 1.3's flat figures, with the outline, pins, abstracts and
port-register insertion of release 1.3. This record gives the worst paths
at 833 ps before any change, the four layout runs pd24a to pd24d, and the
paths after. Every run was built with ``make THREADS=8`` at ``GRADE=1200``
(synthesis and layout read the constraints at 833 ps, with the grade's
partition budgets of run record rebudget02); figures are from the flow's
timer, the project's flat checks (``make checks``, each grade in its own
folder) and ``make worst-paths``. No RTL was changed.

1. Release 1.3 at 833 ps
========================

Release 1.3's routed slice (release run so14, layout run pd23d, built at
909 ps) was timed flat at 833 ps with ``ASF_GRADE=1200 make check-flat-timing
worst-paths`` on that build. Flat setup WNS at SS was -24.7 ps (TNS -476.8
ps, 47 endpoints), hold 8.7 ps; the flat slack of the lane instances was
0.8, -2.0, 15.9 and 15.9 ps. The worst paths, one an endpoint:

========  ==============  ==========  =====  ================================================================
Slack ps  Launch          Capture     Depth  Path
========  ==============  ==========  =====  ================================================================
-24.7     verify          verify      13     engine 1, score stage 4 ``s4_bottom`` to ``result_distance``
-21.2     verify          verify      14     engine 1, ``column`` to score stage 1 ``s1_sum``
-20.1     verify          verify      22     engine 10, ``match`` to ``pv`` (the bit-vector step)
-11.4     verify          verify      17     reorder buffer ``head`` to ``res_data``
-2.0      lane 1          top         6      ``u_tail`` well length to the top's ``scan_out[2]``
                                             (functional mode, 450 ps output budget)
6.1       top             top         9      ``bc_data[61]`` to the ingress ``spare_formed`` register
15.9      lane            lane        17     hit FIFO ``head_vidx`` to shifter ``stage_ahead``
========  ==============  ==========  =====  ================================================================

Of the 47 failing endpoints, 46 lay inside verify (score stage 1: 22,
score result: 10, engine step ``pv``/``mv``: 9, reorder buffer: 5) and one
was lane 1's ``scan_out`` path. Every one is logic depth inside a
partition that was built and repaired at 909 ps; none runs through a
memory or a channel wire. The memories and engine stages at 833 ps
(worst path into the data pins of each group, or from or into each
memory):

=========================================  ========  =====  ======================================================
Group                                      Slack ps  Depth  Worst path
=========================================  ========  =====  ======================================================
lane window SRAMs, read                    395.2     1      ``u_window_hi`` ``rd_out`` to ``u_window.job_q``
lane window SRAMs, address and write       98.5      7      ``u_slot.phase`` to ``u_window_hi`` ``addr_in``
lane seed-table copies, read               205.5     7      ``u_seed2`` ``rd_out`` to ``u_kmer.insert_hit``
lane seed-table copies, address and write  32.6      12     ``u_kmer.scan_group`` to ``u_seed3`` ``addr_in``
verify queue SRAMs, read                   76.4      7      bank 2 ``rd_out`` to ``buffer_mask_second``
verify queue SRAMs, address and write      12.6      14     ``first_lane`` to bank 0 ``wd_in``
verify engine step (``pv``, ``mv``,        -20.1     22     ``match`` to ``pv``
``match``)
verify engine ``column`` and window        25.5      10     ``feed_index`` to ``window``
verify score stage 1                       -21.2     14     ``column`` to ``s1_sum``
verify score stage 2                       166.3     8      ``s1_sum`` to ``s2_min``
verify score stage 3                       147.9     9      ``s2_sum`` to ``s3_min``
verify score stage 4                       82.9      13     ``s3_top`` to ``s4_bottom_pass``
verify score result                        -24.7     13     ``s4_bottom`` to ``result_distance``
=========================================  ========  =====  ======================================================

Synthesis at 909 ps had left verify at -43 ps and the lane at -98 ps
before layout; the flow's repair had met 909 ps with 60 to 77 ps to spare
and stopped there. The class of every miss is therefore logic depth that
the repair had not been asked to shorten, and the first attempt is to ask:
synthesis and every repair step at 833 ps.

2. Runs
=======

=====  ===========================================  ==================  ==================  ==================  ================
Run    Change                                       Lane, SS / FF       Verify, SS / FF     Top, SS / FF        Flat, SS / FF
=====  ===========================================  ==================  ==================  ==================  ================
pd24a  synthesis and layout at 833 ps, the grade's  53.2 / 3.6          65.5 / 8.0          27.2 / 12.1         30.1 / 8.0
       partition budgets
pd24b  partitions pad hold to 10 ps at global       53.9 / 4.9          62.7 / 8.9          37.8 / 11.1         30.1 / 8.9
       route (was 5 ps)
pd24c  early port registers delayed at the          as pd24b            as pd24b            37.8 / 14.7         30.1 / 8.9
       latency stage; the top's ECO repairs hold
       to 10 ps
pd24d  the top's port buffers keep their cells      as pd24b            as pd24b            37.4 / 14.7         see section 4
       through hold repair
=====  ===========================================  ==================  ==================  ==================  ================

Level figures are the worst setup slack at SS and hold slack at FF in
functional mode at 833 ps from the flow's timer after the ECO stage (the
partitions alone, with their own budgets); flat figures are from the
project's flat check at 833 ps. The lane's own hold at FF is on its input
ports, which the top's wires delay; flat, the lane's hold is 10.2 ps.

Placement. Each idea was judged at placement before routing: placed setup
at SS (scan flops, clock gates, OCV and uncertainty in, ideal clocks) in
pd24a was 38.9 ps in the lane, 49.7 ps in verify and 44.1 ps at the top,
all better than the bar of -41.6 ps (5% of 833 ps); pd24b to pd24d change
only stages after placement, and the placed figures stayed the same.

pd24a met 833 ps at every level and flat (30.1 ps at SS), with the
partitions unchanged in outline, pins and abstract. Two own checks failed.
The flat check at 909 ps found hold 8.0 ps at FF, under release 1.3's
8.7 ps: the worst hold paths were verify's scan links (a register's ``QN``
straight to the next one's ``SI``) and the reorder buffer's, which the
repair at global route had padded to its 5 ps margin only. pd24b pads the
partitions to 10 ps, as the top already did; verify's hold came to 8.9 ps,
flat too.

The port-register check failed in pd24a and pd24b on the spread at SS:
``rec_`` 24.4 ps (``u_egress.split_sent`` at 404.2 ps and ``rec_valid`` at
413.5 ps against up to 428.6 ps) and AHB 20.7 ps (44 ``u_csr`` registers
at 152.0 to 154.9 ps against the synchronizers' 172.7 ps), over the limit
of 20 ps. The means were inside their bands. The tree builder had hung
those registers on leaves that came early. pd24c's latency stage gives the
early registers of each leaf one buffer in front of their clock pins,
chosen by predicted arrival at both corners (one ``rec_`` leaf, eight
``hclk`` leaves, 53 registers); the spreads came to 15.0 and 15.3 ps. The
delayed AHB registers lost about 9 ps of hold on their input paths at FF
(top 2.0 ps before the ECO), so the top's ECO now repairs hold to the
top's margin of 10 ps (14.7 ps after, 49 cells added).

The hand-off then failed in pd24c: the slice's SS model had 88 output
tables that did not reach the fixed table points of the integration notes
(section 2.1), ``rec_data`` among them. Hold repair at the top's global
route had resized 57 of the output port buffers to the delay cell
``HB1xp67``, whose tables start at 2.144 fF, above the fixed point of
1.44 fF (release 1.3 had one such buffer, release 1.1 62). pd24d holds the
port buffers at the top through hold repair, which then pads in front of
them: no port buffer is a delay cell, and the top still meets 833 ps
(37.4 ps) with hold 14.7 ps. The partitions of pd24d are byte for byte
pd24b's (their routed DEFs have equal SHA-256).

3. After: worst paths at 833 ps (pd24c)
=======================================

``ASF_GRADE=1200 make worst-paths`` on pd24c's routed slice; pd24d differs
from it only at the top's port buffers and hold cells.

========  ==========  ==========  =====  ================================================================
Slack ps  Launch      Capture     Depth  Path
========  ==========  ==========  =====  ================================================================
30.1      lane 0      top         2      ``u_tail`` well length to the top's ``scan_out[1]`` (functional
                                         mode, 450 ps output budget)
41.6      top         top         5      ``rec_ready`` to ``u_egress.rec_valid``
42.3      verify      top         2      reorder buffer field to ``scan_out[11]``
46.8      top         verify      3      ``scan_in[8]`` to an engine's ``mv`` scan input
61.9      lane        lane        18     ``u_kmer.insert_well`` to a hit FIFO entry
========  ==========  ==========  =====  ================================================================

=========================================  ========  =====  ======================================================
Group                                      Slack ps  Depth  Worst path
=========================================  ========  =====  ======================================================
lane window SRAMs, read                    401.5     1      ``u_window_lo`` ``rd_out`` to ``u_window.job_q``
lane window SRAMs, address and write       133.3     5      ``u_slot.phase`` to ``u_window_lo`` ``addr_in``
lane seed-table copies, read               172.0     5      ``u_seed3`` ``rd_out`` to ``u_kmer.insert_hit``
lane seed-table copies, address and write  67.5      11     ``u_kmer.scan_group`` to ``u_seed2`` ``addr_in``
verify queue SRAMs, read                   184.4     8      bank 2 ``rd_out`` to ``buffer_mask_second``
verify queue SRAMs, address and write      76.9      14     holding ``hold_valid`` to bank 0 ``wd_in``
verify engine step (``pv``, ``mv``,        115.8     17     ``match`` to ``pv``
``match``)
verify engine ``column`` and window        86.2      10     ``feed_index`` to ``window``
verify score stage 1                       76.8      16     ``column`` to ``s1_min``
verify score stage 2                       142.2     9      ``s1_min`` to ``s2_min``
verify score stage 3                       136.8     9      ``s2_sum`` to ``s3_min``
verify score stage 4                       75.9      13     ``s3_top`` to ``s4_bottom_pass``
verify score result                        84.9      12     ``s4_bottom`` to ``result_distance``
=========================================  ========  =====  ======================================================

What limits the grade now is no longer logic inside a partition: the
worst flat paths are the lanes' scan outputs in functional mode, timed
against the specification's plain 450 ps budget of a port that carries no
data while ``scan_en`` is low, and the top's ``rec_ready`` input against
its 450 ps budget. The seed-table address path (67.5 ps, 11 levels from
the k-mer scan group) is the lane's tightest memory path, and verify's
score stages 1 and 4 (76.8 and 75.9 ps) its tightest engine stages.

4. pd24d figures
================

From ``make checks`` and ``make worst-paths`` on pd24d's own build, which
the release run rebuilt from a clean checkout (release record 1.4):

====================================================  ===================================
Figure                                                pd24d
====================================================  ===================================
Flat setup and hold, 833 ps                           35.4 ps at SS, 8.9 ps at FF
Flat setup and hold, 909 ps                           111.4 ps at SS, 8.9 ps at FF
Lane instances, flat setup at 833 ps                  every one at least 35.4 ps
Candidate buses, flat setup at 833 ps, every bit      at least 299.5 ps at SS
Insertion, skew across both levels                    435.7 ps, 34.8 ps at SS and FF
Port-register spread at SS, ``bc_``, ``rec_``, AHB    within 20 ps (check passes)
Placed cells without spare cells                      131,433
SLVT share, lane, verify, top                         1.18%, 2.82%, 4.76% (slice 2.00%)
====================================================  ===================================
