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

Figures are of layout run pd16, built from a clean checkout of the release
commit 96efdd8, whose whole release sign-off (run so8) passed at every
level. The hand-off views were built from the same checkout and are
described in the hand-off record in ``runs/``.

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
GDS         slice and partitions  none                             pd16, so8
LEF         partitions            none                             pd16, so8
LEF         slice                 none                             pd16, read back
Liberty     partitions            SS 0.63 V 100 C, TT 0.7 V 25 C,  pd16, so8
                                  FF 0.77 V 0 C
Liberty     slice                 SS, TT, FF                       pd16, read back
netlist     slice and partitions  none                             pd16, so8
SPEF        slice and partitions  none                             pd16, so8
SDC         slice and partitions  func, shift                      rebudgeted once, pd16
==========  ====================  ===============================  ==============================

The memory timing in the kit is characterized at the typical corner only
(0.7 V, 25 C). Memory arcs in the SS and FF Liberty views therefore rest on
that typical model and are estimates.

The physical figures that integration needs are listed below.

==========================  ====================================  ======================
Item                        Value                                 Status
==========================  ====================================  ======================
outline                     specification, section 9              pd16
signal routing              M1 to M7                              pd16
power                       M8 and M9, bumps on M9                pd16, so8
pin layers and positions    west, east and south edges            pd16
==========================  ====================================  ======================

.. include:: pin_table.rst

3. Clocking
===========

``clk`` enters at the centre of the south edge. The tree builder builds the
top's tree from there and balances the top's registers against the
partitions' insertion, which it reads from their timing views. In layout
runs pd11a, pd14 and pd16 the tree splits at the root into a west and an
east branch, which run up the channels on either side of the verify
partition to one leaf buffer between each pair of lane clock pins, with a
short branch to verify's clock pin on its south edge. The west and east
branches also feed the top's own registers. The buffers of pd16 down to
the leaves, from ``make clock-branches`` on the routed DEF, are listed
below, with their lower-left corners in um and the count of the top's
registers and clock gates that each drives through the top's own tree. The
leaves lie in the channels between the lanes of each pair.

=====================  ===========  ==============  =====  =============================
Buffer                 Cell         Position        Sinks  Partition clock pins below
=====================  ===========  ==============  =====  =============================
root                   BUFx12f      236.6, 8.9      1,534  all five
west, beside verify    BUFx12f      182.9, 35.4     991    u_lane0, u_lane1
west, beside verify    BUFx12f      183.9, 85.3     991    u_lane0, u_lane1
west leaf              BUFx12f      153.4, 111.0    0      u_lane0, u_lane1
verify branch          BUFx12f      236.7, 13.0     0      u_verify
verify leaf            BUFx4        224.3, 13.2     0      u_verify
east, beside verify    BUFx12f      258.9, 48.1     543    u_lane2, u_lane3
east, lanes 2 and 3    BUFx12f      278.9, 109.6    543    u_lane2, u_lane3
east leaf              BUFx8        291.7, 111.2    0      u_lane2, u_lane3
=====================  ===========  ==============  =====  =============================

``hclk`` has its own small tree in the south region and is asynchronous to
``clk``.

The base-caller and DMA neighbours share ``clk`` with the slice, and no
synchronizer sits between them and the ``bc_`` and ``rec_`` ports. The chip
clock tree must therefore reach their registers with the latency that the
slice's port registers see, which is the slice's mean insertion at those
registers plus the chip's delay to the slice pin. The limits on insertion
and skew, and the figures measured on run pd16, are given in the
specification, section 10.

The mean insertion at the port registers is listed below. A partition's
figure runs from its own clock pin and is the reference of its port budgets
in hierarchical timing. The slice's figures run from the slice's clock pin,
and the spread is that between the earliest and latest register of the
group at SS.

=====================================  ================================================
Registers                              Mean insertion, SS and FF
=====================================  ================================================
port registers of u_lane0 to u_lane3   215.7 ps and 126.5 ps (pd16, so8)
port registers of u_verify             236.9 ps and 141.3 ps (pd16, so8)
``bc_`` registers of the slice         349.4 ps and 204.0 ps, spread 22.6 ps (pd16)
``rec_`` registers of the slice        366.6 ps and 216.9 ps, spread 19.1 ps (pd16)
AHB port registers of the slice, hclk  157.7 ps and 87.2 ps, spread 5.7 ps (pd16)
=====================================  ================================================

The slice figures come from ``make port-insertion`` on the routed slice of
run pd16. The AHB group holds 462 registers at SS and at FF, every register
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
boundaries were open at once in the workload run, against 40 entries, so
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

Base calls may be offered before step 6, but no candidate is made from them.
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

The figures that need a run are listed below.

================================  ======  ================================
Item                              Limit   Figure
================================  ======  ================================
static IR drop, top               2.0%    1.485%, run so8 (estimate)
static IR drop, each partition    0.5%    lane 0.356%, verify 0.150%,
                                          run so8 (estimate)
slice power, sustained workload           152.9 mW top, 31.3 mW a lane,
                                          22.3 mW verify, so8
                                          (estimate)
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
12              top            clk      5,392
13              top            hclk     487
==============  =============  =======  ===========

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched
after placement, and the lengths above are those of layout run pd16, which
the scan shift check shifted through in full (46,760 flops).
