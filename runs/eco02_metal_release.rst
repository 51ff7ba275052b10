.. ==========================================================================
.. eco02_metal_release.rst : Metal-only ECO of release 1.6
.. ==========================================================================

===================================
eco02 Metal-only ECO of release 1.6
===================================

Release 1.6 changes two things as a metal-only ECO on release 1.5's routed
databases (layout run pd25e). The lane's CNT_STALLS contribution counts only
stalled cycles in which the lane is enabled, and ID reads version 2
(specification, sections 3.5 and 7). Cells, placement, clock tree, pins and
outline stay as in 1.5. Verify is not changed.

The stage was developed and first run on pd25e's own build (``THREADS=8``)
at commits 2cd531f to 53ef45f. The base DEFs had these checksums (SHA-256,
first 16 digits), which the stage prints first (``build/eco/base.sha256``):
lane ``b6e3e0be180fe2f3``, verify ``17081b86e84fc5b2``, top
``6fcb2472e1c81600``, equal to release 1.5's.

1. The change in RTL and in gates
=================================

The RTL change is a patch in ``eco/`` that make applies to a copy of
``rtl/`` in ``build/eco/src``. ``rtl/`` stays at release 1.5.

==========  ==============================================  ===============================================
Level       RTL (patch)                                     Gates (description)
==========  ==============================================  ===============================================
asf_lane    ``stat_stall <= stall & cfg_enable``            one AO22 with its second pair on the low tie,
            (``eco/asf_lane.patch``)                        as an AND ahead of the stall register's D
                                                            (``eco/asf_lane.toml``)
asf_top     ``VERSION = 8'd2`` (``eco/asf_top.patch``)      two AO22 cells, second pairs on the low tie
                                                            (``eco/asf_top.toml``)
==========  ==============================================  ===============================================

In the lane, the stall register's next state is ``rst_n & stall``
(``_16479_``, the output of an AND2). The AO22 ANDs it with the enable and
drives the register's D pin. The enable is taken from ``net9698``, behind
the hold cell ``hold9931`` that already delays ``cfg_enable`` to the slot's
idle register. The input port has no minimum input delay, so a tap on the
port net ahead of that cell would need hold buffers of its own.

At the top, ``hrdata`` is a mux of the registered index ``data_index``.
Synthesis left no net that is high for ID alone, but ``_07001_`` (the output
of NAND2 ``_15790_``) is its complement, high for every other index. It was
found by evaluating every net whose fan-in is the index alone over the 32
index values. Bit 8 loses ID's 1 where the first AO22 ANDs the old bit
(``net9790``) with ``_07001_`` ahead of the output buffer. Bit 9 gains ID's 1
where the second AO22 ANDs the complement of the old bit (``_07008_``) with
``_07001_`` ahead of the existing output inverter ``_15799_``. The ID decode
is mutually exclusive with every other register's, so no other read changes.

2. Spare cells and rerouted nets
================================

``scripts/eco_map.py`` gave each gate the nearest free spare of its kind.
The offset is the distance from the spare to the point that its nets pull
it to.

==========  ===============  ====  ===================  ===============  ===========
Level       Gate             Kind  Spare cell           Place (um)       Offset (um)
==========  ===============  ====  ===================  ===============  ===========
asf_lane    stall_enabled    ao22  spare_g012_ao22      92.20, 74.93     4.65
asf_top     version_bit8     ao22  spare_g006_ao22      222.88, 7.15     37.95
asf_top     version_bit9_n   ao22  spare_g004_ao22      141.88, 7.15     51.22
==========  ===============  ====  ===================  ===============  ===========

Only the touched nets lost their wires and were routed again. Their routed
length before and after is listed below, from ``nets.rpt``.

==========  ======================  =========  ========  ========
Level       Net                     Before um  After um  Added um
==========  ======================  =========  ========  ========
asf_lane    ``_16479_``             30.20      29.35     -0.84
asf_lane    ``eco_stall_enabled``   0.00       17.90     17.90
asf_lane    ``net9698``             0.36       21.71     21.35
asf_lane    ``spare_g012_hi``       3.47       2.65      -0.83
asf_lane    ``spare_g012_lo``       7.23       7.24      0.01
asf_lane    total                                        37.59
asf_top     ``_07001_``             45.89      90.95     45.06
asf_top     ``_07008_``             32.91      68.14     35.23
asf_top     ``eco_version_bit8``    0.00       54.64     54.64
asf_top     ``eco_version_bit9_n``  0.00       40.22     40.22
asf_top     ``net9790``             28.67      23.32     -5.35
asf_top     ``spare_g004_lo``       2.57       2.85      0.28
asf_top     ``spare_g006_lo``       2.57       2.49      -0.08
asf_top     total                                        170.00
==========  ======================  =========  ========  ========

