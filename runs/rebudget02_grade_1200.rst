.. ==========================================================================
.. rebudget02_grade_1200.rst : Partition port budgets of the 1.2 GHz grade
.. ==========================================================================

====================================================
rebudget02 Partition port budgets at 833 ps
====================================================

The 1.2 GHz grade (specification, section 14) gives the partitions' ports
budgets of their own, derived once from flat timing at 833 ps by the rule
of run record rebudget: each level keeps its worst measured time through
the port (a partition's with its setup uncertainty), plus an equal share of
what is left of the cycle, rounded up to 10 ps. The 1.1 GHz budgets stay as
delivered. One layout must meet both sets, so no 1.2 GHz budget leaves a
partition a wider window (period less budget) than its 1.1 GHz budget
does: where the rule gave less, the budget was raised to the 1.1 GHz one
less 76 ps.

Run
===

``ASF_GRADE=1200 make check-rebudget`` on release 1.3's routed slice
(release run so14, layout run pd23d), which was then built at 909 ps,
timed flat at 833 ps at SS for setup and FF for hold.

Budgets (ps)
============

``measured`` is the partition's worst time through the port, ``top`` the
top's, ``pool`` what is left of the cycle and ``delay`` the rule's
budget; ``1.1 GHz`` is the delivered budget and ``1.2 GHz`` the grade's.

==========================  =======  ========  =====  =====  =====  ========  ========
Budget                      Side     Measured  Top    Pool   Rule   1.1 GHz   1.2 GHz
==========================  =======  ========  =====  =====  =====  ========  ========
lane ``cand_`` out          launch   218.9     10.7   245.7  540    610       540
lane ``cand_ready`` in      capture  357.4     24.3   188.1  420    440       420
lane ``beat_valid`` in      capture  344.5     308.4  180.1  400    460       400
lane ``beat_data`` in       capture  262.5     503.0  67.6   540    590       540
lane ``seed_`` in           capture  310.6     383.1  139.3  460    480       460
lane ``cfg_enable`` in      capture  375.5     297.1  160.4  380    410       380
lane ``rst_n`` in           capture  460.4     246.7  125.9  310    320       310
lane ``beat_ready`` out     launch   254.0     574.1  4.9    580    590       580
lane ``stat_`` out          launch   248.0     447.0  138.0  520    600       530
verify ``cand`` in          capture  357.7     10.7   245.7  400    450       400
verify ``cand_ready`` out   launch   263.2     24.3   188.1  510    580       510
verify ``res_`` out         launch   282.4     358.7  191.8  460    590       520
verify ``res_ready`` in     capture  441.2     280.8  111.1  340    380       340
verify ``cfg_`` in          capture  573.2     208.6  51.2   240    260       240
verify ``rst_n`` in         capture  498.6     195.4  139.0  270    300       270
verify ``stat_`` out        launch   281.0     145.4  406.6  350    400       350
==========================  =======  ========  =====  =====  =====  ========  ========

Two budgets were raised by the window rule: the lane's ``stat_`` outputs
(520 to 530 ps) and verify's ``res_`` outputs (460 to 520 ps). The scan
ports keep their plain 450 ps in functional mode in both grades.

Flat slack of each lane instance (ps)
=====================================

Before: release 1.3's layout at 833 ps (the run above). After: layout run
pd24c at 833 ps, closed with these budgets (``make checks``, folder
``grade-1200``); pd24d has the same partitions.

==========  ================  ===============  ================  ==============
Instance    Before, setup SS  Before, hold FF  After, setup SS   After, hold FF
==========  ================  ===============  ================  ==============
u_lane0     0.8               11.3             30.1              10.2
u_lane1     -2.0              11.3             32.0              10.2
u_lane2     15.9              11.3             50.1              10.2
u_lane3     15.9              11.3             57.7              10.2
==========  ================  ===============  ================  ==============

The constraints hold both sets (``constraints/asf_lane.sdc`` and
``constraints/asf_verify.sdc``, picked by ``ASF_GRADE``), and the grade's
sign-off configurations state the same budgets.
