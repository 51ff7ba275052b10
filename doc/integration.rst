.. ==========================================================================
.. integration.rst : Viridian-ASF notes for chip integration
.. ==========================================================================

==========================================
Viridian-ASF adapter finder integration
==========================================

1. Overview
===========

Viridian-ASF is one slice of the secondary-analysis chip, which carries eight
of them. The slice is a hard block in ASAP7 with two levels, four lane
partitions and one verify partition under the top. Base calls enter on the
west edge, records leave on the east edge, and the AHB-Lite port, clocks,
resets and scan sit on the south edge. The north edge abuts the neighbouring
slice and has no pins. The pins, their budgets and the registers are given
in the Viridian-ASF adapter finder interface, cited below as the interface.
The function is given in the Viridian-ASF adapter finder specification.

Figures are of release 1.3, layout run pd23d, built from a clean clone of
the release commit 28c6210, whose whole release sign-off (run so14) passed
at every level. The hand-off views were built in the same build and are
described in the release record of 1.3. What changed at the ports against
releases 1.1 and 1.2 is given in sections 10 and 11.

2. Hand-off views
=================

The slice is handed off as the views listed below. The slice GDS holds the
partitions, and the partition views serve hierarchical timing. The partition
port budgets were set once from flat timing of the routed slice (run record
Partition port budgets from flat timing, section 3), and every level was
rebuilt on them from layout run pd07 on.

==========  ====================  ===============================  ==============================
View        Levels                Corners or modes                 Status
==========  ====================  ===============================  ==============================
GDS         slice and partitions  none                             pd26g, so19
LEF         partitions            none                             pd26g, so19
LEF         slice                 none                             pd26g, read back
Liberty     partitions            SS 0.63 V 100 C, TT 0.7 V 25 C,  pd26g, so19
                                  FF 0.77 V 0 C
Liberty     slice                 SS, TT, FF                       pd26g, read back
netlist     slice and partitions  none                             pd26g, so19
SPEF        slice and partitions  none                             pd26g, so19
SDC         slice and partitions  func, shift, at 909 and 833 ps   both grades, pd26g
==========  ====================  ===============================  ==============================

The slice's Liberty views are written from the routed slice with the
constraints' 5% OCV derates in place, as the partitions' views are. The
timer's model writer folds the derates into the setup and hold arcs at the
inputs, which therefore hold the slice's own variation on its clock and
data paths, and leaves them out of the clock-to-output arcs. A chip
derates those as it derates any cell's delay, and its cell and net delay
derates do not reach the setup and hold arcs. With a 5% cell-delay derate
on the slice, the slice model at SS lies within 0.7 ps of the slice's own
timing at every ``bc_`` and ``rec_`` port (``make handoff``, comparison
report, layout run pd26g).

The memory timing in the kit is characterized at the typical corner only
(0.7 V, 25 C). Memory arcs in the SS and FF Liberty views therefore rest on
that typical model and are estimates.

The physical figures that integration needs are listed below.

==========================  ====================================  ======================
Item                        Value                                 Status
==========================  ====================================  ======================
outline                     specification, section 9              pd26g
signal routing              M1 to M7                              pd26g
power                       M8 and M9, bumps on M9                pd26g, so19
pin layers and positions    west, east and south edges            pin plans
==========================  ====================================  ======================

.. include:: pin_table.rst

2.1 Table points of the slice model
-----------------------------------

After release 1.3, every table of the slice's Liberty views holds the
fixed points listed below, at SS, TT and FF, so that the views of two
releases can be compared point for point. Release 1.3's own hand-off
(commit 28c6210) was written before this step and keeps the writer's
points (run record model01).

==========================================  ====================================
Axis                                        Points
==========================================  ====================================
transition at an input, clock and related   0, 5, 10, 20, 40, 80, 160, 300 ps
pins included
load at an output                           1.44, 2.88, 5.76, 11.52, 23.04 fF
==========================================  ====================================

