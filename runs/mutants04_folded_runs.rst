.. ==========================================================================
.. mutants04_folded_runs.rst : Reset sweeps folded into the design's runs
.. ==========================================================================

====================================================
mutants04 Reset sweeps folded into the design's runs
====================================================

The top's bench is held to twelve runs by the sign-off, and all twelve were
taken, so merge_wrap and the five reset sweeps stood as extra bench runs of
the top's configuration. Extra runs count for coverage and mutants while
working but not at a release, where top mutants 25 and 106 therefore
survived (release record 1.2, section 9). The testbench now runs a list of
cases in one simulation, and each sweep was placed in a list after a short
case of the design's runs. No file under ``rtl/`` or ``tests/cases/`` was
changed, and the draw is the same.

1. Cases in a list
==================

A run given ``+test=reset_core,reset_cycle`` runs the two cases in order.
Between them both clocks stop low and start again as at time 0, with clk
rising after its low half and hclk 0.37 ns later, so each case meets the
same phases of clk against hclk as when it runs alone. The bench state, the
expected records, both LFSRs, the cycle count and the watchdog are set as
at time 0, and the case starts with both resets asserted, as before. The
slice keeps its memories and the registers without a reset, which is the
state a reset in service leaves. A failing case ends the run.

Each case of the folded runs was run alone and in its list with ``+trace``,
which prints every accepted beat and every record with its cycle number.
The twelve traces were the same line for line, so every check of the sweeps
acts on the same cycles as in the extra runs. The runs of the design's
bench are listed below with their simulated cycles.

================================  =====  ===================
Run                               Cases  Cycles
================================  =====  ===================
workload                          1      43,452
saturate                          1      54,356
reset_core,reset_cycle            2      10,638 and 16,842
reset_fabric,reset_write_fabric   2      8,444 and 157,386
reset_both                        1      42,884
seed_writes,reset_write_seed      2      12,083 and 136,534
backpressure                      1      33,555
read_edges                        1      15,366
merge,merge_wrap                  2      15,258 and 77,071
registers,reset_write_core        2      4,301 and 182,259
flag_order                        1      20,235
seed_race,reset_write_pair        2      4,266 and 82,336
================================  =====  ===================

The reset-net assertion of the reset_cycle case names nets inside the
design, so it is compiled only with ``ASF_RESET_NETS`` and is left out of
the sign-off's runs, as it was left out of the extra run. ``make bench``
still runs every case alone with the assertion, and all eighteen passed at
commit 2cc016a, as did the list reset_core,reset_cycle built with it. The
ports do not show the partitions' reset cycle (run record bench03, section
2), so the sign-off's figures cover that fault only through its effect on a
SEED_DATA write.

2. Results
==========

The sign-off's function checks were run on the top with four cores, at
commit f5c36db before the change (fold0) and at commit 2cc016a after it
(fold2). Each run passed every check it ran. Run fold0 also ran the six
extra runs in coverage and mutants, and its notes give the design's own
bench alone, which is what binds at a release.

======  =====================  =====  ========  ===============  ===============  ===================
Run     Benches                Lines  Branches  All mutants      Control mutants  Survivors
======  =====================  =====  ========  ===============  ===============  ===================
fold0   design and extra runs  100%   99.4%     28 of 30, 93.3%  19 of 20, 95.0%  11, 12, 90
fold0   design's bench alone   100%   99.4%     27 of 30, 90.0%  18 of 20, 90.0%  11, 12, 25, 90, 106
fold2   design's bench         100%   99.4%     28 of 30, 93.3%  19 of 20, 95.0%  11, 12, 90
======  =====================  =====  ========  ===============  ===============  ===================

In fold2 mutant 25 failed in seed_race,reset_write_pair and mutant 106 in
merge,merge_wrap, and both now count at a release. Mutant 22 was proved
equivalent in both runs. The three branches left are the two idle arms of
``behind`` in the lane's tail logic and the ``test_mode`` arm of the reset
synchronizer.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 1332 s
           note: survivor 11 (all): rtl/lib/asf_clock_gate.v:12: u_lane0.u_tail.g_well[0].u_gate.clk inverted at pin CLK of u_lane0.u_tail.g_well[63].u_gate.u_cell
           note: survivor 12 (all): rtl/top/asf_top_lane_fifo.v:71: u_core_config.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_fifo0.ring_count
           note: survivor 90 (control): rtl/verify/asf_verify_score.v:195: 's4_valid & bottom_column' stuck at 1, in the logic of u_verify.g_engine[3].u_engine.u_score.best

