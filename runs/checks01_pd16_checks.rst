.. ==========================================================================
.. checks01_pd16_checks.rst : Project checks corrected on the release layout
.. ==========================================================================

==============================================
checks01 Project checks on the release layout
==============================================

Four figures of the project's own checks on the routed slice of layout run
pd16, the release layout, did not hold up. The port insertion check counted
57 AHB port registers at SS and 56 at FF, the flat timing check reported 209
drivers without parasitics and judged none, its candidate bus searches were
warned that they could lose straight-wired bits, and the clock insertion
check counted 2,597, 2,597, 3,009 and 2,915 port registers in four
instances of one lane netlist. Each check was run before and after its
change on a copy of the pd16 build, with the commands below. No file of
the design, the constraints or the layout flow was changed.

The commands and their run times before and after are listed below.

=======================  ===============================  ==========  ========
Check                    Command                          Before      After
=======================  ===============================  ==========  ========
Port insertion           ``make port-insertion``          5 min 37 s  53 s
Flat timing              ``make check-flat-timing``       22 s        41 s
Clock insertion          ``make check-clock-insertion``   12 s        12 s
=======================  ===============================  ==========  ========

1. AHB port registers
=====================

The port registers of a group were the registers found by path searches
through the group's ports. Towards an output the search listed every path
from every register, capped at 1,000,000 paths. The AHB read mux alone has
1,928,094 paths from its registers to ``hrdata``, so the cap kept the
worst paths, which start at the five ``data_index`` registers and a few
others. Which registers made the cut depended on the slacks of the corner,
and ``u_csr.adapter0[0]`` fell out at FF. Run with the old selection, the
corrected check names it:

.. code-block:: text

   ahb registers at SS only: u_csr.adapter0[0]$_SDFFE_PP0P_/CLK
   port_insertion: FAIL ahb registers differ, 57 at SS and 56 at FF (1 at SS only, 0 at FF only)

The design is not at fault. The registers are now the fan-out of the input
ports and the fan-in of the output ports through the timer's arcs, each
register once. This gives 462 AHB registers at both corners, the same set
that a path search port by port gives, and it adds every readable copy of
the configuration and the 288 counter snapshot registers behind the read
mux. The ``bc_`` and ``rec_`` groups keep the same registers. The check
writes each group's registers at each corner and fails when SS and FF name
different ones. Its figures on pd16 are listed below.

=========  =========  ==========================  ==========================  ==============
Group      Run        Registers, SS and FF        Mean, SS and FF (ps)        Range, SS (ps)
=========  =========  ==========================  ==========================  ==============
``bc_``    before     138 and 138                 349.4 and 204.0             340.3-362.9
``bc_``    after      138 and 138                 349.4 and 204.0             340.3-362.9
``rec_``   before     65 and 65                   366.6 and 216.9             356.6-375.7
``rec_``   after      65 and 65                   366.6 and 216.9             356.6-375.7
AHB        before     57 and 56                   157.9 and 87.0              155.8-161.1
AHB        after      462 and 462                 157.7 and 87.2              155.6-161.3
=========  =========  ==========================  ==========================  ==============

2. Drivers without parasitics
=============================

Each of the 209 drivers was looked up in the flat session and classed by
its cell, its logic value and the loads of its net. All 209 drive nothing,
in every mode and at both corners, and none is a tie or a constant. They
are listed below.

==========  =============================================  =====
Level       Drivers                                        Count
==========  =============================================  =====
the lanes   read data bits 0 to 31 of each lane's window   128
            memory
the lanes   carry outputs of two full adders in each lane  8
u_verify    read data bits 29 to 33 and 42 to 63 of the    27
            third queue bank's memory
u_verify    carry outputs of full adders with a net but    36
            no load, and one sum output with no net
top         carry outputs of full adders                   10
==========  =============================================  =====

The nets at the partition boundaries are complete. A net from a lane pin to
a verify pin is timed with the lane's, the top's and verify's segments
added up (``cand0_valid`` has 0.171, 1.262 and 0.170 fF in the three SPEF
files and 1.603 fF as timed), and no SPEF name went unmatched in any
session. There was therefore nothing more to annotate, and the count stays
209. The check now lists every such driver with its cell, class and loads
in ``build/checks/flat_timing/flat_timing.rpt`` and fails on any driver that
has loads and no parasitics, or parasitics for only part of its loads.

3. Candidate bus bits
=====================

The candidate bus search gave the lane pins and the verify pins as two
``-through`` lists, and each of its eight searches was warned that paths
passing both lists on one net may be lost. All 169 bits of each bus run
straight from the lane pin to the verify pin with no top cell between, so
every bit was exposed. Each bit now gets its own setup and hold search from
the lane's registers to verify's, named by its verify pin when it is wired
straight and by both pins otherwise, and a bit without a path fails the
check. The slack of every bit is written to
``build/checks/flat_timing/candidate_bits_MODE_CORNER.txt``.

