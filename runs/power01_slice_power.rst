.. ==========================================================================
.. power01_slice_power.rst : Slice power measured and cut at its cause
.. ==========================================================================

==================================================
power01 Slice power, measured and cut at its cause
==================================================

The slice's power is the sign-off's figure at TT on the workload run
(``+test=workload``, the whole run, functional mode), with the memories'
power taken from their Liberty models and the locked estimates. Release
1.4 drew 152.50 mW at 1.1 GHz and 162.44 mW at 1.2 GHz. This record gives
the breakdown of release 1.4 at every level and grade before any change,
the one change that the breakdown called for, and the breakdown of release
1.5 after it. Every table comes from ``scripts/power_breakdown.py`` (``make
power-breakdown``) over the sign-off's own power runs: release run so15
for 1.4, and the record runs on layout run pd25e's build for 1.5. The full
reports are in ``runs/power01/``.

1. Release 1.4, before any change
=================================

The sign-off's split of each level's power is listed below (mW, so15).
The memories' Liberty power is the sum of the memory instances in the
report, and the estimates are the locked ``macro_mw`` figures, which the
sign-off adds to the macros' power. At the top, the macro figure holds the
partitions' whole power.

==========================  ========  ========  ========  ========  ========  ========
Component                   Lane      Verify    Top       Lane      Verify    Top
                            1.1 GHz   1.1 GHz   1.1 GHz   1.2 GHz   1.2 GHz   1.2 GHz
==========================  ========  ========  ========  ========  ========  ========
Total                       31.258    22.174    152.495   33.272    23.597    162.435
Internal                    20.305    13.620    3.476     22.157    14.852    3.781
Switching                   1.766     2.151     1.794     1.928     2.342     1.949
Leakage                     0.787     0.403     0.019     0.787     0.403     0.019
Clock                       2.022     2.173     2.290     2.205     2.368     2.488
Sequential                  1.578     3.802     2.267     1.720     4.140     2.467
Combinational               0.624     0.922     0.732     0.683     1.001     0.793
Macro                       27.035    15.277    147.207   28.664    16.088    156.687
Memories' Liberty power     18.635    9.277     --        20.264    10.088    --
Memory estimates            8.400     6.000     --        8.400     6.000     --
Logic (total less macro)    4.223     6.897     5.288     4.608     7.509     5.748
==========================  ========  ========  ========  ========  ========  ========

Of the slice's 152.50 mW at 1.1 GHz, 39.6 mW are the locked memory
estimates, 83.8 mW are the 27 memories' own Liberty power, and the logic,
clock trees and leakage of all levels are 29.1 mW (4.2 mW a lane, 6.9 mW in
verify, 5.3 mW at the top). The memories' Liberty power is nearly all
internal power at their clock pin: the kit's model charges 1.345 pJ on
each clock edge, rising and falling, whether or not the memory is
accessed, which is 2.96 mW a memory at 1.1 GHz and 3.23 mW at 1.2 GHz,
besides 0.129 mW of leakage. The memories were clocked on every cycle.
Their chip enables, from the workload's activity annotation, were high
for the shares of cycles listed below.

====================================  ======  ===================  ================
Memory                                Count   Chip enable high     Power each, so15
====================================  ======  ===================  ================
``u_window_lo``, ``u_window_hi``      8       42.4% of cycles      3.12 to 3.13 mW
``u_seed0`` to ``u_seed3``            16      74.8 to 76.0%        3.10 mW
``u_queue.g_bank[0..2].u_sram``       3       22.1%                3.09 mW
====================================  ======  ===================  ================

