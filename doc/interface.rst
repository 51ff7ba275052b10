.. ==========================================================================
.. interface.rst : Viridian-ASF slice ports and registers
.. ==========================================================================

======================================
Viridian-ASF adapter finder interface
======================================

1. Overview
===========

The slice takes base calls on a 64-bit valid/ready stream (``bc_``) and
returns subread-boundary records on a 64-bit valid/ready stream (``rec_``).
Both streams run on ``clk``. Software configures the slice through a 32-bit
AHB-Lite slave on ``hclk``, which is asynchronous to ``clk``. The function
behind the pins is given in the Viridian-ASF adapter finder specification,
cited below as the specification.

2. Ports
========

The slice ports are listed below. A budget is the external delay in the
functional mode, measured from the clock at the slice pin, and the minimum
external delay of every port is 0 ps. Every input is driven by a
BUFx4_ASAP7_75t_R cell, and every output drives 4 fF.

==========  ====  =====  ===========  ======================================
Port        Dir   Width  Clock        Budget
==========  ====  =====  ===========  ======================================
clk         in    1                   909 ps period
rst_n       in    1                   asserted asynchronously, released inside
bc_valid    in    1      clk          360 ps input delay
bc_data     in    64     clk          360 ps input delay
bc_ready    out   1      clk          360 ps output delay
rec_valid   out   1      clk          450 ps output delay
rec_data    out   64     clk          450 ps output delay
rec_ready   in    1      clk          450 ps input delay
hclk        in    1                   2000 ps period
hresetn     in    1      hclk         900 ps input delay
hsel        in    1      hclk         900 ps input delay
haddr       in    12     hclk         900 ps input delay
htrans      in    2      hclk         900 ps input delay
hwrite      in    1      hclk         900 ps input delay
hsize       in    3      hclk         900 ps input delay
hwdata      in    32     hclk         900 ps input delay
hready      in    1      hclk         900 ps input delay
hrdata      out   32     hclk         900 ps output delay
hreadyout   out   1      hclk         900 ps output delay
hresp       out   1      hclk         900 ps output delay
irq         out   1      hclk         900 ps output delay
scan_en     in    1                   constant in each mode
test_mode   in    1                   constant in each mode
scan_in     in    14     clk or hclk  2.5 ns input delay in the shift mode
scan_out    out   14     clk or hclk  2.5 ns output delay in the shift mode
==========  ====  =====  ===========  ======================================

Both clocks run at 10 ns in the shift mode. Scan chains 0 to 12 are clocked
by ``clk`` and chain 13 by ``hclk`` (specification, section 12).

3. Base-call stream
===================

3.1 Transfer
------------

A beat is transferred at a rising edge of ``clk`` at which ``bc_valid`` and
``bc_ready`` are both high. Once ``bc_valid`` is raised, the source must hold
it and ``bc_data`` stable until the beat is transferred. ``bc_ready`` comes
from a register and depends on neither ``bc_valid`` nor ``bc_data`` in the
same cycle.

The beat format and the rule for a well-formed beat are given in the
specification, section 2.1. An ill-formed beat is transferred like any other,
then dropped. It is counted in CNT_DROPPED and sets IRQ_STATUS.FRAMING. The
beats of one well must arrive in read order, and beats of different wells may
interleave in any order. The last read of a well in a batch must end with a
beat that has ``last`` set, because the tail of a read is scanned only after
its last beat.

3.2 Rate
--------

Well w is served by lane ``w mod 4``, and a lane takes at most one beat in
every four cycles. Each lane has a four-entry FIFO at the ingress, and a full
lane FIFO holds the whole ingress, so a run of beats for one lane lowers
``bc_ready`` for every well. The slice takes one beat a cycle when the wells
are spread over the lanes and the adapters are no closer than the minimum
spacing of the specification, section 4.3. Closer adapters slow the input,
and nothing is lost.

``bc_ready`` is low in the following cases:

* while the core is in reset, and after a core reset until CTRL has reached
  the core (section 7.2)
* while the lane FIFO of the beat held at the ingress is full, which follows
  from a lane stall, a full verify queue or record back-pressure

