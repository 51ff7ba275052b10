.. ==========================================================================
.. pd25_memory_clock_gates.rst : Layout with a clock gate at each memory
.. ==========================================================================

===================================================
pd25 Layout with a clock gate at each memory
===================================================

Release 1.5 clocks each of the 27 memories through a clock gate opened by
its chip enable (run record power01). The RTL change adds 27 ICG cells and
nothing else, yet the first layouts of it moved the lane's outline, its
clock insertion, the slice's hold cells and its cell count. This record
gives the five layout runs pd25a to pd25e and what each changed. Every run
was built with ``make THREADS=8`` at ``GRADE=1200``; figures are from the
flow's timer at 833 ps, the project's checks (``make checks``) and the
cell-kind count of ``scripts/cell_kinds.py``. Release 1.4's layout run is
pd24d.

1. Runs
=======

pd25a
    The outline was sized from area as before. Six more gates took the
    lane's cell area from 3,714.8 to 3,716.4 um2, and the rounding to four
    sites made the lane 166.320 um wide instead of 166.104 um, so its LEF
    left release 1.1's and the top's floorplan check failed on every
    candidate pin. The floorplan now takes a partition's outline from the
    die line of its pin plan, which is the released abstract's, and reports
    the outline from area beside it (``outline.rpt``). With the released
    outline the lane's tree came out with 810 buffers and 308 to 326 ps of
    latency, against 576 and 230 to 250 ps in pd24d: 65 of the 256 well
    gates in ``u_tail`` had taken a second buffer level below the gate,
    and every other branch was delayed to match. The lane's output arcs
    rose by about 50 ps and the top missed setup by 5.1 ps on
    ``scan_out[3]``. The top's timing repair also put a ``CKINVDCx20`` on a
    scan-chain link, which the floorplan check did not follow, so it
    reported chain 12 as 2,847 flops long; the check now follows clock-class
    inverters.
pd25b
    The lane's tree aims at 45 ps of slew at its leaves (the libraries'
    aim is 37.5 ps). Each well gate's 20 registers spread over up to 58 um,
    so at 37.5 ps a share of them needs two levels, which ones depending
    on small placement changes. At 45 ps the tree has 533 buffers and 226.7
    to 251.6 ps of latency; the lane's mean arrival at SS is 220.6 ps
    (pd24d: 222.7 ps). Flat hold at FF was then 7.6 ps, under the 8.7 ps
    bar, on ``u_seed0`` and ``u_seed1`` ``wd_in[20]``: the ECO's slew repair
    had taken the memory-input path from 11.6 to 7.6 ps, and the ECO mended
    only failing endpoints.
pd25c
    The ECO held every level to its 10 ps global-route hold margin. In
    shift mode this padded lane input paths and cost 24 ps of functional
    setup; held to the margin in the functional mode only, it added 84
    buffers a lane, which took the slice to 133,072 placed cells without
    spare cells, over the bound of 132,750. Flat setup at 833 ps was 1.9 ps
    on the top's ``scan_out[3]`` (functional mode, 450 ps output budget),
    where the top's global-route repair had left a hold buffer that the
    final timing shows 88 ps of hold to spare. A trial with a 30 ps setup
    margin at the lane's tree stage in place of 40 ps changed nothing in
    the repair (393 buffers again) and took the slice to 133,580 cells; it
    was not kept.
pd25d
    The buffer that the tree builder put between each memory's gate and
    the memory's clock pin was removed. The gate of the wrappers' size
    (ICGx1) then drove the pin 122 ps after the registers' mean, and the
    run was stopped at the lane's ECO.
pd25e
    The memory gates take ICGx4 when their buffer is removed. The
    memories now clock 8.1 ps before to 1.1 ps after the registers' mean in
    the lane and 9.3 to 16.8 ps before it in verify (pd25c: 3.8 to 12.4 ps
    after, and 4.1 ps before to 2.0 ps after), so their inputs need fewer hold
    cells (lane 629, verify 2,069, against 824 and 2,224 in pd25c). The
    ECO pads a lane memory input that lies under the margin with one hold
    cell, mends other partition endpoints only where they fail, and keeps
    25 ps of setup in the top's functional repair. No ECO change was
    needed at the partitions, and the top's ECO changed nothing. This is
    the layout of release 1.5.

2. Figures
==========

The figures of each run are listed below against release 1.4's layout.
Cells are placed cells without spare cells over the slice (four lanes).

======  ==========  ==========  ==========  =========  =========  ===============  ==========
Run     Lane mean   Lane setup  Top setup   Flat 833   Flat hold  Cells without    Outcome
        arrival ps  ps (833)    ps (833)    setup ps   FF ps      spares
======  ==========  ==========  ==========  =========  =========  ===============  ==========
pd24d   222.7       57.0        37.4        35.4       8.9        131,433          release 1.4
pd25a   287.1       38.2        -5.1        --         --         --               outline kept,
                                                                                   tree too deep
