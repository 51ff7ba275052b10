# ==========================================================================
# asf_model.py : Viridian-ASF slice reference model
# ==========================================================================

ADAPTER_LENGTH = 45
KMER_LENGTH = 11
CONTEXT_LENGTH = 64
MAX_OFFSET = 34
EMPTY_OFFSET = 63
BUCKETS = 64
WELLS = 1024
LANES = 4
MERGE_ENTRIES = 80
MASK20 = (1 << 20) - 1

# The first candidate of a read carries read_first even when it is a tail
# hit, so that results of successive reads never merge.
TAIL_READ_FIRST = True
INFINITE = 1 << 10


# --------------------------------------------------------------------------
# Field packing
# --------------------------------------------------------------------------

def signed20(value):
    value &= MASK20
    return value - (1 << 20) if value & (1 << 19) else value


def pack_bases(bases):
    word = 0
    for index, base in enumerate(bases):
        word |= (base & 3) << (2 * index)
    return word


def unpack_bases(word, count):
    return [(word >> (2 * index)) & 3 for index in range(count)]


def kmer_value(bases, start):
    value = 0
    for index in range(KMER_LENGTH):
        value |= bases[start + index] << (2 * index)
    return value


def bucket(kmer):
    return ((kmer & 63) ^ ((kmer >> 6) & 63) ^ ((kmer >> 12) & 63)
            ^ ((kmer >> 18) & 15))


def beat_word(well, position, bases, first, last):
    return (pack_bases(bases) | (well << 32) | (position << 42)
            | (int(last) << 62) | (int(first) << 63))


def well_formed(word):
    position = (word >> 42) & MASK20
    first = (word >> 63) & 1
    return (first == (position == 0)) and (position & 15) == 0


# --------------------------------------------------------------------------
# Seed table
# --------------------------------------------------------------------------

class SeedTable:
    def __init__(self, entries=None):
        self.entries = list(entries) if entries else [(EMPTY_OFFSET, 0)] * BUCKETS

    def copy(self):
        return SeedTable(self.entries)

    def word(self, index):
        offset, seed = self.entries[index]
        return (offset << 22) | seed

    def set(self, index, offset, seed):
        self.entries[index] = (offset, seed)

    def lookup(self, kmer):
        offset, seed = self.entries[bucket(kmer)]
        if offset <= MAX_OFFSET and seed == kmer:
            return offset
        return None


def adapter_table(adapter, offsets=None, fill=None):
    """Store the lowest listed offset of each bucket; fill the others."""
    table = SeedTable()
    if fill:
        for index, (offset, seed) in enumerate(fill):
            table.set(index, offset, seed)
    used = set()
    for offset in (range(MAX_OFFSET + 1) if offsets is None else offsets):
        kmer = kmer_value(adapter, offset)
        index = bucket(kmer)
        if index in used:
            continue
        used.add(index)
        table.set(index, offset, kmer)
    return table


# --------------------------------------------------------------------------
# Lane
# --------------------------------------------------------------------------

class Hit:
    __slots__ = ("well", "kmer_position", "kmer", "offset", "position",
                 "context", "before", "after", "read_first", "tail", "stamp")

    def __init__(self, well, kmer_position, offset, read, read_first, tail,
                 stamp):
        self.well = well
        self.kmer_position = kmer_position
        self.kmer = kmer_value(read, kmer_position)
        self.offset = offset
        self.position = kmer_position - offset
        length = len(read)
        first_base = self.position - 8
        self.context = [read[first_base + index]
                        if 0 <= first_base + index < length else 0
                        for index in range(CONTEXT_LENGTH)]
        self.before = max(0, 8 - self.position)
        self.after = max(0, self.position + 56 - length)
        self.read_first = read_first
        self.tail = tail
        self.stamp = stamp

    # Bit 157 tells a hit before its read's start from one near the end of
    # a read of 2^20 bases, whose 20-bit positions look alike.
    def candidate_word(self):
        word = pack_bases(self.context)
        word |= (self.position & MASK20) << 128
        word |= ((self.well >> 2) & 255) << 148
        word |= int(self.read_first) << 156
        word |= int(self.position < 0) << 157
        word |= self.after << 162
        return word