4. Record stream
================

A record is transferred at a rising edge of ``clk`` at which ``rec_valid``
and ``rec_ready`` are both high. ``rec_valid`` and ``rec_data`` come from a
register. A record offered on ``rec_valid`` is held until it is transferred,
and ``rec_ready`` may stay low for any number of cycles without loss.

The record format is given in the specification, section 2.4, and the rules
that open, merge and emit boundaries in section 5.2. A record is emitted when
one of the following occurs:

* a result of the well with ``read_first`` set arrives, passing or failing
  (specification, section 3.3)
* a passing result of the well does not overlap its open boundary
* a boundary must be opened while all 80 entries are in use, and the oldest
  boundary is then emitted with ``split`` set
* the boundary has been open for MERGE_AGE accepted beats, ill-formed beats
  included
* software writes COMMAND.FLUSH

At the default MERGE_AGE no record is split while the adapters in the input
are as far apart as the specification, section 5.2, requires.

A well holds at most one open boundary at a time, so the records of one well
leave in read order. Records of different wells leave in any order. ``start``
and ``end`` are read positions in the coordinates of the read that holds the
adapter's hits (specification, section 2.2), counted modulo 2^20
(specification, section 2.1). An adapter in the last 55 bases of a read is
therefore reported in that read's coordinates even though part of it is
scanned during the next read.

5. AHB-Lite slave
=================

The slave has no HBURST, HPROT or HMASTLOCK inputs. A transfer is taken in
its address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high, and
IDLE and BUSY transfers get a zero-wait OKAY response, as AHB-Lite requires.
Only word transfers (``hsize`` = 2) at word addresses are supported.

A transfer ends with an ERROR response and has no effect in the following
cases:

* ``hsize`` is not 2
* the address is not in the register map of section 6
* the transfer needs the core domain while ``clk`` is in reset

The ERROR response takes two cycles. In the first, ``hreadyout`` is low and
``hresp`` is high. In the second, both are high.

A write to a register marked C in section 6 is held in wait states
(``hreadyout`` low) until the core has acknowledged it over the four-phase
request/acknowledge handshake. A write of COMMAND.SNAPSHOT is held until the
counter copies have reached the ``hclk`` domain. While a configuration resend
is in progress after a reset (section 7), core accesses are held until the
resend ends. The number of wait states depends on the phase of the two
clocks. A reset that starts during the wait states ends the write as section
8.2 gives.

6. Registers
============

The registers are 32 bits wide at word offsets from the slice's base
address. They are listed below. Access C marks a write that needs the core
domain. No read needs the core domain.

======  ==============  ==========  ==========  =============================================
Offset  Name            Access      Reset       Fields
======  ==============  ==========  ==========  =============================================
0x000   ID              R           0xA5F0020C  [7:0] ENGINES, [15:8] version 2, [31:16] 0xA5F0
0x004   CTRL            RW, C       0x00000000  [0] ENABLE, the lanes scan
0x008   STATUS          R           0x00000000  [0] CORE_READY, [1] FLUSH_BUSY, [2] RESEND_BUSY
0x00C   IRQ_STATUS      R/W1C, C    0x00000000  [0] FRAMING, [1] SPLIT, [2] FLUSH_DONE,
                                                [3] TAIL_DROP
