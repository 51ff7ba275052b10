.. ==========================================================================
.. pd03_scan_enable_slew.rst : Scan enable tree and the slew limit
.. ==========================================================================

========================================
pd03 Scan enable tree and the slew limit
========================================

Run pd03a was the first pass of both partitions to GDS (pd01c's tree). The
sign-off slack, electrical and clocks checks, run alone on its routed
layouts, passed slack and clocks and failed the slew limit of 320 ps at SS
in both modes:

.. code-block:: text

   asf_lane    fail slew/func/SS: 82 pins over; worst u_tail.g_well[16].entry_length[0]$_DFF_P_/SE 0.3444 ns (at most 0.32)
   asf_verify  fail slew/func/SS: 12 pins over; worst rebuffer70/A 0.367 ns (at most 0.32)

1. Cause
========

Every failing pin lies on the scan enable tree. In verify an INVx1
(rebuffer69) drove twelve inverters of that tree. The constraints hold
scan_en at a constant in both modes, so the flow's timer propagates no
transition on its tree and the repair saw nothing to fix, while sign-off
still measures the slew there.

2. Fix
======

cts.tcl and route_global.tcl now lift the case analysis on scan_en for
their repair of slew and capacitance, with 20% and 15% of the limit kept in
hand, and set it again before timing repair. Run pd03b rebuilt every level
from the floorplan with this change. The table below gives the sign-off
figures of the lane.

======  ==========  ================  ===========  ===========  ======
Run     Partition   Slew misses (SS)  Setup slack  Hold slack   Clocks
======  ==========  ================  ===========  ===========  ======
pd03a   asf_lane    82 pins           75.1 ps      7.7 ps       PASS
pd03a   asf_verify  12 pins           80.2 ps      9.5 ps       PASS
pd03b   asf_lane    none              72.6 ps      6.2 ps       PASS
======  ==========  ================  ===========  ===========  ======

The other checks of sign-off were not run on these layouts.