class WellLane:
    """Scan state of one well: read-first bit, tail state and the reads."""

    def __init__(self, well):
        self.well = well
        self.read = None
        self.read_first = False
        self.tail_state = 3
        self.tail_read = None
        self.tail_first = False
        self.tail_drops = 0
        self.started = False

    def _scan(self, read, positions, table, tail, stamp, hits):
        for kmer_position in positions:
            offset = table.lookup(kmer_value(read, kmer_position))
            if offset is None:
                continue
            read_first = False
            if not tail and self.read_first:
                read_first = True
                self.read_first = False
            if tail and self.tail_first:
                read_first = True
                self.tail_first = False
            hits.append(Hit(self.well, kmer_position, offset, read,
                            read_first, tail, stamp))

    def _tail_group(self, group):
        length = len(self.tail_read)
        low = length - 55 + 16 * group
        return [t for t in range(low, low + 16)
                if 0 <= t <= length - KMER_LENGTH]

    def beat(self, position, bases, first, last, table, enabled=True,
             stamp=0):
        hits = []
        if first:
            self.read = []
            self.read_first = True
            self.started = True

        # The rest of a read cut by a core reset gives no hit, from its slots
        # or its tail, until the well's next first beat.
        if not self.started:
            return hits

        # A read that lost a beat to the ingress is out of step with its
        # window, so it is taken only while the lane is disabled, and it must
        # not end there. The tail rules still apply to its beats.
        lost = self.read is None or len(self.read) != position
        if lost and (enabled or last):
            if self.read is None:
                raise ValueError("well %d continues a read it never started"
                                 % self.well)
            raise ValueError("well %d beat at %d, read holds %d bases"
                             % (self.well, position, len(self.read)))
        if lost:
            self.read = None
        else:
            self.read.extend(bases)
        index = position // 16

        # tail slots of the previous read
        if self.tail_state != 3:
            if self.tail_state == index and index <= 2:
                if enabled:
                    self._scan(self.tail_read, self._tail_group(index), table,
                               True, stamp, hits)
                self.tail_state = index + 1
            elif self.tail_state < index:
                self.tail_drops += 1
                self.tail_state = 3

        # current-read slots
        low = position - 55
        current = [t for t in range(low, low + 16) if t >= 0]
        if enabled:
            self._scan(self.read, current, table, False, stamp, hits)

        if last:
            if self.tail_state != 3:
                self.tail_drops += 1
            self.tail_state = 0
            self.tail_read = self.read
            self.tail_first = self.read_first and TAIL_READ_FIRST
            self.read = None
        return hits

    def idle(self, table, enabled=True, stamp=0):
        hits = []
        if not enabled:
            return hits
        while self.tail_state != 3:
            self._scan(self.tail_read, self._tail_group(self.tail_state),
                       table, True, stamp, hits)
            self.tail_state = 3 if self.tail_state == 2 else self.tail_state + 1
        return hits


# --------------------------------------------------------------------------
# Verify
# --------------------------------------------------------------------------

def edit_distance(adapter, context, before, after):
    """Banded distance and end column, per the engine's recurrence."""
    wild_high = CONTEXT_LENGTH - after
    previous = [0] * 17
    for row in range(1, ADAPTER_LENGTH + 1):
        base = adapter[row - 1]
        current = [INFINITE] * 17
        for band in range(17):
            column = row + band
            if column > 61:
                break
            context_index = column - 1
            wild = context_index < before or context_index >= wild_high
            cost = 0 if wild or context[context_index] == base else 1
            best = previous[band] + cost
            if band > 0 and current[band - 1] + 1 < best:
                best = current[band - 1] + 1
            if band < 16 and previous[band + 1] + 1 < best:
                best = previous[band + 1] + 1
            current[band] = best
        previous = current
    distance = min(previous)
    end_column = ADAPTER_LENGTH + previous.index(distance)
    return distance, end_column


class Result:
    __slots__ = ("well", "start", "end", "distance", "passed", "read_first",
                 "stamp")

    def word(self):
        return (self.well | ((self.start & MASK20) << 10)
                | ((self.end & MASK20) << 30) | (self.distance << 50)
                | (int(self.passed) << 55) | (int(self.read_first) << 56))


