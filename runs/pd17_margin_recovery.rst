.. ==========================================================================
.. pd17_margin_recovery.rst : Margin and area recovery at the top, release 1.1
.. ==========================================================================

===================================================
pd17 Margin and area recovery for release 1.1
===================================================

Release 1.0 (layout run pd16, sign-off run so8) closed with the 40-entry
merge table, but the top's global route ran 1.1% of the die over capacity,
skew across both levels was 83.9 ps, flat setup slack 14.3 ps, and the
slice placed 132,541 cells. Run pd17 took the same RTL and outline through
the trials below, each from synthesis to GDS at 8 threads with ``make
THREADS=8 gds`` in a work tree, and kept the last one (pd17n). The
function, the synthesis and the outline (447.12 x 223.56 um) are those of
1.0. The figures before are of pd16 rebuilt at 8 threads, whose final DEF,
netlist and SPEF hashes equal those of so8.

1. Congestion at the merge table
================================

In pd16 the router's congestion report put 2,685 congested gcells at the
top, all but a few in the channel between lanes 2 and 3 (x 320 to 410 um)
and in the east channel beside verify (y 60 to 100 um). The cells there
are the merge table's. Its 40 entries have 3,355 flops, 1,219 um2 of the
top's 3,086 um2, and the placer put them into the 7.6 um of rows between
the halos of the lane channel and up the east channel. It sliced the table
by bit: entry 0's 20 start bits spread over 116 um of the channel, its
well bits sat 60 um north in the east channel and its stamp 70 um south.
Each entry's two gated clocks, its select and its rank logic then crossed
the channel, and the nets named most often in the congested gcells were
the entries' gated clock roots (up to 116 gcells each). The east region
beside the channel, 12.3 um wide, held 104 um2 of cells.

The trials below were each judged at global route. Tracks over the
adjusted capacity are the total of the router's final congestion report.
The run table's 4,322 for pd16 could not be rebuilt from the logs, which
give 5,787 in that report.

======  ===================================================  ==================  ==============
Trial   Placement of the merge table                         Over adjusted cap.  Wire at GR (um)
======  ===================================================  ==================  ==============
pd16    free, east region 12.3 um                            5,787               353,946
pd17a   40 entry regions, flops only                         167,623             849,688
pd17b   40 entry regions, logic joined by its nets           129,046             723,316
pd17c   free, east region 20.3 um and west strip 4.32 um     7,071               362,791
pd17d   one region in the east region, flops and 68 cells    56,913              552,594
pd17e   one region in the east region, 7,993 cells           0                   312,353
======  ===================================================  ==================  ==============

The placer keeps every cell that is not a member out of a region, so in
pd17a the entries' select and compare logic went to the region's corners,
and per-entry slots along a 10 um wide strip (pd17b) crowded the strip
with the table's broadcast and gather nets. Widening the east region alone
(pd17c) left the placer's bit slicing as it was. pd17e keeps the table in
the widened east region, which runs the height of the die beside the
channel where results arrive and at the edge where records leave. Its
members are the table's named cells and every cell whose loads all lie in
the table, found in 22 passes (7,993 cells, 1,733 um2, 42% of the
region). The region only steers global placement and is removed before
legalization.

The west region, which held no cell in pd16, became a 4.32 um strip that
takes the base-call pins to the ingress in the lane channel, and the east
region 20.3 um (``flow/asf_top/outline.tcl``). The partitions keep their
relative places, so verify's floorplan and layout did not change.

2. Skew across both levels
==========================

In so8 the skew ran from verify's earliest register (316.1 ps, verify's
pin at 92.2 ps against the lanes' 133 ps) to the top's latest own sink
(399.9 ps), because the merge table's sinks were strung along the channel
and up the east channel with the table. With the table in one region the
builder's tree reached the top's sinks and the partitions' pins evenly, and
no clock-tree script was needed. The figures below are from the project's
clock insertion check.

=====================================  ===============  ===============
Figure                                 pd16             pd17n
=====================================  ===============  ===============
skew across both levels, worse corner  83.9 ps          32.4 ps (FF)
skew across both levels, SS            83.9 ps          27.9 ps
insertion, slice pin to any sink       399.9 ps         432.8 ps
lane pins, SS                          133 ps           200.9 to 202.1 ps
verify pin, SS                         92.2 ps          173.3 ps
top's own sinks, SS                    339.8 to 399.9   405.1 to 432.8
=====================================  ===============  ===============

3. Flat setup margin
====================

