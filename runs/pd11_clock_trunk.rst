.. ==========================================================================
.. pd11_clock_trunk.rst : Scripted top clock trunk against the builder's tree
.. ==========================================================================

=========================================================
pd11 Top clock trunk by script against the builder's tree
=========================================================

Runs pd11a, pd11b and pd11c took the top from the same placed database
through detailed route and the final stage, with the partitions of the same
commit and 3 threads. pd11a is the flow as it stands (commit 2a17dd6), in
which the tree builder builds the whole top tree in one call. pd11b and
pd11c laid the root and the branches to the partition clock pins by script
and left the top's own sinks to the builder (commits 7fa8f40 and 024b6be).
They decided which top tree is kept.

1. Tree of the builder (pd11a)
==============================

The builder reads each partition's clock insertion from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its timing view
and balances the top's registers and clock gates against it. In pd11a it
built the structure below. Both lanes of a side hang on one leaf buffer
between their pins, and the branch buffers of the two sides stand 7.6 um
apart in height.

.. code-block:: text

   clkbuf_0_clk        BUFx12f  (221.0, 1.6)    beside the clk pin
   clkbuf_1_0__f_clk   BUFx12f  (217.2, 6.5)    south channel, four loads
   clkbuf_2_0__f_clk   BUFx12f  (180.7, 70.2)   west channel
   clkbuf_2_2__f_clk   BUFx12f  (261.9, 77.8)   east channel
   clkbuf_leaf_1_clk   BUFx12f  (154.2, 111.5)  u_lane0, u_lane1
   clkbuf_leaf_2_clk   BUFx12f  (292.1, 110.7)  u_lane2, u_lane3
   clkbuf_leaf_0_clk   BUFx8    (227.2, 13.0)   u_verify, pin on its south edge

2. First scripted trunk (pd11b)
===============================

pd11b placed a root buffer one row above the clk pin and, for each of three
branches, a foot in the south channel, a riser and a leaf, all BUFx12f
(LVT). The channels were found from the placed boxes of the lanes and
verify. The west and east risers stood in the middle of the channels beside
verify, halfway up to the lane pins, and each leaf midway between the two
lane pins it drives. Each top sink was moved to the riser of its side
(below the partitions, to the centre one), and the builder was given the
riser nets and hclk with ``clock_tree_synthesis -clk_nets``.

The builder rebuilds only the nets it is given and balances no given net
against another. The forms tried at the tree stage are listed below (SS,
placement estimates, without derates).

========================================  ================================================
Form                                      Result at the tree stage
========================================  ================================================
risers and gate outputs in one call       gated trees left unbalanced, 270 ps of skew
risers and hclk alone                     centre and hclk trees over 1 ns deep
gate outputs first, then risers and hclk  lanes 154.8 and 161.1 ps at the pin, top 380-410
========================================  ================================================

The builder put two buffers of its own between each riser and leaf, and
sized the east one BUFx8 where the west one was BUFx12f, so the script gave
the east copies the west cells and a mirrored place. The lane pins then lay
within 0.2 ps of each other at the tree stage. After routing they were 11.4
ps apart at SS, because the net between the builder's two buffers, about
58 um long on either side, routed 76.7 um on the east (mostly on M5 and M6)
against 58.6 um on the west (half of it on M7). Every partition pin sat
behind six buffers against four in pd11a, and every sink came about 30 ps
later.

3. Second scripted trunk (pd11c)
================================

pd11c kept the root buffer and placed one branch buffer for each side in
the channels beside verify, at the height that splits the wire from the
root to the lane pins in half (51.6 um), and a centre branch buffer beside
the root under verify's pin. Each partition pin and the top sinks of its
side were put on the branch net, the builder built the gate outputs first
and then the three branch nets and hclk, and it balanced the top's sinks
against the lanes and verify. The builder's path to the lane pins (three
BUFx12f, the last two side by side as delay) was then copied for the lane
pins alone, with point-to-point nets, at the west path's places and their
mirror image on the east, and builder buffers left without loads were
removed. The lane pins came out 1.8 ps apart at SS after routing.

4. Figures
==========

The arrivals below come from the project's clock insertion check on the
routed slice, flat across both levels, at the rising edge without derates.
Pin is the arrival at the partition's clock pin. Sinks gives the earliest,
mean and latest flop or memory clock pin inside the partition, or of the
top's own sinks for the top, all in ps from the slice pin.

=========  ======  ======  =======================  ======  =======================  ======  =======================
Instance   Corner  pd11a   pd11a                    pd11b   pd11b                    pd11c   pd11c
                   Pin     Sinks                    Pin     Sinks                    Pin     Sinks