The timer's model writer chooses the points of each table itself, and no
option of the writer sets them. A transition axis starts at 0 ps, takes the
kit's points from 5 to 160 ps and ends at the 320 ps transition limit less
the slew that the port's own net adds, so its end moves with the routing
(``clk`` at SS: 304.0 ps in release 1.1, 305.4 ps in 1.2). A load axis
starts at the port's own capacitance and takes the load points of the cell
that drives the port, up to that cell's maximum capacitance (23.04 fF for
HB1xp67, 92.16 fF for BUFx2). The writer then drops, arc by arc, the points
that it can interpolate. The hand-off step therefore writes each model as
the writer gives it and puts every table on the fixed points.

The fixed points are the kit's table points that lie inside every table
written for releases 1.1 and 1.2 at all three corners. The last transition
is 300 ps because the lowest end written was 302.95 ps (``clk`` at FF,
release 1.1). The loads start above the largest port capacitance (1.01 fF)
and end at the smallest maximum capacitance of an output driver
(23.04 fF). The 4 fF output load and the BUFx4 input drivers of the
interface, section 2, lie well inside them.

A value at a fixed point is read from the written table by linear
interpolation along each axis inside that table, as a timer reads the table
itself. A written table is never read beyond its first or last point, with
one exception from release 1.4 on: where an output's load axis starts at
that pin's own capacitance, no total load can lie below it, and the first
segment is extended linearly down to the first fixed load, as a timer
extends it. In release 1.4's build ``rec_data[61]`` at SS starts at 2.18 fF
(layout run pd24d). If any other fixed point lies outside a written table,
the step fails and writes no view.
Every point that the writer keeps inside the fixed ranges is a fixed point,
so the tables are unchanged there. The step checks this at each such written
point and fails on a change over 1 ps. The maximum transition of each input
and the maximum capacitance of each output are lowered to the last fixed
point, 300 ps and 23.04 fF, so that a timer never has to read a table beyond
its points within the limits. The written models are kept in the build.

``make compare-release`` compares two views at the points both hold. Where
a released view has other points, as those of releases 1.1 and 1.2 do, both
tables are read at the points of either that lie inside both ranges, by the
same interpolation, and the report names the ranges that were left out.

3. Clocking
===========

``clk`` enters at the centre of the south edge. The tree builder builds the
top's tree from there and balances the top's registers against the
partitions' insertion, which it reads from their timing views. In layout
run pd17n the root buffer sits in the east channel beside the verify
partition and splits the tree into a west and an east branch. The west
branch runs under verify and up the west channel. From there it feeds one
leaf buffer in the channel between lanes 0 and 1 for both their clock pins,
a leaf below verify for verify's clock pin on its south edge, and a buffer
for 862 of the top's own registers and clock gates. The east branch runs
up the east channel into the channel between lanes 2 and 3, where one leaf
buffer drives both their clock pins and a second buffer the remaining 672
top registers and clock gates. The buffers of pd17n down to the leaves are listed below, with their
lower-left corners in um and the count of the top's registers and clock
gates that each drives through the top's own tree. They come from ``make
clock-branches`` on the routed DEF, run with ``BRANCH_DEPTH=5`` because the
two lane leaves lie one level below the default depth.

=====================  ===========  ==============  =====  =============================
Buffer                 Cell         Position        Sinks  Partition clock pins below
=====================  ===========  ==============  =====  =============================
root, beside verify    BUFx12f      256.8, 44.8     1,534  all five
west, below verify     BUFx12f      198.2, 11.6     862    u_lane0, u_lane1, u_verify
west, beside verify    BUFx8        179.2, 54.8     862    u_lane0, u_lane1, u_verify
west, lanes 0 and 1    BUFx12f      156.5, 108.8    0      u_lane0, u_lane1
west leaf              BUFx8        146.1, 111.0    0      u_lane0, u_lane1
west, top registers    BUFx12f      179.1, 89.6     862    none
verify leaf            BUFx12f      215.5, 13.0     0      u_verify
east, beside verify    BUFx8        250.9, 75.1     672    u_lane2, u_lane3
east, lanes 2 and 3    BUFx12f      317.2, 113.1    672    u_lane2, u_lane3
east, lanes 2 and 3    BUFx8        297.9, 110.2    0      u_lane2, u_lane3
east leaf              BUFx4        284.4, 111.5    0      u_lane2, u_lane3
east, top registers    BUFx12f      393.8, 115.0    672    none
=====================  ===========  ==============  =====  =============================

