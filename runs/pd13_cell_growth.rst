.. ==========================================================================
.. pd13_cell_growth.rst : Placed-cell growth by kind and its causes
.. ==========================================================================

================================
pd13 Placed-cell growth by cause
================================

The slice was synthesized to 112,296 cells (memories, taps and fill left
out), and the clean rebuild of commit 3191660 placed 155,609, which is 39%
more. The specification estimates about 110,000 cells as placed. Run pd13
counted the growth per level and by kind from the routed databases,
traced each large class to its paths, and removed three causes that no
report justified. The slice now places 133,571 cells, 19% over synthesis.

1. Counts
=========

Cells are counted in each level's database after detailed routing, by the
name that the step inserting them gives (``hold*`` hold repair,
``rebuffer*`` and ``remap*`` setup repair, ``load_slew*`` and
``max_length*`` slew, capacitance and length repair, ``input*`` and
``output*`` port buffers, ``clkbuf*`` the clock tree), with memories, taps
and fill left out. The lane counts four times in the slice. Before is the
clean rebuild of 3191660, after is pd13.

==========================  ===========  ==========  =============  ============  ==========  =========
Kind                        Lane before  Lane after  Verify before  Verify after  Top before  Top after
==========================  ===========  ==========  =============  ============  ==========  =========
Synthesized logic and ties  19,086       19,152      21,781         21,779        13,125      13,097
Setup repair                1,634        528         1,042          464           2,613       724
Slew and length repair      3            648         5              349           3,907       963
Hold repair                 4,138        1,314       4,832          2,938         3,099       493
Port buffers                274          274         854            854           172         246
Clock tree                  581          652         691            597           624         795
Placed                      25,716       22,568      29,205         26,981        23,540      16,318
Synthesized                 19,285       19,285      21,890         21,890        13,266      13,266
==========================  ===========  ==========  =============  ============  ==========  =========

The slice places 4 x 22,568 + 26,981 + 16,318 = 133,571 cells, against
155,609 before.

2. Causes removed
=================

Placement buffering. Timing-driven global placement buffered and sized
the netlist and kept its changes (1,434 ``rebuffer`` cells in each lane,
3,135 at the top), although the paths met after the later repairs too. The
placer now weights nets by timing only (``-keep_resize_below_overflow 0``).
Repair after placement buffers for slew and load instead, with far fewer
cells, and the lane's setup slack after the tree rose.

Crosstalk buffering at the top. The router's own repair buffered 3,878
nets into and over the partitions and memories against crosstalk
(``RSZ-9972``), about 3,800 ``load_slew`` cells that no sign-off limit asks
for. The setting that turns this off is a hook of the layout tool (see
``tools/``). Slew, capacitance and fanout are still repaired, and the top
now uses the partitions' 15% slew margin instead of 30%. The sign-off's
electrical check passed at every level on pd13.

Hold padding on scan links and margins. Hold was padded to 12 ps after the
tree and 15 ps on global routes. It is now padded to 0 ps and 5 ps, and
the post-route stage repairs what fails on extracted wires. A first build
with these margins still placed 858 of the lane's 893 buffers on scan links
between flops behind different clock gates (1,126 of 1,143 in verify,
2,471 of 2,587 at the top), because such a link crosses the skew between
two gated branches. Chains are now stitched clock gate by clock gate,
which left 91, 72 and 332 buffers on scan links in pd13.

3. Classes that remain
======================

The hold buffers that remain in pd13 are listed below by where their path
starts and ends, traced through the buffers in the database.

===========================================  ======  ======  ====  =====
Hold buffers by path                         Lane    Verify  Top   Slice
===========================================  ======  ======  ====  =====
Into memory inputs                           513     13      --    2,065
From partition or slice inputs               276     1,914   185   3,203
Register to register, scan links aside       479     982     181   3,079
Scan links                                   46      29      116   329
From the partitions' outputs, at the top     --      --      11    11
Total                                        1,314   2,938   493   8,687
===========================================  ======  ======  ====  =====

Memory inputs need about 50 ps of hold at every corner in the kit's memory
views, so each address, data and mask input takes a buffer or two.
Partition inputs are padded because their minimum input delays are 0 ps.
The rebudget record shows that the data really changes 30.7 to 128 ps after
the capturing partition's mean clock, so these buffers are the price of
keeping the 0 ps budgets, which the specification's single rebudget left in
place. Verify pays most of it, on its 676 candidate inputs.

The remaining classes are justified by their reports. Port buffers are
required by the sign-off's electrical check (a buffer at every switching
port). The clock tree holds 2 to 3% of each level. Slew and length repair
keeps the Liberty limits on the top's channel nets and on high-fanout nets
in the partitions. Setup repair after placement holds 528, 464 and 724
cells.

4. Results
==========

The table below gives each level's timing in pd13 from the flow's own timer
on extracted parasitics (func mode, worst of SS and FF for hold) and the
partial sign-off runs ``--only slack,electrical,clocks``.

==========  =========  ==========  ============  ====================
Level       Setup SS   Hold FF     Area (um2)    Sign-off, partial
==========  =========  ==========  ============  ====================
asf_lane    44.2       12.3        7,954         PASS (42.3, 12.0)
asf_verify  36.2       9.1         6,927         PASS
asf_top     64.5       6.4         75,749        see below
==========  =========  ==========  ============  ====================

Flat timing of the slice on pd13 is in section 5. Area is the cell and
memory area of the level. Before, the levels measured 8,187, 7,073 and
76,322 um2.

5. Unchecked
============

The counts rest on the names that the repair steps give, and a cell that a
later step resized keeps its first name. The class of a hold buffer is
taken from the first cell before and after its chain, so a buffer in front
of a logic cone that a port feeds is counted as register to register.
