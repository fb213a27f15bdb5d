"""Checks of the reference model: hand-worked hazards and invariants over random streams."""

import filecmp
import os
import random
import subprocess
import sys
from collections import Counter, defaultdict

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import hha_model as model  # noqa: E402

MASK32 = model.MASK32


def distinct_keys(count, start=1):
    """Small keys whose counters share no index in any row."""
    keys = []
    used = [set() for _ in range(model.ROWS)]
    key = start
    while len(keys) < count:
        indices = model.hash_indices(key)
        if all(i not in used[row] for row, i in enumerate(indices)):
            keys.append(key)
            for row, i in enumerate(indices):
                used[row].add(i)
        key += 1
    return keys


def feed(partition, items, start=0, gap=0):
    """Send (key, value) pairs at the given gap and return their events."""
    events = []
    cycle = start
    for key, value in items:
        events.append(partition.update(cycle, key, value))
        cycle += gap + 1
    return events


# Hash and buckets

def test_splitmix_reference_value():
    assert model.splitmix64(0) == 0xE220A8397B1DCDAF
    assert model.HASH_MATRIX[0][0] == 0xE220A8397B1DCDAF & 0x1FF


def test_hash_is_linear():
    rng = random.Random(1)
    for _ in range(50):
        a, b = rng.getrandbits(64), rng.getrandbits(64)
        both = model.hash_indices(a ^ b)
        assert both == [x ^ y for x, y in zip(model.hash_indices(a), model.hash_indices(b))]
    assert model.hash_indices(0) == [0, 0, 0, 0]


def test_buckets():
    assert [model.bucket(c) for c in range(13)] == [0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7]
    assert [model.bucket_upper_edge(b) for b in range(8)] == [0, 1, 2, 3, 5, 7, 11, 15]
    assert model.bucket(MASK32) == 63
    assert model.bucket_upper_edge(63) == MASK32
    for b in range(63):
        edge = model.bucket_upper_edge(b)
        assert model.bucket(edge) == b
        assert model.bucket(edge + 1) == b + 1


# Hand-worked hazards

def test_axa_back_to_back():
    a, x = distinct_keys(2)
    partition = model.Partition(entries=4)
    events = feed(partition, [(a, 10), (x, 20), (a, 30)])
    assert [e.outcome for e in events] == ["admit", "admit", "hit"]
    assert [e.entry for e in events] == [0, 1, 0]
    assert events[2].raw_match == 0 and not events[2].corrected
    assert partition.table() == [(0, a, 2, 0, 40), (1, x, 1, 0, 20)]


@pytest.mark.parametrize("gap", [0, 1, 2, 3])
def test_xyxy(gap):
    x, y = distinct_keys(2)
    partition = model.Partition(entries=4)
    events = feed(partition, [(x, 1), (y, 2), (x, 3), (y, 4)], gap=gap)
    assert [e.outcome for e in events] == ["admit", "admit", "hit", "hit"]
    assert partition.table() == [(0, x, 2, 0, 4), (1, y, 2, 0, 6)]
    assert not any(e.corrected for e in events)


def test_repeat_becomes_hit_in_d():
    a, = distinct_keys(1)
    partition = model.Partition(entries=4)
    events = feed(partition, [(a, 5), (a, 6), (a, 7)])
    assert events[1].raw_match is None and events[1].corrected
    assert events[1].outcome == "hit" and events[1].entry == 0
    assert events[1].victim == 1
    assert events[2].raw_match == 0 and not events[2].corrected
    assert partition.table() == [(0, a, 3, 0, 18)]


def filled_four(keys):
    partition = model.Partition(entries=4)
    feed(partition, [(k, 1) for k in keys[:4]], gap=3)
    return partition


def test_eviction_then_evicted_key_gap_0():
    keys = distinct_keys(5)
    newcomer = keys[4]
    partition = filled_four(keys)
    events = feed(partition, [(newcomer, 7), (newcomer, 8), (keys[1], 9)], start=20)

    assert events[0].outcome == "miss" and events[0].victim == 0 and events[0].table_minimum == 1
    assert events[1].outcome == "admit" and events[1].victim == 1
    assert events[1].evicted_key == keys[1] and events[1].evicted_count == 1
    assert events[2].raw_match == 1 and events[2].corrected and events[2].match is None
    assert events[2].outcome == "admit" and events[2].victim == 0 and events[2].estimate == 2
    assert events[2].evicted_key == keys[0]
    assert partition.table() == [
        (0, keys[1], 2, 1, 9), (1, newcomer, 2, 1, 8), (2, keys[2], 1, 0, 1), (3, keys[3], 1, 0, 1),
    ]
    assert partition.minimum == 1