From release 1.3 the tree builder's trees are trimmed on the routed top to
the port-register figures given below. ``clk`` gets one root delay buffer
(a BUFx6f in layout run pd23d, placed beside the tree's root buffer) that
delays every sink alike, and on ``hclk`` the buffer in front of the
snapshot counters' clock gate is removed and the buffers that drive clock
gates take the largest clock buffer (run record pd23). The buffer list
above is that of run pd17n and was not drawn again for pd23d.

``hclk`` has its own small tree in the south region and is asynchronous to
``clk``.

The base-caller and DMA neighbours share ``clk`` with the slice, and no
synchronizer sits between them and the ``bc_`` and ``rec_`` ports. The chip
clock tree must therefore reach their registers with the latency that the
slice's port registers see, which is the slice's mean insertion at those
registers plus the chip's delay to the slice pin. The limits on insertion
and skew, and the figures measured on run pd17n, are given in the
specification, section 10.

The mean insertion at the port registers is listed below. A partition's
figure runs from its own clock pin and is the reference of its port budgets
in hierarchical timing. The slice's figures run from the slice's clock pin
and are interface figures with a band (specification, section 10): each
mean lies within 10 ps of release 1.1's value, and the spread between the
earliest and latest register of the group at SS and FF is at most 20 ps.

=====================================  ====================  ====================  ==========
Registers                              Specified, SS and FF  Release 1.3, SS, FF   Spread, SS
=====================================  ====================  ====================  ==========
port registers of u_lane0 to u_lane3   --                    215.1 and 125.9 ps    --
port registers of u_verify             --                    244.4 and 147.3 ps    --
``bc_`` registers of the slice         427.8 and 250.2 ps    430.8 and 251.9 ps    11.8 ps
``rec_`` registers of the slice        418.9 and 244.9 ps    425.7 and 253.4 ps    11.6 ps
AHB port registers of the slice, hclk  153.8 and 85.2 ps     153.6 and 84.2 ps     13.3 ps
=====================================  ====================  ====================  ==========

Every figure comes from release 1.3's build (layout run pd23d, sign-off run
so14). The partition figures are the mean clock arrival at the port
registers in the sign-off reports, and the slice figures come from ``make
port-insertion``, which ``make signoff`` runs and which fails outside the
band. The AHB group holds 463 registers at SS and at FF, every register
that captures from an AHB input or reaches ``hrdata``, ``hreadyout``,
``hresp`` or ``irq`` (run record checks01).

4. Resets
=========

``rst_n`` resets the core domain. It is asserted asynchronously and released
through a synchronizer inside the slice, so its release needs no timing from
the chip. ``hresetn`` is the synchronous reset of the ``hclk`` domain. It is
released on an ``hclk`` edge, as AHB-Lite requires, and is timed like the
other AHB inputs. Both clocks must run while either reset is asserted. The
minimum lengths and the behaviour of each reset alone and together are given
in the interface, section 7.

5. Operating limits
===================

The slice sustains 16 bases a cycle while the adapters in its input lie at
least a minimum spacing apart, which depends on the number of verify engines
(specification, section 4.3). The slice is built with twelve engines, which
ID[7:0] reports. Closer adapters slow the input through ``bc_ready``, and
nothing is lost. The limits on the input are listed below.