The times of both runs are listed below. Other jobs loaded the machine
(load average 4 to 28 on 15 cores) through both runs, so the figures are
rough. The bench times were therefore also taken with the twelve runs of
each side run one after the other, in pairs, under the same load.

==========================================  ===========  ===========
Figure                                      fold0        fold2
==========================================  ===========  ===========
bench runs, sum of the sign-off's times     27.1 s       130 s
bench runs, in pairs under the same load    27.3 s       108.7 s
simulated cycles of the twelve runs         264,838      917,266
coverage check                              2,478 s      569 s
mutants check                               3,758 s      1,332 s
bench builds in coverage and in mutants     7 each       1 each
==========================================  ===========  ===========

Coverage and mutants simulate the same cases in both runs, because the
extra runs were part of them while working, and the work left out is their
separate builds. ``make ci-function`` runs these checks without
``--release``, so its coverage and mutants checks do not grow, and its
bench check grows by the six sweeps.

3. Surviving mutants
====================

The three survivors are those of run record mutants01, and none can be
reached by a bench that drives only the ports within the interface.

======  =============================================  ============================================
Number  Mutant                                         Why it survives
======  =============================================  ============================================
11      the clock gate of well 63 in lane 0's tail     equivalent: the latch and the entry move half
        logic takes the inverted clk                   a cycle early together, and no read of the
                                                       entries falls in that half cycle
12      the lane FIFO's count in ``u_fifo0`` without   equivalent after every core reset of four
        its reset                                      cycles or more, proved by induction
                                                       (``make formal``), and the interface asks for
                                                       40 ns
90      engine 3 writes ``best`` whenever ``better``   equivalent: column 45 writes ``best`` in both,
        holds                                          and columns 45 to 61 pass stage 4 one a cycle
                                                       with ``s4_valid`` set
======  =============================================  ============================================

For mutant 11 the release of a core reset was followed on the inverted
gate, which section 1 of run record mutants01 did not cover. The gate's
latch is then open while clk is high, so the enable of each cycle is taken
at its falling edge and the entry is written half a cycle before the rising
edge that writes it in the RTL, with the same value. In the first cycle
after the release the enable is already low, so no write takes the released
``rst_n``, and the last write in reset still takes state 3. ``scan_en``
stays at 0 outside scan. For mutant 90 the engine has no stall, since
``column`` counts every cycle while busy, and an early end gives fixed
result fields. No bench case was added, because no difference reaches a
port. A bench check on the nets inside the design would count at neither
sign-off check, since the sign-off's bench may not reach inside ``dut``.

4. Failed and not run
=====================

The first run after the change (fold1) caught only 15 of 30 and 14 of 20.
Its logs showed ``BENCH PASS`` after ``ERROR`` lines, and the built bench
printed ``BENCH PASS`` without testing the error count, because the list
loop ended with a ``break``. The loop was changed to end on its own
condition, the built code was read again, and mutants 25, 27 and 106 then
gave ``BENCH FAIL`` in their lists, on fold1's mutated RTL built again with
the corrected bench. Run fold1 was discarded. No ``ERROR`` line stands in
the logs of the bench runs or traces above.

The twelve runs take about four times as long as before, about 109 s
against the sign-off's 40 s for all runs together, and the bench check of
fold2 notes this.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 283 s
           note: the runs took 130 s in all; over 40 s makes gatesim and mutants slow

The six sweeps alone take about 80 s, and merge_wrap needs 65,536 accepted
beats, so no fold of them fits the 40 s without dropping trials. Gate-level simulation of the folded runs was not run, and it is
expected to take about four times as long as before. The lists were not run
in the four-state simulator. The top's function checks were run with
``signoff run -j 4`` rather than through ``make ci-function``, and the
partitions' benches, which did not change, were not run.
