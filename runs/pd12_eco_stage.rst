.. ==========================================================================
.. pd12_eco_stage.rst : Post-route ECO stage and its first runs
.. ==========================================================================

=========================
pd12 Post-route ECO stage
=========================

Until this run, the last violations of every level were avoided only by
margins at global route: 15 ps of hold at every level and 30% of the slew
limit at the top. A post-route ECO stage now runs between detailed routing
and finish at every level, so that what still fails on extracted parasitics
is repaired on the routed database. Run pd12 built every level with it on 4
threads, and runs pd12a to pd12c are experiments in a scratch copy of the
flow with lower margins, which were not committed.

1. The stage
============

The stage reads ``8_route_detail.odb`` and writes ``8_eco.odb``, which
finish now reads. ``make LEVEL-eco`` runs it alone. It runs as follows.

1. The routed database is extracted with the kit's RC rules.
2. Setup, hold, slew, capacitance and fanout are timed in modes func and
   shift at SS, TT and FF, one mode and corner a session, as sign-off does.
3. Each mode is repaired in turn (func, then shift) with SS and FF loaded,
   if its own session finds a violation. Slew and capacitance are repaired
   with 10% of the limit in hand, setup by sizing and then by buffers with
   5 ps in hand, and hold by buffers with the cells of the flow's dont_use
   list barred.
4. Cells that were neither added nor resized are locked while the new ones
   are legalized. Every net whose pins changed or moved loses its wires and
   is routed again by the incremental global route and the detailed router.
5. The result is extracted and timed again at the six mode and corner
   pairs, and ``eco.rpt`` lists the cells added, resized, moved and removed,
   the nets routed again and the figures before and after.

With nothing to repair the database is copied unchanged, and the report
says so. The stage stops when the router leaves a violation, when a net
breaks an antenna rule, when a timing session finds no clock or no timed
endpoint, when a figure file is missing or unreadable, and when any
violation remains after the repair. In each case ``8_eco.odb`` is not
written, so the next make runs the stage again. The stops were seen on bad
inputs, once each: a missing SPEF, an SDC without a clock, a missing and a
garbled figure file, an unknown line in the list of changes, and the
before figures of run pd12a given as after figures. The stops on router
and antenna violations were not provoked.

Hold repair uses a margin just under zero. At zero or above, the router
also pads every endpoint that meets hold narrowly, and on the lane of run
pd12a that took over 600 buffers, against 18 for the six endpoints that
failed.

2. Levels as built
==================

Run pd12 built every level from synthesis at commit c84d309 with
``THREADS=4``. Nothing failed at any level, so the stage made no change and
each ``8_eco.odb`` equals its ``8_route_detail.odb`` byte for byte. The
table below gives the stage's own figures (ps, from its one-corner
sessions, func mode; shift was no worse).

==========  ========  =======  =======  =======  ===========
Level       Setup SS  Hold SS  Hold TT  Hold FF  Changes
==========  ========  =======  =======  =======  ===========
asf_lane    43.6      31.5     21.3     11.5     none
asf_verify  46.8      35.5     22.0     11.1     none
asf_top     37.3      26.4     19.4     10.7     none
==========  ========  =======  =======  =======  ===========

No level had a slew, capacitance or fanout violation. The top's setup
figure is 10.8 ps lower than finish reports (48.1 ps), because with one
corner loaded the SDC's port budgets count from another reference
register. The three stages took 80 s together.

3. A real violation
===================

Run pd12a rebuilt the lane in the scratch copy with the hold margins of
clock tree and global route repair set to -10 ps, so that endpoints that
miss hold by less than that are left as they are. After detailed routing,
hold failed at FF in both modes. Sign-off's slack check on that layout
without the ECO (run so12a) failed:

.. code-block:: text

   fail hold/func/TT: -0.00028 ns (at least 0), beat_data[61] to u_slot.slot_first$_DFFE_PP_/D; 1 of 17374 endpoints miss
   fail hold/func/FF: -0.001895 ns (at least 0), beat_data[61] to u_slot.slot_first$_DFFE_PP_/D; 8 of 17374 endpoints miss