=============================  =======================  ==============================
Limit                          Value                    Source
=============================  =======================  ==============================
minimum adapter spacing        2,304 bases              specification, section 4.3
spacing with no split record   2,304 bases              specification, section 5.2
longest read                   1,048,576 bases          specification, section 2.1
wells                          1,024                    specification, section 2.1
=============================  =======================  ==============================

Full rate also needs the wells spread over the four lanes (lane = well mod
4), because each lane takes at most one beat in four cycles.

The rates measured on the RTL testbench at commit a8a16b1 are listed below.

==========  ==========================================  ===========================================
Bench run   Load                                        Rate
==========  ==========================================  ===========================================
workload    1,024 wells interleaved with read ends,     16,000 bases per kilocycle, no split record
            adapters 2,304 bases apart in the stream,
            MERGE_AGE 4,608
saturate    32 wells, adapters 75 to 105 bases apart    193 results per kilocycle, 1,029 per mille
            in each read                                of the ENGINES / 64 rate
==========  ==========================================  ===========================================

Verify clears slightly more than ENGINES / 64 candidates a cycle, because an
engine takes 62 cycles a candidate. At the rated spacing at most 37 merge
boundaries were open at once in the workload run, against 80 entries, so
closer adapters can split records, each flagged by ``split`` (bench02 Queue
priority and merge table size).

6. Software sequences
=====================

6.1 Start
---------

After a reset, software starts the slice as follows:

#. Wait until STATUS.CORE_READY reads 1.
#. For each of the 64 buckets, write SEED_INDEX and then SEED_DATA. Unused
   buckets get offset 63. Every bucket is written, because the seed memories
   are not cleared by reset.
#. Write ADAPTER0, ADAPTER1 and ADAPTER2.
#. Write THRESHOLD, and MERGE_AGE where the default does not suit.
#. Write IRQ_ENABLE.
#. Write CTRL with ENABLE set.

Base calls may be offered before step 6, but no candidate is made from them,
except from the tails of reads that ended before step 6 and from the k-mers
that the first beats after step 6 of a read still in progress scan, which
can hold bases offered before it.
Software changes the adapter and threshold only while CTRL.ENABLE is 0 and
the slice has drained, because the adapter takes three writes and a candidate
verified between them would meet a mixed adapter.

6.2 End of a batch
------------------

Boundaries age in accepted beats, so the last boundaries of a batch stay open
once the input stops. Software closes the batch as follows:

#. Send the last beat of every well's last read with ``last`` set, stop the
   input and keep ``rec_ready`` high.
#. Wait until the slice has drained. Two snapshots at least 4,096 core cycles
   apart must both show CNT_RESULTS equal to CNT_CANDIDATES and the same
   CNT_CANDIDATES. The gap covers the idle-slot scan of every pending tail,
   three four-cycle slots for each of 256 wells (3,072 cycles).
#. Write COMMAND.FLUSH.
#. Wait until STATUS.FLUSH_BUSY reads 0, or for IRQ_STATUS.FLUSH_DONE.
#. Write COMMAND.SNAPSHOT and read the counters.

A flush taken while results are still in flight can split an adapter into
two records (interface, section 8.2), which is why step 2 comes first.

7. Power
========

The static IR drop of each rail is shared between the top and the
partitions as the specification, section 11, gives. Partitions bring VDD and
VSS out as M6 pins on straps at a 2.16 um pitch, so two straps of each rail
cross every seed memory. The pd06 layouts were built with the earlier
pitch. The top builds its grid on M7, M8 and M9, with M7
straps on the partitions' M6 pins, and takes supply from bumps on M9 at a
50 um pitch for each rail.

The memory power used for IR analysis is estimated as listed below.

=================  =====  ===========  ==========
Memory             Count  Each (mW)    Total (mW)
=================  =====  ===========  ==========
fakeram_256x128    8      3            24
fakeram_256x64     3      2            6
fakeram7_64x28     16     0.6          9.6
all                27                  39.6
=================  =====  ===========  ==========

