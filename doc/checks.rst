.. ==========================================================================
.. checks.rst : project checks beside sign-off
.. ==========================================================================

==============
Project checks
==============

1. Scope
========

The sign-off command judges each level of the slice on its own. The scripts
in ``scripts/`` cover the targets of the specification that it does not
measure: flat timing across both levels, clock insertion and skew through the
hierarchy, the SLVT share, starting utilization and channel widths, a scan
shift through every chain, and a four-state reset simulation. Each script
prints one ``PASS`` or ``FAIL`` line with its main figure, writes every figure
as a ``FIGURE name value`` line, and exits non-zero on a miss. A missing
input, tool, report section or figure, an unreadable line, a crash or a time-out
is a ``FAIL``. The make targets are in ``tools/checks.mk`` and write under
``build/checks``.

2. Checks
=========

The checks and their limits are listed below. Every limit is the
specification's, from its targets and from sections 9 and 10 of the Viridian-ASF
adapter finder specification.

=========================  =====================================================  ==============================
Script                     What it measures                                       Limit
=========================  =====================================================  ==============================
flat_timing.tcl            setup and hold WNS and TNS of the whole slice, func    no negative slack
                           and shift at SS and FF, 5% derates, and the worst
                           slack of each lane's candidate bus
clock_insertion.tcl        insertion from the slice's clk pin to every flop and   595 ps
                           macro clock pin
clock_insertion.tcl        insertion inside each partition from its clk pin       350 ps
clock_insertion.tcl        spread of clk arrivals across both levels              100 ps
clock_insertion.tcl        port registers of each partition from their mean       5% of the period
clock_insertion.tcl        the two ends of each candidate bus                     50 ps
cell_mix.py slvt           SLVT cells (``_SL``) among standard cells              25%
cell_mix.py utilization    cell and macro area over the core of a partition       52%, within one point
cell_mix.py channels       gap between facing partition outlines at the top       12 um
scan_shift.py              every chain carries a random pattern from its          no broken chain, every scan
                           ``scan_in`` to one ``scan_out``                        flop on a chain
xprop.py                   ``bc_ready``, ``rec_valid``, ``hreadyout``, ``hresp``  no unknown sample
                           and ``irq`` at every clk edge after reset
=========================  =====================================================  ==============================

3. Methods
==========

3.1 Flat timing and clock insertion
-----------------------------------

Both scripts read the three levels' final netlists, link ``asf_top`` with
``u_lane0`` to ``u_lane3`` and ``u_verify`` as their partitions' netlists,
and read each level's SPEF (a partition's with ``read_spef -path`` for each
instance). The SS or FF Liberty of every threshold flavour and the fakeram
Liberty are read, one corner a session, with the top SDC and propagated
clocks. Each script runs itself again once for each mode and corner, so that
every session reads one SDC and one corner. The inputs are given by
``FLAT_LANE_NETLIST``, ``FLAT_VERIFY_NETLIST``, ``FLAT_TOP_NETLIST`` and the
matching ``_SPEF`` variables, where ``%c`` in a SPEF path stands for the corner
(``slow`` or ``fast``). ``CHECK_TIMEOUT`` bounds each session (1,800 s).

Flat timing applies derates of 0.95 early and 1.05 late to cells and nets.
A candidate bus path starts at a ``u_laneN`` register, passes
``u_laneN/cand_valid`` or ``cand_data`` and ``u_verify/candN_*``, and ends at
a ``u_verify`` register. The per-lane table of setup and hold slack is the
input of the rebudget record. The count of drivers without parasitics is
written as a figure and is not judged, because nets that cross a partition
boundary are split between two SPEF files.

Clock insertion reads arrivals at the rising edge without derates, because
the limits bound the tree itself. A partition's clk pin is read at the first
cells that its net reaches inside the partition. Port registers are those that
launch to or capture from the partition's data ports (every port except
``clk`` and the scan ports). The two ends of a candidate bus are compared as
the largest difference between any launch and any capture register.
The script also reports, without a limit, the earliest, mean and latest
arrival from the slice pin at each partition's sinks and at the top's own,
and the mean and spread at the slice's ``bc_`` and ``rec_`` port registers
and at every ``hclk`` register. A group with no register found is a
``FAIL``.

