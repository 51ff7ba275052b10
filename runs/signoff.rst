.. ==========================================================================
.. signoff.rst : Sign-off runs and report excerpts
.. ==========================================================================

=============
Sign-off runs
=============

Each level was signed off by the machine's sign-off command on layout run
pd08, partitions first and then the top, with ``--record`` so that the main
figures stand in ``runs/signoff.csv``. The partitions' runs are named so4 and
the top's so5, after the number of whole runs each level has had. Earlier whole runs of the lane on pd06 and pd07
failed only the static drop check at the seed memories (run record pd07).

1. Lane partition
=================

The closing lines of the lane's report are listed below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 124 s
   PASS  bench        15 of 15 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  lvs          7 of 7 items passed, 166 s
   PASS  routing      6 of 6 items passed, 238 s
   PASS  drc          3 of 3 items passed, 535 s
   PASS  gatesim      24 of 24 items passed, 620 s
   PASS  power        3 of 3 items passed, 676 s
   PASS  ir           2 of 2 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 763 s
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
pd07). After those entries and the top's slew repair of pd09, run so5
passed every check that applies, the check of its levels included.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 561 s
   PASS  lvs          7 of 7 items passed, 591 s
   PASS  mutants      2 of 2 items passed, 688 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS asf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures are 13,266 synthesized cells of its own and 112,264 over
both levels, setup slack 49.0 ps at SS and hold slack 8.7 ps at FF, clock
latency 384.4 ps, skew 34.1 ps, port register skew 13.5 ps, 151.0 mW (146 mW
of it the memories' estimate) and a static drop of 1.486% against the top's
2.0% share. The bench reached 100% of lines and 99.4% of branches, and the
mutants 27 of 30 (90%) and 18 of 20 in control logic (90%).

4. Figures
==========

The main figures of the two partitions, from the reports of so4, are listed
below.

==========================  ===========  ===========
Figure                      asf_lane     asf_verify
==========================  ===========  ===========
Synthesized cells           19,285       21,890
Cell area (um2)             4,958        4,872
Setup slack (ps)            51.4         52.7
Hold slack (ps)             12.1         10.7
Clock latency (ps)          219.6        243.6
Clock skew (ps)             26.9         25.9
Port register skew (ps)     13.2         13.4
Power (mW)                  31.3         20.8
Static drop (%)             0.356        0.228
Lines, branches covered     100%, 98.5%  100%, 99.0%
Mutants caught              86.7%        93.3%
Control mutants caught      95%          95%
DRC markers judged          0            0
==========================  ===========  ===========

The power and drop figures rest on the memories' estimated power (3 mW a
256x128, 2 mW a 256x64 and 0.6 mW a 64x28), and every path through a memory
is timed on its typical-only view with a 10% derate, so those figures are
estimates.
