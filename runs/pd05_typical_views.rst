.. ==========================================================================
.. pd05_typical_views.rst : Typical partition views for the top
.. ==========================================================================

========================================
pd05 Typical partition views for the top
========================================

The sign-off slack, electrical and clocks checks of the top on pd04 stopped
before any timing was done:

.. code-block:: text

   error run: a macro's lib has no entry for TT, typical or typical
   ERROR clocks       0 of 1 items passed, 12 s

1. Cause and fix
================

Sign-off times the top at SS, TT and FF, and the partitions' views had been
written for SS and FF only. The view step now writes a third model at TT,
again in a session with that corner alone, and the top's sign-off
configuration names it as the typical view of each partition. The change
touched the shared flow settings, so run pd05 rebuilt every level from the
floorplan.

2. Results
==========

The lane and verify reached the same figures as in pd04. The top's figures
moved although none of its own inputs changed besides the new views: setup
WNS at SS fell from 43.3 to 21.6 ps and its registers' mean arrival rose from
396.3 to 423.0 ps. The cause was not looked into.

The sign-off checks run on pd05 are listed below, each alone with its own
output folder. Figures are the worst over SS, TT and FF.

==========  ==============================================  ===========  ==========  ==========
Level       Checks                                          Setup slack  Hold slack  Result
==========  ==============================================  ===========  ==========  ==========
asf_lane    slack, electrical, clocks                       74.0 ps      8.2 ps      all passed
asf_verify  slack, electrical, clocks (on pd04)             58.6 ps      9.7 ps      all passed
asf_top     slack, electrical, clocks                       61.7 ps      10.2 ps     all passed
asf_lane    placement, macros, grid, routing, drc, lvs      --           --          all passed
asf_verify  placement, macros, grid, routing, drc, lvs      --           --          all passed
asf_top     placement, macros, grid, routing, drc           --           --          all passed
==========  ==============================================  ===========  ==========  ==========

Antenna was not applicable, because the kit's LEF has no antenna rules. DRC
ran on 36 of the lane's 153 windows, 36 of verify's 140 and 207 of the top's
1,035, and counted 31,164, 22,630 and 181,187 markers in rules that stock
blocks also break. LVS of the top was not run, because it needs a passing
sign-off run of each partition. The clock figures of sign-off at SS are given
below (the top's count its own registers only).

==========  ===============  ==========  ===============
Level       Latency (ps)     Skew (ps)   Port skew (ps)
==========  ===============  ==========  ===============
asf_lane    230.1            20.6        10.6
asf_verify  244.8            27.3        14.2
asf_top     427.7            29.4        14.7
==========  ===============  ==========  ===============

The project's own flat checks were run on the pd05 netlists and SPEF. Clock
insertion passed at 444.9 ps from the slice pin, with 49.0 ps of skew across
both levels, 243.3 to 263.0 ps inside the partitions and at most 26.8 ps
between the two ends of a candidate bus. Flat timing passed with 5.9 ps of
setup slack at SS, on verify's scan output ``scan_out[8]`` in the functional
mode, and 8.6 ps of hold slack at FF. The remaining sign-off checks were not
run on these layouts.