The ECO targets in the sign-off configurations bound ``nets_rerouted`` to
these counts, five in the lane and seven at the top. Sign-off's frozen check
counted exactly 5 in ``asf_lane-eco`` and no cell added, removed, moved or
resized. The router left no violation and no antenna fault, and its
``check_drc`` found none in either database.

3. Bench
========

The bench's change is a patch too (``eco/bench.patch``, ``eco/model.patch``).
The patched bench reads ID as 0xA5F0020C and takes its cases from the
patched copy, whose reference model counts a lane's stalls only while it is
enabled. The 18 released cases come out of the patched model byte for byte
as committed, and one case is new. ``stall_enable`` loads all 64 buckets
with ENABLE clear, reads CNT_STALLS after COMMAND.SNAPSHOT, sets ENABLE and
writes one bucket with the lanes idle, and then runs a 128-beat stream with
ENABLE set and three SEED_DATA writes in the traffic. The bench allows
twelve runs, so the case runs after ``read_edges`` in that run. The readings
are listed below.

================================  ==========  ==========  =================
CNT_STALLS after                  1.5 RTL     ECO RTL     Expected (model)
================================  ==========  ==========  =================
the load with ENABLE clear        256         0           0
one bucket written, lanes idle    260         4           4
the stream                        272         16          16
================================  ==========  ==========  =================

The stream adds 12 under both RTLs, as the model gives for 1.5's count and
1.6's alike, since the change removes only disabled cycles. On 1.5's RTL the
run fails (``CNT_STALLS is 256, expected 0``) and every other run passes; on
the patched RTL every run passes, and the locked bench still passes on 1.5's
RTL. These runs were made with the sign-off's bench on scratch
configurations. The fault ``eco/faults/stall_ungated.patch`` puts the 1.5
gating back in the patched copy, and sign-off's faults check saw the new
case catch it in ``asf_lane-eco`` and ``asf_top-eco``. Every existing case
reads 256 fewer stalls on the patched RTL than on 1.5's, where the counter
was not cleared after the table load, and still meets its lower bound.

4. Proofs
=========

The ECO's netlists were proved equal to the patched RTL by the project's own
step (``tools/eco_equivalence.mk``, exit 0 for both levels, a few seconds
each), and to the patched RTL's synthesis by sign-off's equiv in the ECO
configurations. The changed lane against the RTL without the patch ends in a
difference (``make eco-equivalence-selftest-asf_lane``: NOT-EQUIVALENT,
exit 1).

The project's proof compares the whole netlist with the RTL, registers free
to pair by name or behaviour, with ``scan_en`` held at 0 and the scan
outputs left out, the memories and partitions compared at their pins, no
synthesis hints, four threads and a 1,200 s budget. The top's proof also
names both resets (held for eight cycles), takes the inferred clock gates
as enables, lets registers without a reset take any value after it, and
runs on six threads with a 7,200 s budget, as in the drill. Only exit 0
passes. Sign-off's equiv checked every point of both ECO'd netlists in the
record runs (6 of 6 items, ``points.txt`` empty).

5. Causes of release 1.5's drill misses
=======================================

The drill of release 1.5 missed two of its checks. Both were found at their
cause and fixed in the stage that the release ECO uses.

The drilled lane's proof was undecided (exit 2). The project's proof took
the base synthesis's stages as hints, and those stages do not lead from the
patched RTL to a netlist that the spare mapping wrote. The search then never
found a relation between the registers. The same job was reproduced in a
scratch folder, varying one input at a time, at four threads and a 1,200 s
budget:

