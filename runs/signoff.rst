.. ==========================================================================
.. signoff.rst : Sign-off runs and report excerpts
.. ==========================================================================

=============
Sign-off runs
=============

Each level was judged by the machine's sign-off command in run so6,
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit e997223 (layout run pd14), partitions first and then the top, so that
the main figures stand in ``runs/signoff.csv``. The earlier whole runs so4
(partitions) and so5 (top) passed on layout run pd09, and the first whole
runs of the top on pd08 failed as described in section 3.

1. Lane partition
=================

The closing lines of the lane's report are listed below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 154 s
   PASS  drc          3 of 3 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 499 s
   PASS  power        3 of 3 items passed, 540 s
   PASS  ir           2 of 2 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 646 s
   SIGNOFF PASS asf_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

2. Verify partition
===================

The closing line of verify's report is listed below. Every check that
applies passed, as in the lane.

.. code-block:: text

   SIGNOFF PASS asf_verify: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3. Top
======

The top's first whole run on layout run pd08 failed structure, crossings,
equivalence and the RTL comparison for want of configuration entries (the
record's reserved bits, htrans[0], the crossing schemes and the inserted
scan), and electrical on eight pins over the 320 ps slew limit (run record
pd07). After those entries and the top's slew repair of pd09, run so5 passed
every check that applied. In so6 the workload bench run runs at the rated
adapter spacing, and the top's goals check stays open on its rate, as
``signoff/pending`` lists. Every other check passed, its levels included.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 527 s
   PASS  lvs          7 of 7 items passed, 544 s
   PASS  mutants      2 of 2 items passed, 623 s
   PASS  drc          3 of 3 items passed, 874 s
   PASS  levels       2 of 2 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_bases_per_kcycle: 15892 (at least 16000) [open: ...]
   SIGNOFF OPEN asf_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures are 13,266 synthesized cells of its own and 112,264 over
both levels, setup slack 100.9 ps at SS and hold slack 8.4 ps, clock latency
361.3 ps, skew 34.6 ps, port register skew 13.4 ps, and 152.6 mW (147.5 mW of it
the partitions' estimate, memories included) with a static drop of 1.485% against the top's
2.0% share. The bench reached 100% of lines and 99.4% of branches, and the
mutants 93% and 95% in control logic.

4. Figures
==========

The main figures of the two partitions, from the reports of so6, are listed
below.

==========================  ===========  ===========
Figure                      asf_lane     asf_verify
==========================  ===========  ===========
Synthesized cells           19,285       21,890
Placed cells                21,800       26,924
Cell area (um2)             4,658        4,721
Setup slack (ps)            93.7         76.1
Hold slack (ps)             8.1          8.2
Clock latency (ps)          215.7        240.4
Clock skew (ps)             20.7         25.7
Port register skew (ps)     11.6         13.6
Power (mW)                  31.3         22.3
Static drop (%)             0.356        0.252
Lines, branches covered     100%, 98.5%  100%, 99.0%
Mutants caught              90.0%        93.3%
Control mutants caught      95%          95%
DRC markers judged          0            0
==========================  ===========  ===========

The power and drop figures rest on the memories' estimated power (3 mW a
256x128, 2 mW a 256x64 and 0.6 mW a 64x28), and every path through a memory
is timed on its typical-only view with a 10% derate, so those figures are
estimates.
