.. ==========================================================================
.. handoff.rst : Hand-off views and their read-back
.. ==========================================================================

==================================
Hand-off views and their read-back
==================================

The hand-off views of every level are built by ``make handoff`` from the
routed databases into ``build/handoff``, with a README and a SHA-256
manifest. Run ho1 built the layouts of commit 2a17dd6 with
``make THREADS=3 gds`` and then the views and their read-back. At 3 threads
the layouts are not those of pd09, which was built at 8, so the figures
below are of ho1 only. The views were built again on the layouts of pd14,
for release 1.0 from the clean checkout of run so8, and for release 1.1
from the clean clone of run so10 (last sections). Sections 1 and 4 hold
for every build, and the figures of release 1.1's views are those of its
own section.

1. Views
========

Every level gets the files listed below, in a folder of its own.

==================  =====================================================
File                Source
==================  =====================================================
``LEVEL.gds``       copy of the flow's merged GDS
``LEVEL.lef``       partitions: the flow's abstract; slice: written from
                    the routed database with the same options
``LEVEL_*.lib``     partitions: the flow's views; slice: written at SS,
                    TT and FF, one corner a session
``LEVEL.v``         routed netlist without fill and tap cells
``LEVEL_lvs.v``     routed netlist with fill, taps and supply connections
``LEVEL.spef``      the flow's extraction
``LEVEL_MODE.sdc``  written by write_sdc in func and shift mode
==================  =====================================================

The constraints are written resolved, not copied, because the committed
ones source the sign-off helper for their reference pins. The writer names
the SS library on every driving cell, and that name is removed so that the
SDC reads at TT and FF. The kit has one extraction rules file, so each
level has exactly one SPEF, which sign-off also uses at every corner.

2. Slice model and clock insertion
==================================

The slice's model carries the insertion from its clock pin to its port
registers. It is written with clocks propagated, and a second copy with
ideal clocks was written in the same session for comparison only. The
worst bit of each port, timed through the model in a wrapper and through
the routed top netlist with the partitions' models and the top SPEF, is
listed below (``compare.rpt``, SS, 909 ps, port delays 0, no uncertainty
or derates, all in ps).

============================  ======  ======  =========  ======  ===========
Figure                        Own     Model   Model-own  Ideal   Model-ideal
============================  ======  ======  =========  ======  ===========
bc_valid setup                -62.7   -62.7   0.0        262.1   -324.8
bc_valid hold                 197.1   197.2   0.1        -141.1  338.3
bc_data setup                 22.1    22.2    0.1        353.5   -331.3
bc_data hold                  262.8   263.1   0.3        -81.5   344.6
rec_ready setup               -82.4   -82.4   0.0        254.1   -336.5
rec_ready hold                231.9   232.0   0.1        -109.0  341.0
bc_ready clock to out, max    608.6   608.9   0.3        266.3   342.6
rec_valid clock to out, max   603.2   603.5   0.3        259.9   343.6
rec_data clock to out, max    634.8   635.1   0.3        283.3   351.8
rec_data clock to out, min    463.7   463.8   0.1        128.2   335.6
============================  ======  ======  =========  ======  ===========

The difference from the ideal-clock model, 325 to 352 ps, lies within the
insertion at those registers that ``make port-insertion`` gives at SS. Its
figures, without OCV derates, are listed below.

=======================  ==========  ========  ============  ========
Registers                Count       Mean, SS  Range, SS     Mean, FF
=======================  ==========  ========  ============  ========
``bc_`` ports, clk       138         356.4     342.0-357.8   211.6
``rec_`` ports, clk      65          362.2     346.4-370.0   219.7
AHB ports, hclk          57 (FF 56)  153.9     152.2-155.1   86.7
=======================  ==========  ========  ============  ========

The first model was written with the constraints' 5% OCV derates in place,
as the partitions' views are. Its setup and hold arcs then came out 22 to
32 ps above the slice's own timing at every input, while its output arcs
matched within 0.3 ps, so the writer folds the derates into the checks
only. The slice's models are now written with the derates at 1.0, which
gave the agreement above. The partitions' views were left as the flow
writes them.

3. Read-back
============

