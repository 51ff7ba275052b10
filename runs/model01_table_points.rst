.. ==========================================================================
.. model01_table_points.rst : Fixed table points of the slice model
.. ==========================================================================

=========================================================
Run record model01: fixed table points of the slice model
=========================================================

Run model01 rebuilt the slice's Liberty views from the routed slice of
layout run pd22 (release 1.2, built in run so12), copied into a build of
its own, and compared them with the hand-offs of release 1.1 (run so10) and
release 1.2 (run so12). The views were made by the rules of ``make
handoff`` for the three slice models, and the comparisons by ``make
compare-release``, ``make port-paths`` and ``make port-insertion`` in the
same build.

1. Cause
========

The comparison of release 1.2 against 1.1 gave 1,499 ps at ``rec_data`` at
SS (release record of 1.2, section 3). The timer's model writer chooses
each table's points itself, so the two releases' tables ended at other
loads, and the comparison read the 1.2 table far beyond its last point.

The writer was run again on copies of the routed slices of both releases.
With the flow's own settings it gave each release's hand-off model byte for
byte. With ``set_max_transition 200`` every transition axis ended 120 ps
lower (``clk`` at 185.438 ps for 305.438 ps), while ``set_max_capacitance``
and ``set_load`` on the outputs and ``set_input_transition`` moved no
point. The axes follow the design as listed below.

===========================  ==================================================
Axis                         Points the writer chooses
===========================  ==================================================
input transitions            0 ps, the kit's points to 160 ps, and the 320 ps
                             limit less the slew of the port's own net
output loads                 the port's own capacitance, then the driving
                             cell's own load points up to its maximum
                             capacitance (HB1xp67 23.04 fF, BUFx2 92.16 fF)
both                         points that interpolate well are dropped per arc
===========================  ==================================================

``rec_data[10]`` was driven by BUFx2 in release 1.1 and by HB1xp67 in 1.2,
so its load axis ended at 92.16 fF in 1.1 and at 23.04 fF in 1.2. No option
of the writer sets the points.

2. Fix
======

The hand-off keeps each written model in the build and puts every table on
the fixed points of the integration notes, section 2.1, by interpolation
inside each written table. The step fails where a fixed point lies beyond a
written table, and where a table would change at a written point inside the
fixed ranges by more than 1 ps. The comparison reads two tables at the
points both hold and, where their points differ, at the points of either
inside both ranges, never beyond a table's last point.

The step's figures on the three models of run model01 are listed below.

======  ======  ================  ================  ============  ======
Corner  Tables  Templates         Written points    Largest       Limits
                written, fixed    checked           change (ps)   lowered
======  ======  ================  ================  ============  ======
SS      1,446   622, 5            31,849            0.0000        240
TT      1,446   641, 5            32,057            0.0000        240
FF      1,446   549, 5            31,662            0.0000        240
======  ======  ================  ================  ============  ======

The same step passed on release 1.1's models, written again from its
routed slice, with no change at any written point. The model on the fixed
points, timed in a wrapper against the slice's own timing at SS
(``compare.rpt`` of the hand-off read-back), gave the same report as
release 1.2's, with the model within 1.0 ps of the slice.

``make check-selftest`` passed 41 of 41 cases. On the small slice the
comparison passed across tables on other and wider points that bend beyond
the common range, where the former comparison gave 60 ps, and failed on a
missing arc and on an unreadable table. The fixed-point step passed on
wide tables and failed on tables that end at 5 and 80 ps and on an
unreadable table, and the port split failed on a port without a path and
on a missing SPEF.

3. Against release 1.2
======================

``make compare-release`` against release 1.2's hand-off passed, with no
difference at any port and corner:

.. code-block:: text

   FIGURE largest_model_ps 0.000
   compare_release: PASS outline, pins and LEF of 3 levels as in the base, slice model within 0.00 ps of the base at the bc_ and rec_ ports (bound 5 ps)

All 776 tables at the ports were compared by interpolation, because release
1.2's tables hold other points. ``make port-paths`` against the build of
run so12 also passed, with no port arc moved.

4. Against release 1.1
======================

``make compare-release`` against release 1.1's hand-off failed, as in
release 1.2, on the 219 moved slice pins and on the model. The largest
differences at any compared point are listed below in ps, with the largest
of each kind of table at SS.