def test_eviction_then_evicted_key_gap_1():
    keys = distinct_keys(5)
    newcomer = keys[4]
    partition = filled_four(keys)
    events = feed(partition, [(newcomer, 7), (newcomer, 8), (keys[0], 9)], start=20, gap=1)

    assert events[0].outcome == "miss" and events[0].victim == 0
    assert events[1].outcome == "admit" and events[1].victim == 0
    assert events[2].raw_match is None and not events[2].corrected
    assert events[2].outcome == "admit" and events[2].victim == 1
    assert events[2].evicted_key == keys[1]
    assert partition.table() == [
        (0, newcomer, 2, 1, 8), (1, keys[0], 2, 1, 9), (2, keys[2], 1, 0, 1), (3, keys[3], 1, 0, 1),
    ]
    assert partition.minimum == 1


def test_k_plus_two_from_empty():
    keys = distinct_keys(6)
    partition = model.Partition(entries=4)
    events = feed(partition, [(k, 1) for k in keys])
    assert [e.outcome for e in events] == ["admit"] * 4 + ["miss"] * 2
    assert [e.victim for e in events] == [0, 1, 2, 3, 0, 1]
    assert [e.table_minimum for e in events] == [0, 0, 0, 0, 1, 1]
    assert partition.minimum == 1
    assert [row[1] for row in partition.table()] == keys[:4]


def test_k_plus_two_with_early_repeat():
    keys = distinct_keys(6)
    order = [keys[0], keys[1], keys[0]] + keys[2:]
    partition = model.Partition(entries=4)
    events = feed(partition, [(k, 1) for k in order])
    assert [e.outcome for e in events] == ["admit", "admit", "hit", "admit", "admit", "miss", "miss"]
    assert [e.victim for e in events] == [0, 1, 2, 3, 2, 1, 0]
    assert [e.table_minimum for e in events] == [0, 0, 0, 0, 0, 1, 2]
    assert partition.table() == [
        (0, keys[0], 2, 0, 2), (1, keys[1], 1, 0, 1), (2, keys[3], 1, 0, 1), (3, keys[2], 1, 0, 1),
    ]
    assert partition.minimum == 1


def test_no_eligible_entry():
    keys = distinct_keys(5)
    partition = model.Partition(entries=2)
    events = feed(partition, [(k, 1) for k in keys])
    assert [e.outcome for e in events] == ["admit", "admit", "miss", "miss", "miss"]
    assert [e.victim for e in events] == [0, 1, None, None, 0]
    assert partition.minimum == 1


def test_entry_in_flight_is_not_a_victim():
    k0, k1, newcomer = distinct_keys(3)
    partition = model.Partition(entries=2)
    feed(partition, [(k0, 1), (k1, 1)], gap=3)
    events = feed(partition, [(k0, 1), (newcomer, 2), (newcomer, 3), (newcomer, 4)], start=10)
    assert events[0].outcome == "hit" and events[0].victim == 0
    assert events[1].victim == 1 and events[1].outcome == "miss"
    assert events[2].victim is None and events[2].outcome == "miss"
    assert events[3].victim == 1 and events[3].outcome == "admit" and events[3].estimate == 3
    assert partition.table() == [(0, k0, 2, 0, 2), (1, newcomer, 3, 2, 4)]
    assert partition.minimum == 2


def test_admission_uses_upper_bucket_edge():
    k0, k1, newcomer = distinct_keys(3)
    partition = model.Partition(entries=2)
    feed(partition, [(k0, 1), (k1, 1)] * 5, gap=3)
    events = feed(partition, [(newcomer, v) for v in range(1, 7)], start=100, gap=3)
    assert [e.estimate for e in events] == [1, 2, 3, 4, 5, 6]
    assert [e.table_minimum for e in events] == [5] * 6
    assert [e.outcome for e in events] == ["miss"] * 5 + ["admit"]
    assert events[-1].evicted_key == k0 and events[-1].evicted_count == 5
    assert partition.table() == [(0, newcomer, 6, 5, 6), (1, k1, 5, 0, 5)]
    assert partition.minimum == 5


def test_admit_threshold():
    a, = distinct_keys(1)
    partition = model.Partition(entries=4, admit_threshold=2)
    events = feed(partition, [(a, 1)] * 4)
    assert [e.outcome for e in events] == ["miss", "miss", "admit", "hit"]
    assert partition.table() == [(0, a, 4, 2, 2)]
    assert partition.minimum == 2


