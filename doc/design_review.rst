.. ==========================================================================
.. design_review.rst : Viridian-ASF plan review findings
.. ==========================================================================

==============================
Viridian-ASF design review
==============================

1. Findings
===========

The plan of the slice was reviewed against its requirements before design
work began, and the specification was reviewed again after the merge and
reset rules had been written. Findings R1 to R12 come from the first review
and S1 to S4 from the second. Findings L1 to L8 were found later, while the
RTL was written, by model checking, on the testbench and in the layout runs,
and V1 and V2 by the workload bench run at the rated spacing after RTL
freeze. V3 and V4 were found by reading the RTL after release 1.1, and V5
by the reset boundary cases written to show them. V6 to V13 were found by
reading release 1.6's RTL and flow against the specification, and each was
shown on a case that failed before its fix.
Each is listed below with its failing case, its severity, its fix and the
run that must show the fix. Section numbers refer to the Viridian-ASF
adapter finder specification. The runs made so far that bear on the
findings are listed in section 2. This document records no result for the
other runs in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tail k-mers of a read were scanned after its last beat, which cost
       12 cycles in a lane that has no spare slots. The input fell to
       16L / (L + 48) bases a cycle (15.27 at 1,000-base reads).
     - serious
     - The tail is scanned in the first three beats of the well's next read
       and in idle slots when no next read comes (section 3.3).
     - workload, read_edges
   * - R2
     - A read that starts inside an adapter puts 42 context bases before the
       read, and a tail hit can have 45 after it. The offset and two outside
       counts needed 18 bits where 10 were free, and the position could not
       go negative.
     - serious
     - The candidate carries the signed position of context base 8 and the
       count after the read. The count before follows from the position, and
       the lane comes from the bus (section 2.2).
     - read_edges
   * - R3
     - With every adapter k-mer in the table and one busy well in each lane,
       four hits a cycle entered a 16-entry FIFO that drained at one. Seed
       writes during traffic let a compare use the next beat's window.
     - serious
     - One lane-wide stall on a seed write, on fewer than eight free hit
       entries or on no free V copy, with four V copies, a 32-entry
       hit FIFO, captured seed outputs and a skid buffer at the candidate
       output (sections 3.4 and 3.5).
     - backpressure, seed_writes, lane pipeline model
   * - R4
     - With 1,024 wells interleaved, one adapter's results span about 2,048
       cycles, so about 31 boundaries were open against 16 entries and
       adapters were split.
     - serious
     - 32 entries, 40 since finding V2, which hold at the default age for
       adapters as far apart as section 5.2 gives, and a split flag on every
       record emitted early.
     - workload, merge
   * - R5
     - ``hresetn`` released just before a write address phase left the slave
       in reset behind a synchronizer. The write was lost and the master saw
       OKAY.
     - serious
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain, timed as an
       AHB input, and only the core sees a synchronized copy (section 6.2).
     - reset_fabric
   * - R6
     - After a reset of one domain alone, the two copies of a configuration
       register held different values, so a read disagreed with the
       behaviour.
     - serious
     - Both copies reset to the same defaults. After either reset every word
       is sent again, and core accesses wait until that ends (section 6.3).
     - reset_core, reset_fabric, reset_both
   * - R7
     - The slice centre lies inside verify, where the top has only vertical
       M7, so the tree could not branch there. The longer unshared paths cost
       more OCV than the top's 150 ps share of the candidate path.
     - serious
     - The tree branches in the channels beside verify, verify's clock pin
       moves to its south edge, the two ends of each candidate bus are held
       within 50 ps, and hold padding is planned at verify's inputs
       (section 10). The tree builder builds these branches itself, with
       the lane pins within 1.1 ps of each other. Trunks with mirrored
       branches laid by script gave at best 44.1 ps of skew against 53.0,
       but a longer insertion and less hold slack, so the builder's tree is
       kept.
     - flat timing at SS and FF, clock insertion check, layout runs pd11a
       to pd11c
   * - R8
     - A 50 um bump cell over a lane's two 256x128 memories carries about
       1.43 W/mm2 from the memories alone, which scales to about 2.4% drop
       against the top's 1.5% share (estimate).
     - serious
     - Bumps for each rail on a 50 um pitch with feed points over each pad,
       and a split of 2.0% for the top and 0.5% in each partition
       (section 11).
     - sign-off ir check at every level
   * - R9
     - A V copy for each of 16 hits (4,320 flops) and the memories' hold
       buffers took the lane to 59% of 120 x 90 um after the scan swap.
     - serious
     - The V copies of R3, hold buffers counted in the lane's area, and every
       partition sized to 52% from its synthesis (section 9). The later
       growth is L5.
     - first synthesis report, floorplan utilization check
   * - R10
     - The engines placed above and below verify's memory column reached 65%
       to 85% local density.
     - minor
     - The engines also use the strip beside the column.
     - placement density of u_verify after global placement
   * - R11
     - The kit's 256x128 and 256x64 models merge a write into the old word
       and drive X while idle, and its 64x28 model is empty.
     - minor
     - The memory wrappers carry the project's own models.
     - workload and saturate on RTL, which must fail once with a merging
       model
   * - R12
     - Each adapter gives about 27 hits and verify clears ENGINES / 64
       candidates a cycle, so full rate holds only for adapters at least
       3,456 bases apart at eight engines.
     - minor
     - The spacing is stated for each engine count, twelve engines are
       built, and closer adapters slow the input without loss
       (section 4.3).
     - workload, saturate
   * - S1
     - Two successive reads of one well with an adapter at the same read
       position gave overlapping results, which merged into one record.
     - serious
     - The first candidate of each read carries ``read_first``, which verify
       returns even on a failing result, and it closes the well's open
       boundary (sections 3.3 and 5.2).
     - merge
   * - S2
     - An adapter in a read's last 55 bases was found partly by the read's
       own slots and partly by tail slots counted from the next read, so its
       results did not overlap and gave two records.
     - serious
     - Each well keeps its ended read's last beat number (16 bits, 4,096
       flops a lane, added to the lane's estimate), and both scan paths
       report tail hits in that read's coordinates (sections 2.2 and 3.3).
     - read_edges, first synthesis report, floorplan utilization check
   * - S3
     - The merge age counted cycles, so a pause in the input closed a
       boundary before the rest of its results arrived. The 8,192-cycle age
       also kept about 38 boundaries open at the rated spacing, more than the
       32 entries.
     - serious
     - The age counts accepted beats, with the default and the open count at
       the rated spacing given in section 5.2, and COMMAND.FLUSH closes a
       batch (section 7).
     - merge, workload, registers
   * - S4
     - After a core reset alone, ``bc_ready`` rose before the configuration
       had been sent again, so the first beats met the default
       configuration with the lanes disabled.
     - serious
     - ``bc_ready`` stays low until CTRL, which is sent last, has reached the
       core (sections 5.1 and 6.3).
     - reset_core
   * - L1
     - Once the next read of a well had begun, an idle slot that scanned
       tail group k with the window shifted by 16k bases read the wrong
       bases, because the next read's beats had already moved the window.
     - serious
     - The lane keeps the count b of the next read's beats since the end,
       and an idle slot shifts the window by 16(k - b) bases (section 3.3).
     - read_edges, lane pipeline model
   * - L2
     - A read whose first hit came from its last beat was flagged twice. The
       last beat copied the read-first bit into the tail-first bit before
       its own hits reached the FIFO, and the next read's first beat could
       set the bit again before they arrived.
     - serious
     - The read-first and tail-first bits are updated in job order, when the
       last lookup group of a beat's job inserts its hits (section 3.3).
     - lane pipeline model and its faulty variant with the bits updated in
       cycle 3, flag_order
   * - L3
     - A beat with many hits kept its V copy busy while they drained, and
       round-robin allocation stalled the lane until that copy came round
       free. Verify's one-entry holding register with a registered ready
       took a candidate only every second cycle. The workload run measured
       15,278 bases per kilocycle.
     - serious
     - The next job takes the lowest free V copy (section 3.4), and each
       candidate bus ends in a two-entry holding buffer that takes a
       candidate every cycle (section 4.1).
     - workload, which now runs at 16 bases a cycle at its own adapter
       spacing (Viridian-ASF adapter finder integration, section 5)
   * - L4
     - With verify saturated, results arrived every five to seven cycles.
       Each table write restarted the three-cycle wait before the age check
       was trusted, so aged boundaries stayed open and the full table split
       records. A bench probe at saturation with MERGE_AGE 64 gave 759 split
       records.
     - serious
     - Results wait while the oldest boundary appears due (section 5.2).
     - saturate, phase 1 (90 split records before the fix, none after)
   * - L5
     - The lane (8,296 flops) and verify (twelve engines) outgrew the first
       floorplan, and at 52% their widths left 5.8 um for the west and east
       regions of the 432 x 216 um outline (run pd02a).
     - serious
     - The outline is derived from the partition sizes with every channel
       and region one channel wide, which grew it to 447 x 224 um
       (section 9).
     - layout runs pd02b and pd06, floorplan utilization check
   * - L6
     - With one M6 strap of each rail over each seed memory, the static drop
       at the lane's seed memories read 0.80% against the 0.5% share
       (sign-off ir check).
     - serious
     - The partitions' M6 straps are placed at a 2.16 um pitch, so two
       straps of each rail feed every seed memory, and the M5 straps over
       memories under 10 um tall at 1.08 um. The specification is not
       changed.
     - sign-off ir check of the lane, 0.356% in run so4
   * - L7
     - The pin placer put each candidate bus of the lane and verify in no
       bit order and at other heights on the two sides, so every bit turned
       in its channel. The top's global route used more than the adjusted
       capacity on 314 gcell edges, 208 of the congested gcells in the east
       channel (run pd10a).
     - minor
     - The partitions' buses are placed by script in bit order at a fixed
       pitch, and verify's candidate pins face the lanes' pins where the
       slice places the lanes (section 9).
     - layout run pd10d, floorplan check
   * - L8
     - The placer laid the 40-entry merge table in the 7.6 um of rows of the
       channel between lanes 2 and 3 and sliced it by bit, so that every
       entry's gated clocks and select lines crossed the channel. The top's
       global route ran 5,787 tracks over the adjusted capacity, skew across
       both levels was 83.9 ps and flat setup slack 14.3 ps (runs pd16 and
       so8).
     - serious
     - The spare width of the outline goes to the east region, 20.3 um, but
       for a 4.32 um west strip for the base-call pins, and global placement
       keeps the merge table and its own logic in the east region (section
       9). The outline is not changed.
     - pd17 Margin and area recovery for release 1.1
   * - V1
     - At the rated spacing of 2,304 bases and MERGE_AGE 4,096 the input
       ran at 15,892 bases per kilocycle. The single-port queue served a
       dequeue first, so hit bursts backed up into the lanes, all four V
       copies stayed busy and the lanes stalled, with verify two thirds
       loaded.
     - serious
     - Closed. The queue gives an enqueue priority over a dequeue (section
       4.1), which gave 16,000 with no flop added. A four-entry staging
       buffer gave the same rate but widened verify and the slice outline.
     - bench02 Queue priority and merge table size
   * - V2
     - One adapter's k-mers fall into up to four beats of its well, 3,072
       beats apart, not three (section 5.2), so MERGE_AGE must cover about
       4,402 beats with the queue delay. At the rated spacing and the
       default age 33 boundaries were open in the reference model, and the
       RTL split eight records.
     - serious
     - Closed. The default age is 4,608 and the table has 40 entries,
       which hold the 37 boundaries open at the rated spacing. A table of
       48 entries crowded the top's routing and missed setup. From release
       1.7 the table has 80 entries (V11).
     - bench02 Queue priority and merge table size
   * - V3
     - Lane and verify took the second stage of the top's core reset
       pipeline and added none of their own, so they entered and left reset
       one core cycle before the top's own logic (release 1.1).
     - minor
     - Closed. The top drives each partition's ``rst_n`` from a third stage,
       as it does its own logic (section 6.2). A stage inside the
       partitions cost the lane 934 synthesized cells.
     - pd18 Third reset stage of the partitions, bench03 Core writes and
       resets at the boundary
   * - V4
     - A SEED_DATA write acknowledged just before a core reset ended with
       OKAY while the lanes' write register, already in reset, dropped it
       (4 of 120 trials on release 1.1's RTL).
     - serious
     - Closed. The core takes a write only while the second reset stage is
       high, keeps the acknowledge until the request falls, and the fabric
       sees the start of a core reset one hclk flop after the acknowledge
       (sections 6.2 and 6.3).
     - bench03 Core writes and resets at the boundary
   * - V5
     - A COMMAND.SNAPSHOT acknowledged just before a core reset ended with
       OKAY but the counter copies read 0, because the core took the
       pending request again during the reset, with its acknowledge held
       low, and copied the cleared counters (4 of 160 trials on release
       1.1's RTL).
     - serious
     - Closed by the fix of V4: no write is taken during a core reset.
     - bench03 Core writes and resets at the boundary
   * - V6
     - At MERGE_AGE 0 a read with one exact adapter gave 10 records merged
       3 in place of 29 records merged 1: the age check saw a new boundary
       three cycles after it was written, and results taken meanwhile
       merged into it.
     - moderate
     - A boundary opened while MERGE_AGE is 0 is due at once and takes no
       later result (section 5.2). The merge stage's acceptance of results
       is unchanged.
     - case merge_age_zero (bench04 Release 1.7 repairs)
   * - V7
     - The rest of a read cut by a core reset was scanned against a window
       that still held the lost beat's bases: 22 candidates and a record
       of distance 5 for an exact adapter, and up to 45 more from its tail.
     - serious
     - A beat that is not a first beat and finds its well's count b at 0
       with no tail pending belongs to a cut read. It scans nothing, and
       its last beat leaves no tail (section 3.3). The reset clears b.
     - case reset_cut_read (bench04)
   * - V8
     - A fabric reset alone left the lanes enabled, so beats taken during
       the reset and the resend gave 214 candidates.
     - moderate
     - The core clears ENABLE once it sees the fabric reset (interface,
       section 7.3).
     - case reset_fabric_scan (bench04)
   * - V9
     - The six first stages of the reset pipelines each sampled the
       asynchronous reset, so one partition could enter reset a cycle
       before the others. A SEED_DATA write then ended OKAY with lane 0
       keeping the old entry.
     - serious
     - One two-flop stage pair samples the reset for every pipeline, whose
       last registers enter and leave reset in the same cycle (section
       6.2).
     - bench run reset_skew_seed (bench04)
   * - V10
     - An adapter 29 bases before the end of a read of 2^20 bases was
       verified as if its read had started inside it: every cell matched,
       and the end was 0x00007 in place of 0x0000F.
     - moderate
     - The lane sends ``before_start`` (candidate bit 157), and verify no
       longer infers a negative position from the value (section 2.2).
     - bench run read_wrap (bench04)
   * - V11
     - At the end of every batch of the rated workload the 40-entry merge
       table overflowed, and 5 to 14 records left with split set.
     - moderate
     - 80 entries, sized from the boundaries open at the rated spacing, the
       tails scanned after the input stops and the candidates still in
       flight (section 5.2).
     - case batch_end (bench04)
   * - V12
     - Bursts of 16 hits on one bus held the queue's port for enqueues
       while engines stood free: 173.4 to 175.7 results per kilocycle with
       verify holding work, against 187.5 (ENGINES / 64 at 12 engines).
     - serious
     - With 16 or more candidates queued, a dequeue takes the port when the
       prefetch buffer is empty (section 4.1).
     - case verify_burst (bench04)
   * - V13
     - The slice's hand-off timing model was written with the derates at
       1.0, so the slice's own 5% OCV was missing at its ports.
     - moderate
     - The model is written with the constraints' derates in place, as the
       partitions' views are (integration notes, section 2).
     - hand-off comparison (pd26 Release 1.7 layout)

2. Runs made
============

The runs made so far that bear on the findings are listed below, with
their result and where the figures are recorded.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Run
     - Result
     - Findings
   * - verify order, lane pipeline and lane drain models
     - No error found. Every faulty variant found its error (Model
       checking, sections 4 and 6).
     - R3, L1, L2
   * - workload bench run
     - 15,278 bases per kilocycle before the fix of L3, 16 bases a cycle
       after it, at adapters 3,456 to 4,200 bases apart and MERGE_AGE 6,144
       (Viridian-ASF adapter finder integration, section 5)
     - R12, L3
   * - workload bench run at the rated spacing and default age
     - 15,892 bases per kilocycle and eight split records (bench01 Workload
       at the rated adapter spacing)
     - R12, V1, V2
   * - workload bench run after the queue and table changes
     - 16,000 bases per kilocycle and no split record (bench02 Queue
       priority and merge table size)
     - V1, V2
   * - saturate bench run
     - verify above its ENGINES / 64 rate (Viridian-ASF adapter finder
       integration, section 5)
     - R12
   * - bench probe at saturation, MERGE_AGE 64
     - 759 split records before the fix of L4
     - L4
   * - layout runs pd02a and pd02b
     - the first outline failed, the derived outline placed and routed
       (pd02 Slice outline after the partitions grew, sections 1 to 3)
     - L5
   * - layout run pd06, flat timing and clock insertion
     - every limit of section 10 met, flat timing met at SS and FF
       (pd06 New RTL and congestion in the east channel, section 3)
     - R7
   * - layout runs pd11a to pd11c, clock insertion, flat timing and the
       sign-off slack and clocks checks
     - the builder's tree met every limit of section 10 (379.2 ps, 53.0 ps
       of skew), and the scripted trunks met them with 412.4 ps and 58.8 ps
       (pd11b) and 385.0 ps and 44.1 ps (pd11c), the latter with 0.5 ps
       less flat hold slack (pd11 Top clock trunk by script against the
       builder's tree, sections 4 and 5)
     - R7
   * - layout run pd06, utilization
     - within one point of 52% in both partitions (section 9)
     - R9, L5
   * - sign-off ir check
     - 0.80% at the lane's seed memories before the fix of L6
     - L6
   * - layout runs pd10a to pd10d
     - 314 gcell edges over the adjusted capacity at the top before the
       fix of L7, 2 after it (pd10 Partition buses in bit order, section 3)
     - L7
   * - layout runs pd17a to pd17n
     - 5,787 tracks over the adjusted capacity at the top before the fix of
       L8, none after it; skew across both levels 32.4 ps and flat setup
       slack 55.6 ps (pd17 Margin and area recovery for release 1.1,
       sections 1 to 3)
     - L8
   * - layout runs pd18a to pd18c
     - lane and verify in reset with the top; the lane's and verify's final
       DEFs those of release 1.1, 62 more placed cells at the top (pd18
       Third reset stage of the partitions, section 3)
     - V3
   * - bench03, reset boundary cases
     - on release 1.1's RTL SEED_DATA and COMMAND.SNAPSHOT ended OKAY
       without their effect in 4 trials each and the partitions' reset nets
       differed from the top's at every entry and release; on the fixed RTL
       all four cases passed (bench03 Core writes and resets at the
       boundary, sections 2 and 3)
     - V3, V4, V5
   * - bench04, the cases of release 1.7's repairs
     - every case failed on release 1.6's RTL and passed on release 1.7's
       (bench04 Cases for the repairs of release 1.7, sections 2 to 4)
     - V6 to V12
   * - layout run pd26g and its hand-off
     - the slice model, written with the OCV derates, lies within 0.7 ps
       of the slice's own timing with a chip's 5% cell derate (pd26 Layout
       of the repaired RTL of release 1.7)
     - V13
