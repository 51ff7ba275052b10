#!/usr/bin/env python3
# ==========================================================================
# check_model.py : hand-made cases for the reference model
# ==========================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asf_model as model  # noqa: E402
from asf_model import (Merge, Result, SeedTable, Slice, WellLane,  # noqa: E402
                       adapter_table, beat_word, bucket, edit_distance,
                       kmer_value, record_fields, signed20, verify,
                       well_formed)

failures = []


def check(condition, what):
    if not condition:
        failures.append(what)
        print("FAIL " + what)


def context_with(adapter, shift, rng):
    """Context whose adapter starts at context base 8 + shift."""
    context = [rng.getrandbits(2) for _ in range(64)]
    for index, base in enumerate(adapter):
        if 0 <= 8 + shift + index < 64:
            context[8 + shift + index] = base
    return context


def result(well, start, end, distance, passed=True, read_first=False):
    item = Result()
    item.well = well
    item.start = start & model.MASK20
    item.end = end & model.MASK20
    item.distance = distance if passed else 31
    item.passed = passed
    item.read_first = read_first
    item.stamp = 0
    return item


rng = random.Random(5)
adapter = [rng.getrandbits(2) for _ in range(45)]

# ----------------------------------------------------------------------
# Banded edit distance
# ----------------------------------------------------------------------

context = context_with(adapter, 0, rng)
check(edit_distance(adapter, context, 0, 0) == (0, 53),
      "exact adapter: distance 0, end column 53 (end = start + 44)")

substituted = list(context)
substituted[30] ^= 1
check(edit_distance(adapter, substituted, 0, 0)[0] == 1, "one substitution")

deleted = context[:30] + context[31:] + [0]
check(edit_distance(adapter, deleted, 0, 0)[0] == 1, "one deletion")

inserted = context[:30] + [(context[30] + 1) & 3] + context[30:63]
check(edit_distance(adapter, inserted, 0, 0)[0] == 1, "one insertion")

for shift in (-8, 8):
    distance, column = edit_distance(adapter, context_with(adapter, shift, rng),
                                     0, 0)
    check(distance == 0 and column == 53 + shift,
          "shift %d lies inside the band" % shift)

check(edit_distance(adapter, context_with(adapter, 9, rng), 0, 0)[0] > 8,
      "shift 9 lies outside the band")

check(edit_distance(adapter, [0] * 64, 64, 0) == (0, 45),
      "a context wholly outside the read matches at the first end column")

truncated = context_with(adapter, 0, rng)
for index in range(40, 64):
    truncated[index] = (truncated[index] + 1) & 3
check(edit_distance(adapter, truncated, 0, 24)[0] == 0,
      "bases after the read's end match anything")

# ----------------------------------------------------------------------
# Hash, table and beat format
# ----------------------------------------------------------------------

kmer = 0b1101100011100100111001
check(bucket(kmer) == ((kmer & 63) ^ ((kmer >> 6) & 63) ^ ((kmer >> 12) & 63)
                       ^ (kmer >> 18)), "bucket formula")
check(kmer_value([1, 2, 3] + [0] * 8, 0) == 1 | (2 << 2) | (3 << 4),
      "k-mer base j in bits 2j+1:2j")

table = SeedTable()
table.set(bucket(kmer), 34, kmer)
check(table.lookup(kmer) == 34, "offset 34 is valid")
table.set(bucket(kmer), 35, kmer)
check(table.lookup(kmer) is None, "offset 35 is not valid")
table.set(bucket(kmer), 63, kmer)
check(table.lookup(kmer) is None, "offset 63 marks an empty bucket")

check(well_formed(beat_word(3, 0, [0] * 16, True, False)), "first at 0")
check(not well_formed(beat_word(3, 16, [0] * 16, True, False)),
      "first away from 0")
check(not well_formed(beat_word(3, 0, [0] * 16, False, False)),
      "position 0 without first")
check(not well_formed(beat_word(3, 8, [0] * 16, False, False)),
      "position not a multiple of 16")

# ----------------------------------------------------------------------
# Lane scan
# ----------------------------------------------------------------------

full = adapter_table(adapter)
stored = sum(1 for offset, _ in full.entries if offset <= 34)