Each view was read once in the tool that consumes it. The timing views
were read in OpenSTA at SS, TT and FF in func mode and at SS in shift mode,
with the netlist linked to the kit's, the memories' and the partitions'
Liberty, the SPEF and the written SDC. Every loaded driver was annotated
(20 to 34 drivers with no load have no extracted net), check_setup was
clean in func mode, and the worst slack is listed below against the flow's
own final report, in ps.

==========  ===============  ===============  ===============  ===============
Level       Setup SS         Hold SS          Setup FF         Hold FF
==========  ===============  ===============  ===============  ===============
asf_lane    43.9 (43.6)      31.5 (31.5)      177.0 (167.4)    12.7 (12.2)
asf_verify  47.1 (46.8)      35.7 (35.5)      192.4 (173.0)    11.1 (11.1)
asf_top     49.2 (48.1)      26.5 (26.4)      241.5 (229.0)    10.7 (10.7)
==========  ===============  ===============  ===============  ===============

The flow's figures, in parentheses, come from one session with both corners
loaded, in which the reference pins were chosen before the parasitics were
read. Setup at FF differs by 10 to 19 ps for that reason or another not
found, and was not followed further, since it is not the binding corner.
In shift mode the case analysis leaves 5,360 to 9,914 functional endpoints
unconstrained, which the check counts and passes.

The abstracts were read in OpenROAD with the technology and cell LEF. The
outline equals the DEF's die, every port of the netlist has a pin, VDD and
VSS are supply pins, and every pin shape of the DEF is in the abstract.
The LVS netlists linked against the LEF with the DEF's instance count. The
GDS files were read in KLayout, each with one top cell within the die and
with the slice holding four asf_lane and one asf_verify. The table below
gives the abstracts and the instance counts of the LVS netlists.

==========  ==================  ======  ====================  =============  ============
Level       Abstract (um)       Pins    Obstructions          Instances      Fill and tap
==========  ==================  ======  ====================  =============  ============
asf_lane    166.10 x 89.91      282     M1 to M6, implants    204,898        179,176
asf_verify  66.31 x 191.70      862     M1 to M6, implants    182,601        153,393
asf_top     447.12 x 223.56     255     M1 to M9, implants    594,043        570,498
==========  ==================  ======  ====================  =============  ============

Each read-back was seen to fail once on a bad input: a SPEF cut short
(syntax error) and one with a loaded net removed (driver with 2 loads and
no parasitics), an abstract without the pin ``cand_valid``, the verify GDS
given as the lane's, and, for the pin table, constraints without the
``rec_data`` output budget and a DEF without its PINS section.

4. Open items
=============

* The partitions' views carry the 5% derates in their setup and hold arcs,
  as the slice's first model showed, so the top's sign-off applies them
  twice on partition inputs. This is pessimistic only and was left as
  signed off.
* The model writer leaves out exceptions with -through or -to, so the
  slice model times the clk and hclk crossings and rst_n as ordinary paths.
* Memory arcs rest on typical-only memory views at every corner and are
  estimates.
* The slice's M9 obstruction covers the whole outline around the supply
  pins, so the chip can't route over the slice on M8 or M9.
* ``make port-insertion`` took about 7.5 minutes in OpenSTA and found 57
  AHB port registers at SS against 56 at FF. The cause was found later in
  the check, not the design. Its search for the registers behind the
  outputs kept only the worst 1,000,000 paths, and ``u_csr.adapter0[0]``
  fell out at FF. The check now walks the netlist, and on pd16 it counts
  462 AHB port registers at both corners in under a minute (run record
  checks01).
* No LVS was run on the LVS netlists, and the GDS read-back checks
  structure, not DRC.

Final layouts
=============