=========  ======  ======  =======================  ======  =======================  ======  =======================
u_lane0    SS      125.7   337.4 / 349.4 / 364.1    148.2   359.6 / 371.6 / 386.3    136.2   347.6 / 359.7 / 374.4
u_lane1    SS      125.7   337.4 / 349.4 / 364.1    148.2   359.5 / 371.6 / 386.3    136.2   347.6 / 359.6 / 374.3
u_lane2    SS      124.7   336.3 / 348.4 / 363.1    159.6   371.0 / 383.0 / 397.7    138.0   349.4 / 361.5 / 376.2
u_lane3    SS      124.6   336.2 / 348.2 / 362.9    159.5   370.9 / 383.0 / 397.7    138.0   349.4 / 361.4 / 376.1
u_verify   SS      90.9    326.2 / 338.3 / 350.6    120.1   353.6 / 365.8 / 378.0    107.4   340.9 / 353.1 / 365.4
top        SS      --      341.5 / 363.0 / 379.2    --      367.5 / 391.1 / 412.4    --      344.9 / 361.9 / 385.0
u_lane0    FF      79.4    199.3 / 211.1 / 221.3    91.5    211.2 / 223.0 / 233.2    84.2    203.9 / 215.8 / 226.0
u_lane1    FF      79.4    199.3 / 211.1 / 221.3    91.5    211.2 / 223.0 / 233.2    84.1    203.9 / 215.7 / 225.9
u_lane2    FF      79.4    199.2 / 211.1 / 221.3    100.6   220.3 / 232.2 / 242.4    85.2    204.9 / 216.8 / 227.0
u_lane3    FF      79.2    199.1 / 210.9 / 221.1    100.6   220.3 / 232.1 / 242.3    85.1    204.9 / 216.7 / 226.9
u_verify   FF      52.8    189.8 / 200.5 / 211.3    71.3    207.5 / 218.2 / 229.0    61.2    197.5 / 208.2 / 219.0
top        FF      --      204.2 / 216.3 / 232.7    --      216.5 / 236.3 / 261.7    --      203.5 / 215.9 / 240.9
=========  ======  ======  =======================  ======  =======================  ======  =======================

The limits of the specification against the three runs are listed below,
at the worse corner.

====================================  ==========  ==========  ==========  ==========
Item                                  Limit       pd11a       pd11b       pd11c
====================================  ==========  ==========  ==========  ==========
insertion, slice pin to any sink      595 ps      379.2 ps    412.4 ps    385.0 ps
insertion inside a partition          350 ps      259.7 ps    257.9 ps    257.9 ps
skew across both levels, SS           100 ps      53.0 ps     58.8 ps     44.1 ps
skew across both levels, FF           100 ps      42.9 ps     54.2 ps     43.4 ps
lane pins apart, SS                               1.1 ps      11.4 ps     1.8 ps
port registers of a partition         45.5 ps     14.6 ps     14.6 ps     14.6 ps
two ends of each candidate bus        50 ps       24.8 ps     32.1 ps     23.2 ps
====================================  ==========  ==========  ==========  ==========

The slice's ``bc_`` and ``rec_`` port registers and its ``hclk`` registers
are listed below, as the mean arrival from the slice pin at SS and FF and
the spread of the group at SS.

=================  =======================  =======================  =======================
Registers          pd11a                    pd11b                    pd11c
=================  =======================  =======================  =======================
``bc_`` (140)      356.2, 211.5, 15.9 ps    377.7, 224.1, 11.0 ps    363.6, 211.9, 10.9 ps
``rec_`` (129)     362.3, 219.8, 23.6 ps    403.6, 244.3, 36.5 ps    363.9, 216.9, 24.5 ps
``hclk`` (487)     153.6, 85.5, 4.3 ps      142.2, 82.9, 13.5 ps     141.5, 82.6, 10.9 ps
=================  =======================  =======================  =======================

Setup and hold are given below from the flow's timer at the final stage,
the project's flat timing check, and the sign-off command's slack, clocks
and electrical checks on the top (runs so11a to so11c, which time the
partitions by their Liberty views). All three sign-off runs passed.

=====================================  ==========  ==========  ==========
Figure                                 pd11a       pd11b       pd11c
=====================================  ==========  ==========  ==========
setup WNS at SS, flow                  48.1 ps     36.1 ps     38.0 ps
hold WNS at FF, flow                   10.7 ps     3.1 ps      8.0 ps
setup WNS, flat, both levels           25.7 ps     12.8 ps     29.5 ps
hold WNS, flat, both levels            6.4 ps      3.1 ps      5.9 ps
setup slack, sign-off                  55.9 ps     42.8 ps     48.9 ps
hold slack, sign-off                   9.4 ps      4.0 ps      8.8 ps
clock skew of the top, sign-off        34.1 ps     34.9 ps     40.7 ps
port skew, sign-off                    19.4 ps     17.8 ps     15.9 ps
global route over adjusted capacity    333 tracks  797 tracks  937 tracks
router DRC                             0           0           0
=====================================  ==========  ==========  ==========

5. Decision
===========

pd11b came out later than the builder's tree, with more skew and its lane
pins 11.4 ps apart. pd11c cut
the skew across both levels at SS from 53.0 to 44.1 ps, mostly by clocking
verify 16.5 ps later, and improved the flat setup slack by 3.8 ps. It came
5.8 ps later, lost 0.5 ps of flat hold and 0.6 ps of sign-off hold, 7.0 ps
of sign-off setup, and took 604 more tracks over the adjusted capacity at
global route. Hold is the narrowest margin of the slice, and the builder's
tree already has the planned shape with the lane pins 1.1 ps apart, so the
builder's tree is kept. The trunk scripts were taken out of the flow again
(commits ea1ac91 and 4f2e892).

6. Not checked
==============

* pd11b was taken through the flow's stage scripts by hand on a copy of
  the placed database, not by ``make``. pd11c was made both ways, with
  identical final DEF.
* Only the slack, clocks and electrical checks of the sign-off command were
  run, on the top alone. DRC and LVS of pd11b and pd11c were not run.
* Trunk wires held to M7, or fixed by a non-default rule, were not tried,
  nor a delay at verify's branch within the builder's own tree, which is
  where most of pd11c's gain in skew came from.
* All three runs were made at 3 threads.
