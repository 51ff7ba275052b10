.. ==========================================================================
.. pd23_pins_and_latency.rst : Planned pins and port-register insertion
.. ==========================================================================

======================================================
pd23 Planned pins and port-register clock insertion
======================================================

Release 1.2 (layout run pd22) moved 219 of the slice's 255 pins against
release 1.1, because the pin placer placed them from the top's netlist in
every build, and its mean clock insertion at the ``bc_`` and ``rec_`` port
registers fell 24 to 27 ps at SS. Runs pd23a to pd23d place every pin of
every level from a committed plan and trim the top's trees to the port
figures that the specification now states (section 10). Each run was
built with ``make THREADS=8`` from pd22's build; the partitions and the
top's stages up to the tree were rebuilt only where their inputs changed.

1. Pins
=======

``scripts/pin_plan.py`` writes each level's plan from a released
hand-off's abstract: the slice's from release 1.1's (SHA-256
``e8902fbf0aa0e717``), each partition's from release 1.2's, which equals
1.1's. The floorplan places every signal pin from the plan with
``place_pin`` at its planned size, so the pins are fixed and the pin
placer is no longer run. In run pd23a the lane's and verify's routed DEFs
differed from pd22's in pin statuses only (``FIXED`` for ``PLACED``, 7 in
the lane and 121 in verify), and the top's pins came back to release
1.1's places. ``make
check-pins`` passed at every level (280, 860 and 253 signal pins). On
pd22's top DEF the same check fails with 219 differences, the count of
the release 1.2 record.

2. Port-register insertion
==========================

The figures below come from ``make port-insertion`` on each run's routed
slice (ps, mean at SS and FF, with the spread at SS).

=====  ====================================  =================  =================  =========================
Run    Change                                ``bc_``            ``rec_``           AHB, ``hclk``
=====  ====================================  =================  =================  =========================
pd22   release 1.2                           403.6, 239.1       392.1, 234.3       163.3, 89.9 (5.6)
                                                                (spread 21.6)
pd23a  planned pins, root delay on ``clk``   432.0, 252.7       424.9, 252.4       167.5, 92.3 (13.1)
pd23b  buffer in front of the snapshot       431.7, 252.4       423.8, 251.7       157.6, 86.1 (22.8)
       gate removed
pd23c  every ``hclk`` tree buffer sized up   432.0, 252.8       426.5, 253.6       154.7, 85.4 (42.6)
pd23d  only buffers that drive gates         430.8, 251.9       425.7, 253.4       153.6, 84.2 (13.3)
       sized up
=====  ====================================  =================  =================  =========================

With the pins back in place the ``clk`` tree of pd23a came out 11 to 12 ps
short at SS before the new stage ``8_latency``, and within 7 ps at FF. The
stage puts one buffer between the clock pin and the tree, chosen by the
largest distance from the four figures that it predicts from the placed
estimate and the routed arrivals. The least delay of any buffer in the
list (about 15 ps at SS and 9 ps at FF for BUFx6f) is more than the
shortfall, and the tree's SS to FF ratio (1.68) is below release 1.1's
(1.71), so the ``rec_`` mean at FF ends 8.5 ps over its figure in pd23d.
Both places of the buffer and all 22 cells were tried. The smallest error
predicted was 8.0 ps and the routed one 8.5 ps. The band of 10 ps holds,
with little to spare at FF.

On ``hclk`` the tree builder had put a buffer in front of the snapshot
counters' clock gate, which drives that gate alone and is followed by 287
of the 463 AHB port registers. It added 21 ps at SS:

.. code-block:: text

   clkbuf_0_hclk/Y (BUFx12f_ASAP7_75t_L)                      27.0   39.2
   clkbuf_leaf_0_hclk/Y (BUFx12f_ASAP7_75t_L)                 21.3   60.5
   u_cdc_snapshot.u_copy_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)   31.3   91.8

Removing it (pd23b) brought the mean inside the band, but the registers
behind the other gates, fed by a BUFx4 that drove five gates with 42 ps of
slew, stayed at up to 173.4 ps, so the spread grew to 22.8 ps. Sizing every
buffer of the tree up (pd23c) sped up the small ungated leaves most (down
to 120.1 ps), and the spread reached 42.6 ps. Sizing up only the four
buffers that drive clock gates (pd23d) left the spread at 13.3 ps.

3. Margins
==========

The project's checks on pd23d, in its build, are listed below against
pd22 (release 1.2, run so12).

==============================================  ==================  ==================
Figure                                          pd22                pd23d
==============================================  ==================  ==================
flat setup WNS, SS                              51.3 ps             51.3 ps
flat hold WNS, FF                               9.3 ps              8.7 ps
input hold, flat                                25.2 ps             28.6 ps
input hold, top alone over                      7.3 ps              2.0 ps
insertion, slice pin to any sink                408.7 ps            459.6 ps
skew across both levels                         35.0 ps             43.6 ps
SLVT share                                      1.92%               1.98%
top global route, final congestion              0                   0
==============================================  ==================  ==================

The skew rose because the gated branches of ``clk`` (the ingress FIFO's
rings among them) come up to 28 ps after the top's mean in pd23d, against
12 ps in pd22. The insertion rose by the root delay (about 15 ps at SS)
and by about 12 ps that the tree of pd23a had gained before the stage,
with the pins at release 1.1's places.

4. Not done
===========

The buffer's least delay limits the ``clk`` figures; no delay cell of
about 10 ps at SS was tried. The skew of the gated ``clk`` branches was
not examined further, since it stays within 50 ps. Sign-off's timing
group passed on pd23d's top (``--only timing``); the whole sign-off runs
in the release build.
