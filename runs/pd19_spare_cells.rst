.. ==========================================================================
.. pd19_spare_cells.rst : Spare cells at every level
.. ==========================================================================

===============================
pd19 Spare cells at every level
===============================

Run pd19 places groups of spare cells in the lane, verify and the top for
metal-only changes after a base tape-out. The groups are inserted by
``flow/spares.tcl`` in the global placement stage, before the placer runs,
and are locked there. Synthesis, the outline and the floorplan are those of
release 1.1. The figures before are of the same commit's main line without
spare cells, rebuilt at 4 threads in a build of its own, which placed
130,991 cells as release 1.1 did. pd19 was built with ``make THREADS=4 gds``
from commit 3b90e1a, whose layout scripts the later commits of the run
leave unchanged.

1. Groups
=========

The standard-cell area of a level is found from its rows, less each macro
or partition with its 2.16 um halo and each placement blockage. A grid of
about 34 um (42 um at the top) is laid evenly over it, and each grid cell
that holds some of the area takes one group at the free spot nearest the
centre of that part of the area. Where a point of the area then lies more
than 25 um from a group, a group is added near it, and a group whose every
point is also within 25 um of another is dropped. Distances are taken to
the group's outline from points 1 um apart along every fourth row. The
groups are numbered row-major from the lower left.

Each group is described below.

==========  ======  =====  ===========  ======  ============  ==========
Level       Groups  Cells  Pitch (um)   Rows    Farthest      Share of
                                                point (um)    cells
==========  ======  =====  ===========  ======  ============  ==========
asf_lane    15      300    29.0 x 29.3  3       20.2          1.38%
asf_verify  12      300    32.1 x 31.6  3       20.7          1.15%
asf_top     48      386    40.5 x 36.9  2       24.7          2.11%
==========  ======  =====  ===========  ======  ============  ==========

The share is of the level's placed cells without the spares. A lane group
holds three INVx2, two BUFx4, two each of NAND2x1, NOR2x1, AOI21x1 and
OAI21x1, one AO22x1 and one XOR2x2, two DFFHQNx1, one ICGx1, TIELOx1 and
TIEHIx1. A verify group adds a third NAND2x1, NOR2x1 and DFFHQNx1, a
second AO22x1 and a second XOR2x2. Every cell is of the regular threshold,
as 95 to 96% of each level's synthesized cells are. The kit has no two-input
multiplexer, and AO22 with an inverter of its group on the select serves
as one.

The top's area is channels 7.6 to 12.7 um across and a strip 1.1 um wide
beside the west lanes, which need 48 groups for the 25 um. Groups of one
cell of each kind would have been 3.1% of its cells, so each top group
holds one INVx2, BUFx4, NAND2x1 and NOR2x1, one tie cell (TIELOx1), and
either AOI21x1, AO22x1 and DFFHQNx1 (even numbers) or OAI21x1, XOR2x2 and
ICGx1 (odd numbers). Two groups in the west strip, where no flop fits, are
columns of eight gates and the tie cell.

Inputs are tied to the group's tie nets, outputs are open. The flops are
plain DFFHQN, since the scan check requires every scan flop to lie on a
chain, and a spare scan flop off the chains would fail it. The scan swap
runs before the spares exist, and the stitching skips them by name. Every
clock pin is tied low, so no spare flop or clock gate is a clock sink, and
the tree builder never sees them.

2. Kept by every stage
======================

Each stage from global placement to fill checks every spare cell against
the master and place recorded at its insertion, its LOCKED status and
dont_touch mark, and its ties, and fails on a change. The counts were the
same after each stage.

==========  ========  ========  ========  ==============  ==============  ==========  ==========  =========
Level       4_global  5_placed  6_cts     7_route_global  8_route_detail  ECO, func   ECO, shift  9_final
==========  ========  ========  ========  ==============  ==============  ==========  ==========  =========
asf_lane    300       300       300       300             300             300         300         300
asf_verify  300       300       300       300             300             300         300         300
asf_top     386       386       386       386             386             386         386         386
==========  ========  ========  ========  ==============  ==============  ==========  ==========  =========