The largest groups other than the memories were small beside them: in a
lane the clock tree (576 cells, 1.81 mW), ``u_hit_fifo`` (0.81 mW) and
``u_kmer`` (0.50 mW); in verify the score stages (2.30 mW), the engines'
own registers and logic (2.11 mW) and the clock tree (2.09 mW); at the top
the clock tree (2.20 mW), ``u_merge`` (0.74 mW) and ``u_counters`` (0.42
mW). Registers were already gated: 92.8% of the lane's flops, 80.1% of
verify's and 75.6% of the top's sit behind a clock gate, and the largest
groups are enabled on 0.3 to 5% of cycles (the lane's 256 well gates
0.4%, the top's merge table 0.3%), except verify's engine cores (57.1%,
busy engines) and the lane's synthesized gates (26.1%). Hold cells drew
0.06 mW a lane (693 cells, 448 of them into memory inputs), 0.01 mW in
verify (2,123) and 0.04 mW at the top (689), and leakage was 0.79, 0.40
and 0.02 mW. A 10% cut, 15.3 mW at 1.1 GHz, is half of all logic power,
so the logic, the trees, the hold cells and the thresholds could not reach
it; the memories' clock edges could.

2. Change: a clock gate at each memory
======================================

Each memory wrapper (``asf_sram_256x128``, ``asf_sram_256x64``,
``asf_sram_64x28``) now clocks its macro through a clock gate
(``u_clock_gate``, ICGx1 in the RTL) opened by the chip enable, with the
scan enable as test enable (commit f513d3c). A memory does nothing at an
edge with its chip enable low and holds its read data, so its function is
unchanged, and the gated edge is exactly the one that did nothing. The
gate passes the memory's edges on the enabled share of cycles listed in
the table above, and the memory's clock-pin power falls with it. The
layout changes that followed are in run record pd25: the outline kept
from the released abstract, the lane tree's leaf slew, and each memory
gate driving its memory directly as ICGx4 (layout run pd25e).

The measured gain at 1.1 GHz (mW, so15 against the record runs on pd25e):

==========================  ========  ========  ==================================
Item                        1.4       1.5       Change
==========================  ========  ========  ==================================
Window memory, each         3.13      1.42      -1.71, enabled 42.4%
Seed memory, each           3.10      2.35      -0.75, enabled 75%
Queue memory, each          3.09      0.79      -2.30, enabled 22.1%
Lane clock tree             1.81      1.70      -0.12, 527 cells against 576
Lane                        31.258    24.846    -6.41 (-20.5%)
Verify                      22.174    15.220    -6.95 (-31.4%)
Slice                       152.495   119.861   -32.63 (-21.4%)
==========================  ========  ========  ==================================

3. After the change
===================

The sign-off's figures of release 1.5 (record runs on pd25e, mW) are
listed below against the targets and release 1.4. At 1.2 GHz the
memories are held at their 1.1 GHz estimates, as in the sign-off's
figure; with the scaled estimates the slice draws 3.50 mW more (130.10
mW).

========================  ========  ========  ========  ========  ========  ========
Item                      Lane      Verify    Slice     Lane      Verify    Slice
                          1.1 GHz   1.1 GHz   1.1 GHz   1.2 GHz   1.2 GHz   1.2 GHz
========================  ========  ========  ========  ========  ========  ========
Target (at most)          31.26     22.17     137.2     33.27     23.60     146.2
Release 1.4 (so15)        31.258    22.174    152.495   33.272    23.597    162.435
Release 1.5               24.846    15.220    119.861   26.221    16.000    126.596
Internal                  13.940    6.720     3.418     15.157    7.314     3.719
Switching                 1.722     2.099     1.819     1.880     2.285     1.975
Leakage                   0.784     0.401     0.018     0.784     0.401     0.018
Memories' Liberty power   12.302    2.360     --        13.299    2.531     --
Memory estimates          8.400     6.000     39.600    8.400     6.000     39.600
Logic (less macro)        4.145     6.860     5.256     4.522     7.469     5.712
========================  ========  ========  ========  ========  ========  ========

Every target is met: the slice is 21.4% under release 1.4 at 1.1 GHz and
22.1% under it at 1.2 GHz, and every level is under its 1.4 figure. The
logic of the slice (all power less the memories' estimates and Liberty
power) is 28.7 mW at 1.1 GHz against 29.1 mW before; the memories' own
power fell from 83.8 to 51.6 mW at 1.1 GHz. After the change, 311 of the
lane's 629 hold cells and 82 of verify's 2,069 feed memory inputs (448 and
194 before).

4. Other causes, not changed
============================

With the memories gated, the logic, clock trees and leakage are about a
third of what remains besides the estimates. Nothing else was changed in
this release, for these reasons:

* Registers: the lane gates 92.8% of its flops and verify 80.1%; the
  ungated ones are control and pipeline registers that load on most
  cycles. The enabled shares of the large groups are already low.
* Clock trees: about 2 mW a level. The lane's tree lost 49 cells with the
  45 ps leaf slew (pd25b); its power fell by 0.12 mW.
* Leakage: 0.78 mW a lane and 0.40 mW in verify at TT, about 3% of the
  totals; SLVT cells are 0.76, 2.42 and 4.84% of the levels' cells.
* Hold and delay cells: 0.03 mW a lane after the change (629 cells, 311
  into memory inputs, against 448 before, since the memories now clock a
  little ahead of the registers).
* Seed lookups: the seed copies are enabled on 75% of cycles, one lookup
  per k-mer group and cycle while a read streams; a lookup whose result
  is unused was not found in the activity, so no enable was narrowed.

5. Caveat
=========

The gain rests on the kit memory's model, which charges the same energy
on every clock edge whether or not the memory is enabled. A real memory
draws less on an idle edge than on an access, so its gain from the gate
would be smaller than the model's; the sign-off figures above are the
model's.
