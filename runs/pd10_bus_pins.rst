.. ==========================================================================
.. pd10_bus_pins.rst : Partition buses in bit order at fixed partners
.. ==========================================================================

=================================
pd10 Partition buses in bit order
=================================

Runs pd10a to pd10d rebuilt every level with 3 threads. Run pd10a is the
flow of the signed-off layouts (commit 2a17dd6) and serves as the reference.
Its partitions gave the sign-off slack of pd09, while the top's setup slack
read 55.9 ps against 49.0 ps in pd09. Runs pd10b to pd10d place the
buses of the partitions by script, as listed below.

=====  ====================================================================
Run    Change from the run before
=====  ====================================================================
pd10a  none (flow of pd09)
pd10b  lane and verify buses in bit order, candidate pins every ten M4
       tracks and centred on the lane's edge, verify's facing the lanes'
pd10c  candidate pins every three M4 tracks from the foot of the lane's edge
pd10d  the test-mode tree repaired for slew at global route
=====  ====================================================================

pd10b reached global route at the top, and pd10c and pd10d reached GDS at
every level. pd10c and pd10d share the partitions exactly.

1. Cause
========

In pd10a the top's global route used more than the adjusted capacity on
314 gcell edges after repair, all with free real tracks:

.. code-block:: text

   [INFO GRT-9010] 244 gcell edges exceed the adjusted capacity by 257 tracks; all have free tracks.
   [INFO GRT-0018] Total wirelength: 321432 um
   [INFO GRT-9010] 314 gcell edges exceed the adjusted capacity by 333 tracks; all have free tracks.

The congestion report holds 211 gcells with 333 tracks over, and 208 of
them (330 tracks) lie in the east channel between verify and lanes 2 and 3.
The pin placer had put each candidate bus within a window of about 17 um
on each side, in no bit order and at other heights on the two sides. In
the routed top, 82 to 99 of the 170 nets of each bus carried a repeater,
and the nets without one were 23 to 52 um long across a channel of 12 um.

2. Fix
======

The lane places its candidate pins by script on its verify-facing edge,
in bit order from ``cand_data[0]`` to ``cand_data[167]``, then
``cand_valid`` and ``cand_ready``, one pin every three M4 tracks (0.144 um)
from the foot of the core (lane y from 1.068 to 25.404 um). In every
orientation the bus then lies next to the middle channel. The slice's
outline script now gives the place of every partition as well as the
outline, with each origin moved up onto the slice's M4 and M5 tracks, and
the top places the partitions there exactly. The places equal those of
pd10a. Verify's floorplan reads those places and the lane's routed view, and
puts each ``candN_`` pin on the track of its lane pin. The buses of lanes 1
and 3 run downwards, because MX and R180 flip the lane's edge. Verify's
floorplan therefore depends on the lane's view and the outline script, and
both are in its hashes.

The other buses meet placed logic, not fixed pins, so they are placed in
bit order at a fixed pitch where that logic gathers. The placement of pd10a
put the lane FIFOs in the middle and west channels, the configuration
registers along the south channel, and the merge logic in the middle
channel east of verify. The lane's seed pins stand over its seed memory
column on the outer edge, followed by the beat pins, ``cfg_enable`` and the
status pins, every nine M5 tracks (0.432 um). Five of them fit each 2.16 um
pitch of the lane's M5 straps and none sits on one. Verify's result pins
leave east every three M4 tracks in the middle of the channel between lanes
2 and 3 (verify y from 91.692 to 100.044 um). Its ``engine_count`` pins,
which the placer had put among the candidate pins, go to the south edge
with the other status pins.

A pitch of ten tracks with the bus centred on the lane's edge (pd10b)
cleared the top as well, but spread verify's four buses over 183 um of its
height around its one holding unit. The figures of verify at global route
are listed below.

============================================  ========  ========  ========
Verify at global route                        pd10a     pd10b     pd10c
============================================  ========  ========  ========
Wire length (um)                              251,594   273,845   257,378
Gcell edges over the adjusted capacity        1         23        6
Setup WNS at SS (ps)                          37.5      23.6      27.7
============================================  ========  ========  ========

pd10c then failed the electrical check of sign-off at the top: nine pins
of the inverted test-mode net read up to 328 ps at SS against the 320 ps
limit. Test mode is held by case analysis in both modes, so the repair at
global route saw that net as constant and never sized its inverter. In
pd10a the gates it feeds stood in the west channel and the net was 39 um
long. In pd10c the gates of lanes 2 and 3 moved to the east channel, and
the net reached both channels from one INVx1 in 125 um. Set free for the
repair, as scan enable already was, it read 385 ps on the global-route
estimate. pd10d frees test mode during that repair, and the check passes.

3. Results
==========

The top's figures of pd10a and pd10d are listed below. Congestion is read
from the router's log and from the congestion report after repair, sorted
into the channels by ``scripts/congestion_channels.py``, and wire length is
the router's total.