The figures that need a run are listed below. For the chip's power plan,
a slice draws the figures below on the workload at TT; at 1.2 GHz both
the sign-off's figure and the figure with the memories at their scaled
estimates are given (specification, section 15).

================================  ======  ================================
Item                              Limit   Figure
================================  ======  ================================
static IR drop, top               2.0%    1.122% at 1.1 GHz, 1.184% at 1.2
                                          GHz, run so16 (estimate)
static IR drop, each partition    0.5%    lane 0.287%, verify 0.223% at 1.1
                                          GHz, run so16 (estimate)
slice power, 1.1 GHz              137.2   119.86 mW (24.85 mW a lane,
                                  mW      15.22 mW verify), record runs
                                          on pd25e (estimate)
slice power, 1.2 GHz              146.2   126.60 mW by sign-off, 130.10 mW
                                  mW      with the scaled memory
                                          estimates (estimate)
================================  ======  ================================

8. Scan
=======

The slice has full scan in 14 chains, shifted at 100 MHz with both clocks at
10 ns. ``scan_en`` drives the scan enables and the clock gates' test enable.
``test_mode`` bypasses the reset synchronizer and holds the reset pipelines
released. The chains are listed below.

==============  =============  =======  ===========
Chains          Domain         Clock    Length
==============  =============  =======  ===========
0, 1            u_lane0        clk      4,148 each
2, 3            u_lane1        clk      4,148 each
4, 5            u_lane2        clk      4,148 each
6, 7            u_lane3        clk      4,148 each
8 to 11         u_verify       clk      1,925 (11: 1,922)
12              top            clk      5,397
13              top            hclk     488
==============  =============  =======  ===========

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched
after placement, and the lengths above are those of layout run pd23d, which
the scan shift check shifted through in full (46,766 flops) in the build of
run so14. The spare flops are in no chain.

9. Spare cells and metal-only changes
=====================================

Every level holds locked groups of spare cells (specification, section 13),
so that a fix found after the base layers are taped out can be made in metal
alone. The hand-off lists them per level in ``LEVEL_spares.tsv``: instance,
cell, location and orientation, and the tie nets of its inputs. A spare is
free while its outputs are open and its inputs lie on its group's tie nets.
Spare flops have only a QN output, and their clock pins are tied low. A
spare clock gate taken into use needs its SE pin on ``scan_en``. The top's
groups have a low tie cell only, so an ECO that needs a high takes an
inverter of the group.

A change in a lane lands in all four lane instances, which share one
partition database, and needs no change at the top unless a port changes.
The project's own procedure is ``make eco-drill`` (run record eco01), which
does the following for each changed level:

1. The change is described in gate terms beside its RTL patch
   (``tests/eco/LEVEL.toml``): the nets that are cut and the gates, by kind,
   that join them. ``scripts/eco_map.py`` gives each gate the nearest free
   spare of its kind and writes the ECO netlist and the connection edits.
2. On the routed database, the edits reconnect the spare pins, the wires of
   each touched net alone are destroyed, and an incremental global route and
   the detailed router route them again. No instance is added, moved,
   resized or flipped.
3. The GDS is streamed as in the flow. The instances are compared with the
   base from the DEFs, and the base layers with a KLayout XOR of the GDS.
   The ECO netlist is proved equivalent to the patched RTL, and the drilled
   layout is judged by the sign-off command's timing, DRC and LVS.

A lane change also gives new partition views for the top, whose abstract
equals the base's because the pins and obstructions do not change. The
drilled layouts of the drill are not released; the released layout is the
base.

10. Changes at the ports in release 1.2
=======================================

Release 1.2 changes no port, register or protocol of the slice. A core
write met by a core reset now ends with OKAY and its full effect or with
ERROR and none (interface, section 8.2), and the lanes, verify and the top
enter and leave reset in the same core cycle (interface, section 7.2).
Software that wrote a SEED_DATA bucket again after any core reset, as
release 1.1 advised, may keep doing so.

