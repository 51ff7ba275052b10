.. ==========================================================================
.. pd01_clock_tree.rst : Partition clock tree, buffers and memories
.. ==========================================================================

==================================================
pd01 Partition clock tree: buffers and memory pins
==================================================

Runs pd01a, pd01b and pd01c built the clock tree of both partitions from the
same placement, each followed by repair at SS and FF. They decided the clock
buffer flavour and how the memories' clock pins join the tree.

1. First tree (pd01a)
=====================

The memories' clock pins were taken off the clock net before the tree was
built and hung afterwards on the leaf net of the nearest register that had
been on the same net. The tree was built from regular-threshold buffers
(BUFx4, BUFx8, BUFx12f). Two faults showed.

The registers' insertion was about 320 ps at SS in both partitions, against
the plan of about 250 ps. The memories were clocked far later than the
registers, and verify failed hold at both corners on every memory input:

.. code-block:: text

   [INFO CTS-0901]  Latency 314.5 - 333.9 ps, skew 19.4 ps
     426.0 network latency u_queue.g_bank[0].u_sram.u_macro/clk
   u_queue.g_bank[0].u_sram.u_macro/wd_in[54] (fakeram_256x64)  288.1  227.7  -60.4 (VIOLATED)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The nearest register was measured from the memory's origin instead of its
clock pin, which lies at the far corner of the memory, so the leaf wire ran
up to 80 um.

2. Second tree (pd01b)
======================

The tree was built from low-threshold buffers (BUFx4, BUFx8, BUFx12f, all L),
and the nearest register was measured from the clock pin. Insertion fell to
about 245 ps, but the window memories were still 130 ps late. Only 333 of
the lane's 8,296 sinks sit on the ungated net, so the nearest leaf buffer of
an ungated register was 70 um from the pin:

.. code-block:: text

   clkbuf_leaf_113_clk BUFx12f_ASAP7_75t_L  (113.1, 69.3) um
   u_window_lo.u_macro clk pin               (45.3, 86.6) um
                  260.9    0.0  375.0 ^ u_window_lo.u_macro/clk (fakeram_256x128)

3. Memories as ordinary sinks (pd01c)
=====================================

The tree builder of this flow takes a memory's clock pin as an ordinary
sink and builds no separate macro tree, so the pins were left on the clock
net. Each memory now has a leaf buffer of its own beside its pin, balanced
with the registers. cts.tcl records each memory's arrival against the
registers' mean in memory_clocks.rpt, where every memory lay within 12 ps.

The figures at SS after repair are given in the table below. Mean is the
registers' mean arrival, midway between early and late. Memory to mean is a
memory's late arrival less that mean in pd01a and pd01b, and its midway
arrival less the mean in pd01c.

=======  ==========  ==============  ==========  ===========  =================  =============
Run      Partition   Clock buffers   Mean (ps)   Tree (ps)    Memory to mean     Hold WNS SS/FF
=======  ==========  ==============  ==========  ===========  =================  =============
pd01a    lane        RVT             317.4       318 to 339   up to +198 ps      23.6 / 6.7
pd01a    verify      RVT             314.5       315 to 334   up to +112 ps      -42.9 / -60.4
pd01b    lane        LVT             245.5       241 to 267   up to +130 ps      29.3 / 9.8
pd01b    verify      LVT             249.9       244 to 268   up to +52 ps       32.2 / 12.0
pd01c    lane        LVT             242.5       243 to 260   -0.8 to +6.1 ps    27.4 / 12.0
pd01c    verify      LVT             260.1       254 to 280   -11.2 to +0.4 ps   30.3 / 12.0
=======  ==========  ==============  ==========  ===========  =================  =============

The clock buffers are low-threshold (LVT) cells, which do not count towards
the SLVT share.

Verify's RTL grew from eight to twelve engines during these runs (4,975
clock sinks in pd01a, 7,024 in pd01c), so its rows do not come from one
netlist. The lane's netlist was the same in all three.
