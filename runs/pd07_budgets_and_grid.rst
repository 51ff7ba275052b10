.. ==========================================================================
.. pd07_budgets_and_grid.rst : Rebudget, merge fix and partition grid
.. ==========================================================================

===============================================================
pd07 to pd09 New budgets, the partition grid and the top's slew
===============================================================

Run pd07 rebuilt every level from synthesis with the partition port budgets
of the single rebudget, the merge stage that no longer starves its age
check, the top's channels laid 0.1 um under 12 um, and the partitions' M6
straps at a 2.16 um pitch. Run pd08 changed only the grid over memories
under 10 um tall. Both runs took under three minutes for the three levels on
8 threads.

1. Cause
========

The lane's first whole sign-off (on pd06) failed the static drop check at
its seed memories, with one M6 strap of each rail over each 6-um memory:

.. code-block:: text

   fail drop/VDD: 0.80271 % (at most 0.5), 5.62 mV at u_seed2.u_macro (65.595, 50.496)
   fail drop/VSS: 0.77571 % (at most 0.5), 5.43 mV at u_seed2.u_macro (65.595, 50.112)

The drop at the window memories was 0.58 mV and at the cells under 1 mV, so
the path from the M6 pins down to the seed memories' M4 bars was the cause.
Over u_seed2 the grid had seven M5 straps, 56 M4 to M5 vias and one M6
strap of each rail with seven M5 to M6 vias.

2. Fix
======

pd07 halved the M6 pitch, which put two straps of each rail over every seed
memory. The lane's sign-off on pd07 then read 0.50557% on VDD (3.54 mV at
u_seed3.u_macro) and passed VSS. pd08 doubled the M5 straps over memories
under 10 um tall, to a 1.08 um pitch, and the lane's power and ir checks
then passed on both rails.

3. Figures
==========

The figures of the two runs are listed below (ps, from the flow's timer on
extracted parasitics at the final stage).

==========  ==========  ==========  ==========  ==========
Level       Setup SS    Hold FF     Setup FF    Hold SS
==========  ==========  ==========  ==========  ==========
asf_lane    43.6        12.2        167.4       31.5
asf_verify  46.8        11.1        173.0       35.5
asf_top     50.3        9.6         224.2       31.2
==========  ==========  ==========  ==========  ==========

The project's own checks on pd08 all passed: flat timing at 30.9 ps of
setup and 9.6 ps of hold, clock insertion of 407.6 ps from the slice pin
with 44.3 ps of skew, 238 to 260 ps inside the partitions, the two ends of
every candidate bus within 23.6 ps, 1.66% SLVT cells, 51.97% starting
utilization in both partitions, and the widest channel 11.928 um.

4. Slew at the top
==================

The top's whole sign-off on pd08 found eight pins over the 320 ps slew limit
at SS, on channel nets that came out longer after detailed routing than the
global router had estimated them:

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst load_slew5719/A 0.3385 ns (at most 0.32), _15423_/B1 0.3372 ns (at most 0.32)

Run pd09 repaired the top's slew at global route with a 30% margin instead
of 15%. The partitions were rebuilt with their own margin unchanged, and
their GDS and DEF came out byte for byte the same. The top then met setup by
41.3 ps at SS and hold by 8.7 ps at FF on the flow's timer, and the
sign-off's electrical, slack and clocks checks passed. The project's own
checks on pd09 passed again: flat timing at 39.2 ps of setup and 8.7 ps of
hold, insertion of 405.3 ps with 43.1 ps of skew, 1.41% SLVT cells.

5. Not checked
==============

In pd08 the top's global route needed more than the adjusted capacity on 278
gcell edges (287 tracks, 262 edges and 267 tracks in pd09), with free real tracks on all of them, and the
east channel crossing of the candidate bus is not yet placed in bit order.
