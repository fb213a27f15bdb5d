"""Cycle-exact reference model of the heavy-hitter aggregator."""

import os
import sys
from collections import namedtuple

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
ROWS = 4
ROW_COUNTERS = 512
TABLE_ENTRIES = 68
PARTITIONS = 8
BUCKETS = 64
NO_FORCE_END = 0xFFFFFFFF

BEAT_END = "F" * 42
RECORD_END = "F" * 49


# Hash

def splitmix64(seed):
    z = (seed + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


HASH_MATRIX = [[splitmix64(64 * row + bit) & 0x1FF for bit in range(64)] for row in range(ROWS)]


def hash_indices(key):
    indices = []
    for row in range(ROWS):
        index = 0
        for bit in range(64):
            if (key >> bit) & 1:
                index ^= HASH_MATRIX[row][bit]
        indices.append(index)
    return indices


def counter_bank(index):
    return (index >> 8) & 1


# Count buckets

def bucket(count):
    if count < 2:
        return count
    top = count.bit_length() - 1
    return 2 * top + ((count >> (top - 1)) & 1)


def bucket_upper_edge(number):
    if number < 2:
        return number
    top = number // 2
    if number & 1:
        return (1 << (top + 1)) - 1
    return (1 << top) + (1 << (top - 1)) - 1


# Partition

Answer = namedtuple("Answer", "hit count error sum")
Event = namedtuple(
    "Event",
    "cycle key value estimate raw_match match corrected victim table_minimum "
    "outcome entry evicted_key evicted_count",
)


class Partition:
    """One partition's sketch and table, fed one tuple at a time in cycle order.

    A tuple's cycle is its transfer cycle; the pipeline offset is the same for
    every tuple, so cycle differences are what the table logic sees.
    """

    def __init__(self, entries=TABLE_ENTRIES, admit_threshold=0):
        self.entries = entries
        self.admit_threshold = admit_threshold
        self.clear()

    def clear(self):
        self.counters = [[0] * ROW_COUNTERS for _ in range(ROWS)]
        self.valid = [False] * self.entries
        self.key = [0] * self.entries
        self.count = [0] * self.entries
        self.error = [0] * self.entries
        self.sum = [0] * self.entries
        self.minimum = 0
        self.saturated = False
        self.events = []
        self.last_cycle = None

    def lookup(self, key, valid=None, keys=None):
        valid = self.valid if valid is None else valid
        keys = self.key if keys is None else keys
        hits = [e for e in range(self.entries) if valid[e] and keys[e] == key]
        assert len(hits) <= 1, "key held twice"
        return hits[0] if hits else None

    def _sketch(self, key):
        values = []
        for row, index in enumerate(hash_indices(key)):
            value = self.counters[row][index]
            if value == MASK32:
                self.saturated = True
            else:
                value += 1
            self.counters[row][index] = value
            values.append(value)
        return min(values)

    def _recent(self, cycle, distance):
        for event in reversed(self.events[-3:]):
            if event.cycle == cycle - distance:
                return event
        return None

    def _pick_victim(self, cycle):
        busy = set()
        for distance in (1, 2, 3):
            event = self._recent(cycle, distance)
            if event is not None and event.entry is not None:
                busy.add(event.entry)
        previous = self._recent(cycle, 1)
        if previous is not None and previous.victim is not None:
            busy.add(previous.victim)

        eligible = [e for e in range(self.entries) if e not in busy]
        for entry in eligible:
            if not self.valid[entry]:
                return entry, 0
        if not eligible:
            return None, None
        entry = min(eligible, key=lambda e: (bucket(self.count[e]), e))
        return entry, bucket_upper_edge(bucket(self.count[entry]))

    def update(self, cycle, key, value):
        assert self.last_cycle is None or cycle > self.last_cycle, "one tuple a cycle"
        self.last_cycle = cycle
        estimate = self._sketch(key)

        # match as of the start of M, before the admission now in D
        previous = self._recent(cycle, 1)
        valid = list(self.valid)
        keys = list(self.key)
        admitted_ahead = previous is not None and previous.outcome == "admit"
        if admitted_ahead:
            entry = previous.entry
            valid[entry] = previous.evicted_key is not None
            keys[entry] = previous.evicted_key if previous.evicted_key is not None else 0
        raw_match = self.lookup(key, valid, keys)

        # correction from the tuple one ahead
        match = raw_match
        if admitted_ahead:
            if key == previous.key:
                match = previous.entry
            elif raw_match == previous.entry:
                match = None
        corrected = match != raw_match
        assert match == self.lookup(key)

        victim, table_minimum = self._pick_victim(cycle)

        evicted_key = None
        evicted_count = None
        if match is not None:
            outcome = "hit"
            entry = match
            if self.count[entry] == MASK32:
                self.saturated = True
            else:
                self.count[entry] += 1
            self.sum[entry] = (self.sum[entry] + value) & MASK64
        elif victim is not None and estimate > table_minimum and estimate > self.admit_threshold:
            outcome = "admit"
            entry = victim
            if self.valid[entry]:
                evicted_key = self.key[entry]
                evicted_count = self.count[entry]
                self.minimum = max(self.minimum, evicted_count)
            self.valid[entry] = True
            self.key[entry] = key
            self.count[entry] = estimate
            self.error[entry] = estimate - 1
            self.sum[entry] = value & MASK64
        else:
            outcome = "miss"
            entry = None
            self.minimum = max(self.minimum, estimate)

        self.events.append(Event(
            cycle, key, value, estimate, raw_match, match, corrected, victim,
            table_minimum, outcome, entry, evicted_key, evicted_count,
        ))
        return self.events[-1]

    def probe(self, key):
        entry = self.lookup(key)
        if entry is None:
            return Answer(False, self.minimum, self.minimum, 0)
        return Answer(True, self.count[entry], self.error[entry], self.sum[entry])

    def table(self):
        rows = []
        for e in range(self.entries):
            if self.valid[e]:
                rows.append((e, self.key[e], self.count[e], self.error[e], self.sum[e]))
        return rows


# Query

Config = namedtuple(
    "Config", "channel_enable admit_threshold output_threshold query_tag force_end_cycle"
)
Beat = namedtuple("Beat", "cycle channel tlast data")
Record = namedtuple("Record", "key count error sum tlast")
Result = namedtuple("Result", "records tuple_counts partitions leftovers")


def make_config(channel_enable=0xFF, admit_threshold=0, output_threshold=0,
                query_tag=0, force_end_cycle=NO_FORCE_END):
    return Config(channel_enable, admit_threshold, output_threshold, query_tag, force_end_cycle)


def make_data(key, value=0, tag=0, marker=0):
    return (key & MASK64) | ((value & MASK32) << 64) | ((tag & 0x7FFFFFFF) << 96) | (marker << 127)


def split_data(data):
    key = data & MASK64
    value = (data >> 64) & MASK32
    tag = (data >> 96) & 0x7FFFFFFF
    marker = data >> 127
    return key, value, tag, marker


def transfer(config, beats):
    """Split the beats into those transferred per channel and the leftovers."""
    transferred = [[] for _ in range(PARTITIONS)]
    leftovers = []
    by_channel = [sorted((b for b in beats if b.channel == n), key=lambda b: b.cycle)
                  for n in range(PARTITIONS)]
    tag = config.query_tag & 0x7FFFFFFF
    for n in range(PARTITIONS):
        closed = not (config.channel_enable >> n) & 1
        last_cycle = None
        for beat in by_channel[n]:
            assert beat.cycle != last_cycle, "two beats in one cycle on a channel"
            last_cycle = beat.cycle
            if closed or beat.cycle >= config.force_end_cycle:
                leftovers.append(beat)
                continue
            transferred[n].append(beat)
            _, _, beat_tag, _ = split_data(beat.data)
            if beat_tag == tag and beat.tlast:
                closed = True
    return transferred, leftovers


def run_query(config, beats, entries=TABLE_ENTRIES):
    transferred, leftovers = transfer(config, beats)
    tag = config.query_tag & 0x7FFFFFFF
    partitions = []
    for n in range(PARTITIONS):
        partition = Partition(entries, config.admit_threshold)
        for beat in transferred[n]:
            key, value, beat_tag, marker = split_data(beat.data)
            if beat_tag == tag and not marker:
                partition.update(beat.cycle, key, value)
        partitions.append(partition)

    records = merge(partitions, config.output_threshold)
    tuple_counts = [min(len(t), MASK32) for t in transferred]
    return Result(records, tuple_counts, partitions, leftovers)


def probe_all(partitions, key):
    answers = [p.probe(key) for p in partitions]
    count = min(sum(a.count for a in answers), MASK32)
    error = min(sum(a.error for a in answers), MASK32)
    total = sum(a.sum for a in answers) & MASK64
    return answers, count, error, total


def merge(partitions, output_threshold):
    records = []
    for j, partition in enumerate(partitions):
        for e in range(partition.entries):
            if not partition.valid[e]:
                continue
            key = partition.key[e]
            answers, count, error, total = probe_all(partitions, key)
            if any(a.hit for a in answers[:j]):
                continue
            if count >= output_threshold:
                records.append(Record(key, count, error, total, False))
    if records:
        records[-1] = records[-1]._replace(tlast=True)
    return records


# Case files

def record_word(record):
    return record.key | (record.count << 64) | (record.error << 96) | (record.sum << 128)


def beat_line(beat):
    word = (beat.cycle << 136) | (beat.channel << 132) | (int(beat.tlast) << 128) | beat.data
    return "%042X" % word


def record_line(record):
    return "%049X" % ((int(record.tlast) << 192) | record_word(record))


def write_case(folder, config, beats, result, title):
    os.makedirs(folder, exist_ok=True)
    header = "// %s, generated by tests/cases/generate.py\n" % title

    lines = ["%08X" % (value & MASK32) for value in config]
    _write(os.path.join(folder, "config.hex"), header, lines)

    ordered = sorted(beats, key=lambda b: (b.cycle, b.channel))
    lines = [beat_line(b) for b in ordered] + [BEAT_END]
    _write(os.path.join(folder, "beats.hex"), header, lines)

    lines = [record_line(r) for r in result.records] + [RECORD_END]
    _write(os.path.join(folder, "records.hex"), header, lines)

    lines = ["%08X" % count for count in result.tuple_counts]
    _write(os.path.join(folder, "expect.hex"), header, lines)


def _write(path, header, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write(header)
        handle.write("\n".join(lines))
        handle.write("\n")


def _read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(text)
    return words


def read_case(folder):
    config = Config(*(int(w, 16) for w in _read_words(os.path.join(folder, "config.hex"))))
    beats = []
    for word in _read_words(os.path.join(folder, "beats.hex")):
        if word == BEAT_END:
            break
        value = int(word, 16)
        beats.append(Beat(value >> 136, (value >> 132) & 0xF, (value >> 128) & 1, value & ((1 << 128) - 1)))
    records = []
    for word in _read_words(os.path.join(folder, "records.hex")):
        if word == RECORD_END:
            break
        value = int(word, 16)
        records.append(Record(value & MASK64, (value >> 64) & MASK32, (value >> 96) & MASK32,
                              (value >> 128) & MASK64, bool((value >> 192) & 1)))
    counts = [int(w, 16) for w in _read_words(os.path.join(folder, "expect.hex"))]
    return config, beats, records, counts


def check_case(folder, entries=TABLE_ENTRIES):
    config, beats, records, counts = read_case(folder)
    result = run_query(config, beats, entries)
    problems = []
    if result.records != records:
        problems.append("records differ")
    if result.tuple_counts != counts:
        problems.append("tuple counts differ")
    return result, problems


def main(argv):
    status = 0
    for folder in argv[1:]:
        result, problems = check_case(folder)
        state = ", ".join(problems) if problems else "matches"
        print("%s: %d records, %d tuples, minimums %s, %s" % (
            folder, len(result.records), sum(result.tuple_counts),
            [p.minimum for p in result.partitions], state))
        if problems:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
