.. ==========================================================================
.. pd14_clean_rebuild.rst : Reproducible rebuild of every level
.. ==========================================================================

======================================
pd14 Reproducible rebuild of the slice
======================================

Run pd14 is the final layout of every level, built from clean checkouts of
commit e997223 at 8 threads. It holds the bus pins of pd10, the ECO stage
of pd12 and the cell-growth fixes of pd13. Two clean rebuilds gave the same
layout at every level. Setup and hold in the table of layout runs are the
sign-off figures of so6.

1. Cause of the earlier differences
===================================

The clean-checkout rebuild of commit 3191660 gave other figures than the
working build of pd09 (flat setup 25.7 against 39.2 ps, insertion 379.2
against 405.3 ps, SLVT 1.76% against 1.41%). The partitions' DEFs of the two
builds were identical, and the top's differed from its global placement on,
with identical inputs to that stage as far as its rule hashed them:

.. code-block:: text

   1_floorplan.odb  9105f04514fe  9105f04514fe
   3_power.odb      bc48b747a8ef  bc48b747a8ef
   4_global.odb     a60b100270cf  f06e959166e9

The top's timing-driven placement reads the partitions' Liberty views, but
only the floorplan rule hashed them. In the working build the lane was
rebuilt after the top's placement, its views were written anew, and the
top's floorplan came out the same, so no later stage of the top ran again.
The top's placement of pd09 had therefore read older lane views than its
floorplan hashed. Placing the top twice from the same inputs at 8 threads,
and once at 4, gave one database (f06e959166e9) each time, so the stage
itself is repeatable.

Every layout stage now hashes the thread count, the platform, the macros
and blocks of its level and the layout hook, and every stage of the top
hashes the content of the partitions' views. The likely cause of the
difference between pd04 and pd05 is the same, because the views changed
between those runs.

2. Two clean rebuilds
=====================

Rebuild A is the clean checkout that ``make signoff`` ran in, and rebuild B
a second clean checkout of the same commit that ran ``make gds``. The
working build, rebuilt stage by stage through the session, is listed too.
The figures are the first 12 hexadecimal digits of each final DEF's MD5
sum.

==========  =============  =============  =============
Level       Rebuild A      Rebuild B      Working build
==========  =============  =============  =============
asf_lane    2cae1c81972f   2cae1c81972f   2cae1c81972f
asf_verify  58dbd3b6d33e   58dbd3b6d33e   58dbd3b6d33e
asf_top     529aa3ae9ffd   529aa3ae9ffd   529aa3ae9ffd
==========  =============  =============  =============

The GDS files differ in their bytes, because each holds the time at which
it was written. KLayout's layout comparison (``LayoutDiff``, run by hand,
not a committed check) found the GDS of A and B equal at every level, and
it reports the lane's and verify's GDS as different.

3. Figures
==========

The sign-off of rebuild A (run so6) is listed below, with the closing lines
of each level's report.

.. code-block:: text

   SIGNOFF PASS asf_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS asf_verify: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_bases_per_kcycle: 15892 (at least 16000) [open: ...]
   SIGNOFF OPEN asf_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

==========  =========  ========  ===========  ===========  =========  ==========
Level       Setup SS   Hold      Placed       Wire (um)    Power      Drop
==========  =========  ========  ===========  ===========  =========  ==========
asf_lane    93.7 ps    8.1 ps    21,800       206,950      31.3 mW    0.356%
asf_verify  76.1 ps    8.2 ps    26,924       197,229      22.3 mW    0.252%
asf_top     100.9 ps   8.4 ps    16,300       263,708      152.6 mW   1.485%
==========  =========  ========  ===========  ===========  =========  ==========

Power and drop rest on the memories' estimated power. The project's own
checks in the same build passed:

.. code-block:: text

   flat_timing: PASS setup WNS 77.3 ps, hold WNS 4.6 ps in func and shift at SS and FF
   clock_insertion: PASS insertion 380.5 ps, skew 42.9 ps at SS and FF
   cell_mix slvt: PASS 2.65% SLVT of 130424 cells (limit 25%)
   cell_mix channels: PASS widest 11.928 um of 6 channels (limit 12 um)
   rebudget: PASS 41 interfaces decomposed, 16 budgets derived
   scan_shift: PASS 14 chains, 46110 of 46110 scan flops shifted
   xprop: PASS 5 control outputs known for 400 cycles after reset

The ECO stage changed nothing at any level. The figures were recorded
with ``--record`` into ``runs/signoff.csv``, so the record check of this run
wrote them and compared nothing. Rebuild B ran no sign-off.
