.. ==========================================================================
.. pd26_release_17_layout.rst : Layout of the repaired RTL of release 1.7
.. ==========================================================================

==============================================
pd26 Layout of the repaired RTL of release 1.7
==============================================

Release 1.7 repairs seven faults of release 1.6's RTL (design review,
findings V6 to V12), and the repairs need new state, so every level was
laid out again from synthesis. The lane gained one register and a few
gates, verify one register, and the top an 80-entry merge table in place
of 40 entries (about 7,900 more synthesized cells, 22,876 against
14,936). The outline, pins and abstracts are release 1.6's. Every run was
built with ``make THREADS=8`` at ``GRADE=1200``; figures are from the
flow's timer at 833 ps and the project's checks. Release 1.6's layout is
release 1.5's, run pd25e.

1. Runs
=======

pd26a
    The repaired lane with release 1.6's verify and top. The lane's ECO
    stage stopped on its own report: a partition that needs repair writes
    a line on memory inputs padded, which the report step took as
    unreadable, so the step now reads it. The top then missed setup by
    19.0 ps on ``scan_out[1]`` and 15.0 ps on ``scan_out[5]``, chain 1 of
    lanes 0 and 2, in the functional mode at 833 ps:

    .. code-block:: text

       u_lane0/clk (asf_lane)                            233.6
       u_lane0/scan_out[1] (asf_lane)           453.0    686.6
       rebuffer9676 .. rebuffer9679, output8042   78.5    765.1
       required (450 ps outside, reference clock 380.3)  746.1   slack -19.0

    The lane met its own 450 ps budget on that output with 76.2 ps to
    spare. The top adds about 80 ps of buffers from the lane's pin to the
    slice's, and its clock reaches the lane about 40 ps later than the
    lane's own reference register, so the lane's scan outputs now keep
    560 ps in the functional mode.
pd26b
    The same with the 80-entry merge table at the top: the top met setup
    by 20.7 ps and hold by 11.8 ps at 833 ps, the lane by 42.9 ps.
pd26c
    Every level from the repaired RTL: setup at SS 42.9, 55.3 and 40.3 ps
    (lane, verify, top), hold at FF 5.3, 9.3 and 10.0 ps, no violation left
    after the ECO stage. The project's checks passed but one:

    .. code-block:: text

       clock_insertion: PASS insertion 467.6 ps, skew 63.7 ps at SS and FF
       port_insertion: FAIL rec mean 451.4 ps at slow, 32.5 ps from 418.9, rec
       spread 20.4 ps at slow over 20.0, bc mean 261.6 ps at fast, 11.4 ps from
       250.2, rec mean 264.0 ps at fast, 19.1 ps from 244.9

    The merge table's registers lie in the east region beside the
    ``rec_`` registers. The tree builder balances every sink of ``clk`` to
    within its skew, and the branch that carries them gained levels, so
    the slice's insertion rose from 441.5 to 467.6 ps and the ``rec_``
    registers came 19 ps later than the ``bc_`` registers, where release
    1.6 had them 5.5 ps earlier. A root delay moves every sink alike and
    cannot mend that. The ``rec_`` and ``bc_`` registers sit behind clock
    gates (a leaf buffer, the gate, one buffer after it).
pd26d
    The top's latency stage moved the gates of a late group up one level of the
    tree, one gate at a time while the group's predicted error fell. The
    early-register step that follows then delayed the moved registers
    again, because its window was held below the group's latest register,
    which was an ungated one: ``rec_`` 452.3 and 264.3 ps, ``bc_`` 437.0 and
    264.0 ps at SS and FF.
pd26e
    All gates of a late group move together, since moving some of them
    spreads the group by a buffer's delay, and a group still late tries
    stronger leaf buffers. The early-register window was still held below
    the latest register: ``rec_`` 447.6 and 261.6 ps.
pd26f
    The early-register window ended half a window above the group's mean
    where a few registers lay later than that. The means came within their
    band (``bc_`` -8.7 and 3.7 ps, ``rec_`` 9.5 and 6.0 ps at SS and FF),
    but the few late registers were left where they were, and ``make
    port-insertion`` failed on the spread:

    .. code-block:: text

       port_insertion: FAIL bc spread 24.3 ps at slow over 20.0, rec spread 28.6 ps at slow over 20.0

    The three late ``rec_`` registers (``rec_valid``, ``record_sent`` and
    ``split_sent``, 448.0 to 452.6 ps) are not behind a gate.