``make handoff`` was run again on layout run pd14 in the working build,
whose final DEF of every level equals that of the two clean rebuilds of
commit e997223 (run record pd14). Every view read back without error
(``build/handoff_check/*.ok`` for all three levels). The manifest names
commit b6a3208 with one tracked document changed, which no view reads. The
views were not built again from the clean checkout itself. The slice's
Liberty against its own timing at SS is listed below, in ps.

.. code-block:: text

   figure                             own     model model-own     ideal   model-ideal
   bc_valid setup                   -56.3     -56.4      -0.1     262.5        -318.9
   bc_valid hold                    231.2     231.2       0.0    -117.0         348.2
   bc_data setup                     -5.2      -4.9       0.3     335.6        -340.5
   bc_data hold                     269.9     270.0       0.1     -78.0         348.0
   rec_ready setup                 -103.2    -103.3      -0.1     235.0        -338.3
   rec_ready hold                   190.3     190.4       0.1    -161.1         351.5
   bc_ready clock to out, max       627.8     628.2       0.4     276.5         351.7
   bc_ready clock to out, min       592.1     591.8      -0.3     253.8         338.0
   rec_valid clock to out, max      582.9     583.1       0.2     220.9         362.2
   rec_valid clock to out, min      556.2     555.9      -0.3     208.2         347.7
   rec_data clock to out, max       608.4     608.6       0.2     253.4         355.2
   rec_data clock to out, min       478.0     477.7      -0.3     137.4         340.3

The manifest opens as follows (32 files in all).

.. code-block:: text

   commit b6a3208db4f98ef7f8430a9f730ce2a1ccb057f5
   tree dirty, 1 tracked files changed:
      M runs/rebudget.rst
   
   a9bf2100b66039912550c94b5b443d0faed630b7765ac4399e1b62f6aa730bfc  asf_lane/asf_lane.gds
   003ed0eda49dcb2d5dd8bf96143ce455fcc08772f3da7c6ab0c7dae17ea14eda  asf_lane/asf_lane.lef
   fb19dee8dae9fb2a69d4b7cfc5523f72143048a2d1de33239bd0c2d534e8e047  asf_lane/asf_lane.spef
   7c11a2e0cb3d0052a3f2fbb818052b7c7e97ad16f1525ac0b5d431c7ca3d60d5  asf_lane/asf_lane.v
   5b26c5773371f5ee217d09c5935fe725e684b4fce74328273dd1d4eb18ab2fcf  asf_lane/asf_lane_fast.lib

Release 1.0
===========

``make THREADS=8 handoff`` was run in the build of the release run so8, a
clean checkout of commit 96efdd8 with an empty build folder, right after
``make signoff``. It built the 32 files of the manifest, which names that
commit with a clean tree and is listed in the release record, and every
read-back passed. The timer's figures of the read-back are listed below,
in ps, with the instance count of the netlist as linked.

==========  =========  ====================  ====================  ====================  ====================
Level       Instances  SS func setup, hold   TT func setup, hold   FF func setup, hold   SS shift setup, hold
==========  =========  ====================  ====================  ====================  ====================
asf_lane    21,806     89.4, 17.4            170.1, 11.7           195.2, 7.9            9,235.7, 28.7
asf_verify  26,432     45.2, 18.0            155.4, 11.2           192.1, 6.3            6,957.5, 18.0
asf_top     18,917     42.6, 22.0            190.3, 14.2           246.3, 9.6            563.0, 31.3
==========  =========  ====================  ====================  ====================  ====================

Each comes from a session of its own with one corner loaded and the
written SDC, and is not a sign-off figure, which the sign-off record gives.
The abstracts and LVS netlists read back as listed below.

==========  ==================  ======  ====================  =============  ============
Level       Abstract (um)       Pins    Obstructions          Instances      Fill and tap
==========  ==================  ======  ====================  =============  ============
asf_lane    166.10 x 89.91      282     M1 to M6, implants    210,573        188,767
asf_verify  66.31 x 191.70      862     M1 to M6, implants    186,431        159,999
asf_top     447.12 x 223.56     255     M1 to M9, implants    593,857        574,940
==========  ==================  ======  ====================  =============  ============

Each GDS read in KLayout with one top cell inside the die, the slice's
with four asf_lane and one asf_verify. The slice's Liberty against its own
timing at SS (``compare.rpt``) is listed below, in ps.

.. code-block:: text

   figure                             own     model model-own     ideal   model-ideal
   bc_valid setup                     6.3       6.3       0.0     296.0        -289.7
   bc_valid hold                    188.8     188.8       0.0    -167.1         355.9
   bc_data setup                     62.2      62.5       0.3     399.1        -336.6
   bc_data hold                     257.6     257.6       0.0     -76.1         333.7
   rec_ready setup                  -71.9     -71.9       0.0     264.5        -336.4
   rec_ready hold                   163.4     163.4       0.0    -184.5         347.9
   bc_ready clock to out, max       643.1     643.6       0.5     308.6         335.0
   bc_ready clock to out, min       601.4     601.3      -0.1     283.2         318.1
   rec_valid clock to out, max      529.0     529.3       0.3     180.8         348.5
   rec_valid clock to out, min      505.9     505.6      -0.3     173.5         332.1
   rec_data clock to out, max       626.9     627.3       0.4     271.2         356.1
   rec_data clock to out, min       449.6     449.3      -0.3     117.7         331.6

   largest difference between model and own timing: 0.5 ps

The open items of section 4 stand for release 1.0 as well. The AHB
register count of ``make port-insertion`` was again 57 at SS and 56 at FF
on this build.

Release 1.1
===========

``make THREADS=8 handoff`` was run in the build of the release run so10, a
clean clone of commit 05da942 with an empty build folder, after ``make
signoff``, on layout run pd17n. It built the 32 files of the manifest,
which names that commit with a clean tree and is listed in the release
record (Release 1.1, section 3), and every read-back passed. The timer's
figures of the read-back are listed below, in ps, with the instance count
of the netlist as linked.

==========  =========  ====================  ====================  ====================  ====================
Level       Instances  SS func setup, hold   TT func setup, hold   FF func setup, hold   SS shift setup, hold
==========  =========  ====================  ====================  ====================  ====================
asf_lane    21,687     66.4, 32.2            143.2, 19.9           184.8, 10.4           9,172.1, 41.8
asf_verify  25,819     70.1, 34.9            154.8, 20.6           193.1, 9.9            9,188.4, 36.5
asf_top     18,456     76.4, 27.6            205.0, 17.3           257.7, 10.5           618.5, 27.6
==========  =========  ====================  ====================  ====================  ====================

As in release 1.0, each comes from a session of its own with one corner
loaded and the written SDC, and is not a sign-off figure. The abstracts and
LVS netlists read back as listed below.

==========  ==================  ======  ====================  =============  ============
Level       Abstract (um)       Pins    Obstructions          Instances      Fill and tap
==========  ==================  ======  ====================  =============  ============
asf_lane    166.10 x 89.91      282     M1 to M6, implants    210,952        189,265
asf_verify  66.31 x 191.70      862     M1 to M6, implants    188,724        162,905
asf_top     447.12 x 223.56     255     M1 to M9, implants    596,737        578,281
==========  ==================  ======  ====================  =============  ============

Each GDS read in KLayout with one top cell inside the die, the slice's with
four asf_lane and one asf_verify. The slice's Liberty against its own
timing at SS (``compare.rpt``) is listed below, in ps.

.. code-block:: text

   figure                             own     model model-own     ideal   model-ideal
   bc_valid setup                   -14.4     -14.4       0.0     383.8        -398.2
   bc_valid hold                    136.9     137.3       0.4    -227.6         364.9
   bc_data setup                    -33.0     -33.0       0.0     355.3        -388.3
   bc_data hold                     224.4     224.4       0.0    -173.6         398.0
   rec_ready setup                 -121.0    -121.1      -0.1     259.7        -380.8
   rec_ready hold                   200.5     200.6       0.1    -188.7         389.3
   bc_ready clock to out, max       598.2     598.9       0.7     203.6         395.3
   bc_ready clock to out, min       563.3     563.4       0.1     184.7         378.7
   rec_valid clock to out, max      612.3     613.1       0.8     218.7         394.4
   rec_valid clock to out, min      569.2     568.8      -0.4     189.8         379.0
   rec_data clock to out, max       677.7     678.4       0.7     282.6         395.8
   rec_data clock to out, min       583.6     583.3      -0.3     204.5         378.8

   largest difference between model and own timing: 0.8 ps

The model agrees with the slice's own timing within 0.8 ps, against 0.5 ps
in release 1.0. Its arcs carry 364.9 to 398.2 ps of clock insertion, the
size of model minus ideal. ``make port-insertion`` on the same build gave
the insertion at the port registers listed below, in ps at SS and FF,
without derates. The same registers were found at both corners.

=======================  ==========  ========  ============  ========
Registers                Count       Mean, SS  Range, SS     Mean, FF
=======================  ==========  ========  ============  ========
``bc_`` ports, clk       138         427.8     415.7-432.8   250.2
``rec_`` ports, clk      65          418.9     413.9-423.4   244.9
AHB ports, hclk          462         153.8     149.8-155.7   85.2
=======================  ==========  ========  ============  ========

The open items of section 4 stand for release 1.1 as well, except the AHB
register count, which the corrected check gives as 462 at both corners.
