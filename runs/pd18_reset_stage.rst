.. ==========================================================================
.. pd18_reset_stage.rst : Where the partitions' third reset stage goes
.. ==========================================================================

========================================
pd18 Third reset stage of the partitions
========================================

In release 1.1 the top's own logic took the third stage of the core reset
pipeline, while lane and verify took the second stage at their ``rst_n``
ports and added none of their own. Both partitions therefore entered and
left reset one core cycle before the top. The specification's reset section
placed the missing stage inside each partition. Run pd18a built that, and
run pd18b moved the stage into the top's pipeline instead, after pd18a's
synthesis report showed the cost.

1. Runs
=======

The runs are listed below. Both used the same synthesis script and
constraints as release 1.1, at 8 threads.

=====  =============================================  =============================================
Run    RTL                                            Built
=====  =============================================  =============================================
pd18a  partitions register ``rst_n`` once             every level to GDS, then the project checks
pd18b  three stages in the top for each partition     lane synthesis only, then every level to GDS
=====  =============================================  =============================================

Both runs also hold the two other changes of the same fix (the core takes
no write during a core reset, and the seed write enables are not reset),
which are the same in both.

2. Synthesis of the lane
========================

Synthesis names the partition's ``rst_n`` port as its reset input, and
maps reset gates only from ports. With the stage inside the lane, the
register's output reached synthesis as plain data and was folded into the
next-state logic of 8,286 registers. The lane's cell count is given below.

==========================================  ===========
Lane RTL                                    Synthesized
==========================================  ===========
release 1.1                                 19,285
pd18a, stage inside the lane                20,219
pd18a without the register (wire)           19,328
pd18b, stage in the top                     19,328
==========================================  ===========

Naming no reset input at all gave 20,219 cells as well, so synthesis does
not find the registered reset by its function. The 934 extra cells of
pd18a are inverters, AND gates and AND-OR gates of the reset term, not
buffers. Placed, pd18a grew the lane from 21,681 to 22,642 cells, and the
slice from 130,991 to 134,687.

3. Decision
===========

The third stage of each partition's pipeline stays in the top, beside the
top's own third stage, so that all three enter and leave reset in the same
core cycle as the specification requires. The partitions' ports, LEF and
internal reset net are as in release 1.1. The cost in the top is five
registers. The specification's reset section was changed to this
structure.

pd18a's project checks, for comparison, gave flat setup 61.7 ps and hold
9.8 ps, insertion 382.2 ps and skew 40.8 ps. pd18b's figures are in the
release record of 1.2.
