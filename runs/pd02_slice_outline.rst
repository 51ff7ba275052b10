.. ==========================================================================
.. pd02_slice_outline.rst : Slice outline after partition growth
.. ==========================================================================

============================================
pd02 Slice outline after the partitions grew
============================================

Run pd02a was the first floorplan of the top on the routed partitions. It
stopped in the outline step:

.. code-block:: text

   Error: floorplan.tcl, 65 partitions do not fit the 2:1 outline: west and east regions are 5.82 um wide

1. Cause
========

The outline took its height from two lane rows and three 12 um channels,
216.0 um, and its width as twice that, 432.0 um. Since the first floorplan
both partitions have grown with their RTL, as the table below shows. Their
widths at 52% utilization left only 5.8 um for each of the west (ingress)
and east (merge and egress) regions.

==========  ==================  ====================  ===============================
Partition   First floorplan     pd02a (um)            Cause
==========  ==================  ====================  ===============================
asf_lane    161.352 x 89.910    166.752 x 89.910      8,296 flops, 3,739 um2 of cells
asf_verify  51.408 x 191.700    62.856 x 191.700      twelve engines, 7,021 flops
==========  ==================  ====================  ===============================

2. Fix
======

The lane height stays set by the 84 um window memory. The outline script now
widens the slice until each region is one channel (12 um) wide, and the
height follows at 2:1. The extra height is shared by the north and south
channels, so the channel between the lane rows stays at 12 um. Run pd02b
placed the slice at 444.960 x 222.480 um with the partitions as below.

=========  ======================================  ===========
Block      Lower left, upper right (um)            Orientation
=========  ======================================  ===========
u_lane0    (12.336, 117.264) (179.088, 207.174)    R0
u_lane1    (12.336, 15.330) (179.088, 105.240)     MX
u_lane2    (265.944, 117.264) (432.696, 207.174)   MY
u_lane3    (265.944, 15.330) (432.696, 105.240)    R180
u_verify   (191.088, 15.360) (253.944, 207.060)    R0
=========  ======================================  ===========

The specification gives the outline as about 432 x 216 um, to be fixed at
RTL freeze. The slice is now 2.9% wider and taller than that. Either the
outline is accepted at this size or the partitions must shrink, and the
north and south channels (15.3 um) are wider than the 12 um of the plain
channels between partitions.

3. Routing of pd02b
===================

The top routed with no overflow against the real track capacity and no
violation after detailed routing. Against the adjusted capacity, 295 gcell
edges were 298 tracks over, all on the vertical layers in the channel
between verify's east edge and lanes 2 and 3 (x from 250 to 265 um, y from 80
to 150 um), where ``cand2_``, ``cand3_`` and ``res_`` cross it:

.. code-block:: text

   [INFO GRT-9010] 295 gcell edges exceed the adjusted capacity by 298 tracks; all have free tracks.