All 676 bits have paths, and no search is warned. The worst slack of each
bus is the same as before, so the old searches had found every bit on this
build. The figures in func mode are listed below (the setup worst bit is
``cand_valid`` in every lane).

========  ========  ==================  ==================  =================
Lane      Bits      Setup SS (ps)       Setup FF (ps)       Hold SS and FF
========  ========  ==================  ==================  =================
u_lane0   169       413.2               634.9               144.0 and 71.4
u_lane1   169       391.1               624.8               132.2 and 70.2
u_lane2   169       420.6               643.7               154.3 and 71.8
u_lane3   169       410.5               625.0               146.0 and 73.2
========  ========  ==================  ==================  =================

The whole slice gave 14.3 ps of setup and 5.6 ps of hold slack, before and
after.

4. Port registers of the partitions
===================================

The clock insertion check took a partition's port registers from the same
path searches, without the cap but with every path to every endpoint
beyond the partition's outputs, and it counted a register once for each
path. A lane's count therefore grew with the logic that its outputs feed in
the top and in verify. The lane outputs whose counts differed are listed
below, as paths found.

==================  =======  =======  =======  =======
Lane output         Lane 0   Lane 1   Lane 2   Lane 3
==================  =======  =======  =======  =======
``beat_ready``      560      560      978      956
``cand_valid``      18       18       12       18
``stat_candidate``  36       36       36       10
``stat_stall``      36       36       36       10
``stat_tail_drop``  38       38       38       12
==================  =======  =======  =======  =======

With the walk through the timer's arcs and each register kept once, the
counts follow from the partition's netlist. The check writes each
partition's port registers at each corner and fails when a lane names other
registers than u_lane0. The figures on pd16 are listed below, the same at
SS and FF. The spread limit is 45.5 ps.

==========  =====================  =====================  ===================
Instance    Registers, before      Registers, after       Spread SS and FF
==========  =====================  =====================  ===================
u_lane0     2,597                  1,405                  11.1 and 7.8 ps
u_lane1     2,597                  1,405                  11.1 and 7.8 ps
u_lane2     3,009                  1,405                  11.1 and 7.8 ps
u_lane3     2,915                  1,405                  11.1 and 7.8 ps
u_verify    2,157                  1,812                  14.5 and 9.1 ps
==========  =====================  =====================  ===================

The spread was 10.3, 10.3, 9.7 and 9.7 ps at SS and 8.5, 8.5, 9.0 and
9.0 ps at FF before, and verify's 14.4 and 9.7 ps. The slice's ``bc_`` and
``rec_`` groups of this check fall from 140 and 129 to 138 and 65, the
counts of the port insertion check, with their means within 0.2 ps. The
insertion, skew and candidate bus figures did not change.

5. Seen to fail
===============

Each new condition was seen to fail on a small slice written by the
self-test's generator, and the four cases below are now part of ``make
check-selftest``. The port insertion check before the change passed its bad
input. The other checks before the change failed theirs only for the misses
that the small slice has by design (hold, skew and the ends of the
candidate buses).

============================  ===========================================  ==================================================
Case                          Bad input                                    Verdict
============================  ===========================================  ==================================================
port_insertion_corners        lane timing view at FF without its input     ``bc registers differ, 5 at SS and 1 at FF``
                              checks
flat_timing_unannotated       the lanes' net ``mix0`` left out of the      ``4 loaded drivers without parasitics`` in each
                              lane SPEF                                    session
flat_timing_open_bit          verify leaves lane 2's ``cand_data[1]``      ``no setup path on candidate bus 2 bit
                              unread                                       cand_data[1]``
clock_insertion_odd_lane      u_lane3 built from a netlist whose reset     ``u_lane3 port registers slow 9 against u_lane0's
                              flop does not read ``rst_n``                 10``
============================  ===========================================  ==================================================

All 17 self-test cases, 13 before, failed as expected. On pd16 itself the corner
comparison of the port insertion check was seen to fail with the old
selection, as shown in section 1.

6. Open items
=============

* The count of drivers without parasitics looks at whole drivers. A
  boundary net whose top segment is missing from the top's SPEF still
  counts as annotated, with the partitions' segments only (seen on the
  small slice with the top's ``cand1_valid`` removed). A SPEF name that
  matches no net gives only a warning in the session log, which the check
  does not judge. No such warning appeared on pd16.
* The AHB group now holds every register behind the read mux. Its mean is
  the figure that the fabric's clock must meet at the slice, but the
  counter snapshot registers weigh 288 of 462.
* Only the three checks above were run on this build. The cell mix, scan
  shift, four-state and rebudget checks were not run again.