The physical views differ from release 1.1 as listed below (``make
compare-release`` against release 1.1's hand-off, run so12).

===========================  ==================================================
View                         Difference
===========================  ==================================================
partition LEFs               none, the same checksums
partition Liberty            rewritten from the 1.2 layouts, which hold the
                             spare cells (not compared)
slice outline and core       none
slice pins                   219 of 255 moved along their edges, by 1.2 um at
                             the median and 11.9 um at most, because the pin
                             placer follows the top's netlist, which the reset
                             fix changed; names, layers and edges are the same
slice Liberty at the ports   constraint and clock-to-output arcs within 80 ps
                             at SS at the ``bc_`` and ``rec_`` ports, with the
                             mean clock insertion at their registers 24.1 and
                             26.8 ps lower (403.7 and 392.1 ps at SS)
===========================  ==================================================

A chip that took release 1.2's hand-off routed to those pins and timed the
slice with its 1.2 views. Release 1.3 takes both back (section 11).

11. Changes at the ports in release 1.3
=======================================

Release 1.3 changes no function, port, register or protocol; its RTL is
that of release 1.2. It restores the slice's physical interface of release
1.1, which release 1.2 had moved, as listed below against both releases
(``make compare-release`` in the build of run so14).

===========================  ========================  =====================================
View                         Against release 1.1       Against release 1.2
===========================  ========================  =====================================
slice pins                   none                      219 of 255 back at 1.1's places
slice LEF                    the same checksum         1.1's checksum again
port-register insertion      within 8.5 ps             ``bc_`` and ``rec_`` 27.2 and 33.6
                                                       ps later at SS, AHB 9.7 ps earlier
slice Liberty at the ports   up to 377 ps, from the    up to 369 ps
                             port paths (see below)
partition LEFs               the same checksums        the same checksums
===========================  ========================  =====================================

Every pin of every level is now placed from a committed pin plan, made
from the released hand-off's abstract (the slice's from release 1.1's,
SHA-256 ``e8902fbf0aa0e717``), and ``make check-pins`` fails when a built
level differs from its plan. The port-register insertion is an interface
figure with a band (section 3).

A chip that took release 1.2's hand-off must change back the following:

* route the slice's pins to release 1.1's places again, which are those
  of release 1.3 (219 of the 255 pins move back along their edges, by up
  to 11.9 um);
* balance the neighbours' clock tree to the port-register insertion of
  section 3 again, which is 27.2 and 33.6 ps later at SS at the ``bc_``
  and ``rec_`` registers than release 1.2's, and 9.7 ps earlier on
  ``hclk``;
* replace the slice's LEF, Liberty, netlist, SPEF and GDS by release 1.3's.

A chip still on release 1.1's views needs new Liberty, netlist, SPEF and
GDS only, for the function of release 1.2, and keeps its routing to the
pins.

The slice's Liberty is not restored to release 1.1's. The paths between
the port registers and the ``bc_`` and ``rec_`` pins differ from 1.1's
beyond the clock: 1.1 drove each ``rec_data`` output through one to three
delay cells and 1.3 through one buffer, so clock-to-output is shorter by
up to 114 ps at SS, and the ``bc_data`` input paths carry fewer hold delay
cells (release record 1.3, section 3). The chip must time the slice with
release 1.3's views and check hold at the DMA neighbour's ``rec_`` inputs
again.

12. The 1.2 GHz grade
=====================

From release 1.4 the slice has a second speed grade: the same layout and
views, closed and signed off with ``clk`` at 833 ps as well as at 909 ps
(specification, section 14). A chip that runs its stream processor at 1.2
GHz takes the same GDS, LEF, Liberty, netlists and SPEF as one at 1.1 GHz,
routes to the same pins, and balances its clock tree to the same
port-register insertion (section 3); what changes is its constraints.