0x010   IRQ_ENABLE      RW          0x00000000  [3:0] enable for each IRQ_STATUS bit
0x014   THRESHOLD       RW, C       0x00000009  [4:0] distance threshold
0x018   MERGE_AGE       RW, C       0x00001200  [15:0] age limit in accepted beats
0x01C   COMMAND         W, C        0x00000000  [0] FLUSH, [1] SNAPSHOT, reads 0
0x020   ADAPTER0        RW, C       0x00000000  adapter bases 0 to 15
0x024   ADAPTER1        RW, C       0x00000000  adapter bases 16 to 31
0x028   ADAPTER2        RW, C       0x00000000  [25:0] adapter bases 32 to 44
0x030   SEED_INDEX      RW          0x00000000  [5:0] bucket
0x034   SEED_DATA       W, C        0x00000000  [21:0] seed, [27:22] offset
0x040   CNT_BEATS       R           0x00000000  beats accepted at ``bc_data``
0x044   CNT_DROPPED     R           0x00000000  ill-formed beats dropped
0x048   CNT_CANDIDATES  R           0x00000000  candidates sent by the lanes
0x04C   CNT_RESULTS     R           0x00000000  results from verify
0x050   CNT_PASSED      R           0x00000000  passing results
0x054   CNT_RECORDS     R           0x00000000  records sent
0x058   CNT_SPLITS      R           0x00000000  records with ``split`` set
0x05C   CNT_TAIL_DROPS  R           0x00000000  tail losses (``stat_tail_drop`` pulses)
0x060   CNT_STALLS      R           0x00000000  stalled cycles of enabled lanes, all lanes
======  ==============  ==========  ==========  =============================================

Bits outside the listed fields read 0, and writes to them are ignored.

The low byte of ID is the number of verify engines, twelve in this slice.
The version field [15:8] tells the releases apart: version 2 (ID =
0xA5F0020C) from release 1.6, version 1 (ID = 0xA5F0010C) in release 1.5 and
earlier. CNT_STALLS adds, for each of the four lanes, the stalled cycles in
which that lane is enabled (the core copy of CTRL.ENABLE is high). A stall of
a disabled lane, such as a SEED_DATA write while the table is loaded, is not
counted: loading all 64 buckets with ENABLE clear leaves CNT_STALLS at 0, and
one SEED_DATA write with ENABLE set and the lanes idle adds 4, one lost lookup
cycle a lane. Version 1 counts every stalled cycle, enabled or not, so the
same load adds 256 there.
Offsets 0x02C, 0x038, 0x03C and 0x064 to 0xFFC are unmapped. Adapter base i
lies in bits 2i+1:2i of the 90-bit value {ADAPTER2[25:0], ADAPTER1,
ADAPTER0}, with A = 0, C = 1, G = 2 and T = 3.

CTRL, THRESHOLD, MERGE_AGE and ADAPTER0 to ADAPTER2 are configuration
registers. Each has an ``hclk`` copy, which reads return, and a core copy,
which the logic uses. A write completes when the core copy holds the new
value. The four adapter words are separate writes.

A write of SEED_DATA writes the entry {offset, seed} into the bucket held in
SEED_INDEX, in all four seed copies of all four lanes. Offset 63 marks an
empty bucket, offsets 0 to 34 are valid, and any other offset gives no hit.
The seed memories are not cleared by any reset, so software writes all 64
buckets before it sets CTRL.ENABLE.

COMMAND.FLUSH completes when the core has taken it. STATUS.FLUSH_BUSY is then
high until the last open boundary has left on ``rec_``. COMMAND.SNAPSHOT
copies every counter at one core cycle, and the counter registers return that
copy until the next snapshot. The counters count in the core domain, wrap at
2^32 and are cleared by a core reset.

The interrupt sources are sticky flags in the core domain, read through a
synchronizer. Writing 1 to an IRQ_STATUS bit clears that flag over the
handshake. ``irq`` is high while any bit is set in both IRQ_STATUS and
IRQ_ENABLE. STATUS.CORE_READY is high when the core is out of reset and no
resend is in progress, and STATUS.RESEND_BUSY is high during a resend.

7. Resets
=========

7.1 Minimum lengths
-------------------

The two resets and their minimum assertions are listed below. Each minimum
covers the synchronizers, the reset pipelines and one handshake in flight,
and it holds whether or not the other reset is asserted. Both clocks must run
during either reset, because the partitions' resets and ``hresetn`` are
synchronous and each domain returns its side of the handshakes to idle on
its own clock.

=========  ===================  ===============================================
Reset      Minimum assertion    Domain reset
=========  ===================  ===============================================
rst_n      40 ns                core domain and the core configuration copies
hresetn    16 hclk cycles       hclk domain and the hclk configuration copies
=========  ===================  ===============================================

