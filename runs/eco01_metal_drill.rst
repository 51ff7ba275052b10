.. ==========================================================================
.. eco01_metal_drill.rst : Metal-only ECO drill on the spare-cell layouts
.. ==========================================================================

==============================
eco01 Metal-only ECO drill
==============================

A chip team that takes the base layers to tape-out must be able to make a
late fix in metal alone, with the spare cells that the layout already holds.
Run eco01 drills that path on the lane and the top. Two small RTL changes of
the kind found after a base tape-out are mapped onto spare cells, the spare
pins are reconnected in the routed databases, only the touched nets are
routed again, and the result is checked against the base layout and the
patched RTL. The drilled layouts are not released. The released layout is
the base.

The drill ran on the spare-cell layouts of layout run pd19 (commit 3b90e1a,
built with ``THREADS=4``), copied into a folder of their own, through
``make THREADS=4 eco-drill ECO_BASE_BUILD=build/sp
ECO_RTL=build/rtl-3b90e1a/rtl`` at commit b9e96c3. The RTL folder is
``git archive 3b90e1a rtl`` unpacked, since pd19 predates the reset-stage
fix in ``rtl/``. In a release build both variables keep their defaults,
the build folder itself and ``rtl/``. The base DEFs had these checksums
(sha256, first 12 digits): lane ``36606dee68bd``, top ``be55d2ebbdfc``,
verify ``b70bd7b17e00``.

1. The changes
==============

Both patches are kept in ``tests/eco/`` and are never applied to ``rtl/``.
Each has a description in gate terms beside it (``asf_lane.toml``,
``asf_top.toml``), which names the nets that are cut and the spare gates, by
kind, that join them. The changes are listed below.

==========  ============================================  ===================================
Level       Change                                        Gates
==========  ============================================  ===================================
asf_lane    ``stat_stall`` pulses only in a stalled       one flop (registered
            cycle in which a beat was offered in the      ``beat_valid``), an inverter and a
            cycle before (``stall & beat_waiting``)       NOR2, and two buffers for hold
asf_top     IRQ_STATUS.FLUSH_DONE is set one core cycle   one flop (delayed done pulse) and
            after the merge stage's done pulse, from a    an inverter
            register beside the flags
==========  ============================================  ===================================

The lane's change lands in all four lane instances, which share one
partition database. It keeps the port's input path short by registering the
offer before it qualifies the stall. The top's change moves the flag's set
off the long path from the merge stage, which runs about 195 um through
repeaters.

2. The stage
============

``make eco-drill`` (``flow/eco_drill.mk``) runs the following steps for the
lane and then the top. Each drilled layout is written to
``build/eco/LEVEL/`` under the flow's own file names, and the base is never
written.

1. ``scripts/eco_map.py`` reads the base DEF for the places of cells and the
   nets on their pins, resolves each net that the description names, and
   gives each gate the nearest free spare of its kind. A spare is free when
   its outputs are open and its inputs lie on its group's tie nets. The
   distance is taken from the spare's centre to the mean of the cells that
   the gate's nets join, and the choice is repeated until it settles, since
   gates that share a new net pull on each other. A pin that is moved within
   a cone must change only that cone's register, or the script stops. The
   script writes the ECO netlist (the base ``final.v`` with the edits),
   the connection edits as OpenROAD Tcl, and ``map.rpt``.
2. ``flow/eco_drill.tcl`` reads the base ``9_final.odb``, opens an
   incremental global route, applies the edits, destroys the wires of each
   touched net alone (``odb::dbWire_destroy``), and routes them again with
   ``global_route -end_incremental`` and ``detailed_route``. It stops on an
   antenna violation, a router violation, or any instance added, moved,
   resized or flipped, and writes the database, DEF, netlist and SPEF.
3. The GDS is streamed by ``flow/gds.py`` as in the flow. The top's drilled
   GDS merges the drilled lane and the base verify partition.