@pytest.mark.parametrize("gap", [0, 1, 2, 3])
def test_aabb_in_opposite_banks(gap):
    rng = random.Random(gap)
    while True:
        a, b = rng.getrandbits(64), rng.getrandbits(64)
        indices_a, indices_b = model.hash_indices(a), model.hash_indices(b)
        if all(model.counter_bank(x) != model.counter_bank(y) for x, y in zip(indices_a, indices_b)):
            break
    partition = model.Partition(entries=4, admit_threshold=8)
    events = feed(partition, [(a, 1), (a, 1), (b, 1), (b, 1)] * 3, gap=gap)
    assert [e.estimate for e in events] == [1, 2, 1, 2, 3, 4, 3, 4, 5, 6, 5, 6]
    assert partition.minimum == 6
    for row in range(model.ROWS):
        assert partition.counters[row][indices_a[row]] == 6
        assert partition.counters[row][indices_b[row]] == 6


def test_saturation():
    a, = distinct_keys(1)
    partition = model.Partition(entries=4)
    for row, index in enumerate(model.hash_indices(a)):
        partition.counters[row][index] = MASK32 - 1
    first = feed(partition, [(a, 1)])
    assert first[0].estimate == MASK32 and not partition.saturated
    events = feed(partition, [(a, 1)] * 2, start=1)
    assert events[0].outcome == "hit"
    assert partition.table() == [(0, a, MASK32, MASK32 - 1, 3)]
    assert partition.saturated


# Query and merge

def tag_data(key, value=1, tag=0x55, marker=0):
    return model.make_data(key, value, tag, marker)


def test_merge_order_duplicates_and_disabled_channel():
    a, b = distinct_keys(2)
    beats = [
        model.Beat(0, 0, 0, tag_data(a, 1)),
        model.Beat(1, 0, 0, tag_data(a, 2)),
        model.Beat(2, 0, 1, tag_data(a, 3)),
        model.Beat(0, 1, 0, tag_data(b, 4)),
        model.Beat(1, 1, 0, tag_data(a, 5)),
        model.Beat(2, 1, 1, tag_data(a, 6)),
        model.Beat(0, 2, 1, tag_data(b, 7)),
    ]
    config = model.make_config(channel_enable=0x03, query_tag=0x55)
    result = model.run_query(config, beats)
    assert result.tuple_counts == [3, 3, 0, 0, 0, 0, 0, 0]
    assert result.leftovers == [beats[6]]
    assert result.records == [
        model.Record(a, 5, 0, 17, False),
        model.Record(b, 1, 0, 4, True),
    ]

    config = config._replace(output_threshold=2)
    assert model.run_query(config, beats).records == [model.Record(a, 5, 0, 17, True)]
    config = config._replace(output_threshold=6)
    assert model.run_query(config, beats).records == []


def test_minimum_is_added_where_the_key_is_absent():
    keys = distinct_keys(4)
    beats = [model.Beat(c, 0, 0, tag_data(k)) for c, k in enumerate(keys)]
    beats.append(model.Beat(0, 1, 1, tag_data(keys[3])))
    result = model.run_query(model.make_config(query_tag=0x55), beats, entries=2)
    assert [p.minimum for p in result.partitions[:2]] == [1, 0]
    assert [(r.key, r.count, r.error) for r in result.records] == [
        (keys[0], 1, 0), (keys[1], 1, 0), (keys[3], 2, 1),
    ]


def test_beat_rules():
    a, b = distinct_keys(2)
    wrong = 0x55 ^ (1 << 30)
    beats = [
        model.Beat(0, 0, 1, tag_data(a, tag=wrong)),
        model.Beat(1, 0, 0, tag_data(0, tag=0x55, marker=1)),
        model.Beat(2, 0, 0, tag_data(a)),
        model.Beat(3, 0, 1, tag_data(0, tag=0x55, marker=1)),
        model.Beat(4, 0, 1, tag_data(b)),
        model.Beat(5, 1, 1, tag_data(0, tag=0x55, marker=1)),
        model.Beat(0, 2, 0, tag_data(b)),
        model.Beat(60, 2, 0, tag_data(b)),
    ]
    config = model.make_config(channel_enable=0x07, query_tag=0x55, force_end_cycle=60)
    result = model.run_query(config, beats)
    assert result.tuple_counts == [4, 1, 1, 0, 0, 0, 0, 0]
    assert result.leftovers == [beats[4], beats[7]]
    assert [p.events[-1].key for p in result.partitions[:1]] == [a]
    assert [(r.key, r.count) for r in result.records] == [(a, 1), (b, 1)]