``rst_n`` may be asserted at any time. Its release is synchronized inside the
slice, and ``test_mode`` bypasses the synchronizer. ``hresetn`` is released
on an ``hclk`` edge, as AHB-Lite requires, and the slave takes a transfer in
the first cycle after the release.

7.2 Core reset alone
--------------------

A core reset clears the lane FIFOs, the lanes' pipelines and tail states, the
verify queue and engines, the merge table, the counters and the interrupt
flags. The lanes, verify and the top's own logic enter and leave reset in the
same core cycle, which comes within four core cycles after ``rst_n`` falls.
Beats accepted at ``bc_`` before that cycle, candidates, results and open
boundaries in flight are lost and give no record. ``rec_valid`` is low during
the reset. The seed table and the windows
keep their contents, so the seeds need not be loaded again.

After the release, the CSR block sends every configuration word to the core
again, CTRL last, and ``bc_ready`` stays low until CTRL has arrived. A read
that was in progress at the reset is not scanned, and scanning of a well
starts again at its next first beat. Because every tail state is reset, the
tails of reads that ended before the reset are not scanned.

During the reset, a transfer that needs the core ends with an ERROR response
and has no effect, and every other transfer is served. Software waits for
STATUS.CORE_READY before it makes a core access again.

7.3 Fabric reset alone
----------------------

A fabric reset clears the ``hclk`` domain, so every ``hclk`` configuration
copy, IRQ_ENABLE, SEED_INDEX and the counter snapshots return to their reset
values, and ``irq`` is low. The core sees a synchronized copy of ``hresetn``,
which returns the core side of the configuration and snapshot handshakes to
idle. The core keeps
counting, and its interrupt flags keep their values.

The core clears its copy of CTRL.ENABLE as soon as its synchronized copy of
``hresetn`` is low, and the lanes stop scanning then. After the release, the
CSR block sends every configuration word to the core, CTRL last, so the core
configuration returns to its defaults when the resend ends. CTRL.ENABLE stays
0 until software writes the configuration again. Beats are still accepted
during and after a fabric reset, and they update the windows without giving
candidates, except that the tail of a read that ends then is scanned once
ENABLE is set again.

A transfer in the first cycle after the release is taken. A transfer that
does not need the core is served, and a core access is held until the resend
ends.

7.4 Both resets
---------------

When both resets are asserted, each must meet its own minimum. Afterwards
every register holds its reset value, and the seed table and windows keep
their contents. The slice is ready for core accesses when STATUS.CORE_READY
reads 1.

8. Requests that meet
=====================

8.1 Stream
----------

Requests that meet on the stream path have the outcomes listed below.

=====================================  ==================================================
Case                                   Outcome
=====================================  ==================================================
two beats of one well                  The second beat's window read follows the first
                                       beat's write back, so they may arrive back to
                                       back.
beats of different wells               Order free. Each lane keeps the order of its
                                       own beats.
full verify queue                      The holding buffers keep their candidates and
                                       ``candN_ready`` falls. The lanes stall, then
                                       ``bc_ready`` falls. Nothing is lost.
full reorder buffer                    Dispatch waits and the queue holds, with the
                                       outcome of a full queue.
full merge table                       The oldest open boundary leaves with ``split``
                                       set, counted in CNT_SPLITS, and sets
                                       IRQ_STATUS.SPLIT.
record back-pressure                   The merge stage holds verify, verify fills its
                                       queue, the lanes stall and ``bc_ready`` falls.
                                       Boundaries do not age while no beat is accepted.
                                       Nothing is lost.
=====================================  ==================================================

8.2 Writes during operation
---------------------------

A core write acts in one core cycle, before the write completes. The
handshake sets that cycle, so software cannot place a write against the
candidates, results and boundaries in flight. Where a write meets such work,
the outcome is listed below, and where the outcome depends on that cycle the
table says which outcomes can occur (free).

================================================  ==================================================
Case                                              Outcome
================================================  ==================================================
SEED_DATA write against a lookup                  The entry is written in one stalled cycle, and
                                                  every lookup after that cycle sees it. Each lookup
                                                  sees a whole entry, old or new. The k-mers of
                                                  beats in flight during the write may see either.