4. The drilled lane's abstract and timing views are written by
   ``flow/views.tcl`` for the drilled top. The abstract equals the base's.
5. Own checks (section 4), timing before and after (section 5), and
   sign-off of each drilled layout (section 6).

The spare cells and their tie nets are dont_touch in the database, so each
edit frees the cell and nets it changes and marks them again after.

3. Spare cells and nets
=======================

The script chose the spare cells below. The offset is the distance from the
spare to the point that its nets pull it to.

==========  ===============  =====  ==================  ==============  ===========
Level       Gate             Kind   Spare cell          Place (um)      Offset (um)
==========  ===============  =====  ==================  ==============  ===========
asf_lane    offer_delay      buf    spare_g011_buf_0    63.69, 77.09    11.33
asf_lane    offer_hold       buf    spare_g011_buf_1    63.75, 76.82    14.49
asf_lane    beat_waiting     dff    spare_g012_dff_1    91.42, 75.20    9.63
asf_lane    stall_n          inv    spare_g012_inv_1    93.64, 75.47    2.31
asf_lane    stall_counted    nor2   spare_g012_nor2_0   93.37, 75.47    1.45
asf_top     flush_done       inv    spare_g007_inv      262.39, 12.82   15.93
asf_top     flush_done_late  dff    spare_g006_dff      223.18, 6.88    23.92
==========  ===============  =====  ==================  ==============  ===========

Seven spares of four groups were used, out of 300 in the lane and 386 at
the top. Each reconnected input left its group's low tie net, and no other
input of a used spare had to move. The nets that changed and their routed
length before and after the drill are listed below, from ``nets.rpt``.

==========  ==========================  =========  ========  ========
Level       Net                         Before um  After um  Added um
==========  ==========================  =========  ========  ========
asf_lane    ``net6662``                 84.14      98.83     14.69
asf_lane    ``eco_offer_delayed``       0.00       0.39      0.39
asf_lane    ``eco_offer_held``          0.00       29.11     29.11
asf_lane    ``clknet_leaf_74_clk``      37.33      38.23     0.90
asf_lane    ``eco_beat_waiting_n``      0.00       1.53      1.53
asf_lane    ``_15624_``                 44.63      41.04     -3.59
asf_lane    ``eco_stall_n``             0.00       0.43      0.43
asf_lane    ``eco_stall_counted``       0.00       4.63      4.63
asf_lane    ``spare_g011_lo``           5.61       5.21      -0.40
asf_lane    ``spare_g012_lo``           6.79       5.48      -1.30
asf_lane    total                                            46.39
asf_top     ``net10616``                91.95      65.23     -26.71
asf_top     ``eco_flush_done``          0.00       45.80     45.80
asf_top     ``clknet_leaf_103_clk``     17.35      29.34     11.99
asf_top     ``eco_flush_done_late_n``   0.00       17.01     17.01
asf_top     ``spare_g006_lo``           2.57       2.30      -0.27
asf_top     ``spare_g007_lo``           3.40       3.34      -0.06
asf_top     total                                            47.76
==========  ==========================  =========  ========  ========

``net6662`` is the lane's buffered ``beat_valid``, ``_15624_`` the old next
state of ``u_slot.stat_stall``, and ``net10616`` the top's repeated and
inverted done pulse, which the flag's AO331 read at two pins. The two
clock leaves gained one sink each. The router finished every touched net
with no violation and no antenna fault, and ``drt::check_drc`` found none
in either database.

4. Checks
=========

Each check is a committed script, and each was seen to fail on a bad input:
the layout checks and the lane's proof by ``make eco-drill-selftest``, the
top's proof by ``make eco-equivalence-selftest-asf_top``, and the timing
table on the first mapping of section 5. The results on the drilled layouts
are given below.

==================================  =====================================  ===========================================
Check                               Drilled lane and top                   Bad input, result
==================================  =====================================  ===========================================
Placement, ``eco_placement.py``     PASS: 0 added, removed, moved,         lane with a BUFx2 placed over ten fillers:
                                    resized or flipped, pins equal         FAIL (1 added, 10 removed); lane with the
                                                                           spare flop moved four sites: FAIL (1 moved)
