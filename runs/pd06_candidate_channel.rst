.. ==========================================================================
.. pd06_candidate_channel.rst : New RTL and the candidate bus channel
.. ==========================================================================

===============================================
pd06 New RTL and congestion in the east channel
===============================================

Run pd06 rebuilt every level from synthesis on the RTL as it then stood.
Verify grew again, to 7,697 flops, and the partitions now measure as listed
below. The outline script widened the slice to 447.120 x 223.560 um.

==========  ====================  ======  ===========
Partition   Die (um)              Flops   Utilization
==========  ====================  ======  ===========
asf_lane    166.104 x 89.910      8,296   0.520
asf_verify  66.312 x 191.700      7,697   0.519
==========  ====================  ======  ===========

Every level met setup and hold at SS and FF on extracted parasitics and
routed with no violation. The top's global route needed more of the
adjusted capacity than before, although it never ran short of real tracks:

.. code-block:: text

   [INFO GRT-9010] 1496 gcell edges exceed the adjusted capacity by 1925 tracks; all have free tracks.
   u_lane2/cfg_enable (asf_lane)         841.1  856.2  -15.1 (VIOLATED)

The setup miss above was on global-route estimates after repair. It was
met after extraction (22.8 ps at SS), so detailed routing went on.

1. Diagnosis
============

Of the 782 congestion markers, 755 lie between x = 240 and 280 um and
y = 60 and 100 um, which is the channel between verify's east edge and
u_lane3 (R180). The pin placer put the lane's ``cand_data`` pins within 16 um
of the lane's edge (lane y from 30.4 to 46.6 um) and verify's ``cand3_data``
pins within another 16 um window (verify y from 67.7 to 83.8 um). In the
slice the lane's window lands at y = 59.2 to 75.4 um and verify's at 83.6 to
99.7 um, so all 168 wires turn 24 um along the 12 um channel. Their bit
orders also differ (rank correlation of pin height with bit -0.11 in the lane,
0.52 in verify), so the wires cross one another there.

2. Next step
============

The candidate pins should be placed by script in bit order at matching
heights: the lane's along its verify-facing edge, and verify's ``cand1_`` and
``cand3_`` in the reverse order of ``cand0_`` and ``cand2_``, because MX and
R180 flip the lane's edge. That change was not made in this run, and its
effect is not known.

3. Checks
=========

The sign-off slack, electrical and clocks checks passed on pd06, each level
run alone with its own output folder. Their figures at the worst corner are
given below; latency and skew are at SS, and the top's count its own
registers only.

==========  ===========  ==========  ============  =========  ==============
Level       Setup slack  Hold slack  Latency (ps)  Skew (ps)  Port skew (ps)
==========  ===========  ==========  ============  =========  ==============
asf_lane    52.4 ps      11.3 ps     233.6         17.3       8.2
asf_verify  27.9 ps      7.0 ps      237.1         26.5       12.2
asf_top     41.8 ps      9.7 ps      393.9         31.8       21.0
==========  ===========  ==========  ============  =========  ==============

The project's flat checks passed on the pd06 netlists and SPEF. Clock
insertion from the slice pin was 412.3 ps with 47.5 ps of skew across both
levels, 244.1 to 251.7 ps inside the partitions, and at most 18.6 ps between
the two ends of a candidate bus. Flat timing gave 15.9 ps of setup slack and
9.2 ps of hold slack over both modes at SS and FF. The layout and deck checks (placement, macros, grid, routing, DRC and LVS)
passed on the lane and on verify, where antenna was not applicable because
the kit has no antenna rules. DRC counted 30,663 and 24,747 markers in rules
that stock blocks also break. On the top, placement, macros, grid,
routing and DRC passed, the deck running on 207 of the die's 1,035 windows
and counting 183,483 markers in rules that stock blocks also break. The
top's LVS was not run, because it needs a passing sign-off run of each
partition.
