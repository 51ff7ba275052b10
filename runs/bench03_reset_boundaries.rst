.. ==========================================================================
.. bench03_reset_boundaries.rst : Core writes and resets at their boundaries
.. ==========================================================================

===============================================
bench03 Core writes and resets at the boundary
===============================================

Release 1.1 lists two faults of the core reset that were found by reading
the RTL. The lane and verify partitions enter and leave reset one core
cycle before the top's own logic, and a SEED_DATA write acknowledged in the
top's last cycle before a core reset can end OKAY without being written.
Four bench cases were written from the specification (sections 6.2 and
6.3) and the interface (sections 5, 7, 8.2 and 8.3) to show them. They were
run on the RTL of release 1.1 before any fix, and again on the fixed RTL of
run record pd18 (run pd18c).

1. Cases
========

The four cases are listed below. Each is generated with its expected
outcomes by the reference model (``make cases``).

==================  ======  ===========================================================
Case                Trials  Sweep
==================  ======  ===========================================================
reset_write_seed    120     SEED_DATA write, ``rst_n`` asserted at every core-cycle
                            offset from 3 cycles before the write's address phase to
                            2 cycles after its undisturbed end, at six phases of the
                            clk cycle
reset_write_core    160     CTRL, THRESHOLD, MERGE_AGE, ADAPTER0 to ADAPTER2,
                            COMMAND.SNAPSHOT and an IRQ_STATUS clear, the same offsets
                            at one phase
reset_write_fabric  90      the nine writes above, ``hresetn`` asserted at every hclk
                            cycle from the address phase to 2 cycles after the end
reset_cycle         12      ``rst_n`` asserted and released at twelve phases of the
                            clk cycle, then the release sweep of the reset_core case
==================  ======  ===========================================================

Both clocks run at their rated periods, 909 ps and 2000 ps, and are
asynchronous, so the phase between them also moves from trial to trial. The
core reset is held for its minimum of 40 ns and the fabric reset for 16 hclk
cycles. The span of each write is measured on four undisturbed writes at
the start of its sweep (14 core cycles at most in these runs).

After each core reset the bench checks the AHB response of the swept
write, reads back every hclk configuration copy, SEED_INDEX and IRQ_STATUS
over AHB, and then reads the core copies and the seed table through their
function. The written register must hold the new value after OKAY and the
old one after ERROR, and for COMMAND.SNAPSHOT the counter snapshot must
hold the counters before the reset after OKAY and the previous snapshot
after ERROR. After each fabric reset every hclk copy, IRQ_ENABLE, SEED_INDEX
and the counter snapshots must read their reset values, the interrupt flags
must keep their values (except the bit being cleared), the core copies must
be the defaults, and a SEED_DATA write may show either entry.

The seed table is read through its function rather than from the memory
models, so that the check holds for any implementation and needs no name
inside the design. A probe of 100 beats is sent after every reset. The
bucket under test holds an old entry whose k-mer lies twice in each lane at
each k-mer slot modulo 4, so in each of the four seed copies, and the new
entry's k-mer once. The old entry gives 32 candidates and the new one 16,
and any other count shows a write that reached only some lanes or copies.
Two adapter reads at distances of 10 to 12 and of 5 to 9 tell THRESHOLD (12,
4 or the default 9) and each adapter word apart, and 100 ill-formed beats
after the results emit their boundaries before the flush only under the
base MERGE_AGE of 80. CTRL.ENABLE at 0 gives no candidate. CNT_CANDIDATES,
CNT_PASSED, CNT_BEATS and the records are compared with the model's outcome
for the state the response allows.

The reset_cycle case samples ``bc_ready`` after each of the six rising clk
edges that follow the assertion and reads STATUS back to back. Its first
records after each reset are those of the probe. An assertion compares the
partitions' reset nets with the top's ``core_rst_n`` in every clk cycle, and
the bench counts the rising edges from each ``rst_n`` edge to the change of
``core_rst_n``, which must be 3 at entry and 5 at release (the two
synchronizer flops at release, the two pipeline stages and the partitions'
own stage, which the fix moved into the top). ``bc_ready`` must be low from
the fourth edge on, where the synchronous resets act, and STATUS.CORE_READY
must read 0 three hclk edges after the third, because the start of a core
reset reaches the hclk domain through one flop more than an acknowledge
(specification, section 6.3, as revised with the fix). The assertion names
nets inside the design, so it is compiled only with the define
``ASF_RESET_NETS``, which the simulator make include sets and the sign-off
bench, which also runs on netlists, does not. The partitions' net is the
macro ``ASF_PARTITION_RESET``, which is their ``rst_n`` port unless
``make bench BENCH_PARTITION_RESET=NAME`` names another (a register inside
the partition, had the stage been placed there).

2. Results on release 1.1
=========================

The RTL under ``rtl/`` was that of tag v1.1, unchanged, with the bench and
cases of commit 5f4e1d3, in Verilator. All thirteen earlier runs passed.
The new runs gave the results below. At that commit the reset_cycle case
expected STATUS.CORE_READY to fall two hclk edges after the top's reset,
which release 1.1 met.

==================  =======  ==================================================================
Case                Verdict  Failures
==================  =======  ==================================================================
reset_write_seed    FAIL     4 of 120: SEED_DATA ended OKAY and the bucket kept its old entry
                             in every lane and copy (rst_n 3.25 to 3.75 cycles after the
                             address phase)
reset_write_core    FAIL     4 of 160: COMMAND.SNAPSHOT ended OKAY and the counter snapshot
                             read 0 (rst_n 3.5 to 6.5 cycles after the address phase)
reset_write_fabric  PASS     none
reset_cycle         FAIL     the assertion, in 48 clk cycles (one at each entry and release
                             of 24 resets)