The 14.3 ps path of so8 runs in func mode from lane 1's scan chain end to
the slice's ``scan_out[2]``, which the scan ports' func budget times against
450 ps outside the slice. It is listed below from the flat check's timer
(SS, derates on, pd16).

.. code-block:: text

   clock at u_lane1/u_tail.g_well[69].entry_state[0]       373.3  (top 139.0, lane tree 221.2, gated branch 36.0)
   clock to QN, SDFHx2, 95.7 ps slew                        147.4
   lane output buffer                                        62.2
   four inverters of setup repair across the top            116.1
   slice output buffer                                       34.1
   arrival at scan_out[2]                                   733.6
   reference register u_lane3/u_tail.g_well[208]            309.9  after 909.0 ps
   uncertainty, pessimism removed, output budget 450 ps    -471.0
   required                                                 747.9   slack 14.3 ps

The lane's part of the path took 209.6 ps and the top's 150.6 ps, and the
launching flop was clocked 63.4 ps after the reference register, at the end
of a gated branch of lane 1. The cause is that clock offset together with
the top's repair chain across the south channel. The budgets overlap on
this path. The lane's constraints and the slice's both put 450 ps outside
their scan outputs in func mode, so the lane alone may use what the slice
leaves to the lane and the top together, and each level met its own
budget while the flat path had 14.3 ps. The budgets were not set again. With the tree rebalanced
around the merge table (section 2) the offset fell, and the worst flat
paths of pd17e lay inside verify (engine 4's score, 32.5 ps, a path of verify's own
whose slack the partition's repair left at 32.5 ps) and in the merge
stage (42.3 ps). Setup repair now aims at 40 ps after the tree and 35 ps
on global routes at every level, in place of 10 and 5 ps. The partitions'
budgets stay as the single rebudget set them.

Flat hold in the next trial (pd17i, with sink clusters of 40) fell to
-0.6 ps at ``u_ingress.head_data[11]`` from ``bc_data[11]`` at FF. Flat
timing measures the slice's input budgets from the mean register of the
whole slice, which was a lane register 43 ps before the ingress register
with the derates, while the top alone measures them from its own mean
register. The top's global-route stage now repairs hold once more with its
input ports' minimum delays taken 20 ps earlier for that repair alone
(``flow/route_global.tcl``), which cost 364 cells.

=====================================  ===============  ===============
Figure                                 pd16             pd17n
=====================================  ===============  ===============
flat setup WNS, SS, func               14.3 ps          55.6 ps
flat hold WNS, FF                      5.6 ps           10.5 ps
=====================================  ===============  ===============

4. Hold and repair area
=======================

Cells are counted by ``make cell-kinds`` on the routed databases, without
fill, taps and memories, with each lane counted four times. Hold buffers
are classed by the path they pad, traced through the netlist.

==========================  ========  ========  ========  ========  ========  ========  =========  =========
Kind                        Lane      Lane      Verify    Verify    Top       Top       Slice      Slice
                            pd16      pd17n     pd16      pd17n     pd16      pd17n     pd16       pd17n
==========================  ========  ========  ========  ========  ========  ========  =========  =========
Synthesized logic and ties  19,207    19,190    21,649    21,633    14,840    14,659    113,317    113,052
Setup repair                228       357       558       527       933       1,318     2,403      3,273
Slew and length repair      690       669       346       360       1,056     896       4,162      3,932
Hold repair                 821       619       2,298     1,972     799       776       6,381      5,224
Port buffers                274       274       854       854       246       246       2,196      2,196
Clock tree                  580       572       724       470       1,038     556       4,082      3,314
Placed                      21,800    21,681    26,429    25,816    18,912    18,451    132,541    130,991
==========================  ========  ========  ========  ========  ========  ========  =========  =========

==========================================  ======  ======  ======  ======  ======  ======
Hold buffers by path                        Lane    Lane    Verify  Verify  Slice   Slice
                                            pd16    pd17n   pd16    pd17n   pd16    pd17n
==========================================  ======  ======  ======  ======  ======  ======
Into memory inputs                          608     429     236     201     2,668   1,917
From partition or slice inputs              160     125     1,971   1,638   2,775   2,665
Register to register, scan links aside      26      18      39      51      693     209
Scan links                                  27      47      52      82      230     358
==========================================  ======  ======  ======  ======  ======  ======

Three attempts were made at the target of 125,900 cells.

* Delay cells for hold (kept). Hold repair may use the kit's HB delay
  cells, which the flow's ``*xp*`` pattern had barred, for that repair
  alone. A chain of buffers into a memory input became one delay cell
  (pd17g: 2,298 to 1,863 hold cells in verify, 821 to 572 in the lane).
* Memory clock taps (taken out). Each memory's own leaf buffer was hung one
  or two levels higher in the tree, so that the memory was clocked up to 35
  ps ahead of the register mean at FF. Hold into the lane's memories took
  154 cells a lane with the taps (pd17h) against 449 without them (pd17j).
  The memories are sinks of the slice's clock, and the lead was 36 to 103
  ps at SS, so skew across both levels reached 100.5 ps (pd17i). Capped at
  20 ps at FF, and with setup margins set by level, the slice placed
  130,171 cells with 65.3 ps of skew and 44.7 ps of flat setup slack
  (pd17m), against targets of 50 and 45 ps. Moving the memory pin itself
  up the tree put its long wire on the trunk and clocked it up to 150 ps
  late (pd17f).
* Larger sink clusters (kept). Clusters of 40 in place of 24 cut the
  clock tree from 4,082 to 3,314 cells, most of it in verify and the top.

Between register and register the top's hold buffers fell from 550 to 86,
since the table's gated branches no longer cross the channel. Setup repair
grew by 870 cells with the higher margins of section 3, and the top's input
padding added 364. The slice places 130,991 cells, 1.2% under 1.0 and 5,091
over the target, so the target is listed as missed. What limits it: 2,665
hold cells on partition and slice inputs, which the 0 ps minimum budgets of
the single rebudget need; 1,917 on memory inputs, which only a memory clock
lead removes, at the cost of the skew target; about 460 slew buffers a lane
on synthesized nets of 250 to 300 loads and 231 on the lane's scan enable;
and the clock tree's root buffer behind each of the lane's 118 clock gates.

5. Power
========

Power is the sign-off command's power check at its corner (TT, func), on
the activity of the bench's workload run on each level's final netlist
(Verilator, zero delay, 43,451 cycles at 0.909 ns), with the lanes taking
the activity of ``u_lane0``. The pd16 figures are from a power run on the
pd16 build, the pd17n figures from the sign-off run so9 on pd17n (``signoff
run --record``). The slice sums four lanes, verify and the top's own cells,
and memories are the 27 macros at their estimated power.

======================  =========  =========  =========
Slice power (mW)        pd16       pd17n      Change
======================  =========  =========  =========
Clock network           12.732     12.661     -0.071
Registers               12.406     12.349     -0.057
Combinational logic     4.332      4.129      -0.203
Memories                123.390    123.389    0.000
Total                   152.859    152.527    -0.332
======================  =========  =========  =========

Power fell by 0.33 mW, most of it in combinational logic, where the delay
cells replaced chains of hold buffers. The clock network lost 0.031 mW in
each lane and gained 0.036 mW at the top, whose tree is deeper to reach
the east region. The removed cells gave about 0.2% of the slice's power,
which the memories dominate.

6. Trials
=========

The trials after pd17e changed only the flow's repair and tree settings.

======  ==========================================================  =========  =========  =========  ======
Trial   Change                                                      Cells      Flat WNS   Flat hold  Skew
======  ==========================================================  =========  =========  =========  ======
pd17e   merge table region                                          --         32.5       7.0        36.4
pd17f   memory pins moved up the tree                               --         --         --         --
pd17g   delay cells for hold                                        130,328    --         --         --
pd17h   pd17g with memory leaf buffers moved up                     129,729    --         --         --
pd17i   pd17h, sink clusters 40, slew margins 10, setup 50/45 ps    129,713    57.8       8.4        100.5
pd17j   pd17i without memory taps, slew margins as before           130,412    60.4       1.9        36.6
pd17k   top hold margin 10 at global route, setup margins 40/35     130,627    55.3       -0.6       32.8
pd17l   top inputs padded for hold by 20 ps                         130,991    55.6       10.5       32.4
pd17m   memory taps capped at 20 ps, setup margins by level         130,171    44.7       9.0        65.3
pd17n   pd17l rebuilt from its commit                               130,991    55.6       10.5       32.4
======  ==========================================================  =========  =========  =========  ======

pd17f stopped in the post-route repair with 402 ends left, and pd17n gave
the final DEF of pd17l at every level. Skew is the worse of SS and FF.
Flat figures are from the project's flat timing and clock insertion
checks, before pd17l with the checks of 1.0, whose selections were later
corrected (run record checks01), and the correction changes neither the
WNS nor the skew. The top's router left no violation in any trial that
reached detailed routing. The sign-off command was not run on the trials,
except where section 5 and the release record name it, nor were the scan,
four-state and hand-off checks.