Base layers, ``eco_xor.py``         PASS: 19 layers, 0 differ, at both     the same two layouts: FAIL, 13 of 19
                                    levels                                 layers differ in each
Equivalence with the patched RTL    lane EQUIVALENT, top EQUIVALENT        drilled netlists against the RTL without
                                                                           the patch: NOT-EQUIVALENT at ``stat_stall``
                                                                           (lane, 1 minute) and ``hrdata[2]``, the
                                                                           FLUSH_DONE bit (top, 51 minutes)
Timing before and after             PASS at both levels (section 5)        first lane mapping, hold -22.9 ps: FAIL
==================================  =====================================  ===========================================

The layers compared are every layer of either GDS except V1 and M2 to M9
with their vias (GDS layers 20, 21, 25 to 95 of the kit's layer map). That
leaves the wells, fins, gates, gate cuts, active, implants and threshold
layers, the local interconnect (LIG, LISD), the contact V0, M1 and the cell
boundaries, which are the masks that the base layers fix. V1 is left out
because the router lands on the cells' M1 pins through it, so every new
connection adds a V1 cut. The router's V1 landings also add M1 enclosures,
so M1 holds five more shapes in the drilled lane (911,797 against 911,792)
and 22 more at the top, all inside the pins' own M1, and the XOR of M1 is
empty.

The equivalence check also failed once on a real mismatch. The first full
run patched the current ``rtl/``, which holds the reset-stage fix that
layout run pd19 predates, and the drilled top was found not equivalent, at
``bc_ready`` and the AHB read data. The make include now patches the RTL
that the base layouts were built from (``ECO_RTL``), ``rtl/`` by default.

The two bad layouts are the drilled lane's DEF edited by
``scripts/eco_bad_def.py`` and streamed as the flow does. They stand for an
ECO that places a new cell and one that moves a cell. The drill's own stage
would stop on either before writing a layout, because it compares every
instance's master, place and orientation with the base.

The top's proof needs both resets held for eight ticks, its inferred clock
gates taken as enables, registers with no reset picked after the reset,
and crossings searched at best effort. With them the base top netlist was
proved equal to the RTL without the patch, the synthesis stages serving
as hints. On four threads the drilled top stayed undecided: three
runs ran out at about 1,650 s of a 2,400 s budget (no relation found, 712
registers of the golden unknown), and a fourth was stopped at 1,860 s of
7,200. On six threads it was proved equal in two to four minutes in each
of four runs, so the top's job takes six threads. The lane's proof took the
project's usual job and passed in 73 s.

5. Timing before and after
==========================

The drill's own sessions time the base and drilled databases one mode and
corner at a time with their extracted parasitics, as the post-route ECO
stage does. The table gives the worst slack in mode func (ps). Shift was no
worse, and no slew, capacitance or fanout limit failed.

==========  ======  ==========  ==========  ==========  ==========  ===============
Level       Corner  Setup base  Setup ECO   Hold base   Hold ECO    ECO paths
==========  ======  ==========  ==========  ==========  ==========  ===============
asf_lane    SS      68.9        68.8        31.8        31.8        168.4 / 78.3
asf_lane    FF      167.0       167.1       3.9         4.0         320.8 / 21.4
asf_top     SS      88.4        88.6        21.7        21.7        554.1 / 127.6
asf_top     FF      245.2       245.3       9.7         9.7         703.0 / 53.4
==========  ======  ==========  ==========  ==========  ==========  ===============

The last column gives the worst setup and hold slack of any path through
the change. Sign-off's own timing of the base and drilled layouts, each run
with ``--only timing`` and its own folder, gave the figures below (ps,
func).

==========  ======  ==========  ==========  ==========  ==========
Level       Corner  Setup base  Setup ECO   Hold base   Hold ECO
==========  ======  ==========  ==========  ==========  ==========
asf_lane    SS      77.3        75.4        27.1        25.3
asf_lane    FF      186.5       186.3       5.6         5.6
asf_top     SS      94.8        95.2        23.8        24.2
asf_top     FF      268.7       268.6       9.5         9.5
==========  ======  ==========  ==========  ==========  ==========

The lane's setup at SS fell by 1.9 ps on the same path, from
``beat_data[1]``. Its budget counts from the latest clock arrival in the
lane, and that register, now ``u_tail.g_well[233].entry_length[2]``,
arrives 1.8 ps later on the drilled layout. Clock skew went from 24.2 to
24.3 ps in the lane and stayed at 31.3 ps at the top.

The drill was first developed on a copy of the 1.1 layout with three
spare groups added for testing only. There, the first mapping of the lane
registered the buffered ``beat_valid`` directly and missed hold by 22.9 ps
at SS and 15.3 ps at FF, since an input port with no input delay reaches
the new flop with no hold buffer. A spare buffer and an XOR with one input
held low mended it there, but the timer warned that the kit's fast Liberty
has no arc through the XOR's A pin (STA-1122), which leaves such a path
untimed at FF. Two spare buffers replace them.

6. Sign-off
===========

Each drilled layout was judged by ``signoff run signoff/LEVEL_eco.toml
--only timing,drc,lvs,frozen`` with its own ``--out``. The configurations
include the level's locked limits, point at the drilled DEF and GDS (the
top's at the drilled lane's GDS and views), and freeze placement, base
layers, pins and outline against the base DEF.