The repair steps report the tie nets as too heavily loaded and leave them,
because they are dont_touch.

3. Utilization
==============

The utilization check reads the floorplan, before the spare cells, and
reads the spares from the routed DEF for a second figure.

==========  ===================  ==================
Level       Without spare cells  With spare cells
==========  ===================  ==================
asf_lane    51.97%               52.23%
asf_verify  51.90%               52.21%
asf_top     76.66%               76.70%
==========  ===================  ==================

The top's figure counts the partitions as macros. Its own cells cover
11.77% of the core outside the partitions without spares and 11.94% with
them.

4. Margins
==========

The margins of release 1.1 are compared below with the main line rebuilt
at 4 threads. Flat timing and clock insertion are the project's checks on
the routed slice, the cell count is ``make cell-kinds``, and the leakage
is sign-off's power check at TT.

=====================================  ================  ==================  ==================
Item                                   Target            Main line           pd19
=====================================  ================  ==================  ==================
Flat setup WNS, SS, func               at least 45 ps    55.6 ps             51.3 ps
Flat hold WNS, FF                      at least 5.6 ps   10.5 ps             9.7 ps
Skew across both levels, SS and FF     at most 50 ps     27.9 and 32.4 ps    32.5 and 24.0 ps
Insertion, slice pin to any sink       at most 595 ps    432.8 ps            428.2 ps
Top, overflow at GR                    none              none                none
Top, over the adjusted capacity        at most 500       0                   1 track, one M4
                                       tracks                                gcell edge
Placed cells without spares            at most 130,991   130,991             131,428
Placed cells with spares               --                --                  133,314
Spare leakage at TT                    --                --                  0.24 uW
=====================================  ================  ==================  ==================

The flat setup path is inside verify's engine 1 score logic, whose cells
sit around group 7 of verify, and its slack fell by 9 ps in verify alone.
The path is compact and runs from a late leaf of the tree to a gated
capture flop, so the loss comes from the cells that the group displaced.
The slice places 437 more cells without spares than the main line: 75 more
in each lane, 280 in verify and 143 fewer at the top. Most are hold
buffers, 91 more on the lane's window memory inputs, whose pins face the
gap that three of the lane's groups share, and 296 more on verify's
inputs. A trial with lane groups of five rows instead of three placed 83
more lane cells than pd19, so the count moves by tens of cells a level
with the groups' shape alone. The target of 130,991 plus the reset fix's
own cells is therefore missed by about 430 cells in this run.

5. Checks
=========

Sign-off ran with ``--only logic,layout,timing`` and then ``--only decks``
on each level of this build, and every check run passed. The structure,
equivalence and RTL checks needed no entry for the spares. Sign-off's
hold slack in the lane alone is 5.6 ps against 9.2 ps in release 1.1's
record. The own checks (``make checks``, one target at a time), ``make
cell-kinds``, ``make handoff``, ``make port-insertion``, ``make
check-selftest`` (24 cases), ``make ci-flow`` and the lane's early
sign-off passed after the fixes below.

* ``rebudget.tcl`` took the mean clock arrival over every register clock
  pin, and the spare flops' tied clocks gave infinite arrivals, which
  stopped the check. Registers without a clock are now left out.
* ``check_floorplan.tcl`` counted the spare flops as flops missing from
  the chains. It now counts them apart and fails one whose clock is off its
  group's low tie net.
* The hand-off check's ``check_setup`` lists the spare flops' clock pins
  as unclocked. It now passes those pins alone.

The bench, coverage, mutants, gate-level simulation and the whole
sign-off with ``record`` were not run on pd19. The DRC deck ran on the
windows that sign-off draws, which need not hold a spare group; the
router's own check after fill found no violation at any level.