pd26g
    The window ends at the group's latest register again, and a late group
    moves as a whole: its gates and its ungated registers take their clock
    from the net above their leaf buffers together. Where that brings the
    group too early, as for ``bc_`` (13.1 ps predicted against 11.4 ps),
    its gates alone move, and the early-register step brings the moved
    registers back inside the group's window with a delay cell. The stage
    moved 11 gates and registers of ``rec_`` and 17 gates of ``bc_``, and
    delayed ten leaf nets of ``bc_``:

    .. code-block:: text

       ports  corner    target ps    mean ps   error ps  spread ps  verdict
       bc     slow          427.8      426.2       -1.6       16.6  within
       rec    slow          418.9      427.1        8.2       12.1  within
       ahb    slow          153.8      154.4        0.6        8.7  within
       bc     fast          250.2      258.0        7.8       13.8  within
       rec    fast          244.9      250.2        5.3        6.9  within
       ahb    fast           85.2       86.6        1.4        5.4  within
       port_insertion: PASS mean insertion at the port registers within 10.0 ps
       of the specified figures and spread within 20.0 ps at SS and FF

    At the final stage the levels met setup at SS by 53.6, 60.4 and 30.4 ps
    (lane, verify, top) and hold at FF by 11.4, 9.3 and 11.6 ps at 833 ps.
    A fresh clone built the same final DEFs (SHA-256 e4be3806bd818fd6,
    f4dc192f97321fea and a34f1487b4f8fcd2 by their first 16 digits). This
    is the layout of release 1.7.

2. Figures
==========

The figures of the final layout are listed below against release 1.6's
(pd25e with the ECO of eco02). Slack is the sign-off's at SS (setup) and
FF (hold) at 833 ps from run so19 and so18, the other figures the
project's checks on the same builds.

==================================  ======================  ======================
Figure                              pd26g (release 1.7)     release 1.6
==================================  ======================  ======================
setup slack, lane, verify, top      65.4, 61.4, 17.7 ps     51.6, 68.9, 33.3 ps
hold slack, lane, verify, top       5.4, 9.0, 11.3 ps       9.3, 10.1, 11.7 ps
flat slack at 909 ps                114.9 and 9.3 ps        113.4 and 10.2 ps
flat slack at 833 ps                38.9 and 9.3 ps         37.4 and 10.2 ps
insertion, skew                     469.7 ps, 65.9 ps       441.5 ps, 42.9 ps
``rec_`` insertion at SS, FF        427.1, 250.2 ps         420.2, 247.0 ps
``bc_`` insertion at SS, FF         426.2, 258.0 ps         425.7, 249.5 ps
SLVT share, top                     10.46%                  4.84%
placed cells without spares         143,303                 131,986
utilization, lane and verify        52.09%, 52.04%          52.00%, 51.98%
==================================  ======================  ======================

The top's setup slack at 833 ps fell from 33.3 to 17.7 ps and its share
of SLVT cells rose from 4.84% to 10.46% with the merge table's 7,900 more
cells; both are inside their limits, and the paths that set them were not
read.

The hand-off of this layout (``make THREADS=8 handoff`` in the build of
sign-off run so19, on commit e90b405) wrote and read back 41 files. Every
LEF has release 1.1's SHA-256 (lane 003ed0eda49dcb2d, verify
588439b556678605, slice e8902fbf0aa0e717), and the slice model, written
with the 5% OCV derates, lies within 0.7 ps of the slice's own timing at
every ``bc_`` and ``rec_`` arc at SS when a chip's 5% cell-delay derate is
applied to its clock-to-output arcs; without that derate those arcs lie
27.0 to 31.7 ps from the derated own timing.

3. Not checked
==============

The ``rec_`` group's mean at SS lies 9.5 ps from its figure, inside the
10 ps band with little to spare, and its gates now take their clock from
one level above the leaves that the tree builder chose. The merge table
was not placed in a region of its own; the east region holds it with the
egress. The flow's timer and the tree's prediction at the placed estimate
were read, not a second extraction.
