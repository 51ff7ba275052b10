.. ==========================================================================
.. pd21_cell_count.rst : Placed cells with spare cells, three attempts
.. ==========================================================================

===================================================
pd21 Placed cells with spare cells, three attempts
===================================================

Release 1.2 aims to place at most 131,053 cells without its spare cells,
which is release 1.1's 130,991 and the 62 cells that the reset fix adds at
the top (run record pd18, run pd18c). Layout run pd20, the main line with
the reset fix and the spare cells at 8 threads, placed 131,383: lane
21,756, verify 26,096 and top 18,263, against 21,681, 25,816 and 18,513 in
pd18c. Runs pd21a to pd21c tried three changes of the spare-group placement,
each from a cause found in pd20's paths. None met the figure. The release
layout, pd22, is pd20 with the top's write gate moved to the second reset
stage (run record pd18), and places 131,617.

1. Cause
========

The growth is hold buffers. In each lane the memory-input hold buffers rose
from 429 to 520. They sit in the 6.5 um gap in front of the upper window
memory's pin edge and in the strip in front of the lower one's, where two
and one spare groups stand among them. At FF the memories' clock pins
arrive 2.0 to 4.5 ps later than in pd18c while the registers' mean arrives
1.3 ps later, and most of the extra buffers are the smallest delay cells.
In verify the partition-input hold buffers rose from 1,638 to 1,934. They
sit in the side strips beside the queue column, facing the lanes, among
four groups, and their capture registers are clocked 1.7 ps later on
average at FF.

2. Attempts
===========

Each attempt was built from pd20's build with ``make THREADS=8 gds`` and
counted with ``scripts/cell_kinds.py``. The settings are in
``flow/spares.tcl`` on the branch of the attempts, with the commits listed.
Every attempt kept the groups on the grid, locked before global placement,
with every point within 25 um of a group. The results are listed below.

=====  ========  ===============================================  ======  ======  ======  =======  =====  ====  ====  ========
Run    Commit    Change                                           Lane    Verify  Top     Slice    Setup  Hold  Skew  Overflow
=====  ========  ===============================================  ======  ======  ======  =======  =====  ====  ====  ========
pd20   412e5f5   none, the release layout                         21,756  26,096  18,263  131,383  51.3   10.4  45.5  none
pd21a  464455b   verify: no group in an 18 um band along an edge  21,756  26,023  18,881  131,928  60.9   9.5   37.3  none
                 with input pins
pd21b  7faae81   lane: no group in a 4 um strip beyond the halo   21,668  26,096  18,514  131,282  36.6   11.1  37.6  none
                 in front of each memory's pin edge
pd21c  f9e47a0   both                                             21,668  26,023  18,784  131,479  60.9   9.5   33.5  1 track
=====  ========  ===============================================  ======  ======  ======  =======  =====  ====  ====  ========

Counts are placed cells without spares (the lane once, the slice with four
lanes). Setup is the flat setup slack at SS and hold the flat hold slack at
FF, in ps, skew is across both levels, and overflow is the top's global
route over the adjusted capacity.

3. Result
=========

Each change cut its own partition's count where the cause lay. pd21a took
verify's input hold buffers to 1,511, under release 1.1's, but verify's
setup repair rose from 559 to 696 cells and its tree became faster, and the
top, rebuilt on the new views, gained 618 cells. pd21b took the lane down
by 88 cells, mostly in setup repair, but the top's own setup slack fell
from 68.9 to 42.0 ps and the flat setup slack to 36.6 ps, under the 45 ps
that release 1.2 keeps. pd21c gained 425 cells in the partitions and the
top lost 521, with one track over the adjusted capacity at the top.

The top's count moves by 250 to 620 cells whenever the partitions' views
change, because its tree and repairs balance to their clock insertion, and
that swing is larger than the 330 cells missed. Spare placement in the
partitions alone therefore does not decide the slice's count. The best
figure that keeps every margin is pd20's 131,383, 0.3% over the aim. The
top's gate change alone moved the top from 18,263 to 18,497 cells in pd22,
with the partitions unchanged, which is the same spread. Sign-
off, the project checks other than flat timing and clock insertion, and
the hand-off were not run on pd21a to pd21c.