==========================================================  ====  ========
Netlist, reference and hints                                Exit  Wall
==========================================================  ====  ========
base final netlist, 1.5 RTL, base stages                    0     9 s
base final netlist, 1.5 RTL, no hints                       0     10 s
drilled netlist, patched RTL, base stages (the drill)       2     830 s
drilled netlist, patched RTL, patched RTL's own stages      2     808 s
drilled netlist with its flop renamed, patched stages       0     8 s
drilled netlist, patched RTL, no hints                      0     11 s
release 1.4's drill, no hints                               0     11 s
drilled netlist, unpatched RTL, no hints                    1     4 s
==========================================================  ====  ========

The memory clock gates, their resize to ICGx4 and the removed tree buffers
were not the cause: the base final netlist proves in 9 s. The patched RTL's
own stages name the new register ``u_slot.beat_waiting$_DFF_P_``, while the
drill builds it from the spare flop ``spare_g012_dff_1``, so they fail too.
The release 1.4 drill had the same fault (its report shows the hint ladder
exhausted, 51,102 points undecided) and proved anyway in 78 s. The ECO's
proofs now take no hints, which describes the netlist truthfully, since no
synthesis wrote it. Every clock, constant and budget stays as before.

The drilled lane missed hold by 8.4 ps at FF, from ``beat_valid`` to the
drill's new offer register. In release 1.5 the flow's hold repair put a
hold cell (``hold9660``) between the port and its input buffer, and the
mapping's ``port:`` reference followed only buffers, so the new load hung
on the port net ahead of both cells:

.. code-block:: text

   beat_valid (in)                                     119.4
   spare_g011_buf_0/Y (BUFx4_ASAP7_75t_R)      18.3    137.7
   spare_g011_buf_1/Y (BUFx4_ASAP7_75t_R)      19.2    156.9
   spare_g012_dff_1/D (DFFHQNx1_ASAP7_75t_R)    2.5    159.5 arrival
                                                       167.8 required
                                                        -8.4 slack (VIOLATED)

The mapping now follows hold cells as well as buffers, so the drill's two
spare buffers hang on ``net7326`` behind the hold cell and the input buffer,
with the delay that the port's other loads get. Hold through the drilled
change is then 28.8 ps at FF and 81.4 ps at SS, with setup 294.6 and 101.2
ps.

6. Timing of the changed paths
==============================

The stage times the base and the changed databases one mode and corner a
session with their extracted parasitics, at both grades. The worst slack of
each whole level did not change, in func and shift, at SS and FF, and no
slew, capacitance or fanout limit failed. The worst slack of any path
through the changed nets is given below (ps).

==========  =======  ======  ==========  ==========
Level       Period   Corner  Setup       Hold
==========  =======  ======  ==========  ==========
asf_lane    833 ps   SS      90.2        116.4
asf_lane    833 ps   FF      291.4       46.4
asf_lane    909 ps   SS      156.2       116.4
asf_lane    909 ps   FF      337.4       46.4
asf_top     833 ps   SS      374.2       275.1
asf_top     833 ps   FF      718.1       123.6
asf_top     909 ps   SS      374.2       275.1
asf_top     909 ps   FF      718.1       123.6
==========  =======  ======  ==========  ==========

The whole level's worst slack before and after, from the same sessions, is
listed below (ps, mode func, 833 ps).

==========  ======  ==========  ==========  ==========  ==========
Level       Corner  Setup base  Setup ECO   Hold base   Hold ECO
==========  ======  ==========  ==========  ==========  ==========
asf_lane    SS      42.6        42.6        28.8        28.8
asf_lane    FF      134.3       134.3       9.7         9.7
asf_top     SS      36.2        36.2        30.4        30.4
asf_top     FF      177.1       177.1       12.0        12.0
==========  ======  ==========  ==========  ==========  ==========

No hold repair was needed: every path through the change holds by more
than 46 ps. Sign-off of the changed lane at 909 ps gave setup 77.6 ps
against 1.5's 79.4 ps, on the same path (``beat_data[59]`` to
``u_slot.slot_index[15]``), while the output hold at ``cand_data[52]`` rose
by the same 1.8 ps. The cause was read from the sign-off's own constraints
and path reports (``timing/func/SS/effective.sdc`` and ``setup.rpt``) of
the base's ``asf_lane`` run in release run so18 and of an ``asf_lane-eco``
run with ``--only timing`` on the same build: the sign-off gives every
port's delay against one register's clock pin, and that pin is another one
in the changed lane.