=========  ========  ========  ========  ==============================
Port       SS        TT        FF        SS setup, hold, delay, slew
=========  ========  ========  ========  ==============================
bc_valid   25.2      16.4      10.0      19.8, 25.2, -, -
bc_data    80.6      51.8      37.0      72.6, 80.6, -, -
bc_ready   63.2      39.2      27.3      -, -, 63.2, 1.4
rec_valid  434.7     263.0     173.6     -, -, 249.3, 434.7
rec_data   434.9     263.0     173.7     -, -, 287.4, 434.9
rec_ready  46.9      31.7      24.7      27.6, 46.9, -, -
=========  ========  ========  ========  ==============================

Release 1.1's tables reach further than the fixed points, and were not
compared there: transitions from 300 ps to their ends (302.95 to 319.93 ps)
and loads below 1.44 fF and above 23.04 fF.

5. Causes
=========

``make port-paths BASE_BUILD=`` the build of run so10 timed every port of
both routed slices with the model's conditions (clock at the slice pin,
port delays 0, ideal input slews, 4 fF loads) and split each arc's change
into the clock arrival at its port register and the rest. Of the arcs that
moved by more than 5 ps, 15 at SS, 25 at TT and 30 at FF moved with their
clock alone, and 226, 209 and 187 moved beyond it:

.. code-block:: text

   slow     bc_data    hold       64      64.4     -19.1      83.4  bc_data[2]
   slow     bc_data    setup      64     -71.8     -19.5     -91.2  bc_data[2]
   slow     rec_data   late       62    -150.1     -23.0    -127.1  rec_data[31]
   slow     bc_data[2]     hold       64.4    -19.1     83.4  path HB1xp67_R,HB1xp67_R,HB1xp67_R,AO32x1_R,HB1xp67_R now BUFx2_R,HB3xp67_R
   slow     rec_data[31]   late     -150.1    -23.0   -127.1  path INVx1_R,HB1xp67_R,HB1xp67_R now INVx1_R,BUFx2_R
   port_paths: FAIL 622 port arc(s) moved by more than 5.0 ps beyond their clock change, 70 more by their clock alone

The causes are listed below, at SS unless named.

============================  =========================  ======================================
Change                        Clock part (ps)            Rest (ps) and its cause
============================  =========================  ======================================
clock at port registers       ``bc_data`` -14.9 to       mean insertion 24.2 ps lower at the
                              -28.3, ``rec_data``        ``bc_`` and 26.8 ps lower at the
                              -13.8 to -30.7             ``rec_`` registers (``make
                                                         port-insertion``: 403.6 and 392.1 ps
                                                         against 427.8 and 418.9 ps)
``bc_data`` hold and setup    as above                   hold -16.7 to 85.3, setup -91.2 to
                                                         15.3. The input paths were
                                                         rebuffered: 51 of 64 hold paths hold
                                                         fewer delay cells (HB1xp67 to
                                                         HB3xp67) in 1.2
``rec_data``, ``rec_valid``   as above                   clock to output -30.1 to -127.1 at
                                                         4 fF. In 1.1, 62 of 63 outputs were
                                                         driven by the delay cells HB1xp67 or
                                                         HB2xp67, in 1.2 52 by BUFx2 or BUFx3
                                                         and 11 by HB1xp67. The output slew
                                                         at 23.04 fF moved by up to 435 ps
``bc_ready``                  -11.3                      73.4, path INVx3, BUFx2 now INVx1,
                                                         BUFx2, BUFx2
``bc_valid``, ``rec_ready``   -11.8 to -30.9             -49.7 to 17.5, rebuffered input paths
============================  =========================  ======================================

The clock part explains the smaller share. With the clock part taken out,
as restoring release 1.1's insertion would do, 245 arcs at SS (235 at TT,
227 at FF) would still differ by more than 5 ps, against 241 (234, 217)
now. The ``rec_`` clock-to-output differences would shrink by 14 to 31 ps,
but 87 ``bc_data`` arcs at SS would grow, because their rest and their
clock part have opposite signs. The port paths, not the insertion, make
most of the difference from release 1.1.

6. Not run or unchecked
=======================

The hand-off read-back of the other views (``make handoff``'s checks of
GDS, LEF, SDC, netlist and spares) was not run in this build, because
only the slice models changed. The worst setup path of ``bc_valid`` ends at another
register in release 1.2 than in 1.1 (at TT and FF a clock gate), so its
clock part compares two registers. A make call for the port split that lacked the netlist among
its old files rebuilt the slice's synthesis and layout in this build, at
eight threads; the routed database, netlist, DEF and SPEF came out byte for
byte those of release 1.2, and the figures above were made after it.