SEED_DATA write during a lane stall               The write is accepted, and the stall lasts one
                                                  more cycle. No lookup is lost.
THRESHOLD write, candidates in verify             A candidate that reaches an engine after the
                                                  write completes is judged against the new value.
                                                  One in an engine during the write is judged
                                                  against a value that THRESHOLD held while it was
                                                  there, which is free, and its pass flag, distance
                                                  and end are all those of that one value. Results
                                                  already found keep theirs.
ADAPTER0 to ADAPTER2 write, candidates in verify  A candidate that reaches an engine after the
                                                  write completes uses the new word. One in an
                                                  engine during the write takes the bases it reads
                                                  after the write from the new word and the
                                                  earlier ones from the old, so its result is not
                                                  defined. Between the three writes the adapter is
                                                  partly new.
MERGE_AGE write, boundaries open                  Every open boundary is held to the new limit
                                                  from the core cycle of the write, its age still
                                                  counted from its opening. After a lower limit,
                                                  the boundaries already that old are emitted
                                                  next, oldest first. Whether a result that
                                                  arrives during the write merges into such a
                                                  boundary is free. A boundary opened while
                                                  MERGE_AGE was 0 stays due under any new limit
                                                  and takes no later result.
CTRL write, beats in flight                       The four lanes take the new ENABLE in one core
                                                  cycle. Each beat slot, with the tail group it
                                                  scans, and each idle slot is scanned or
                                                  suppressed as a whole. Beats accepted after the
                                                  write completes take the new value, and beats in
                                                  flight take either. Hits already found still
                                                  become candidates.
flush while results are in flight                 The boundaries open when the core takes the
                                                  flush are emitted. Results that retire later are
                                                  merged as usual and can open new boundaries, so
                                                  an adapter whose results straddle the flush can
                                                  give two records.
flush while STATUS.FLUSH_BUSY is high             Joins the flush in progress, or starts another
                                                  if that one has just ended. FLUSH_DONE sets when
                                                  the last flush ends.
FLUSH and SNAPSHOT in one write                   Both act in the same core cycle, so the counter
                                                  copy precedes every record of the flush.
snapshot while counting                           Every counter is copied at one core cycle while
                                                  counting goes on. The copies form one consistent
                                                  set.
IRQ_STATUS clear against a new event              A new event in the same core cycle wins and the
                                                  flag stays set.
core reset during a core write                    The write ends with OKAY if the core took it
                                                  before the reset, and then has its full effect.
                                                  Otherwise it ends with ERROR and has no effect.
                                                  Which of the two occurs is free. The resend
                                                  carries the new configuration value after OKAY
                                                  and the old one after ERROR. A SEED_DATA write
                                                  has written its entry in all four lanes after
                                                  OKAY and has left the bucket unchanged after
                                                  ERROR. After OKAY a COMMAND.SNAPSHOT has copied
                                                  the counters from before the reset, and a
                                                  COMMAND.FLUSH or an IRQ_STATUS clear has acted
                                                  before the reset cleared the merge table and
                                                  the flags.
fabric reset during a core write                  The write may or may not have reached the core.
                                                  The configuration returns to its defaults at the
                                                  resend either way, while a command, an
                                                  IRQ_STATUS clear or a SEED_DATA write may have
                                                  acted.
================================================  ==================================================

Software that needs every candidate judged against one threshold and one
adapter writes THRESHOLD and ADAPTER0 to ADAPTER2 only while CTRL.ENABLE is
0 and the slice has drained, as the Viridian-ASF adapter finder integration,
sections 6.1 and 6.2, gives.

8.3 Accesses and resets
-----------------------

Accesses that meet a reset or a resend have the outcomes listed below.

=====================================  ==================================================
Case                                   Outcome
=====================================  ==================================================
core access during a core reset        ERROR, no effect.
non-core access during a core reset    Served.
core access during a resend            Held in wait states until the resend ends.
access during a fabric reset           None, because the master issues only IDLE
                                       transfers while ``hresetn`` is asserted.
first access after ``hresetn``         Taken. A core access is held until the resend
                                       ends.
=====================================  ==================================================