def verify(hit, adapter, threshold):
    distance, end_column = edit_distance(adapter, hit.context, hit.before,
                                         hit.after)
    distance = min(distance, 31)
    result = Result()
    result.well = hit.well
    result.start = hit.position
    result.passed = distance <= threshold
    result.distance = distance if result.passed else 31
    result.end = (hit.position + end_column - 9 if result.passed
                  else hit.position + 44)
    result.read_first = hit.read_first
    result.stamp = hit.stamp
    return result


# --------------------------------------------------------------------------
# Merge
# --------------------------------------------------------------------------

class Boundary:
    __slots__ = ("well", "start", "end", "distance", "merged", "opened")

    def record(self, split):
        return (self.well | ((self.start & MASK20) << 10)
                | ((self.end & MASK20) << 30) | (self.distance << 50)
                | (min(self.merged, 63) << 55) | (int(split) << 61))


def record_fields(word):
    return {
        "well": word & 1023,
        "start": signed20(word >> 10),
        "end": signed20(word >> 30),
        "distance": (word >> 50) & 31,
        "merged": (word >> 55) & 63,
        "split": (word >> 61) & 1,
    }


class Merge:
    """Open boundaries in opening order; records in emission order."""

    def __init__(self, entries=MERGE_ENTRIES, age_limit=None):
        self.entries = entries
        self.age_limit = age_limit
        self.open = []
        self.records = []
        self.splits = 0
        self.peak = 0

    def _find(self, well):
        for boundary in self.open:
            if boundary.well == well:
                return boundary
        return None

    def _emit(self, boundary, split=False):
        self.open.remove(boundary)
        self.records.append(boundary.record(split))
        if split:
            self.splits += 1

    def result(self, result):
        current = self._find(result.well)
        if result.read_first and current is not None:
            self._emit(current)
            current = None
        if not result.passed:
            return
        start = signed20(result.start)
        end = signed20(result.end)
        if (current is not None and signed20(current.end - start) >= 0
                and signed20(end - current.start) >= 0):
            current.merged += 1
            if result.distance < current.distance:
                current.start = start
                current.end = end
                current.distance = result.distance
            return
        if current is not None:
            self._emit(current)
        if self.entries is not None and len(self.open) >= self.entries:
            self._emit(self.open[0], split=True)
        boundary = Boundary()
        boundary.well = result.well
        boundary.start = start
        boundary.end = end
        boundary.distance = result.distance
        boundary.merged = 1
        boundary.opened = result.stamp
        self.open.append(boundary)
        self.peak = max(self.peak, len(self.open))

        # At MERGE_AGE 0 a boundary is due as it opens, so it takes no later
        # result, even one of the same beat
        if self.age_limit == 0:
            self._emit(boundary)

    def advance(self, stamp):
        if self.age_limit is None:
            return
        while self.open and stamp - self.open[0].opened >= self.age_limit:
            self._emit(self.open[0])

    def flush(self):
        while self.open:
            self._emit(self.open[0])


# --------------------------------------------------------------------------
# Configuration and resets
# --------------------------------------------------------------------------

CONFIG_REGISTERS = ("ctrl", "threshold", "merge_age", "adapter0", "adapter1",
                    "adapter2")
CONFIG_DEFAULTS = {"ctrl": 0, "threshold": 9, "merge_age": 4608,
                   "adapter0": 0, "adapter1": 0, "adapter2": 0}
CONFIG_MASKS = {"ctrl": 0x1, "threshold": 0x1F, "merge_age": 0xFFFF,
                "adapter0": 0xFFFFFFFF, "adapter1": 0xFFFFFFFF,
                "adapter2": 0x3FFFFFF}


def config_adapter(config):
    word = (config["adapter0"] | (config["adapter1"] << 32)
            | (config["adapter2"] << 64))
    return unpack_bases(word, ADAPTER_LENGTH)


def write_effect(config, table, register, value, seed_index=0):
    """Configuration and seed table after a write with its full effect."""
    config = dict(config)
    table = table.copy()
    if register == "seed_data":
        table.set(seed_index, (value >> 22) & 63, value & 0x3FFFFF)
    elif register in CONFIG_REGISTERS:
        config[register] = value & CONFIG_MASKS[register]
    return config, table


