.. ==========================================================================
.. specification.rst : Viridian-ASF slice datasheet
.. ==========================================================================

=========================================
Viridian-ASF adapter finder specification
=========================================

1. Overview
===========

Viridian-ASF finds adapter sequences in the base-call stream of one slice of
a circular-template sequencer's stream processor and reports subread
boundaries. Base calls arrive on a 64-bit valid/ready stream at one beat a
cycle, 16 bases a beat. Four lanes hash every read position into a seed table
and emit each hit with 64 bases of context. A verify partition runs a banded
edit distance of the 45-base adapter against each candidate and returns the
results in per-well order. The top merges the results into 64-bit
subread-boundary records. Registers sit behind a 32-bit AHB-Lite slave on the
fabric clock.

The slice is built in ASAP7 at 1.1 GHz (909 ps, SS 0.63 V 100 C). It has two
levels, listed in the table below.

======================  ===========  =======================  ===================================
Level                   Module       Instances                Memories
======================  ===========  =======================  ===================================
lane partition          asf_lane     u_lane0 to u_lane3       2 x fakeram_256x128, 4 x fakeram7_64x28
verify partition        asf_verify   u_verify                 3 x fakeram_256x64
top                     asf_top                               none
======================  ===========  =======================  ===================================

Every memory, clock gate and synchronizer is instantiated through a project
wrapper (asf_sram_256x128, asf_sram_256x64, asf_sram_64x28, asf_clock_gate,
asf_sync, asf_reset_sync). The kit macro inside each memory wrapper is named
u_macro, and from release 1.5 it is clocked through a clock gate
(u_clock_gate) that its chip enable opens, with the scan enable as test
enable (section 15).

2. Data formats
===============

2.1 Base call beat
------------------

A base is two bits (A = 0, C = 1, G = 2, T = 3). The beat on ``bc_data`` has
the fields below. Base k of a beat is read position ``position + k``.

==========  ==========  ===================================================
Bits        Field       Meaning
==========  ==========  ===================================================
31:0        bases       base k in bits 2k+1:2k, base 0 first in read order
41:32       well        well ID, 0 to 1023
61:42       position    read position of base 0
62          last        last beat of the read
63          first       first beat of the read
==========  ==========  ===================================================

A beat is well-formed when ``first`` is set exactly when ``position`` is 0,
and ``position[3:0]`` is 0. Any other beat is accepted, dropped and counted
(CNT_DROPPED, interrupt source FRAMING). Reads start at position 0 and grow
by 16 bases a beat, so the longest read that the 20-bit position allows is
1,048,576 bases (65,536 beats). Positions are counted modulo 2^20, and two
positions are compared by the sign of their 20-bit difference, which is exact
for positions less than 2^19 apart. The beats of one well must arrive in read
order. Beats of different wells may interleave freely.

Well w is served by lane ``w mod 4`` as local well ``w / 4``. The lane beat
(``beat_data[61:0]``) is ``{first, last, position[19:0], well[9:2],
bases[31:0]}``.

2.2 Candidate
-------------

A candidate is a hit with its context, sent from a lane to verify on
``candN_data[167:0]``.

==========  ============  ===========================================================
Bits        Field         Meaning
==========  ============  ===========================================================
127:0       context       64 bases, base k in bits 2k+1:2k, base 0 oldest
147:128     position      read position of context base 8, modulo 2^20
155:148     well          local well
156         read_first    first candidate of the current read of this well
157         before_start  context base 8 lies before the start of the hit's read
161:158     reserved      zero
167:162     after         count of context bases after the end of the hit's read
==========  ============  ===========================================================

Context base 8 is the adapter's expected start, so the seed offset is not
carried. The position is counted from the start of the read that holds the
hit's k-mer, which is the current read or, for a tail hit, the read that
ended before it. ``before_start`` is set only when that read starts inside
an adapter, and the position is then -34 to -1 as a 20-bit two's complement
value. Otherwise the position is a read position from 0 to 2^20 - 1. The
count of context bases before the read's start is
``before = 8 + 2^20 - position`` (9 to 42) when ``before_start`` is set, and
``max(0, 8 - position)`` otherwise. ``after`` is at most 45. Context bases
before the read's start or after its end are zero.

2.3 Result
----------

Verify returns one result for each candidate on ``res_data[56:0]``.

==========  ===========  ===========================================================
Bits        Field        Meaning
==========  ===========  ===========================================================
9:0         well         slice well, ``{local well, lane}``
29:10       start        adapter start, equal to the candidate position
49:30       end          read position of the adapter's last base
54:50       distance     banded edit distance, 31 when the result fails
55          pass         distance at most the threshold
56          read_first   copied from the candidate
==========  ===========  ===========================================================

For a failing result ``end`` is ``start + 44``.

2.4 Record
----------

The top sends one 64-bit record on ``rec_data`` for each subread boundary.

==========  ===========  ===========================================================
Bits        Field        Meaning
==========  ===========  ===========================================================
9:0         well         slice well
29:10       start        adapter start of the best result
49:30       end          adapter end of the best result
54:50       distance     best distance
60:55       merged       passing results merged into the boundary, saturating at 63
61          split        emitted early because the merge table was full
63:62       reserved     zero
==========  ===========  ===========================================================

3. Lane
=======

3.1 Window path
---------------