==============================  ==================================  ==================================
View                            1.1 GHz                             1.2 GHz
==============================  ==================================  ==================================
slice and partition layouts,    the same files                      the same files
LEF, Liberty, netlists, SPEF
slice constraints               ``asf_top_func.sdc``,               ``asf_top-1200_func.sdc``,
                                ``asf_top_shift.sdc``               ``asf_top-1200_shift.sdc``
partition constraints           ``LEVEL_func.sdc``, 1.1 GHz         ``LEVEL-1200_func.sdc``, the
                                budgets (run record rebudget)       grade's budgets (rebudget02)
sign-off configurations         ``asf_lane``, ``asf_verify``,       ``asf_lane-1200``,
                                ``asf_top``                         ``asf_verify-1200``,
                                                                    ``asf_top-1200``
==============================  ==================================  ==================================

In the grade's constraints only the period of ``clk`` and, in the
partitions, the port budgets differ. The slice's own port budgets stay
the specification's absolute ones (360 ps in on ``bc_``, 450 ps out on
``rec_``, 900 ps on the AHB ports), so at 1.2 GHz the base caller and the
DMA neighbour keep the same share of their paths as at 1.1 GHz, and the
slice's side of each is 76 ps shorter, which the grade's sign-off holds.
``hclk`` and the scan shift clock are unchanged. The crossings between
``clk`` and ``hclk`` keep their bound of 909 ps in both grades, which the
four-phase handshakes do not depend on.

The partitions' budgets at 1.2 GHz (ps, the 1.1 GHz ones in brackets):
lane ``beat_valid`` 400 (460), ``beat_data`` 540 (590), ``seed_`` 460
(480), ``cfg_enable`` 380 (410), ``rst_n`` 310 (320), ``beat_ready`` 580
(590), ``cand_`` 540 (610), ``cand_ready`` 420 (440), ``stat_`` 530 (600);
verify ``cand`` 400 (450), ``cand_ready`` 510 (580), ``res_`` 520 (590),
``res_ready`` 340 (380), ``cfg_`` 240 (260), ``rst_n`` 270 (300), ``stat_``
350 (400). Scan ports keep 450 ps in functional mode.

Power at 1.2 GHz rises with the clock and with the memories' access rate;
the memories' estimates are scaled by 1.2/1.1 (specification, section 14).
Flat figures across both levels and the grade's power are given in the
release record of each release, and the power of both grades in section
7.

13. Changes in release 1.5
==========================

Release 1.5 has release 1.4's function, outline, pins and abstracts, and
both speed grades. Each memory is now clocked through a clock gate that
its chip enable opens (specification, section 15), which cuts the slice's
power at 1.1 GHz from 152.5 to 119.9 mW. The gates' test enable is the
scan enable, so in shift mode every memory is clocked on every edge, as
before. The views that changed are listed below.