==================  =======  ==================================================================

The SEED_DATA trials around the boundary gave the lines below. A count of
53 is the old entry everywhere (32 seed candidates and 21 from the adapter
reads), against 37 for the new one.

.. code-block:: text

   SEED_DATA, rst_n at 3.08 cycles: ERROR
   ERROR 40802.370 ns cycle 44887: SEED_DATA, rst_n at 3.25 cycles: 53 candidates, the model gives 37
   SEED_DATA, rst_n at 3.25 cycles: OKAY
   ERROR 43978.370 ns cycle 48381: SEED_DATA, rst_n at 3.75 cycles: 53 candidates, the model gives 37
   SEED_DATA, rst_n at 3.75 cycles: OKAY
   SEED_DATA, rst_n at 3.92 cycles: OKAY
   SEED_DATA against rst_n: 120 trials from -3 to 16 cycles, 83 OKAY, 37 ERROR

The reset_cycle run gave the lines below. The top's net fell at the third
edge and rose at the fifth in every trial, and ``bc_ready`` was low after
the fourth edge, where the top's synchronous resets act. The partitions'
nets changed one cycle earlier at every entry and release.

.. code-block:: text

   ERROR 1581.660 ns cycle 1740: partition resets 00000 (verify, lanes 3 to 0), the top's 1
   ERROR 1624.383 ns cycle 1787: partition resets 11111 (verify, lanes 3 to 0), the top's 0
   reset 0: rst_n fell 0.071 ns after a falling clk edge, bc_ready low after clk edge 4, CORE_READY low at 6.457 ns; bc_ready high 95 cycles after the release
   partition and top reset nets differed in 48 clk cycles

The ports did not show the partitions' early cycle. ``bc_ready``,
STATUS.CORE_READY at entry, STATUS.RESEND_BUSY at release and the first
records after every reset were as expected, because the top holds
``bc_ready`` low until CTRL has been resent, long after the partitions have
left reset. Only the assertion shows that fault, and the SEED_DATA case
shows its effect on a write.

The COMMAND.SNAPSHOT failures are a third fault at the same boundary, not
listed in release 1.1. The write ended OKAY at four offsets, about four core
cycles wide, but the counter copies that reached the hclk domain were those
of the cleared counters. Under the interface (section 8.2) the copy after
OKAY must be that of the counters before the reset. The first and last of
them are below.

.. code-block:: text

   ERROR 128786.370 ns cycle 141679: COMMAND.SNAPSHOT, rst_n at 3.50 cycles: the CNT_BEATS snapshot reads 0 after OKAY, expected 203
   ERROR 131974.370 ns cycle 145186: COMMAND.SNAPSHOT, rst_n at 6.50 cycles: the CNT_BEATS snapshot reads 0 after OKAY, expected 203
   COMMAND.SNAPSHOT, rst_n at 7.50 cycles: OKAY

3. Results on the fixed RTL
===========================

The fix (run record pd18, run pd18c) gives lane and verify three reset
stages in the top, like the top's own logic, lets the core take a write
only while the first stage of the top's pipeline is high, keeps a taken
write's acknowledge until the request falls, and passes the start of a
core reset to the hclk domain through one more flop. The branch was merged
at commit 997d1f6, and the whole bench was run at commit 853d4ae. Release
1.1's RTL was run again with the same bench and cases. The results are
below.

==================  ===================================  ============
Case                Release 1.1                          Fixed RTL
==================  ===================================  ============
13 earlier cases    PASS                                 PASS
reset_write_seed    FAIL, 4 of 120                       PASS
reset_write_core    FAIL, 4 of 160 (COMMAND.SNAPSHOT)    PASS
reset_write_fabric  PASS                                 PASS
reset_cycle         FAIL, assertion in 48 cycles and     PASS
                    CORE_READY one hclk edge early in
                    11 of 12 entries (1 skipped)
==================  ===================================  ============

On the fixed RTL the swept writes ended as listed below. Every SEED_DATA
write that ended OKAY had written the new entry in all four lanes and all
four copies, and every one that ended in ERROR had left the old one.

.. code-block:: text

   SEED_DATA against rst_n: 120 trials from -3 to 16 cycles, 79 OKAY, 41 ERROR
   COMMAND.SNAPSHOT against rst_n: 20 trials from -3 to 16 cycles, 13 OKAY, 7 ERROR
   SEED_DATA against hresetn: 10 trials from 0 to 9 hclk cycles, 2 completed, 8 cut off, 8 wrote the entry
   reset 0: rst_n fell 0.071 ns after a falling clk edge, bc_ready low after clk edge 4, CORE_READY low at 8.457 ns; bc_ready high 95 cycles after the release
   partition and top reset nets differed in 0 clk cycles

Each of the other six configuration writes ended OKAY in 13 trials and in
ERROR in 7. Near the boundary the two outcomes alternate from one offset to
the next (ERROR at 3.42 and 3.75 cycles, OKAY at 3.58 and 3.92 for
SEED_DATA), because the phase between the clocks moves from trial to trial.
The interface leaves the outcome free, and each was consistent.

4. Not run
==========

The new cases were not run in the four-state simulator, on netlists or
under the sign-off command. They are not in the design's bench list, which
holds twelve runs, the most that the sign-off bench takes, so they count
for neither coverage nor mutants. The reset-net assertion is armed only in
the reset_cycle case. After a fabric reset the core copies of the adapter
words are read only through their hclk copies, because the bench writes
them again before the probe that reads the function, and the seed table
is read at one bucket. A COMMAND.FLUSH met by a core reset is not
swept, because the reset clears the boundaries and the FLUSH_DONE flag that
a flush acts on, so its effect cannot be read back. For the same reason the
effect of an IRQ_STATUS clear met by a core reset is not checked, only its
response.