Each lane serves 256 local wells. Its window memory is two 256x128 SRAMs
addressed by local well, holding the well's last 128 bases (the older 64 in
``u_window_lo``, the newer 64 in ``u_window_hi``). A beat is handled in a
four-cycle slot, and the lane accepts at most one beat a slot
(``beat_ready`` is high only in the slot's first cycle). The window path of a
slot is listed below.

=====  =====================================================================
Cycle  Window path
=====  =====================================================================
0      beat registered, per-well state selected
1      both SRAMs read at the beat's well, per-well entry read
2      SRAM data merged with the 16 new bases into V[0:143]
3      V[16:143] written back (V[128:143] are the beat's bases)
=====  =====================================================================

V[x] holds read position ``p - 128 + x`` for a beat at position p. The next
beat of the same well is read in cycle 5 at the earliest, after the write in
cycle 3, so the loop closes in four cycles with no bypass. The k-mer path
then looks up one group of four k-mers a cycle in cycles 4 to 7, compares
each group one cycle after its lookup, and inserts the hits one cycle after
that. The first candidate of a beat leaves about 10 cycles after it. The window is
not cleared by reset. Bases that lie before a well's first read after reset
are never scanned and never reach a candidate.

3.2 K-mer scan
--------------

Every beat slot scans 16 k-mer positions, each an 11-base k-mer V[s:s+10]
with ``s = 73 + i`` for i from 0 to 15 (read positions ``p - 55`` to
``p - 40``). The k-mer value is
``kmer[2j+1:2j] = V[s+j]``, j = 0 to 10. Four k-mers are hashed and looked up a
cycle (k-mer slots 0 to 3, 4 to 7, 8 to 11, 12 to 15), copy i of the seed
table serving k-mer slot 4g + i. The bucket is

``bucket = kmer[5:0] ^ kmer[11:6] ^ kmer[17:12] ^ {2'b00, kmer[21:18]}``

A seed entry is ``{offset[5:0], seed[21:0]}``. Offset 63 marks an empty
bucket, and offsets 0 to 34 are valid. A hit is an entry with a valid offset
whose seed equals the k-mer. The hits of one lookup group enter the hit
FIFO in ascending slot order. A k-mer slot belongs to the read that holds all
11 of its bases. A slot is looked up only when the lane is enabled
(``cfg_enable``) and the slot is one of the following.

* A current-read slot, with ``s_read = p - 55 + i >= 0``.
* A tail slot, which lies wholly in the previous read of this well
  (``s_read <= -11`` and ``L + s_read >= 0``, L being the ended read's length
  in bases) and whose tail group is pending (section 3.3).

Every other slot is suppressed, among them the ten slots that straddle two
reads. A hit with offset o at a k-mer starting in V[s] has its context at
V[s-o-8] to V[s-o+55] and its position ``s_read - o`` in the coordinates of
the k-mer's read (``L + s_read - o`` for a tail hit). The shift amount
``s - o - 8`` lies between 31 and 80.

3.3 Tail of a read
------------------

A read of length L (in bases, a multiple of 16) has k-mers at read positions
0 to L - 11. Its last beat scans up to L - 56, so 45 k-mers are left, its
tail. They fall in three groups of 16 slots: group k covers read positions
``L - 55 + 16k`` to ``L - 40 + 16k`` (the last three slots of group 2
straddle). The lane keeps for each local well a tail state (0 to 2 give the
next group to scan, and 3 means nothing is pending), the ended read's last
beat number n (``position[19:4]`` of its last beat, 16 bits, so that
``L = 16 x (n + 1)``), the count b of the next read's beats written since
that end (0 to 3), a read-first bit and a tail-first bit. Reset sets
every tail state to 3 and every b to 0, and clears the read-first and
tail-first bits.

* The last beat of a read sets the tail state to 0, stores its beat number
  and copies the read-first bit into the tail-first bit.
  If the state was not 3 after the beat's own scan, the pending groups of the
  previous read are lost and ``stat_tail_drop`` pulses once.
* Beat k of the next read (k = 0, 1, 2) scans group k in its slots when the
  tail state is k, and then moves the state to k + 1 (3 after group 2). When
  the state is greater than k, the group was already scanned in idle slots
  and the beat scans no tail slots. When it is less than k, the group is lost
  (``stat_tail_drop``) and the state moves to 3.
* A slot with no beat, with the lane enabled and not stalled, is an idle
  slot. It scans the next group k of the lowest-numbered local well whose
  tail state is 0 to 2, with V taken as the window shifted by 16(k - b) bases
  (V[x] = window[x + 16(k - b)], zero beyond the window), so the same slots
  V[73:88] cover group k. An idle slot with b greater than k loses the
  group.

Unless a tail group is lost, every k-mer that lies wholly in one read is
scanned once, and no slot is added at full rate. A read shorter than 48 bases
ends the previous read's tail scan early. The read-first bit is set by a
first beat and cleared when a current-read hit of that read enters the hit
FIFO, and that hit's candidate carries ``read_first`` = 1. When a read had no
current-read hit, its first tail hit carries ``read_first`` = 1 instead and
clears the tail-first bit, so every read that has a hit flags its first
one. Both bits are updated in job order, when the last lookup group of
the beat's job inserts its hits, because the next read's first beat can
arrive before the ended read's last hits reach the FIFO. The hit FIFO needs
more entries than the stall threshold plus the entries that a frozen
compare holds, and more V copies than the frozen k-mer path holds,
or the lane deadlocks. The 32 entries, threshold of 8 and four copies meet
both rules.

A beat other than a first beat that finds the tail state at 3 and b at 0
belongs to a read that was in progress at a reset. It scans no slots and
leaves b at 0, and when it is the read's last beat it leaves the tail state
at 3, so the read's tail is neither scanned nor counted as lost. The window
is updated as for any beat.

While the lane is disabled, every slot is suppressed. The window, the tail
states and the ended reads' beat numbers are updated as if the slots had been
scanned, and a tail group lost meanwhile is counted as usual.

The tail of a read that ended while the lane was disabled stays pending and is
scanned once the lane is enabled, except for the groups that beats of the
well's next read reached while the lane was still disabled.

3.4 Hits and candidates
-----------------------

A hit enters a 32-entry hit FIFO with its shift amount, position, ``after``
count, read-first flag and the index of its V copy. V is copied into the
lowest-numbered free one of four V copies when the slot's k-mer path starts,
so the next beat's merge cannot overwrite it. A V copy is freed when the last
hit that uses it leaves the FIFO. A six-stage logarithmic shifter on two-bit
symbols, split over two pipeline stages, selects the 64 context bases, and the
bases outside the read are zeroed. The candidate pipeline is a valid/ready
pipeline whose last stage is a two-entry skid buffer, so ``cand_data`` leaves
the lane from a register. Candidates leave in hit order, and
``stat_candidate`` pulses for each. The lane's ``stat_`` outputs are
registered and follow their event by one cycle.

3.5 Lane-wide stall
-------------------

At full rate every lookup slot is used, so a lost slot is never made up. One
lane-wide stall freezes hashing, seed reads, compares and the V copy, and
blocks the next beat. It is raised in the cycle of a seed write, and while
fewer than eight hit FIFO entries or no V copy are free. The window path
always finishes its current beat. The seed memories' outputs are captured, so
a frozen compare keeps its data. From release 1.6, ``stat_stall`` pulses in
each stalled cycle in which the lane is enabled (``cfg_enable``, the core copy
of CTRL.ENABLE, is high), so a stall of a disabled lane, such as a seed write
while the table is loaded, is not counted. In release 1.5 and earlier it
pulses in every stalled cycle, enabled or not.
A free hit FIFO entry is one that is neither filled nor reserved by a lookup
in flight. A beat slot also stays empty while the previous slot's job has not
yet entered the k-mer path, which happens only after stalls.

A seed write (``seed_we`` with ``seed_addr`` and ``seed_wdata``) is accepted
in any cycle. It writes the same entry into all four copies in one stalled
cycle, and a lookup in the next cycle sees the new entry. A seed write during
traffic therefore costs one lookup cycle. The seed memories are not cleared
by reset, so software loads the table before it sets CTRL.ENABLE.

4. Verify
=========

4.1 Queue and dispatch
----------------------

Each candidate bus ends in a two-entry holding buffer with a registered
``candN_ready``, so a lane can send one candidate a cycle. A round-robin
arbiter moves one candidate a cycle from the holding buffers into the queue,
three single-port 256x64 SRAMs at one address (192 bits, 170 used with the
lane number), 256 candidates deep. The memories have one port, so the
queue takes one enqueue or one dequeue a cycle. A dequeue fills a one-entry
prefetch buffer, from which the candidate is dispatched, and is followed by
a cycle without one, so the queue reads at most every second cycle.
Candidates of one lane keep their order through the queue.

An enqueue goes first, so that a burst of hits moves into the queue at one
candidate a cycle and does not back up into the lanes. The exception is a
prefetch buffer that is empty, with no read under way, while 16 or more
candidates are queued. The dequeue then goes first and refills the buffer,
which costs the burst at most one cycle for each candidate dispatched
during it. Without this rule every engine that comes free during a burst
waits for the burst's end, and a burst of 16 hits on one bus leaves about
three engines idle. The hits of one beat (16 at most) still enter an empty
queue at full rate. A full queue takes no enqueue and reads every second
cycle.

At the rated spacing of section 4.3 the workload bench run gives 16,000
bases per kilocycle, and the saturate bench run 193 results per kilocycle.

``ENGINES`` engines (parameter, 4 to 12) verify candidates. The first
synthesis gave about 2,000 cells plus 1,540 for each engine (14,229 cells at
8 engines, 20,524 at 12), so ENGINES is 12, the count within the range that
comes nearest the 24,000-cell estimate. Verify reports it on the constant
port ``engine_count``. A
reorder buffer has one slot for each dispatched candidate that has not
retired, ``2 x ENGINES`` slots in all. A candidate is dispatched when an
engine and a reorder slot are free. Results retire in dispatch order, which
gives per-well order, onto ``res_valid``/``res_ready``. An engine is freed at
completion, and dispatch waits while every engine is busy or every reorder
slot is taken.

4.2 Banded edit distance
------------------------

The engine aligns the adapter A[0:44] (``cfg_adapter``, base i in bits 2i+1:2i)
against the context C[0:63]. A context base outside the read (the first
``before`` bases and the last ``after`` bases) matches any adapter base. The
distance is defined by the recurrence below, with rows i = 0 to 45 and
columns j = 0 to 61. Cell (i, j) exists when ``0 <= j - i <= 16``, a band of
plus or minus 8 around the expected start at context base 8.

* ``D[0][j] = 0`` for j = 0 to 16.
* ``D[i][j] = min(D[i-1][j-1] + cost, D[i][j-1] + 1, D[i-1][j] + 1)``, with
  ``cost = 0`` when A[i-1] matches C[j-1] and 1 otherwise, and cells outside
  the band left out of the minimum.
* The distance is the least ``D[45][j]`` over j = 45 to 61, and the end
  column is the smallest j that reaches it. The result's end is ``position +
  j - 9``.
* Distances above 31 saturate at 31. The result passes when the saturated
  distance is at most ``cfg_threshold``, and a failing result reports
  distance 31. A threshold of 31 therefore passes every result, with the end
  column of the least ``D[45][j]`` before saturation. A passing result has
  ``end - start`` between 36 and 52.

The engine processes one context column a cycle as a 17-bit bit-parallel
column update, so one candidate takes 62 cycles including its load,
and the next context is loaded as the last column is consumed. An engine ends
a candidate early, as failing, once every cell of a column j from 16 to 44
exceeds the threshold, because every path to row 45 crosses that column and
no cost is negative. Engines therefore finish out of order. Early ends change
only the timing, never a result.

4.3 Throughput
--------------

Each engine verifies one candidate in 62 cycles at most. While 16 or more
candidates are queued, the prefetch buffer is refilled within three cycles
of a dispatch, also during a burst (section 4.1), so verify clears at least
``ENGINES / 64`` candidates a cycle, 187.5 a kilocycle with 12 engines.
Each adapter occurrence gives about 27
hits (its 35 k-mers into 64 buckets). The slice therefore sustains 16 bases a
cycle while adapters lie at least ``16 x 64 x 27 / ENGINES`` bases apart in
its input, as the table below gives.

=========  ===================================
ENGINES    Minimum adapter spacing (bases)
=========  ===================================
4          6,912
8          3,456
12         2,304
=========  ===================================

Closer adapters fill the queue and then stall the lanes through
``candN_ready``. The input then slows, and nothing is lost.

5. Top
======

5.1 Ingress
-----------

The ingress register sits at the west edge. ``bc_ready`` comes from a
two-entry skid buffer, so it does not depend on ``bc_data``. Ill-formed beats
are dropped there. Beats are steered by ``well[1:0]`` into a four-entry FIFO
for each lane, placed beside that lane's ``beat_`` pins. A full lane FIFO
holds the ingress. ``bc_ready`` is low while the core is in reset and until
the configuration has been sent again after a core reset (section 6.3).

5.2 Merge
---------

The merge stage turns results into records. It holds up to 80 open
boundaries, at most one for each well, ordered by the time they were opened.
For each result of well w, in order:

1. If ``read_first`` is set, the open boundary of w, if any, is emitted.
2. A failing result does nothing more.
3. A passing result that overlaps the open boundary of w is merged, so
   ``merged`` grows by one, and when its distance is smaller than the
   boundary's, the boundary takes its start, end and distance. The ranges
   ``[start, end]`` overlap when neither ``end - start'`` nor ``end' - start``
   is negative as a 20-bit difference.
4. A passing result that does not overlap emits the open boundary of w and
   opens a new one with ``merged`` = 1.
5. When a boundary must be opened and the table is full, the oldest boundary
   is emitted first with ``split`` set.

A boundary is also emitted when it has been open for MERGE_AGE accepted
beats (default 4,608), oldest first, and every open boundary is emitted
when software writes COMMAND.FLUSH. Results wait while the oldest boundary
appears due, so a steady stream of results cannot hold off the age check.
A boundary opened while MERGE_AGE is 0 is due at once and takes no later
result, so at that setting every passing result leaves in a record of its
own with ``merged`` = 1.
The number of core cycles between the beat that makes a boundary due and its
record is free.
Records leave from a register at the east edge. When ``rec_ready`` is low the
merge stage holds ``res_ready`` low.

With all 1,024 wells interleaved at full rate, a well sends a beat every
1,024 cycles. The 35 k-mer starts of one adapter lie in four windows of 16
read positions at most, so its hits come from up to four beats of its well,
3,072 beats apart, and its results arrive over those beats plus the queue's
delay (at most ``256 x 62 / 12``, about 1,330 cycles). MERGE_AGE must cover
both, 4,402 beats, which the default of 4,608 does with a margin of 206
beats. The table then holds the boundaries opened in the last MERGE_AGE
beats, on average ``MERGE_AGE x 16 / spacing`` for adapters ``spacing``
bases apart in the input, and more where adapters across read ends open two
boundaries. At the rated spacing of section 4.3 (2,304 bases at 12
engines) and the default age, that is 32 on average, and at most 37
boundaries were open in the reference model of the workload run. With 32
entries the same run split 59 of its 221 records (run bench02).

At the end of a batch (integration notes, section 6.2) no beat is accepted,
so those boundaries stay open, and more open behind them. The last 55 bases
of each well's last read are scanned by tail slots only after the input
stops, and with all 1,024 wells ending together they hold up to
``1,024 x 55 / 2,304``, about 24.4 adapters at the rated spacing. The
candidates still between the lanes and the merge stage open theirs too. The
hit FIFOs, holding buffers, queue and reorder buffer hold at most
``4 x 32 + 4 x 2 + 256 + 24 = 416`` of them, about 15.4 adapters of 27 hits.
The table is sized for the sum, ``37 + 24.4 + 15.4 = 76.8``, rounded up to
80 entries, so no record is split at a batch end for adapters at least
2,304 bases apart.

6. Clocks and resets
====================

6.1 Clocks
----------

The clocks are listed below.

=========  ==========  ====================================================
Clock      Period      Use
=========  ==========  ====================================================
clk        909 ps      core logic (ingress, lanes, verify, merge, counters)
hclk       2000 ps     fabric logic (AHB-Lite slave, CSR copies)
=========  ==========  ====================================================

The clocks are asynchronous. In scan shift mode both run at 10 ns. Setup
uncertainty is 27 ps and hold uncertainty 8 ps in every mode.

6.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a reset
synchronizer (two flops, ``test_mode`` bypass). The core reset then runs
through three registered stages in the top. The first two synchronize its
asynchronous assertion once for every pipeline, and the third is a register
for each partition's ``rst_n`` and one for the top's own logic, so that lane,
verify and the top enter and leave reset in the same core cycle. The partitions
take ``rst_n`` straight to their registers, because synthesis maps a reset
only from a port (run record pd18). ``hresetn`` is the synchronous reset of the
hclk domain, because AHB-Lite releases it on an hclk edge and a slave
cannot hold off an address phase. The core domain sees a synchronized copy
of ``hresetn``, which returns the core side of both handshakes to idle and
clears the core's copy of CTRL.ENABLE.
Only valid bits, state machines, pointers, counters and the configuration
copies are reset. The memories are not.

The minimum assertion of each reset covers the synchronizers, the reset
pipelines and one handshake in flight. The resets are listed below.

=========  ===================  =================================================
Reset      Minimum assertion    What it resets
=========  ===================  =================================================
rst_n      40 ns                core domain, core copies of the configuration
hresetn    16 hclk cycles       hclk domain, hclk copies of the configuration
=========  ===================  =================================================

6.3 Configuration copies
------------------------

Every configuration register has an hclk copy, which software reads, and a
core copy, which the logic uses. Both reset to the same defaults. A write
crosses to the core over a four-phase request/acknowledge handshake with the
data held stable, and the AHB write completes (HREADYOUT high) only when the
core has acknowledged it. When either reset ends, the CSR block sends every
configuration word to the core again, CTRL last, and holds core accesses in
wait states until that is done. So the two copies always agree once the
resend ends. After a core reset the core holds ``bc_ready`` low until CTRL
has arrived.

An access that needs the core domain while ``clk`` is in reset ends with an
AHB ERROR response and has no effect. Reads of configuration copies, ID and
the counter snapshots do not need the core domain.

The core takes a write only while the second, shared stage of the reset
pipelines is high. No reset then reaches the partitions before a seed write
has passed the lanes' write registers, two core cycles after the core took
it, and the memories take it in the cycle after. The first stage feeds
only the second, as the first stage of a synchronizer must. A write
that the core has taken keeps its acknowledge until the fabric drops the
request, and the start of a core reset reaches the hclk domain through one
flop more than the acknowledge does. The fabric therefore sees the
acknowledge no later than the reset, answers OKAY, and the write has its
full effect. A write that the core did not take ends with ERROR and has no
effect. The release of the core reset reaches the hclk domain through the
two-flop synchronizer alone.

7. Registers
============

The registers are 32 bits wide at word addresses. Only word accesses
(HSIZE = 2) are supported. Other sizes and unmapped addresses end with an
ERROR response. Core accesses are the writes marked C in the table below.

=======  ==============  ========  ===========  ==============================================
Offset   Name            Access    Reset        Fields
=======  ==============  ========  ===========  ==============================================
0x000    ID              R         0xA5F0020C   [7:0] ENGINES, [15:8] version 2, [31:16] 0xA5F0
0x004    CTRL            RW, C     0            [0] ENABLE, lanes scan
0x008    STATUS          R         0            [0] CORE_READY, [1] FLUSH_BUSY, [2] RESEND_BUSY
0x00C    IRQ_STATUS      R/W1C,C   0            [0] FRAMING, [1] SPLIT, [2] FLUSH_DONE, [3] TAIL_DROP
0x010    IRQ_ENABLE      RW        0            [3:0], irq high while a bit is set in both
0x014    THRESHOLD       RW, C     9            [4:0] distance threshold
0x018    MERGE_AGE       RW, C     4608         [15:0] age limit in accepted beats
0x01C    COMMAND         W, C      0            [0] FLUSH, [1] SNAPSHOT, reads 0
0x020    ADAPTER0        RW, C     0            adapter bases 0 to 15
0x024    ADAPTER1        RW, C     0            adapter bases 16 to 31
0x028    ADAPTER2        RW, C     0            [25:0] adapter bases 32 to 44
0x030    SEED_INDEX      RW        0            [5:0] bucket
0x034    SEED_DATA       W, C      0            [21:0] seed, [27:22] offset, to all lanes
0x040    CNT_BEATS       R         0            beats accepted at bc_data
0x044    CNT_DROPPED     R         0            ill-formed beats dropped
0x048    CNT_CANDIDATES  R         0            candidates sent by the lanes
0x04C    CNT_RESULTS     R         0            results from verify
0x050    CNT_PASSED      R         0            passing results
0x054    CNT_RECORDS     R         0            records sent
0x058    CNT_SPLITS      R         0            records with split set
0x05C    CNT_TAIL_DROPS  R         0            stat_tail_drop pulses, all lanes
0x060    CNT_STALLS      R         0            lane stall cycles, all lanes
=======  ==============  ========  ===========  ==============================================

The counters count in the core domain, wrap at 2^32 and are cleared by a core
reset. CNT_BEATS and the merge age count every accepted beat, dropped ones
included. CNT_STALLS adds the stalled cycles of the four lanes in which each
lane is enabled (CTRL.ENABLE high in the core), so one seed write adds 4 with
ENABLE set and 0 with ENABLE clear. ID's version field [15:8] tells the
releases apart: version 2 (ID = 0xA5F0020C) from release 1.6, version 1
(ID = 0xA5F0010C) in release 1.5 and earlier. In version 1, CNT_STALLS counts
every stalled cycle, enabled or not, so loading all 64 buckets with ENABLE
clear adds 256. Records and splits are counted at the ``rec_valid`` and
``rec_ready`` handshake. The hclk snapshots read 0 after ``hresetn`` until the
next COMMAND.SNAPSHOT. Writes to read-only registers are ignored with an OKAY
response, COMMAND and SEED_DATA read 0, and a misaligned address or one with
``haddr[11:7]`` not zero ends with ERROR. A new interrupt event wins over a
write-1-to-clear of the same bit in the same cycle. During a flush the merge
stage holds new results, and FLUSH_DONE sets when the table is empty and the
last record has left. MERGE_AGE = 0 emits each boundary as soon as it opens.
The counter registers are read from hclk snapshots. A write of
COMMAND.SNAPSHOT copies every counter at one core cycle and completes when the
copies have reached the hclk domain. COMMAND.FLUSH completes when the core has
taken it, and STATUS.FLUSH_BUSY is high until the last open boundary has left.
The interrupt sources are sticky flags in the core domain, read through a
synchronizer. A write of 1 to an IRQ_STATUS bit clears the flag over the
handshake. STATUS.CORE_READY is high when the core is out of reset and no
resend is owed, and STATUS.RESEND_BUSY while a resend is owed with the core
out of reset. A core access issued just after ``rst_n`` is released, before
the hclk side has seen the release, ends with ERROR. A reset of the fabric
domain alone leaves ``bc_ready`` unchanged.

8. Ordering rules
=================

Requests that meet on one resource have the outcomes below.

==============================================  =========================================================
Case                                            Outcome
==============================================  =========================================================
two beats of one well, back to back in a lane   the second is read in cycle 5, after the first's write
seed write against a lookup                     the write takes one stalled cycle, later lookups see it
seed write during a stall                       accepted, the stall lasts one more cycle
queue enqueue and dequeue in one cycle          the enqueue goes first, the dequeue waits
full queue                                      the holding buffers keep their candidates, ready falls
full reorder buffer                             dispatch waits, the queue holds
two results of one well                         retire in dispatch order
full merge table                                the oldest boundary leaves with split set
record back-pressure                            res_ready falls, verify holds, then the lanes stall
AHB core write during a core reset              ERROR, no effect
AHB core access during a resend                 wait states until the resend ends
AHB access in the first cycle after hresetn     taken, a core access waits for the resend
==============================================  =========================================================

9. Floorplan
============

The slice is a rectangle twice as wide as tall. Base calls enter on the west
edge and records leave on the east. AHB, clocks and scan sit on the south
edge. The north edge abuts the neighbouring slice and has no pins. The
partitions are placed as listed below, with the sizes of layout run pd09.

==========  ==================  =============  =============
Block       Size (um)           Place          Orientation
==========  ==================  =============  =============
u_lane0     166.104 x 89.910    north-west     R0
u_lane1     166.104 x 89.910    south-west     MX
u_lane2     166.104 x 89.910    north-east     MY
u_lane3     166.104 x 89.910    south-east     R180
u_verify    66.312 x 191.700    centre column  R0
==========  ==================  =============  =============

The outline follows from the partition sizes. The lane height is set by its
84 um window memories. Two lane rows with a 12 um channel north, south and
between them round to a height of 216.0 um on the row grid, which would make
the slice 432.0 um wide. The two lanes, verify and four 12 um widths (the
channels on either side of verify and the west and east regions) need
446.52 um, so the width sets the outline instead. With the height rounded up
to an even number of 0.27 um rows, the outline is 447.12 x 223.56 um in run
pd09. The outline is fixed from RTL freeze on.

Channels between partitions are at most 12 um wide. The channel between the
lane rows and the two channels beside verify are laid 0.1 um under 12 um,
because each partition's origin is moved up onto the slice's M4 and M5
tracks (11.93 um at most in runs pd09 and pd10d). The rest of the width
goes to the east region (merge and egress), 20.3 um wide, except for a
4.32 um west strip that takes the base-call pins to the ingress in the
channel between the lane rows (run pd17). The merge table is placed in the
east region, beside the channel where verify's results arrive and at the
edge where records leave. The extra height goes to the north and south
channels, between the lanes and the die edge, which are about 15.9 um.

The partitions' buses are placed in bit order at a fixed pitch, as listed
below. In each partition's own frame bit 0 is lowest on a side edge and
westmost on the lane's outer edge, except on verify's buses of lanes 1 and
3, which run downwards because MX and R180 flip the lane's edge. Each
candidate pin of verify lies on the M4 track of its lane's pin, so every bit
crosses its channel straight. Clock, reset, scan and verify's configuration
and status pins were first placed by the pin placer. From release 1.3
every pin of every level is placed from a committed pin plan, made from
the released hand-off's abstract, so that the pins stay where the chip has
routed to them: the slice's at release 1.1's places and each partition's
at its places of release 1.2, which are 1.1's (run record pd23).

============================  ==============  =====  =========  ====================================
Bus                           Edge            Layer  Pitch      Place
============================  ==============  =====  =========  ====================================
lane ``cand_*``               verify-facing   M4     0.144 um   from the foot of the edge
verify ``candN_*``            facing lane N   M4     0.144 um   on the tracks of lane N's pins
verify ``res_*``              east            M4     0.144 um   middle of the channel between
                                                                lanes 2 and 3
lane ``seed_*``, ``beat_*``   outer           M5     0.432 um   seeds over the seed memories, then
                                                                beats, enable and status
============================  ==============  =====  =========  ====================================

Partitions route M1 to M6, the top routes to M7, and M8 and M9 carry power.
Starting utilization is 52% in each partition (51.97% in both after the
scan swap in run pd09). Each partition keeps the outline of its released
abstract, which its pin plan records; from release 1.5 the lane's area
alone would round to one four-site step wider, and its starting
utilization is 52.00% in the released outline (run pd25e).

10. Clock insertion
===================

The tree inside each partition is planned at about 250 ps. The top's tree
is built by the tree builder in one pass from ``clk`` at the centre of the
south edge. It reads each partition's insertion from the clock tree path
arcs of the partition's timing view and delays the top's own registers to
about the same total. The tree it built in layout run pd17n, the layout of
release 1.1, splits at the root in the east channel beside verify into a
west and an east branch. The west branch runs under verify and up the west
channel to one leaf buffer between the clock pins of lanes 0 and 1, and a
branch from the west channel reaches verify's clock pin on its south edge.
The east branch runs up the east channel to one leaf buffer between the
clock pins of lanes 2 and 3. The four lane pins are reached within 1.2 ps
of each other at SS. Trunks laid by script (runs pd11b and pd11c) are not
used. The better of them cut the skew across both levels to 44.1 ps, but
its insertion was 5.8 ps longer and its hold slack smaller than those of
the tree builder's own tree in run pd11a.

The limits and the figures of the project's clock insertion check on run
pd17n, in the build of the release sign-off run so10, are listed below.
Arrivals are at the rising edge without derates, at SS and FF, and the
worse corner is given.

==========================================  ==================  ===================
Item                                        Limit               pd17n
==========================================  ==================  ===================
insertion, slice clock pin to any sink      595 ps              432.8 ps (SS)
insertion inside a partition                350 ps              228.0 to 255.2 ps
                                                                (SS)
skew across both levels                     100 ps              32.4 ps (FF)
port registers of a partition, from mean    5% of the period    13.8 ps (SS)
two ends of each candidate bus              50 ps               19.9 ps (FF)
==========================================  ==================  ===================

A sink is any flop or macro clock pin. The partition figures run from the
partition's clock pin, and the two ends of a candidate bus are its lane's
launch registers and verify's capture registers. The arrivals at each
instance are listed below (ps from the slice clock pin, at SS and FF).

==========  ==========  =====================  ==========  =====================
Instance    Pin, SS     Sinks, SS              Pin, FF     Sinks, FF
==========  ==========  =====================  ==========  =====================
u_lane0     202.1       405.0 to 430.1         120.7       235.5 to 255.6
u_lane1     202.0       404.9 to 430.0         120.5       235.4 to 255.5
u_lane2     200.9       405.8 to 430.9         115.8       231.4 to 251.5
u_lane3     200.9       405.8 to 430.8         115.8       231.4 to 251.5
u_verify    173.3       406.1 to 428.5         102.9       243.5 to 263.8
top         --          405.1 to 432.8         --          239.5 to 256.7
==========  ==========  =====================  ==========  =====================

The base-caller and DMA neighbours share ``clk`` with the slice without
synchronizers, and the chip's tree is balanced to the slice's port
registers. The mean insertion from the slice's clock pin to the registers
of each port group is therefore an interface figure, fixed at release
1.1's values. Each mean must lie within 10 ps of its figure, and the
spread between the earliest and latest register of a group must not
exceed 20 ps, at SS and at FF. Arrivals are at the rising edge without
derates, with the parasitics of the routed slice.

=====================================  ===========  ===========  =========
Registers                              SS           FF           Registers
=====================================  ===========  ===========  =========
``bc_`` port registers, ``clk``        427.8 ps     250.2 ps     138
``rec_`` port registers, ``clk``       418.9 ps     244.9 ps     65
AHB port registers, ``hclk``           153.8 ps     85.2 ps      463
=====================================  ===========  ===========  =========

The tree builder sets no absolute insertion, so the top's flow trims it
on the routed top. A clock whose port registers come early gets one
buffer between its pin and the tree, chosen from a list by its delay at
the placed estimate and placed beside the pin or beside the tree's root.
It delays every sink of the clock alike, so the skew and the port
budgets, which follow the clock's mean arrival, do not change. On
``hclk``, the buffer that the tree builder put in front of the snapshot
counters' clock gate alone is removed, and the buffers that drive clock
gates take the largest clock buffer, because slow edges into the gates
held the gated AHB registers late (run record pd23). A port group that
comes later than its figures, as the ``rec_`` registers beside the merge
table do, takes the clock of its gates and of its ungated registers from
the net above their leaf buffers, the whole group together, or of its
gates alone where the whole group would come too early (run record pd26).
Registers more than 16 ps earlier than their group's latest then get a
delay in front of their clock pin. ``make
port-insertion`` measures the figures on the routed slice at SS and FF and
fails outside the band. It is one of the project's own checks in ``make
signoff``.

11. Static IR drop
==================

The 2.5% static drop is shared as 2.0% for the top and 0.5% inside each
partition. Memory power for IR is 3 mW per 256x128, 2 mW per 256x64 and
0.6 mW per 64x28 (estimates).

12. Partition ports
===================

Each partition has ``clk``, a synchronous active-low ``rst_n`` driven from the
top's reset pipeline, ``scan_en``, and its own ``scan_in`` and ``scan_out``
(two chains in a lane, four in verify). The scan outputs are tied low in the
RTL, and the chains are stitched after placement. The lane's ports are listed
below.

=================  =====  =====  ===============================================
Port               Dir    Width  Meaning
=================  =====  =====  ===============================================
beat_valid         in     1      beat offered by the top's lane FIFO
beat_ready         out    1      beat taken in this cycle
beat_data          in     62     lane beat (section 2.1)
cfg_enable         in     1      core copy of CTRL.ENABLE
seed_we            in     1      seed write, one cycle
seed_addr          in     6      bucket
seed_wdata         in     28     {offset, seed}
cand_valid         out    1      candidate valid, from a register
cand_ready         in     1      verify's holding buffer can take it
cand_data          out    168    candidate (section 2.2), from a register
stat_candidate     out    1      a candidate left
stat_stall         out    1      stalled cycle with ``cfg_enable`` high (1.5: any stalled cycle)
stat_tail_drop     out    1      a tail group was lost
=================  =====  =====  ===============================================

Verify's ports are listed below. ``candN_`` stands for ``cand0_`` to
``cand3_``, and bus N carries lane N.

=================  =====  =====  ===============================================
Port               Dir    Width  Meaning
=================  =====  =====  ===============================================
candN_valid        in     1      candidate from lane N
candN_ready        out    1      holding buffer has room, from a register
candN_data         in     168    candidate
res_valid          out    1      result valid, from a register
res_ready          in     1      merge can take it
res_data           out    57     result (section 2.3), from a register
cfg_adapter        in     90     adapter bases, base i in bits 2i+1:2i
cfg_threshold      in     5      distance threshold
stat_result        out    1      a result retired
stat_pass          out    1      a passing result retired
stat_queue_level   out    9      candidates in the queue memories
engine_count       out    4      ENGINES, constant
=================  =====  =====  ===============================================

``candN_ready`` and ``res_valid`` are low from the second edge of the
partition reset. A candidate taken at the first edge is lost, as the lanes
enter reset in the same cycle.

The slice's scan chains are allocated as follows: ``scan_in[2k+1:2k]`` to lane
k, ``scan_in[11:8]`` to verify, ``scan_in[12]`` to the top's clk flops and
``scan_in[13]`` to its hclk flops, with ``scan_out`` alike. The clock gates'
test enable is ``scan_en``. ``test_mode`` bypasses the reset synchronizer and
holds the reset pipelines released.

13. Spare cells
===============

Every level holds groups of spare cells for metal-only changes after a base
tape-out. The groups are placed on a grid before global placement and are
locked, so that every point of a level's standard-cell area (its rows less
the macros and partitions with their halos) lies within 25 um of a group.
Inputs are tied to the group's tie cells and outputs are left open. The
spare flops are plain flops outside the scan chains, and every spare clock
pin is tied low, so no spare is a clock sink. Every spare cell has the
regular threshold, as most of each level's logic has. The kit has no
two-input multiplexer, and an AO22 with an inverter of its group on the
select serves as one. The groups are listed below (run record pd19).

==========  ======  =====  ===========  ===============================================
Level       Groups  Cells  Pitch (um)   Cells of a group
==========  ======  =====  ===========  ===============================================
asf_lane    15      300    29.0 x 29.3  3 INVx2, 2 BUFx4, 2 each of NAND2x1, NOR2x1,
                                        AOI21x1 and OAI21x1, AO22x1, XOR2x2,
                                        2 DFFHQNx1, ICGx1, TIELOx1, TIEHIx1
asf_verify  12      300    32.1 x 31.6  the lane's, with a third NAND2x1, NOR2x1 and
                                        DFFHQNx1, and a second AO22x1 and XOR2x2
asf_top     48      386    40.5 x 36.9  INVx2, BUFx4, NAND2x1, NOR2x1, TIELOx1, and
                                        AOI21x1, AO22x1 and DFFHQNx1 (even groups)
                                        or OAI21x1, XOR2x2 and ICGx1 (odd groups)
==========  ======  =====  ===========  ===============================================

Instances are named ``spare_gNNN_KIND`` (a suffix ``_0``, ``_1`` where a
group holds two of a kind), and the tie nets ``spare_gNNN_lo`` and
``spare_gNNN_hi``. The spare cells are 1.2 to 2.1% of each level's placed
cells. Synthesis does not change, so the starting utilization of 52% in
each partition is given without them. A metal-only change is described in
the integration notes, section 9.

14. Speed grades
================

The slice is specified at 1.1 GHz: ``clk`` at 909 ps. The same layout,
with the same GDS, netlists, abstracts and timing views, is also closed and
signed off as a 1.2 GHz grade, ``clk`` at 833 ps, so that one set of views
serves a chip at either rate (run record pd24). The grades differ in these
alone:

==========================================  ====================  ====================
Item                                        1.1 GHz               1.2 GHz
==========================================  ====================  ====================
``clk`` period and target                   909 ps                833 ps
Partition port budgets                      run record rebudget   rebudget02, none    
                                                                  leaving a partition
                                                                  a wider window than
                                                                  its 1.1 GHz budget
Memory power estimates, per memory          3.0, 2.0 and 0.6 mW   3.27, 2.18 and
(256x128, 256x64, 64x28)                                          0.65 mW
Flat slack across both levels, at least     51.3 ps setup at SS,  0 ps setup at SS,
                                            8.7 ps hold at FF     5.6 ps hold at FF
==========================================  ====================  ====================

Everything else is the specification's in both grades: setup and hold
uncertainty (27 and 8 ps), 5% OCV, the slice's port budgets (360 ps in on
``bc_``, 450 ps out on ``rec_``, 900 ps on the AHB ports), ``hclk`` at 500
MHz, scan shift at 100 MHz, the clock-domain crossings' bound of 909 ps,
and the port-register insertion of section 10. Throughput counts in
cycles, so the figures of section 4.3 hold at either rate.

A memory's dynamic power grows with its access rate, so its estimate is
scaled by 1.2/1.1 and rounded to 10 uW. The constraints pick the grade by
``ASF_GRADE`` (1100 or 1200, 1100 when not given). Synthesis and layout
run at the 1.2 GHz grade, and the sign-off configurations ``asf_lane``,
``asf_verify`` and ``asf_top`` judge the layout at 1.1 GHz, while
``asf_lane-1200``, ``asf_verify-1200`` and ``asf_top-1200`` judge it at 1.2
GHz. Each includes its level's limits, whose memory estimates are the 1.1
GHz ones; sign-off's power figure of the 1.2 GHz grade therefore holds the
memories at their 1.1 GHz estimates, and the grade's power is that figure
plus the scaled memories' difference, 3.50 mW for the slice's 27 memories
(eight 256x128 at 0.27 mW, sixteen 64x28 at 0.05 mW and three 256x64 at
0.18 mW).

15. Power
=========

Power is specified at TT (0.7 V, 25 C) on the workload run of the
testbench (``+test=workload``, the rated input spacing), over the whole
run and in the functional mode, as the sign-off measures it. A memory's
power is its Liberty model's, whose clock pin draws 1.345 pJ on each
clock edge and 0.129 mW of leakage, plus the estimate below, which the
sign-off adds. The estimates are those of the 1.1 GHz grade; at 1.2 GHz
they scale by 1.2/1.1 (section 14), which the project adds to the
sign-off's figure.

=================  =====  ================  ================
Memory             Count  Estimate, 1.1     Estimate, 1.2
                          GHz (mW)          GHz (mW)
=================  =====  ================  ================
fakeram_256x128    8      3.0               3.27
fakeram_256x64     3      2.0               2.18
fakeram7_64x28     16     0.6               0.65
=================  =====  ================  ================

Each memory is clocked through a clock gate that its chip enable opens
(section 1), so it takes a clock edge only on the cycles in which it is
accessed: on the workload, 42.4% of cycles for the window memories, 75%
for the seed copies and 22.1% for the verify queue (run record power01).
Every register group that holds for whole cycles is gated as well (92.8%
of the lane's flops, 80.1% of verify's, 75.6% of the top's). The
budgets and the measured power of each level are listed below (mW).

================  ===============  =========  ===============  =========
Level             Budget, 1.1 GHz  Measured   Budget, 1.2 GHz  Measured
================  ===============  =========  ===============  =========
lane, each        31.26            24.85      33.27            26.22
verify            22.17            15.22      23.60            16.00
slice             137.2            119.86     146.2            126.60
================  ===============  =========  ===============  =========

The measured figures are those of the record runs on layout run pd25e
(release 1.5); at 1.2 GHz the slice's figure is the sign-off's, with the
memories at their 1.1 GHz estimates, and 130.10 mW with the scaled
estimates added. The breakdown of each level is listed below (mW, 1.1
GHz, then 1.2 GHz); the logic is the power less the macro figure, and at
the slice the macro figure is the partitions' power.

=========================  ==============  ==============  ==============
Component                  Lane            Verify          Slice's own
=========================  ==============  ==============  ==============
Internal                   13.94, 15.16    6.72, 7.31      3.42, 3.72
Switching                  1.72, 1.88      2.10, 2.29      1.82, 1.98
Leakage                    0.78, 0.78      0.40, 0.40      0.02, 0.02
Memories' Liberty power    12.30, 13.30    2.36, 2.53      --
Memory estimates           8.40, 8.40      6.00, 6.00      --
Logic                      4.15, 4.52      6.86, 7.47      5.26, 5.71
=========================  ==============  ==============  ==============