=====================  ==========================================================
View                   Change against release 1.4
=====================  ==========================================================
GDS, netlists, SPEF    new layout (run pd25e); 27 more clock gates (ICGx4, one
                       beside each memory's clock pin), other cells placed anew
LEF                    none: every abstract has release 1.1's SHA-256
partition Liberty      port arcs moved with the new layout
slice Liberty          port arcs moved by up to 96.7 ps at SS, 26 ps at FF:
                       the top's port paths took other hold and delay cells
                       (release record 1.5, section 3)
constraints            none
=====================  ==========================================================

The ``rec_`` outputs' clock-to-output arcs are up to 71 ps shorter at SS
and 23 ps at FF than in release 1.4, where hold cells left the output
paths, so a chip that takes release 1.5 must check hold at its
neighbours' ``rec_`` inputs again with the new views.

14. Changes in release 1.6
==========================

Release 1.6 is release 1.5's layout with two changes in metal alone, made
on spare cells that the base layers already hold (run record eco02). No
cell is added, removed, moved or resized, and the clock tree, pins and
outline are 1.5's. What the chip sees change is listed below.

===============  ====================================================  ==========================
Item             Release 1.6                                           Release 1.5
===============  ====================================================  ==========================
ID               0xA5F0020C, version field [15:8] reads 2              0xA5F0010C, version 1
CNT_STALLS       stalled cycles of each lane while it is enabled;      every stalled cycle of
                 a table load with ENABLE clear adds 0                 each lane; the same load
                                                                       adds 256
===============  ====================================================  ==========================

Software tells the two apart by ID's version field (interface, section 6).
A SEED_DATA write with ENABLE set still adds 4, one lost lookup cycle a
lane. The views of the hand-off that changed are listed below.

=====================  ==========================================================
View                   Change against release 1.5
=====================  ==========================================================
GDS                    lane and top: metal and vias V1 to M6 (lane) and V1 to M7
                       (top, which holds the lanes); every base layer equal;
                       verify equal on every layer
netlists, SPEF         lane: one spare AO22 connected; top: two spare AO22
                       cells connected; verify unchanged
spare list             the three spares listed as used, with their nets
LEF                    none: every abstract has release 1.1's SHA-256
partition Liberty      lane: written from the changed layout; verify unchanged
slice Liberty          equal to 1.5's at every ``bc_`` and ``rec_`` arc at SS,
                       TT and FF (largest difference 0.00 ps)
constraints            none
=====================  ==========================================================

The masks that a chip already taped out with release 1.5 must renew are
the lane's and the top's metal and via layers listed above. The changed
paths hold by more than 46 ps and meet setup by more than 90 ps at both
grades (run record eco02, section 6).

15. Changes in release 1.7
==========================

Release 1.7 repairs seven faults of release 1.6's RTL, and every level is
laid out again (run record pd26). The outline, pins, abstracts and
port-register insertion figures are release 1.6's. What software and the
chip see change is listed below.

=========================  ==============================================  ==============================
Item                       Release 1.7                                     Release 1.6
=========================  ==============================================  ==============================
MERGE_AGE 0                every passing result leaves in a record of      results of the same beat
                           its own, ``merged`` = 1                         merged into one record
End of a batch (6.2)       no split record at the rated spacing; the       5 to 14 records with split
                           merge table holds 80 boundaries                 set; 40 boundaries
Read cut by a core reset   neither its rest nor its tail is scanned        scanned against stale bases
Fabric reset alone         the core clears ENABLE; no candidate until      the lanes stayed enabled
                           CTRL.ENABLE is written again
Core reset entry           every partition and the top enter reset in      one partition could enter a
                           one cycle; a SEED_DATA write that ends OKAY     cycle early and miss the write
                           is in all four lanes
Read of 2^20 bases         an adapter near its end is verified in its      taken as a read that started
                           own read                                        inside an adapter
Bursts of hits on one bus  verify keeps ENGINES / 64 results a cycle       173 to 176 results per
                           while it holds 16 or more candidates            kilocycle at 12 engines
=========================  ==============================================  ==============================

ID still reads 0xA5F0020C. The views of the hand-off that changed are
listed below.

=====================  ==========================================================
View                   Change against release 1.6
=====================  ==========================================================
GDS, netlists, SPEF    new layout of every level (run pd26g); an 80-entry merge
                       table at the top; gates of the ``bc_`` and ``rec_`` port
                       registers clocked one level above their leaves
LEF                    none: every abstract has release 1.1's SHA-256
partition Liberty      port arcs moved with the new layout
slice Liberty          written with the 5% OCV derates in place (section 2), so
                       the setup and hold arcs at the inputs hold the slice's
                       own variation; the port arcs also moved with the new
                       layout
constraints            the lane's scan outputs keep 560 ps in the functional
                       mode
=====================  ==========================================================

A chip that takes release 1.7 must time the slice with release 1.7's views
and check hold at its neighbours' ``rec_`` inputs again.
