.. ==========================================================================
.. pd04_hold_margin.rst : Hold margin on global routes
.. ==========================================================================

=====================================
pd04 Hold margin on the global routes
=====================================

Run pd03b took every level to GDS. The top met hold at every stage before
extraction but missed it by 1.2 ps at FF on extracted parasitics, on the
scan input of one merge register:

.. code-block:: text

   u_merge.g_entry[18].start_position[9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  240.6  239.4   -1.2 (VIOLATED)

1. Cause
========

Hold was repaired on global-route estimates with 10 ps in hand, and the
detailed route took 11 ps of it on this short path. The partitions kept
only 5.6 ps (lane) and 8.7 ps (verify) at FF, less than the 4 to 6 ps that
flat timing of a block is known to lose against the block alone.

2. Fix
======

Hold repair after global routing now aims at 15 ps. Run pd04 rebuilt every
level from the global route with that margin. The hold figures at FF on
extracted parasitics are listed below.

==========  ========================  ========================
Level       pd03b hold WNS FF (ps)    pd04 hold WNS FF (ps)
==========  ========================  ========================
asf_lane    5.6                       8.6
asf_verify  8.7                       11.1
asf_top     -1.2                      9.5
==========  ========================  ========================

Setup stayed met at SS on every level (37.1, 56.6 and 43.3 ps in pd04). The
sign-off slack, electrical and clocks checks of verify passed on pd04, with
58.6 ps of setup and 9.7 ps of hold slack. The top's run of those checks
stopped before timing, because its partition views had no typical corner
(pd05).