def test_case_lines_round_trip(tmp_path):
    a, = distinct_keys(1)
    beats = [model.Beat(3, 5, 1, tag_data(a, 0xDEADBEEF))]
    config = model.make_config(channel_enable=0x20, query_tag=0x55, output_threshold=1)
    result = model.run_query(config, beats)
    model.write_case(str(tmp_path), config, beats, result, "round trip")
    assert model.read_case(str(tmp_path)) == (config, beats, result.records, result.tuple_counts)
    line = open(tmp_path / "records.hex").read().splitlines()[1]
    assert line == "1" + "00000000DEADBEEF" + "00000000" + "00000001" + "%016X" % a
    line = open(tmp_path / "beats.hex").read().splitlines()[1]
    assert line == "00000003" + "5" + "1" + "00000055" + "DEADBEEF" + "%016X" % a


# Invariants over random streams

def random_query(seed):
    rng = random.Random(seed)
    entries = rng.choice([4, 8, 16, 64])
    universe = [rng.getrandbits(64) for _ in range(rng.choice([20, 60, 200]))]
    weights = [1.0 / (rank ** rng.choice([0.8, 1.2])) for rank in range(1, len(universe) + 1)]
    tag = rng.getrandbits(31)
    beats = []
    for channel in range(model.PARTITIONS):
        cycle = 0
        length = rng.randint(0, 400)
        keys = rng.choices(universe, weights=weights, k=length)
        for index, key in enumerate(keys):
            cycle += rng.choice([0, 0, 0, 0, 1, 2, 3, 5])
            beats.append(model.Beat(cycle, channel, int(index == length - 1),
                                    model.make_data(key, rng.getrandbits(32), tag)))
            cycle += 1
    config = model.make_config(
        channel_enable=rng.choice([0xFF, 0xFF, 0x7F, 0xA5]),
        admit_threshold=rng.choice([0, 0, 1, 3]),
        output_threshold=rng.choice([0, 5, 20, 60]),
        query_tag=tag,
    )
    return config, beats, entries


@pytest.mark.parametrize("seed", range(40))
def test_invariants(seed):
    config, beats, entries = random_query(seed)
    result = model.run_query(config, beats, entries)
    partitions = result.partitions

    streams = defaultdict(list)
    for beat in beats:
        if (config.channel_enable >> beat.channel) & 1:
            key, value, _, _ = model.split_data(beat.data)
            streams[beat.channel].append((beat.cycle, key, value))
    totals = Counter()
    for n in range(model.PARTITIONS):
        partition = partitions[n]
        stream = streams[n]
        seen = Counter(key for _, key, _ in stream)
        totals.update(seen)

        # sketch counts every tuple
        for row in range(model.ROWS):
            expected = Counter(model.hash_indices(key)[row] for _, key, _ in stream)
            for index in range(model.ROW_COUNTERS):
                assert partition.counters[row][index] == expected[index]

        # each key once, bounds per partition
        held = [row[1] for row in partition.table()]
        assert len(held) == len(set(held))
        for key, true_count in seen.items():
            answer = partition.probe(key)
            if answer.hit:
                assert answer.count - answer.error <= true_count <= answer.count
            else:
                assert true_count <= partition.minimum

        # every tuple after the last admission of a held key is a hit on it
        for entry, key, count, error, total in partition.table():
            events = [e for e in partition.events if e.key == key]
            last = max(i for i, e in enumerate(events) if e.outcome == "admit")
            after = events[last:]
            assert all(e.outcome == "hit" and e.entry == entry for e in after[1:])
            assert total == sum(e.value for e in after) & model.MASK64
            assert count == min(after[0].estimate + len(after) - 1, MASK32)

    # merged answers never undercount and stay within the error bound
    for key, true_count in totals.items():
        _, count, error, _ = model.probe_all(partitions, key)
        assert true_count <= count
        assert count - true_count <= error

    records = result.records
    keys = [r.key for r in records]
    assert len(keys) == len(set(keys))
    assert all(r.count >= config.output_threshold for r in records)
    if records:
        assert [r.tlast for r in records] == [False] * (len(records) - 1) + [True]

    # every held key that passes is reported, in walk order
    expected = []
    for partition in partitions:
        for _, key, _, _, _ in partition.table():
            if key not in expected and model.probe_all(partitions, key)[1] >= config.output_threshold:
                expected.append(key)
    assert keys == expected


# Generated cases

def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "tests", "cases", "generate.py"),
                    "--out", str(tmp_path)], check=True, capture_output=True)
    committed = os.path.join(ROOT, "tests", "cases")
    for name in sorted(os.listdir(tmp_path)):
        for file in ["config.hex", "beats.hex", "records.hex", "expect.hex"]:
            assert filecmp.cmp(tmp_path / name / file, os.path.join(committed, name, file),
                               shallow=False), (name, file)
