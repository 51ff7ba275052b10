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
measure: flat timing across both levels, hold at the slice's inputs against
the pad of the top's global-route stage, clock insertion and skew through the
hierarchy, the SLVT share, starting utilization and channel widths, a scan
shift through every chain, and a four-state reset simulation. A further
script gives the clock insertion at the slice's port registers for the
integration notes, and another compares a build's hand-off with a released
one. Each script prints one ``PASS`` or ``FAIL`` line with its
main figure, writes every figure as a ``FIGURE name value`` line, and exits
non-zero on a miss. A missing input, tool, report section or figure, an
unreadable line, a crash or a time-out is a ``FAIL``. The make targets are in ``tools/checks.mk`` and write under
``build/checks``.

2. Checks
=========

The checks and their limits are listed below. Every limit is the
specification's, from its targets and from sections 9 and 10 of the Viridian-ASF
adapter finder specification, except two. The input hold check takes its
limit from the top's global-route stage, and the release comparison takes
its bound from the command line.

=========================  =====================================================  ==============================
Script                     What it measures                                       Limit
=========================  =====================================================  ==============================
flat_timing.tcl            setup and hold WNS and TNS of the whole slice, func    at 909 ps: 51.3 ps setup,
                           and shift at SS and FF, 5% derates, and the worst      8.7 ps hold (release 1.3's);
                           slack of each lane's candidate bus, at the period      at 833 ps: 0 and 5.6 ps;
                           of ``ASF_GRADE``                                       candidate bits not negative
flat_timing.tcl            paths through each candidate bit                       a setup and a hold path each
flat_timing.tcl            drivers without parasitics                             none with a load, unless a tie
                                                                                  or a constant
input_hold.tcl             hold at FF from every data input of the slice, flat    no negative flat slack
                           and with the top alone, func and shift
input_hold.tcl             top-alone hold slack less flat hold slack of each      at most ``input_hold_pad``
                           input's worst path                                     (20 ps)
clock_insertion.tcl        insertion from the slice's clk pin to every flop and   595 ps
                           macro clock pin
clock_insertion.tcl        insertion inside each partition from its clk pin       350 ps
clock_insertion.tcl        spread of clk arrivals across both levels              100 ps
clock_insertion.tcl        port registers of each partition from their mean       5% of the period
clock_insertion.tcl        port registers of each lane                            the same as u_lane0's
clock_insertion.tcl        the two ends of each candidate bus                     50 ps
port_insertion.tcl         mean insertion at the slice's port registers, SS       the same registers at SS
                           and FF, and the spread inside each group               and FF, each mean within 10 ps
                                                                                  of its figure, spread 20 ps
pin_plan.py check          every signal pin of each routed level against its      no difference
                           committed plan: name, direction, edge, layer,
                           position and size
cell_mix.py slvt           SLVT cells (``_SL``) among standard cells, of the      25%
                           slice and of each level (``make slvt-levels``)
grade_design.py check      each 1.2 GHz design description against the one        no difference
                           made from its base
eco_design.py check        each ECO design description against the one made       no difference
                           from its base (release 1.6's ECO, at commit 848f6f5)
eco_placement.py           every instance of a changed level against the base     none added, removed, moved,
                           DEF: master, place, orientation, status, pins          resized or flipped
eco_xor.py                 the base layers of a changed GDS against the base      no difference
eco_masks.py               every layer of a changed GDS against the base or a     no base layer differs (verify:
                           released hand-off; the changed metal is listed         no layer differs)
eco_timing.py              worst slack of each level before and after an ECO,     no failing endpoint after, no
                           and of every path through the changed nets, at SS      negative slack through the
                           and FF, at each grade                                  change
cell_mix.py utilization    cell and macro area over the core of a partition,      52%, within one point, without
                           without and with the spare cells                       the spare cells
cell_mix.py channels       gap between facing partition outlines at the top       12 um
scan_shift.py              every chain carries a random pattern from its          no broken chain, every scan
                           ``scan_in`` to one ``scan_out``                        flop on a chain
xprop.py                   ``bc_ready``, ``rec_valid``, ``hreadyout``, ``hresp``  no unknown sample
                           and ``irq`` at every clk edge after reset
compare_release.py         die, rows, pins, obstructions and LEF text of every    no difference; text that
                           level against a released hand-off                      differs in comments only is
                                                                                  listed
compare_release.py         every table of every timing arc at the slice's         5 ps (``COMPARE_BOUND``), no
                           ``bc_`` and ``rec_`` ports, SS, TT and FF, against     port, arc or table on one
                           the released model                                     side only
power_breakdown.py         a sign-off power run by component, instance group,     groups add up to the
                           clock gate and cell kind (``make power-breakdown``),   instances' total within 0.1%,
                           reported for run records                               the split to the report's
                                                                                  figures; every activity line
                                                                                  read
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
a ``u_verify`` register. Every bit is timed on its own, for setup and for
hold. A bit wired straight from the lane pin to the verify pin is given by
its verify pin alone, because two ``-through`` lists that fall on one net
can lose the path, and a bit with top cells between is given by both pins.
A bit without a path is a ``FAIL``. The slack of every bit is written to
``candidate_bits_MODE_CORNER.txt``, and the worst bit of each bus gives the
per-lane table of setup and hold slack, which is the input of the rebudget
record.

A net that crosses a partition boundary is timed with its segments from
each level's SPEF added up. Every driver that has no parasitics is looked
up and classed as a tie cell's output, a constant (from a tie or the case
analysis), an output with no load, a driver with parasitics for only part
of its loads, or a loaded driver. The drivers are listed with their cell,
class and loads in ``flat_timing.rpt``, beside the summary tables, and a
partial or loaded driver is a ``FAIL``.

Clock insertion reads arrivals at the rising edge without derates, because
the limits bound the tree itself. A partition's clk pin is read at the first
cells that its net reaches inside the partition. Port registers are those
whose data pins are reached from the partition's data input ports, or whose
outputs reach its data output ports (every port except ``clk`` and the scan
ports), through the arcs that the timer uses. They are found by walking the
netlist, not by listing paths, and each is counted once, so the set follows
from the partition's netlist. Each partition's port registers are written
to ``INSTANCE_port_registers_CORNER.txt``, and a lane whose registers differ
from u_lane0's is a ``FAIL``. The two ends of a candidate bus are compared
as the largest difference between any launch and any capture register.
The script also reports, without a limit, the earliest, mean and latest
arrival from the slice pin at each partition's sinks and at the top's own,
and the mean and spread at the slice's ``bc_`` and ``rec_`` port registers
and at every ``hclk`` register. A group with no register found is a
``FAIL``.

3.2 Port insertion
------------------

``make port-insertion`` runs ``port_insertion.tcl`` in OpenSTA on the
routed top with the partitions' timing views, once at SS and once at FF,
in func mode and without derates. Its groups are the ``bc_`` ports and the
``rec_`` ports on clk and the AHB ports on hclk. A group's registers are
found as in the clock insertion check, through the top's own cells and the
partitions' views, and only those on the group's clock are kept. The
registers of each group are written at each corner, and a group whose
registers differ between SS and FF is a ``FAIL``. The count, mean, earliest
and latest arrival of each group go to ``port_insertion.rpt``. Each mean is
compared with its figure in ``flow/asf_top/port_latency.tcl``, the
specification's values of section 10, which the flow's trim stage reads
too, and a mean more than 10 ps off or a spread over 20 ps at SS or FF is a
``FAIL``. The check is part of ``make checks``. On release 1.2's routed
slice (run so12's build) it failed as it should, with ``bc_`` 24.2 ps and
``rec_`` 26.8 ps early at SS and a ``rec_`` spread of 21.6 ps, and on
release 1.1's (so10) it passed with every mean within 0.1 ps of its figure.

``make check-pins`` runs ``pin_plan.py check`` on each level's routed DEF
against ``flow/LEVEL/pin_plan.tsv``. Supply pins are left to the grid. A
pin missing from either side, or one that differs in direction, layer,
edge, position or size, is a difference, and any difference is a
``FAIL``. On release 1.2's top DEF it gave 219 differences.

3.3 Cell mix
------------

The SLVT share counts leaf cells through the hierarchy and leaves out taps,
fillers, decaps and macros. Utilization is read from a partition's DEF as the
area of standard cells and macros over the core, taken as the bounding box of
the rows and macros, because rows are cut around macros. The specification
gives a starting value, so the DEF must be the placed partition before timing
repair. The spare cells are placed after that DEF is written, so the check
reads them from the partition's routed DEF (``--spares``) and prints a second
figure with their area added. The limit applies to the figure without them,
and a first DEF that already holds spare cells is a ``FAIL``. Channels are the gaps between two partition outlines that face each
other with no third outline between them, sized from the partitions' LEF
views.

3.4 Scan shift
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

3.5 Four-state reset
--------------------

``xprop.py`` writes a testbench that holds every input at 0, runs ``clk`` at
1 ns and ``hclk`` at 2 ns, asserts ``rst_n`` and ``hresetn`` for 64 ns, and
then samples the five control outputs at every falling clk edge for 400
cycles. It runs the netlist with the kit's cell models from X in the four-state
simulator named in ``tools/checks.mk``.

3.6 Hold at the slice's inputs
------------------------------

The top's global-route stage repairs hold once more with the minimum input
delays of every data input taken ``input_hold_pad`` earlier (20 ps in
``flow/route_global.tcl``). The pad is needed because the input budgets
count from the mean clock arrival of the registers in the session: the top
alone has only its own registers, and flat timing has every register of
the slice, so the two readings of one path differ by the gap between the
two means.

``make check-input-hold`` runs ``input_hold.tcl``, which reads the pad from
``flow/route_global.tcl`` (``ROUTE_SCRIPT`` names another copy) and times
the slice at FF in func and in shift twice. The flat reading is that of
flat timing. The top-alone reading is the routed top netlist with the
partitions' LEF and FF timing views from ``TOP_VIEWS`` and the top's SPEF, as
the top's own layout stages time it. Both have the top SDC, propagated
clocks and derates of 0.95 early and 1.05 late. For each input the worst
hold path is taken in each reading, and the top alone over-reports that
input by its slack less the flat slack.

The pad covers the flat hold at the top's inputs when every data input
meets hold in the flat slice and no input is over-reported by more than the
pad, so that a repair which leaves exactly the pad in the top alone still
meets hold flat. Both conditions are judged on every input in both modes,
although the stage applies the pad in func only.

The clock ports are left out. ``rst_n`` (hold false path), ``scan_en`` and
``test_mode`` (case analysis) and ``htrans[0]``, which the bus interface
does not read, have no hold path and are listed without a slack. An input
that has a hold path in one reading and not in the other, a pad that is
missing or not a number, and a missing view are each a ``FAIL``. The worst input of each port group goes to ``input_hold.rpt``,
followed by every input with its two slacks and endpoints. The pad acts on
global-route parasitics, while the check reads the extracted layout, so a
change of the top-alone slack between global route and extraction is not
part of the over-report. It shows in the flat slack, which is judged
directly.

3.7 Hand-off against a release
------------------------------

``make compare-release BASE=<folder>`` runs ``compare_release.py`` on this
build's hand-off (``build/handoff``, or ``NEW``) against the released
hand-off in ``BASE``. For every level it reads the LEF abstract: the die
from ``SIZE`` and ``ORIGIN``, each pin's direction, use, layers and shapes,
the obstructions and the other statements of the macro. The abstract holds
no core, so the core is read as the rows of the level's routed DEF in the
build folder above each hand-off (``final.def``), as their bounding box and
the full set of rows. Rows are cut around memories, so in the lane the box
starts right of its memories. A die that differs from its own DEF is a
``FAIL``. A pin whose shapes all move by one offset is reported as moved.

The SHA-256 of each LEF is printed. Where it differs, the lines removed and
added are counted, with the sections they fall in (a pin, ``OBS`` or the
header) and the first eight of them. A difference in comment lines alone,
such as the writer's version line, is listed but passes.

The slice's models ``asf_top_slow.lib``, ``asf_top_typical.lib`` and
``asf_top_fast.lib`` are read at the ports ``bc_valid``, ``bc_data``,
``bc_ready``, ``rec_valid``, ``rec_data`` and ``rec_ready``. Timing groups are
matched by related pin, timing type, sense, ``sdf_cond`` and ``when``, and by
their order among groups that agree in all of these. Every delay,
transition and constraint table is compared at each point of the released
table. A table with other index points is read at the released points by
linear interpolation, extended linearly beyond its end points, and is
counted in the report. The largest difference in each port group at each
corner is printed, and one above the bound (``COMPARE_BOUND``, 5 ps by
default), a port, arc or table on one side only, or a file that can't be
read is a ``FAIL``. The report goes to
``build/checks/compare_release/compare_release.rpt``.

4. Seen to fail
===============

``make grade-checks`` (in ``make checks``) runs the flat timing and
rebudget checks once at each grade, in folders of their own, and the
grade descriptions' check. ``make worst-paths`` writes the worst flat paths
and those of the memories and engine stages for the run records; it
judges nothing.

``make check-selftest`` runs ``scripts/selftest.sh``. It writes bad inputs
under ``/tmp``, mostly with ``scripts/tiny_slice.py``, a generator of a small
slice with the real port names, timing views and abstracts of its
partitions, and of a small hand-off. It requires every case below to end in
``FAIL`` for the stated reason, and the three unchanged inputs of the last
table to pass.

=========================  ==========================================  ===============================
Case                       Bad input                                   Expected reason
=========================  ==========================================  ===============================
flat_timing_slow           90 buffers on lane 0's candidate bus        u_lane0 candidate bus
flat_timing_unannotated    the lanes' net ``mix0`` left out of every   4 loaded drivers without
                           SPEF                                        parasitics
flat_timing_open_bit       verify leaves lane 2's ``cand_data[1]``     no setup path on candidate bus
                           unread                                      2 bit cand_data[1]
flat_timing_missing        top SPEF missing                            FLAT_TOP_SPEF missing
flat_timing_timeout        session limit of 0.05 s                     timed out
input_hold_pad             minimum input delays 60 ps later, pad of    top alone over by
                           0 ps
input_hold_budget          as input_hold_pad with a pad of 30 ps, but  func bc_data[0] flat hold
                           ``bc_`` inputs at 0 ps in func
input_hold_no_pad          route script without ``input_hold_pad``     no single input_hold_pad
input_hold_views           views folder empty                          asf_lane.lef is missing
rebudget_pins              lanes without the seed ports                no pin matches u_lane0/seed_*
clock_insertion_late       40 buffers ahead of u_lane3's clk pin       cand3_ends_ps
clock_insertion_odd_lane   u_lane3 from a netlist whose reset flop     u_lane3 port registers
                           does not read ``rst_n``
port_insertion_corners     lane timing view at FF without its input    bc registers differ
                           checks
cell_mix_slvt              two SLVT cells of three                     SLVT share
cell_mix_utilization       DEF at 81% utilization                      outside 51 to 53%
cell_mix_missing           DEF missing                                 cannot read
cell_mix_channels          lanes 20 um apart                           over 12 um
cell_kinds_prefix          a placed ``spare1`` cell                    no kind for the prefix
cell_kinds_truncated       lane netlist cut inside its module          no module in
scan_shift_broken          one scan input tied low in the lane         matches no input
scan_shift_missing         netlist missing                             cannot read
xprop_unknown              ``hresp`` from a flop with no reset         hresp
xprop_no_simulator         simulator command not found                 cannot start
compare_release_pin        lane pin ``beat_data[1]`` moved by 144 nm   asf_lane 1 pin
compare_release_arc        hold arc of ``bc_data[2]`` 8 ps later at    slow bc_data 8.00 ps
                           SS
compare_release_missing    FF model missing                            cannot read Liberty
spares_moved               one spare cell moved by a site              spare_g000_inv_0 moved
spares_removed             one spare cell removed                      1 of 20 spare cells missing
spares_loaded              a cell outside the group on its low tie     spare_g000_lo reaches other_load
                           net
handoff_spares_tie         a spare renamed into another group          not a tie net of spare_g001
pin_plan_moved             one pin of a two-pin plan 48 nm off its     1 differences
                           abstract
pin_plan_missing           an abstract that has lost one planned pin   1 differences
cell_mix_no_spares         ``--spares`` DEF without spare cells        no spare cells in
grade_stale                the lane's 1.2 GHz description at 909 ps    differs from what
                                                                       asf_lane.json gives
power_breakdown_activity   one activity line of a lane power run cut   activity.tcl line 4: cannot
                           short                                       parse
=========================  ==========================================  ===============================

The grade bars of the flat check were seen to fail on the design itself:
on layout run pd24a at 909 ps it reported hold 8.0 ps at FF against the
bar of 8.7 ps (run record pd24). The hand-off's table-point step extends an
output's first load segment only where the index starts at the pin's own
capacitance (integration notes, section 2.1); no bad input was planted for
that extension, and a table outside its range otherwise still fails as
before.

The unchanged inputs that must pass are listed below.

=========================  ============================================================================
Case                       Input
=========================  ============================================================================
input_hold_met             minimum input delays 60 ps later, pad of 30 ps
compare_release_same       a second small hand-off written alike
pin_plan_same              a two-pin abstract against the plan made from it
grade_same                 the lane's committed 1.2 GHz description against its base
=========================  ============================================================================

In the last self-test run, on the tree of release 1.3, all 33 bad inputs
failed as expected and the three unchanged inputs passed. The small slice misses hold at its inputs with
the top SDC, by 38.7 ps flat, so the input hold cases move the minimum
input delays 60 ps later. The top alone then over-reports its inputs by up
to 19.4 ps.

The spare cases run ``flow/spares.tcl`` and the flow's stage check on an
empty 28 um floorplan through ``scripts/spares_fault.tcl``, which places one
group, checks it, writes its DEF for the hand-off case and then plants the
fault. Separate runs of the unchanged small slice passed the scan shift (14 chains, 65 flops) and
the four-state check, so each failure above comes from its fault. The
unchanged small slice misses hold, skew and the candidate ends by design,
but it has no loaded driver without parasitics, a path through every
candidate bit, the same port registers in every lane and the same
registers at SS and FF.

5. Runs on the design
=====================

The partitions' placed netlists were the only design inputs available when
the scripts were written. On them the scan shift passed for the lane (2
chains of 3,992 and 3,991 flops, all 7,983 scan flops) in 85 s, the SLVT
share read 3.68% of 18,695 cells for the lane, and utilization read 52.91%
for the lane and 52.41% for verify from their placed DEFs. Flat timing and
clock insertion were later run on the final netlists and SPEF of layout run
pd06 and passed. Flat timing gave 15.9 ps of setup and 9.2 ps of hold slack
over both modes at SS and FF. The channel check and the four-state check
had no recorded run on a layout then.

Flat timing, clock insertion and port insertion were run again on the
routed release layout pd16, after the changes of run record checks01.
``make signoff`` then ran every check then in section 2 except port insertion
on layout run pd17n, the layout of release 1.1, in the build of sign-off
run so10, and ``make port-insertion`` ran after it in the same build. The
main figures of both layouts are listed below.

==================================  ==================================  ==================================
Figure                              pd16                                pd17n, so10
==================================  ==================================  ==================================
flat setup and hold WNS             14.3 ps and 5.6 ps, func and shift  55.6 ps and 10.5 ps, func and shift
drivers without parasitics          209, all with no load               209, all with no load
candidate bits timed                676 of 676, all wired straight      676 of 676, all wired straight
port registers of each lane         1,405 at SS and FF, spread 11.1     1,405 at SS and FF, spread 11.4
                                    and 7.8 ps                          and 9.4 ps
port registers of u_verify          1,812 at SS and FF, spread 14.5     1,812 at SS and FF, spread 13.8
                                    and 9.1 ps                          and 13.1 ps
AHB port registers                  462 at SS and FF, mean 157.7 and    462 at SS and FF, mean 153.8 and
                                    87.2 ps                             85.2 ps
==================================  ==================================  ==================================

The 209 drivers are unused read bits of the lanes' window memories and of
verify's third queue bank, and carry or sum outputs of full adders that
drive nothing, on both layouts. The cell mix, scan shift, four-state and
rebudget checks were not run again on pd16 after those changes. On pd17n
they passed with 1.14% SLVT cells, utilization of 51.97% for the lane and
51.90% for verify, a widest channel of 11.928 um, 46,760 of 46,760 scan
flops shifted in 14 chains, the five control outputs known for 400 cycles
after reset, and 16 budgets derived from 41 interfaces.

The input hold check was first run on two builds: a rebuild of release 1.0,
whose final DEFs have the SHA-256 of that release (layout pd16, made
before the pad existed), with ``make check-input-hold``, and the build of
sign-off run so10 (layout pd17n). Each run took about 13 s. Its figures
are listed below, with ``input_hold_pad`` at 20 ps unless named.

==================================  ==================================  ==================================
Figure                              pd16 (release 1.0 rebuild)          pd17n, so10
==================================  ==================================  ==================================
data inputs with a hold path        132 of 136                          132 of 136
least flat hold slack, FF           5.6 ps at ``bc_data[36]``           33.0 ps at ``scan_in[9]``
top alone over flat, clk inputs     6.7 ps                              4.1 ps
top alone over flat, hclk inputs    0.0 ps                              0.0 ps
verdict                             PASS                                PASS
verdict with a pad of 0 ps          not run                             FAIL, four groups 4.1 ps over
==================================  ==================================  ==================================

Func and shift gave the same figures. The over-report is within 0.1 ps
of one figure on every clk input of a layout (6.63 to 6.70 ps on pd16, 4.00
to 4.08 ps on pd17n), which is the gap between the two mean clock arrivals,
and it is nil on the hclk inputs, whose registers are all at the top. On pd16 the pad was not applied, and the 5.6 ps is the flat hold WNS
of the whole slice. Release 1.1's pad of 20 ps covers 4.1 ps with 15.9 ps
to spare.

``make compare-release`` was run with release 1.1's hand-off (the build of
run so10) as ``BASE`` and as ``NEW``, and passed with no difference at any
level or in any table (0.00 ps in every port group at SS, TT and FF). It was
then run against a copy of that hand-off in which the lane's pin
``beat_data[10]`` was moved by 144 nm and the SS hold table of
``bc_data[17]`` was raised by 8 ps, and failed as below.

.. code-block:: text

   asf_lane pin beat_data[10] moved by (0.144, 0) um
   asf_lane LEF: 1 line(s) removed and 1 added, in PIN beat_data[10]
   compare_release: FAIL 3 difference(s): asf_lane 1 pin(s), asf_lane LEF text, slow bc_data 8.00 ps

Neither check has yet been run on a layout made after release 1.1.