def read_hits(bases, well=0, first_table=full):
    lane = WellLane(well)
    hits = []
    for index in range(len(bases) // 16):
        hits += lane.beat(16 * index, bases[16 * index:16 * index + 16],
                          index == 0, False, first_table)
    return lane, hits


bases = [rng.getrandbits(2) for _ in range(256)]
bases[100:145] = adapter
lane, hits = read_hits(bases)
adapter_hits = [hit for hit in hits if hit.position == 100]
check(len(adapter_hits) == stored, "every stored seed hits once")
check(hits[0].read_first and not any(hit.read_first for hit in hits[1:]),
      "only the first current-read hit carries read_first")
check(all(hit.after == 0 for hit in hits), "current-read hits end in the read")
check(adapter_hits[0].context[8:53] == adapter, "context base 8 is the start")

bases = [rng.getrandbits(2) for _ in range(64)]
bases[0:30] = adapter[15:]
lane, hits = read_hits(bases + [rng.getrandbits(2) for _ in range(64)])
check(any(hit.position == -15 and hit.before == 23 for hit in hits),
      "a read that starts inside an adapter gives a negative position")
check(all(hit.context[:hit.before] == [0] * hit.before for hit in hits),
      "bases before the read's start are zero")

# tail of a read: positions L-55 to L-11, each scanned once
lane = WellLane(0)
length = 128
bases = [rng.getrandbits(2) for _ in range(length)]
bases[78:123] = adapter
scanned = []
for index in range(length // 16):
    scanned += lane.beat(16 * index, bases[16 * index:16 * index + 16],
                         index == 0, index == length // 16 - 1, full)
check(lane.tail_state == 0, "the last beat sets the tail state to 0")
tail_hits = lane.idle(full)
check(lane.tail_state == 3, "idle slots scan every pending group")
check(all(hit.tail and hit.kmer_position >= length - 55 for hit in tail_hits)
      and len(tail_hits) > 0, "tail hits come from the last 55 bases")
check(all(hit.after == max(0, hit.position + 56 - length) for hit in tail_hits),
      "after counts the context bases beyond the read")
check(tail_hits[0].read_first,
      "the first candidate of a read with no current hit carries read_first")
check(lane._tail_group(2) == list(range(105, 118)),
      "group 2 ends at L - 11")

# one-beat read then one-beat read: the first tail is cut short
lane = WellLane(0)
lane.beat(0, bases[:16], True, True, full)
lane.beat(0, bases[16:32], True, True, full)
check(lane.tail_drops == 1, "a one-beat read ends the previous tail early")
lane = WellLane(0)
lane.beat(0, bases[:16], True, True, full)
lane.idle(full)
lane.beat(0, bases[16:32], True, True, full)
check(lane.tail_drops == 0, "idle slots finish the tail before the next read")

disabled = WellLane(0)
hits = disabled.beat(0, bases[:16], True, False, full, enabled=False)
check(hits == [], "a disabled lane scans nothing")

# read cut by a core reset: nothing until the well's next first beat
lane = WellLane(0)
bases = [rng.getrandbits(2) for _ in range(192)]
bases[60:105] = adapter
bases[140:185] = adapter
hits = []
for index in range(3, 12):
    hits += lane.beat(16 * index, bases[16 * index:16 * index + 16], False,
                      index == 11, full)
hits += lane.idle(full)
check(hits == [] and lane.tail_state == 3,
      "the rest of a read cut by a reset and its tail are not scanned")
lane, hits = read_hits(bases)
check(len(hits) > 0, "scanning starts at the next first beat")

# the last bases of a read of 2^20 bases are read positions
lane = WellLane(0)
length = 1 << 20
filler = [0, 1, 2, 3] * 4
bases = [rng.getrandbits(2) for _ in range(64)]
bases[35:64] = adapter[:29]
empty = SeedTable()
for index in range(length // 16 - 4):
    lane.beat(16 * index, filler, index == 0, False, empty)
for index in range(4):
    lane.beat(length - 64 + 16 * index, bases[16 * index:16 * index + 16],
              False, index == 3, empty)
tail_hits = lane.idle(full)
check(any(hit.position == length - 29 and hit.before == 0 and hit.after == 27
          for hit in tail_hits)
      and all((hit.candidate_word() >> 157) & 1 == 0 for hit in tail_hits),
      "an adapter at 2^20 - 29 is not before its read's start")
check(all(verify(hit, adapter, 9).end & model.MASK20 == 15
          for hit in tail_hits if hit.position == length - 29),
      "its end is start + 44 modulo 2^20")
bases = adapter[15:] + [rng.getrandbits(2) for _ in range(98)]
lane, hits = read_hits(bases)
check(any(hit.position < 0 and (hit.candidate_word() >> 157) & 1
          for hit in hits), "a hit before its read's start sets bit 157")

# ----------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------

merge = Merge()
merge.result(result(7, 100, 144, 3))
merge.result(result(7, 101, 145, 1))
merge.result(result(7, 100, 144, 1))
merge.result(result(7, 90, 134, 0, passed=False))
check(merge.records == [], "overlapping and failing results emit nothing")
merge.result(result(7, 300, 344, 2))
fields = record_fields(merge.records[0])
check((fields["start"], fields["end"], fields["distance"], fields["merged"])
      == (101, 145, 1, 3), "a smaller distance takes the boundary over")
merge.result(result(7, 300, 344, 5, passed=False, read_first=True))
check(len(merge.records) == 2, "read_first emits the open boundary")

merge = Merge(entries=2)
merge.result(result(1, 0, 44, 0))
merge.result(result(2, 0, 44, 0))
merge.result(result(3, 0, 44, 0))
check(record_fields(merge.records[0])["well"] == 1
      and record_fields(merge.records[0])["split"] == 1,
      "a full table emits the oldest boundary with split set")

merge = Merge()
for _ in range(70):
    merge.result(result(9, -20, 24, 0))
merge.flush()
fields = record_fields(merge.records[0])
check(fields["merged"] == 63 and fields["start"] == -20,
      "merged saturates at 63 and negative starts survive")
check(signed20(-20 & model.MASK20) == -20, "20-bit two's complement")

merge = Merge(age_limit=10)
merge.result(result(4, 0, 44, 0))
merge.open[0].opened = 0
merge.advance(9)
check(merge.records == [], "a boundary younger than the age stays open")
merge.advance(10)
check(len(merge.records) == 1, "a boundary of the age limit leaves")

merge = Merge(age_limit=0)
merge.result(result(6, 40, 84, 0, read_first=True))
merge.result(result(6, 40, 84, 0))
check(len(merge.records) == 2 and not merge.open
      and record_fields(merge.records[1])["merged"] == 1,
      "MERGE_AGE 0 emits each boundary as it opens")

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

slice_model = Slice(adapter, full, threshold=9)
bases = [rng.getrandbits(2) for _ in range(160)]
bases[50:95] = adapter
for index in range(10):
    slice_model.beat(beat_word(5, 16 * index, bases[16 * index:16 * index + 16],
                               index == 0, False))
slice_model.flush()
fields = record_fields(slice_model.merge.records[0])
check((fields["well"], fields["start"], fields["end"], fields["distance"])
      == (5, 50, 94, 0), "one exact adapter gives one record")

# ----------------------------------------------------------------------
# Stall count
# ----------------------------------------------------------------------

stall_model = Slice(adapter, SeedTable(), enabled=False)
for index in range(64):
    stall_model.seed_write(index, 63, index)
check(stall_model.stalls == 0 and stall_model.stalled_cycles == 256,
      "a table load with the lanes disabled counts no stall")
stall_model.enabled = True
stall_model.seed_write(5, 7, 0x12345)
check(stall_model.stalls == 4 and stall_model.counters()["stalls"] == 4
      and stall_model.table.entries[5] == (7, 0x12345),
      "a seed write with the lanes enabled counts one stall a lane")

# ----------------------------------------------------------------------
# Writes met by a reset
# ----------------------------------------------------------------------

config = dict(model.CONFIG_DEFAULTS, ctrl=1, threshold=12)
table = SeedTable()
entry = (7 << 22) | 0x12345
after, seeds = model.core_reset_write(config, table, "threshold", 4, True)
check(after["threshold"] == 4 and seeds.entries == table.entries,
      "a core write that ended OKAY has its effect")
after, seeds = model.core_reset_write(config, table, "threshold", 4, False)
check(after == config, "a core write that ended in ERROR has none")
after, seeds = model.core_reset_write(config, table, "seed_data", entry, True,
                                      seed_index=5)
check(seeds.entries[5] == (7, 0x12345) and table.entries[5][0] == 63,
      "a seed write that ended OKAY is in the table")
after, seeds = model.core_reset_write(config, table, "adapter2", 0xFFFFFFFF,
                                      True)
check(after["adapter2"] == 0x3FFFFFF, "ADAPTER2 keeps 26 bits")
states = model.fabric_reset_write(config, table, "ctrl", 0)
check(len(states) == 1 and states[0][0] == model.CONFIG_DEFAULTS,
      "a fabric reset returns the configuration to its defaults")
states = model.fabric_reset_write(config, table, "seed_data", entry, 5)
check(len(states) == 2 and states[1][1].entries[5] == (7, 0x12345)
      and states[0][1].entries[5][0] == 63,
      "a seed write met by a fabric reset may or may not have acted")
check(model.config_adapter(dict(model.CONFIG_DEFAULTS, adapter0=0xE4))[:4]
      == [0, 1, 2, 3], "adapter base 0 in ADAPTER0 bits 1:0")

# fabric reset: no candidate until ENABLE is written, pending tails wait
fabric_model = Slice(adapter, full, threshold=12)
fabric_model.fabric_reset()
check(not fabric_model.enabled and fabric_model.threshold == 9
      and fabric_model.adapter == [0] * 45,
      "a fabric reset clears ENABLE and returns the core copies to defaults")
bases = [rng.getrandbits(2) for _ in range(128)]
bases[10:55] = adapter
bases[80:125] = adapter
hits = []
for index in range(8):
    hits += fabric_model.beat(beat_word(6, 16 * index,
                                        bases[16 * index:16 * index + 16],
                                        index == 0, index == 7))
hits += fabric_model.idle()
check(hits == [] and fabric_model.tail_pending() == [6],
      "beats after a fabric reset give no candidate, and the tail waits")
fabric_model.enabled = True
fabric_model.adapter = list(adapter)
check(len(fabric_model.idle()) > 0, "the tail is scanned once ENABLE is set")

if failures:
    print("%d model checks failed" % len(failures))
    sys.exit(1)
print("model checks passed")