pd25b   220.6       49.3        20.1        99.7 at    7.6        --               memory-input
                                            909 ps                                 hold short
pd25c   220.6       40.7        7.1         1.9        10.6       133,072          over the cell
                                                                                   bound
pd25e   see 3       51.6        38.6        37.2       10.2       131,986          release 1.5
======  ==========  ==========  ==========  =========  =========  ===============  ==========

3. Layout run pd25e
===================

The own checks on pd25e's build (``make checks``) gave:

.. code-block:: text

   flat_timing: PASS setup WNS 113.2 ps (at least 51.3), hold WNS 10.2 ps (at least 8.7) in func and shift at SS and FF, grade 1100
   flat_timing: PASS setup WNS 37.2 ps (at least 0.0), hold WNS 10.2 ps (at least 5.6) in func and shift at SS and FF, grade 1200
   clock_insertion: PASS insertion 441.5 ps, skew 42.9 ps at SS and FF
   port_insertion: PASS mean insertion at the port registers within 10.0 ps of the specified figures and spread within 20.0 ps at SS and FF, the same registers at both
   cell_mix slvt: PASS 0.76% SLVT of 22344 cells (limit 25%)
   cell_mix slvt: PASS 2.42% SLVT of 26234 cells (limit 25%)
   cell_mix slvt: PASS 4.84% SLVT of 18262 cells (limit 25%)
   cell_mix utilization: PASS 52.00% without spare cells (limit 51 to 53%)
   cell_mix utilization: PASS 51.98% without spare cells (limit 51 to 53%)
   cell_mix channels: PASS widest 11.928 um of 6 channels (limit 12 um)
   scan_shift: PASS 14 chains, 46766 of 46766 scan flops shifted
   pin_plan: PASS asf_lane, 280 pins as planned (name, direction, edge, layer, position, size)

Port-register insertion at SS is 425.7 ps on ``bc_`` (figure 427.8),
420.2 ps on ``rec_`` (418.9) and 160.6 ps on the AHB registers (153.8),
which is 6.8 ps over its figure (pd24d: 8.7 ps); at FF the AHB mean is
4.4 ps over. The lane's abstract has release 1.1's SHA-256
(003ed0eda49dcb2d...), as has verify's.

The worst flat paths at 833 ps (``ASF_GRADE=1200 make worst-paths``) are
the scan ports in the functional mode, which keep a plain 450 ps budget:
37.2 ps from lane 2 to ``scan_out[4]``, then ``scan_out[12]`` from the top
(37.4 ps) and ``bc_data[61]`` to the ingress (42.5 ps). The memories and
engine stages are listed below.

=========================================  ========  =====  ======================================
Group                                      Slack ps  Depth  pd24d's worst path at 833 ps
=========================================  ========  =====  ======================================
lane window SRAMs, read                    399.8     1      395.2 (pd23d at 833 ps)
lane window SRAMs, address and write       219.8     5      98.5 (pd23d at 833 ps)
lane seed-table copies, read               132.7     7      205.5 (pd23d at 833 ps)
lane seed-table copies, address and write  72.0      10     32.6 (pd23d at 833 ps)
verify queue SRAMs, read                   209.0     7      76.4 (pd23d at 833 ps)
verify queue SRAMs, address and write      80.1      13     12.6 (pd23d at 833 ps)
verify engine step (pv, mv, match)         71.0      21     --
verify score stage 1                       61.5      13     --
verify score result                        64.0      12     --
=========================================  ========  =====  ======================================

The last column repeats the figures that run record pd24 gives for
release 1.3's layout timed at 833 ps, the only earlier figures of these
groups; pd24d's own groups were not recorded.

The placed cells by kind are listed below (pd24d in brackets).

==========================  ===============  ===============  ===============  =================
Kind                        Lane             Verify           Top              Slice
==========================  ===============  ===============  ===============  =================
Synthesized logic and ties  19,222 (19,296)  21,593 (21,626)  14,847 (14,833)  113,328 (113,643)
Setup repair                742 (341)        463 (525)        851 (901)        4,282 (2,790)
Slew and length repair      650 (655)        496 (462)        770 (772)        3,866 (3,854)
Hold repair                 629 (693)        2,069 (2,123)    613 (689)        5,198 (5,584)
Port buffers                274 (274)        854 (854)        246 (246)        2,196 (2,196)
Clock tree                  527 (576)        459 (463)        549 (599)        3,116 (3,366)
Placed without spare cells  22,044 (21,835)  25,934 (26,053)  17,876 (18,040)  131,986 (131,433)
==========================  ===============  ===============  ===============  =================

4. Not done
===========

The lane's setup repair after the tree took 742 cells against 341 in
pd24d; its log shows 393 buffers inserted for a few port endpoints that
sizing left just under the 40 ps margin, and the 30 ps trial of pd25c did
not change that. The cause inside the repair was not found. The AHB
registers' mean insertion stays 6.8 ps over its figure at SS, since the
fabric clock tree was not changed in this job.