The stage repaired it in mode func, and mode shift then had nothing left.
Its report gave:

.. code-block:: text

   added          18
   resized         1
   removed         0
   moved           0
   rerouted       38

   Repaired in mode func.

The 18 cells are BUFx2_ASAP7_75t_R hold buffers and the resized cell is
the input buffer input1699 (BUFx2 to BUFx4). The router finished the 38
nets with no violation in its third pass, and no net broke an antenna
rule. The figures before and after the ECO are listed below (ps, func
mode, shift equal).

====================  ====================  ====================
Figure                Before ECO            After ECO
====================  ====================  ====================
Hold FF, stage        -2.6 (6 endpoints)    0.6
Hold TT, stage        5.0                   5.7
Hold SS, stage        3.1                   5.5
Setup SS, stage       54.2                  54.2
Hold FF, sign-off     -1.9 (8 endpoints)    1.2
Hold TT, sign-off     -0.3 (1 endpoint)     3.2
Hold SS, sign-off     1.4                   4.6
Setup SS, sign-off    67.3                  67.3
====================  ====================  ====================

The sign-off rows come from run so12a before and so12b after. On the
layout after the ECO, so12b passed slack, electrical and drc: the GDS
equals the database, and the deck found no violation in the 36 of the
die's 153 windows that it ran on.

The stage's TT figure before the ECO is 5.3 ps better than sign-off's. The
worst TT path starts at an input port, and its external delay counts from
a reference register whose clock arrives at 152.0 ps in the stage's
session and at 146.5 ps in sign-off's, so the SDC's port budget is placed
differently by the two timers.

4. Margins at global route
==========================

The margins of clock tree and global route were left as they are. Lower
ones were tried in the scratch copy, and the table below gives the stage's
figures after detailed routing (ps).

=====  ================================  ========  =======  ========  ==========
Run    Margins changed                   Level     Hold FF  Setup SS  ECO
=====  ================================  ========  =======  ========  ==========
pd12   none                              lane      11.5     43.6      none
pd12b  global route hold 0, top slew 15  lane      9.3      44.2      none
pd12b  global route hold 0, top slew 15  verify    8.6      45.9      none
pd12b  global route hold 0, top slew 15  top       3.1      58.8      none
pd12c  clock tree and route hold 0       lane      4.8      30.8      none
pd12a  clock tree and route hold -10     lane      -2.6     54.2      18 cells
=====  ================================  ========  =======  ========  ==========

Sign-off's slack and electrical checks passed on the top of pd12b (run
so12c), with 4.6 ps of hold at FF, 67.8 ps of setup and a worst slew of
248 ps against the limit of 320. With the stage in place, the hold margin
at global route (15 ps) and the top's wider slew margin (30%, back to 15%)
can be let go. Neither caused a violation in these runs, and the stage
would repair one. The clock tree's hold margin of 12 ps carries most of
the hold, and is better kept.

5. Not checked
==============

* Only hold was repaired on a real violation. The repairs of setup, slew,
  capacitance and fanout, and a repair in mode shift, ran on no failing
  layout. The eight slew misses that led to the top's 30% margin (pd08)
  did not recur at 15% in pd12b, which was built on 4 threads.
* Hold after the ECO is thin (0.6 ps in the stage, 1.2 ps at sign-off),
  because failing endpoints are aimed just past zero.
* The repair sessions time SS and FF together, and their figures differed
  from the one-corner checks by up to 2.6 ps of hold. A violation that only
  the checks see is not repaired, and the stage then stops. The port
  budgets also count from another reference register than in sign-off,
  by 5.5 ps on the path of pd12a.
* There is one round of repair. A router stop on a pin without access
  (DRT-1231) is not handled, and would stop the stage.
* The drc check ran on 36 of 153 windows, and lvs was not run after the
  ECO. No whole sign-off was run, and the runs were on 4 threads, so their
  figures are not those of pd09.