==============================================  ==============  ============
Top                                             pd10a           pd10d
==============================================  ==============  ============
Edges over the adjusted capacity, first route   244 (257)       0
Edges over the adjusted capacity, after repair  314 (333)       2 (2)
West channel, gcells (tracks)                   0               0
East channel, gcells (tracks)                   208 (330)       1 (1)
Middle channel east, gcells (tracks)            0               1 (1)
Over lane 3's edge, gcells (tracks)             3 (3)           0
North, south and middle west channel, regions   0               0
Wire length at global route (um)                321,432         297,102
Wire length after detailed route (um)           276,640         252,441
Candidate nets with a repeater                  359 of 680      0 of 680
Candidate nets without one, length (um)         23.5 to 51.7    11.90 to 12.81
==============================================  ==============  ============

The last two lines come from a query of the routed top, not from a check.
Every candidate bit now runs as one net from its lane pin to verify's pin
across the channel (11.88 um west, 11.93 um east).

The candidate buses' flat slack from ``scripts/flat_timing.tcl`` and their
bus-end skew from ``scripts/clock_insertion.tcl`` are listed below. Setup is
at SS and hold at FF, both in func mode with 5% derates, and the bus-end
skew is at SS. Shift mode gives the same hold.

===========  ================  ================  ==============
Bus          Setup (ps)        Hold (ps)         Bus ends (ps)
             pd10a / pd10d     pd10a / pd10d     pd10a / pd10d
===========  ================  ================  ==============
u_lane0      338.5 / 419.1     91.7 / 68.1       22.6 / 12.1
u_lane1      348.2 / 425.4     92.7 / 68.3       20.0 / 11.4
u_lane2      351.2 / 399.3     94.4 / 64.9       24.8 / 11.4
u_lane3      331.6 / 460.1     95.6 / 61.0       21.2 / 17.7
===========  ================  ================  ==============

The slack and electrical checks of sign-off were run on each level of both
runs, each with its own output folder (so-pd10a-LEVEL and so-pd10c-LEVEL
for the partitions, so-pd10d-top for the top). All passed in pd10a and
pd10d. Their figures are listed below, with the project's flat checks on
the same netlists.

===================================  ===============  ===============
Figure                               pd10a            pd10d
===================================  ===============  ===============
Setup slack, lane, verify, top       51.4, 52.7,      80.9, 36.3,
                                     55.9 ps          59.9 ps
Hold slack, lane, verify, top        12.1, 10.7,      8.6, 11.6,
                                     9.4 ps           6.1 ps
Flat setup and hold                  25.7, 6.4 ps     15.8, 7.2 ps
Insertion and skew across levels     379.2, 53.0 ps   388.9, 41.1 ps
Routed wire length, lane, verify     206,019,         201,427,
                                     193,501 um       198,370 um
===================================  ===============  ===============

Verify's setup slack fell by 16.4 ps. Its worst path is inside engine 0,
the same path as in pd10a's engine 6, and the flow's timer gives its two
flops 49.5 ps of clock skew against 41.2 ps before, about half of the
loss. The worst flat setup
path is now lane 0's ``scan_out[0]`` to the slice pin (15.8 ps, 48.4 ps in
pd10a), whose launching flop, the chain's last, is clocked 20 ps later. The
router left no violation at any level.

4. Floorplan check
==================

``scripts/check_floorplan.tcl`` now fails when a bus of the lane or verify
is out of bit order, off its pitch or off the tracks of its layer, and at
the top when a candidate pin of verify is not on the track of its lane pin
on the facing edge within 5 database units. At the top it also checks that
the result pins face the channel between lanes 2 and 3 and that each
lane's beat and seed pins lie on its outer edge. It passed at every level
of pd10d.

The check was seen to fail on two databases written by
``scripts/floorplan_faults.tcl`` from pd10d, each checked with ``CHECK_DB``
and a scratch ``BUILD_DIR``. With ``FAULT=swap`` on the lane,
``cand_data[10]`` and ``cand_data[11]`` change places, and with
``FAULT=shift`` on the top, u_lane1 moves up by one M4 track:

.. code-block:: text

   FAIL  cand_* in bit order, 170 pins on M4 at the right edge, pitch 0.144 um, out of order at {cand_data[11]}, 2 off the pitch {cand_data[10]} {cand_data[11]}
   FAIL  u_lane1 faces cand1_* straight across 11.880 um, 0 of 170 bits, worst 0.048 um off {cand_data[0]:-0.048} ...

The shifted top also failed its keep-out item for u_lane1, because the
lane's halo then reaches a row. These two cases are not in the self-test,
because they need a built layout.

5. Not checked
==============

All runs used 3 threads. A build with another thread count is another
layout, and none was run. Of sign-off, only the slack and electrical checks
were run, so DRC, LVS, IR drop, clocks and the other checks are not known
for pd10d. The equivalence proof and gate of CI (``make ci-flow``) passed on
the lane of pd10d. The result, beat and seed pins were placed by judgement
from one placement of the top and not compared against other positions.
The lane's outer-edge pins keep clear of the lane's own M5 straps but not
of the top's straps in the north and south channels, so some of those
wires may step one track there. Verify's floorplan now waits for the lane's
routed view, so the partitions no longer build side by side, and any
change to the lane's routing lays verify out again.