3.2 Cell mix
------------

The SLVT share counts leaf cells through the hierarchy and leaves out taps,
fillers, decaps and macros. Utilization is read from a partition's DEF as the
area of standard cells and macros over the core, taken as the bounding box of
the rows and macros, because rows are cut around macros. The specification
gives a starting value, so the DEF must be the placed partition before timing
repair. Channels are the gaps between two partition outlines that face each
other with no third outline between them, sized from the partitions' LEF
views.

3.3 Scan shift
--------------

The script writes a testbench into its build folder, holds ``scan_en`` and
``test_mode`` at 1 and every active-low reset released, and shifts a random
pattern into every ``scan_in`` bit for as many cycles as the netlist has scan
flops plus 256. It finds each ``scan_out`` bit's source and delay from the
last 64 bits and then compares the whole overlap. Each SDFH flop has only QN,
so a chain inverts once a flop. A chain of even length with no added inverter
comes out true and one of odd length inverted, and both polarities are
accepted. The simulator is Verilator with the kit's combinational cell models
and ``scripts/seq_cells.v``, which models the sequential cells without the
kit's UDP tables. Copies for the L and SL flavours are made in the build
folder.

3.4 Four-state reset
--------------------

``xprop.py`` writes a testbench that holds every input at 0, runs ``clk`` at
1 ns and ``hclk`` at 2 ns, asserts ``rst_n`` and ``hresetn`` for 64 ns, and
then samples the five control outputs at every falling clk edge for 400
cycles. It runs the netlist with the kit's cell models from X in the four-state
simulator named in ``tools/checks.mk``.

4. Seen to fail
===============

``make -f tools/checks.mk check-selftest`` runs ``scripts/selftest.sh``. It
writes bad inputs under ``/tmp``, mostly with ``scripts/tiny_slice.py``, a
generator of a small slice with the real port names, and requires every case
below to end in ``FAIL`` for the stated reason.

=========================  ==========================================  ===============================
Case                       Bad input                                   Expected reason
=========================  ==========================================  ===============================
flat_timing_slow           90 buffers on lane 0's candidate bus        u_lane0 candidate bus
flat_timing_missing        top SPEF missing                            FLAT_TOP_SPEF missing
flat_timing_timeout        session limit of 0.05 s                     timed out
clock_insertion_late       40 buffers ahead of u_lane3's clk pin       cand3_ends_ps
cell_mix_slvt              two SLVT cells of three                     SLVT share
cell_mix_utilization       DEF at 81% utilization                      outside 51 to 53%
cell_mix_missing           DEF missing                                 cannot read
cell_mix_channels          lanes 20 um apart                           over 12 um
scan_shift_broken          one scan input tied low in the lane         matches no input
scan_shift_missing         netlist missing                             cannot read
xprop_unknown              ``hresp`` from a flop with no reset         hresp
xprop_no_simulator         simulator command not found                 cannot start
=========================  ==========================================  ===============================

In the last self-test run all twelve cases failed as expected. Separate runs
of the unchanged small slice passed the scan shift (14 chains, 65 flops) and
the four-state check, so each failure above comes from its fault.

5. Runs on the design
=====================

The partitions' placed netlists were the only design inputs available when
the scripts were written. On them the scan shift passed for the lane (2
chains of 3,992 and 3,991 flops, all 7,983 scan flops) in 85 s, the SLVT
share read 3.68% of 18,695 cells for the lane, and utilization read 52.91%
for the lane and 52.41% for verify from their placed DEFs. Flat timing and
clock insertion were later run on the final netlists and SPEF of layout run
pd06 and passed. Flat timing gave 15.9 ps of setup and 9.2 ps of hold slack
over both modes at SS and FF, and the clock figures are given in the
specification, section 10. The channel check and the four-state check have
no recorded run on a layout.