.. code-block:: text

   run            reference pin of every port delay          its clock arrival
   asf_lane       u_vring.g_copy[0].data[168]$_DFF_P_/CLK    0.2386 ns
   asf_lane-eco   u_tail.g_well[215].entry_length[3]$_DFF_P_/CLK  0.2404 ns

   path beat_data[59] -> u_slot.slot_index[15]     asf_lane   asf_lane-eco
   input external delay ends at                     0.8286     0.8304 ns
   data arrival at D                                0.9565     0.9583 ns
   data required                                    1.0359     1.0359 ns
   slack                                            0.0794     0.0776 ns

The path's own delay (127.9 ps from the port to the register) and its
required time are the same in both runs; only the reference's clock
arrival, and with it every input and output budget, is 1.8 ps later. No
path inside the lane changed. Why the sign-off takes another register as
the reference for the changed netlist was not looked into, since its
checks are the sign-off's own.

7. Masks
========

``scripts/eco_masks.py`` compares every layer of a changed GDS with the
base. No base layer differs at either level, and the changed metal and via
layers below are the masks of the change. The top's GDS holds the four lane
instances, so the lane's changes show there too.

==========  ======  ====================================================  =================
Level       Layers  Changed masks                                         Base layers
==========  ======  ====================================================  =================
asf_lane    36      V1, M2, V2, M3, V3, M4, V4, M5, V5, M6                none differ
asf_top     44      V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7        none differ
asf_verify  36      none: equal on every layer to 1.5's hand-off          none differ
==========  ======  ====================================================  =================

The lane and the top were compared with their base in this build, and the
hand-off's GDS of every level with release 1.5's hand-off
(``make eco-masks-release``), with the same result. The script was seen to
fail on the changed lane's DEF with one cell moved four sites, and with one
cell added, each streamed as the flow does (``make eco-selftest``).

The pictures below draw the shapes that differ, made by the recipe of
``make eco-pictures`` (``scripts/eco_picture.py``) on the GDS files of the
build of release run so18: metal M2 blue, M3 green, M4 orange, M5 violet, M6 red and M7 teal,
vias black, over the placed cells (grey) and memories (pink). The lane's
changes lie within 15.6 x 29.3 um at (83.1, 55.1) um around its spare
AO22. The top's picture takes the top's own shapes only (the lanes' are
the lane's): they lie within 82.4 x 6.5 um along the south edge, at (141.7,
0.8) um, where ``hrdata[8]`` and ``hrdata[9]`` leave the slice (x 175.5
and 175.9 um), on M2 to M7. No V1 shape of the top's own differs (the
top's V1 in the table above comes from its lanes); why was not looked
into. The script
stops with exit 2 when no shape differs (seen on the lane's base GDS
against itself) or when a base layer differs.

.. image:: ../doc/images/asf_lane_eco.png
   :width: 640
   :alt: The lane with the shapes that the ECO changed

.. image:: ../doc/images/asf_lane_eco_zoom.png
   :width: 320
   :alt: The lane's changes, 3 um around them

.. image:: ../doc/images/asf_top_eco.png
   :width: 640
   :alt: The slice with the top's own shapes that the ECO changed

.. image:: ../doc/images/asf_top_eco_zoom.png
   :width: 640
   :alt: The top's own changes, 3 um around them

8. Sign-off
===========

The ECO has its own sign-off configurations, ``asf_lane-eco``,
``asf_lane-eco-1200``, ``asf_top-eco`` and ``asf_top-eco-1200``, named so
that each includes its level's locked limits. Each takes the changed DEF and
GDS and the patched RTL's synthesis, and runs the patched bench, in which
the new case ``stall_enable`` runs after ``read_edges``. Each freezes
placement, base layers, clock tree, pins and outline against release 1.5's
final DEF, and holds the ECO targets as goals. The record runs of section 8
wrote their rows of ``runs/signoff.csv``.

9. What was not run, and weaknesses
===================================

* The changed masks span V1 to M6 in the lane and up to M7 at the top. The
  router was not held to fewer layers.
* Timing before and after was taken by the flow's timer at each grade, and
  sign-off's timing by the ECO configurations. Flat timing of the changed
  slice is the release record's.
* The top's change was found by evaluating nets over the index alone. A
  decode of ID that synthesis had merged with other logic would have needed
  more gates.
