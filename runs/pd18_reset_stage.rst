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
placed the missing stage inside each partition. Run pd18a built that. Run
pd18b moved the stage into the top's pipeline instead, after pd18a's
synthesis report showed the cost, and run pd18c also left the lane's seed
write registers as they were in release 1.1.

1. Runs
=======

The runs are listed below. All used the synthesis script, flow and
constraints of release 1.1, at 8 threads, and each built every level to GDS
and ran the project checks.

=====  ==================================================================
Run    RTL
=====  ==================================================================
pd18a  partitions register ``rst_n`` once, seed write enables not reset
pd18b  three stages in the top for each partition, enables not reset
pd18c  three stages in the top, core takes writes only on the first stage
=====  ==================================================================

All three also keep a taken write's acknowledge until the request falls
and pass the start of a core reset to the hclk domain through one more
flop. In pd18a and pd18b a seed write taken just before a core reset
reached the memories because its two enable registers had no reset. In
pd18c those registers keep their reset, and the core takes no write while
the first stage of its reset pipeline is low, which covers the two cycles
that the write needs to reach the lanes.

2. Synthesis of the lane
========================

Synthesis names the partition's ``rst_n`` port as its reset input, and
maps reset gates only from ports. With the stage inside the lane, the
register's output reached synthesis as plain data and was folded into the
next-state logic of 8,286 registers. The lane's cell count is given below.

==========================================  ===========  ======
Lane RTL                                    Synthesized  Placed
==========================================  ===========  ======
release 1.1                                 19,285       21,681
pd18a, stage inside the lane                20,219       22,642
pd18a without the register (wire)           19,328       --
pd18b, stage in the top                     19,328       22,124
pd18c, lane RTL as in release 1.1           19,285       21,681
==========================================  ===========  ======

Naming no reset input at all gave 20,219 cells as well, so synthesis does
not find the registered reset by its function. The 934 extra cells of
pd18a are inverters, AND gates and AND-OR gates of the reset term, not
buffers. The slice placed 134,687 cells in pd18a and 132,289 in pd18b,
against 130,991 in release 1.1. In pd18b the lane's only change, the seed
write register without its reset, moved synthesis by 43 cells and the
placed lane by 443, which is the usual spread of the repair steps.

3. Decision
===========

The third stage of each partition's pipeline stays in the top, beside the
top's own third stage, so that all three enter and leave reset in the same
core cycle as the specification requires, and the core takes a write only
while no reset can reach the lanes before the write does (pd18c). The
partitions' RTL, ports and LEF are those of release 1.1. The top gains five
registers and one gate. The specification's reset section was changed to
this structure.

In pd18c the lane's and verify's final DEFs are byte for byte those of
release 1.1 (run so10), because their RTL, flow and thread count are the
same. Only the top changed: it synthesized 15,070 cells against 14,982 and
placed 18,513 against 18,451, so the slice places 131,053 cells, 62 more
than release 1.1. The top's global route ended with no track over the
adjusted capacity. The project checks of the three runs are given below.

=====  ==========  =========  =========  ====  =======
Run    Flat setup  Flat hold  Insertion  Skew  Placed
=====  ==========  =========  =========  ====  =======
pd18a  61.7        9.8        382.2      40.8  134,687
pd18b  69.6        8.0        396.8      39.5  132,289
pd18c  55.1        10.1       412.8      34.8  131,053
=====  ==========  =========  =========  ====  =======

Times are in ps, flat setup at SS and flat hold at FF in func and shift,
insertion from the slice's clock pin to any sink, and skew across both
levels at SS and FF. Every project check passed in each run.