.. code-block:: text

   asf_lane-eco (build/eco/signoff-asf_lane)
   PASS  frozen 4 of 4, electrical 13 of 13, parasitics 3 of 3, corners 11 of 11,
         slack 36 of 36, lvs 7 of 7, drc 3 of 3, exceptions 3 of 3,
         constrained 19 of 19, clocks 10 of 10, sdc 20 of 20
   SIGNOFF PARTIAL asf_lane-eco (not signed off): 11 passed
   asf_top-eco (build/eco/signoff-asf_top)
   PASS  frozen 4 of 4, electrical 13 of 13, parasitics 3 of 3, corners 11 of 11,
         slack 42 of 42, lvs 7 of 7, drc 3 of 3, exceptions 3 of 3,
         constrained 19 of 19, clocks 16 of 16, sdc 23 of 23
   SIGNOFF PARTIAL asf_top-eco (not signed off): 11 passed

Sign-off's frozen figures agree with the own checks: no cell added,
removed, resized or moved, and 10 nets rerouted in the lane and 6 at the
top. The verdict is partial by design, because the other checks do not
judge a drilled layout against the base.

The whole stage took about 50 minutes on the shared machine: mapping and
routing 10 s a level, the GDS and XOR 1 to 3 minutes a level, the proofs
73 s (lane, four threads) and 127 s (top, six threads), and sign-off 7
minutes (lane) and 25 minutes (top), most of it DRC.

7. What was not run
===================

* The drill ran on the spare-cell layouts of run pd19, not on the release
  1.2 build, whose spare groups were placed again in run pd21. The release
  runs ``make eco-drill`` again on its own build, and the spares chosen
  there will differ.
* Sign-off's DRC samples windows of 10 um: 36 of the lane's 153 and 207 of
  the top's 1,035. Whether the sampled windows cover the changed nets was
  not checked. The router's ``check_drc`` covered both whole databases and
  found nothing.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and at the top it checked the
  partitions at their pins only.
* The patched RTL was not simulated. The bench, coverage and mutants were
  not run on it, and the equivalence proofs show only that each drilled
  netlist does what its patch says.
* The bad layouts of the self-test are edited DEFs, not the output of an
  ECO run, since the stage itself refuses to write such a layout.
* Sign-off's lock, function, logic, layout and project groups were not run
  on the drilled layouts.