def core_reset_write(config, table, register, value, okay, seed_index=0):
    """A core write met by a core reset: full effect after OKAY, none after
    ERROR. The resend then carries the hclk copy to the core."""
    if okay:
        return write_effect(config, table, register, value, seed_index)
    return dict(config), table.copy()


def fabric_reset_write(config, table, register, value, seed_index=0):
    """The states a core write met by a fabric reset can leave. The
    configuration returns to its defaults either way, and a SEED_DATA write
    may or may not have acted."""
    states = [(dict(CONFIG_DEFAULTS), table.copy())]
    if register == "seed_data":
        acted = write_effect(config, table, register, value, seed_index)[1]
        if acted.entries != table.entries:
            states.append((dict(CONFIG_DEFAULTS), acted))
    return states


def config_slice(config, table, merge_entries=None):
    return Slice(config_adapter(config), table, config["threshold"],
                 bool(config["ctrl"] & 1), merge_entries,
                 config["merge_age"])


# --------------------------------------------------------------------------
# Slice
# --------------------------------------------------------------------------

class Slice:
    """Function of the slice over a stream of beats, well by well."""

    def __init__(self, adapter, table, threshold=9, enabled=True,
                 merge_entries=None, age_limit=None):
        self.adapter = list(adapter)
        self.table = table.copy()
        self.threshold = threshold
        self.enabled = enabled
        self.lanes = [WellLane(well) for well in range(WELLS)]
        self.merge = Merge(merge_entries, age_limit)
        self.hits = []
        self.results = []
        self.beats = 0
        self.dropped = 0
        self.stalls = 0
        self.stalled_cycles = 0

    def fabric_reset(self):
        """ENABLE clears once the core sees hresetn, and the resend returns
        the other core copies to their defaults. Pending tails wait."""
        self.enabled = False
        self.adapter = config_adapter(CONFIG_DEFAULTS)
        self.threshold = CONFIG_DEFAULTS["threshold"]
        if self.merge.age_limit is not None:
            self.merge.age_limit = CONFIG_DEFAULTS["merge_age"]

    # Release 1.6 counts a lane's stalled cycles only while it is enabled,
    # release 1.5 counts them all (stalled_cycles).
    def seed_write(self, index, offset, seed):
        """A SEED_DATA write, one stalled cycle in each lane."""
        self.table.set(index, offset, seed)
        self.stalled_cycles += LANES
        if self.enabled:
            self.stalls += LANES

    def beat(self, word, stamp=0):
        self.beats += 1
        self.merge.advance(stamp)
        if not well_formed(word):
            self.dropped += 1
            return []
        well = (word >> 32) & 1023
        position = (word >> 42) & MASK20
        hits = self.lanes[well].beat(position, unpack_bases(word, 16),
                                     (word >> 63) & 1, (word >> 62) & 1,
                                     self.table, self.enabled, stamp)
        self._take(hits)
        return hits

    def idle(self, wells=None, stamp=0):
        hits = []
        for well in (range(WELLS) if wells is None else wells):
            hits.extend(self.lanes[well].idle(self.table, self.enabled,
                                              stamp))
        self._take(hits)
        return hits

    def _take(self, hits):
        for hit in hits:
            result = verify(hit, self.adapter, self.threshold)
            self.hits.append(hit)
            self.results.append(result)
            self.merge.result(result)

    def flush(self):
        self.merge.flush()

    def tail_pending(self, wells=None):
        return [well for well in (range(WELLS) if wells is None else wells)
                if self.lanes[well].tail_state != 3]

    def counters(self):
        return {
            "dropped": self.dropped,
            "candidates": len(self.hits),
            "results": len(self.results),
            "passed": sum(1 for result in self.results if result.passed),
            "records": len(self.merge.records),
            "splits": self.merge.splits,
            "tail_drops": sum(lane.tail_drops for lane in self.lanes),
            "stalls": self.stalls,
        }

    def records_by_well(self):
        wells = {}
        for word in self.merge.records:
            wells.setdefault(word & 1023, []).append(word)
        return wells
