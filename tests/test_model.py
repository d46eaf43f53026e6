import sys
from collections import deque
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import make_cases  # noqa: E402
from redm_model import (  # noqa: E402
    ALL_POSITIONS,
    CLASS_DATA,
    CLASS_MASKED,
    CLASS_PILOT,
    DESCRIPTOR_MEMORY_WORDS,
    RE_DATA,
    RE_PILOT,
    RES_PER_RB,
    Beat,
    Command,
    Descriptor,
    Partition,
    descriptor_memory,
    generator_runs,
    issue_schedule,
    list_words,
    masked_run,
    pilot_interval,
    re_class,
    re_value,
    readout_timing,
    reference_commands,
    run_demapper,
    skip_interval,
    symbol_bits,
    symbol_entries,
)

EMPTY_MEMORY = [0] * DESCRIPTOR_MEMORY_WORDS


def run_one(generators, num_rb):
    memory = descriptor_memory(generators)
    return run_demapper([memory, EMPTY_MEMORY], num_rb, [RES_PER_RB * num_rb])


def lanes(beat):
    count = bin(beat.keep).count("1")
    assert beat.keep == (1 << count) - 1
    assert beat.data >> (32 * count) == 0
    return [beat.data >> (32 * lane) & 0xFFFF_FFFF for lane in range(count)]


def beat_res(beats, antenna=0, symbol=0):
    groups = []
    for beat in beats:
        if beat.last:
            groups.append("eos")
            continue
        values = lanes(beat)
        res = [r for r in range(4096) if re_value(antenna, symbol, r) in values]
        assert [re_value(antenna, symbol, r) for r in res] == values
        groups.append(res)
    return groups


def command_tuple(command):
    if command.eos:
        return ("eos",)
    return (command.cls, command.first, command.length, command.phase,
            command.pilot_mask, command.skip_mask)


def test_descriptor_round_trip_and_last():
    descriptor = Descriptor(symbol_bits(3, 13), 271, 11, 2, 7, 5, 300, 0xA5A, 0x0F0, True)
    assert Descriptor.decode(*descriptor.encode()) == descriptor

    memory = descriptor_memory({3: [pilot_interval(symbol_bits(0), 1, 2, 0, 1)]})
    memory[16 * 3 + 2], memory[16 * 3 + 3] = pilot_interval(symbol_bits(0), 5, 0, 1, 0).encode()
    assert [(run.start, run.end) for run in generator_runs(memory, 3, 0)] == [(14, 15)]


def test_burst_from_odd_offset():
    partition = Partition()
    partition.write_symbol([re_value(1, 0, r) for r in range(48)])
    assert partition.banks[0][2][0] & 0xFFFF_FFFF == re_value(1, 0, 8)
    assert partition.banks[0][0][1] >> 96 == re_value(1, 0, 19)

    pilots, data = partition.execute(Command(first=5, length=7))
    assert pilots == []
    assert [lanes(beat) for beat in data] == [
        [re_value(1, 0, r) for r in (5, 6, 7, 8)],
        [re_value(1, 0, r) for r in (9, 10, 11)],
    ]
    assert [beat.keep for beat in data] == [0xF, 0x7]

    pilots, data = partition.execute(Command(first=13, length=6, cls=CLASS_PILOT))
    assert data == []
    assert beat_res(pilots, antenna=1) == [[13, 14, 15, 16], [17, 18]]


def test_masked_run_split_by_ptrs():
    run = run_one({
        1: [masked_run(symbol_bits(0), 0, 2, 0x555)],
        2: [pilot_interval(symbol_bits(0), 0, 5, 0, 1)],
    }, num_rb=2)
    symbol = run.symbols[0]
    assert symbol.words == [0x8000_0005, 0x0055_5000, 0x4000_A006, 0x8000_C020, 0x0055_5000,
                            0xC000_0000]
    assert [command_tuple(c) for c in symbol.commands] == [
        (CLASS_MASKED, 0, 5, 0, 0x555, 0),
        (CLASS_PILOT, 5, 1, 0, 0, 0),
        (CLASS_MASKED, 6, 18, 6, 0x555, 0),
        ("eos",),
    ]
    assert beat_res(run.pilot_beats[0]) == [
        [0, 2], [4], [5], [6, 8], [10, 12], [14, 16], [18, 20], [22], "eos"]
    assert beat_res(run.data_beats[0]) == [
        [1, 3], [7, 9], [11, 13], [15, 17], [19, 21], [23], "eos"]


def test_three_entries_at_one_re():
    generators = {
        0: [Descriptor(symbol_bits(0), 0, 10, 0, 2, skip_mask=0x0F0)],
        1: [pilot_interval(symbol_bits(0), 0, 10, 0, 1)],
        2: [Descriptor(symbol_bits(0), 0, 10, 1, 8, pilot_mask=0x00F)],
    }
    entries, actions = symbol_entries(descriptor_memory(generators), 0)
    assert [(e.start, e.end, e.pilot, e.skip) for e in entries] == [
        (10, 11, ALL_POSITIONS, 0x0F0),
        (11, 12, 0x00F, 0x0F0),
        (12, 30, 0x00F, 0),
    ]
    assert actions == 6


def test_skip_interval_absorbs_what_starts_inside():
    generators = {
        0: [skip_interval(symbol_bits(0), 0, 10, 0, 2)],
        1: [pilot_interval(symbol_bits(0), 0, 10, 0, 1)],
        2: [Descriptor(symbol_bits(0), 0, 10, 1, 8, pilot_mask=0x00F)],
        3: [skip_interval(symbol_bits(0), 2, 6, 0, 3)],
        4: [Descriptor(symbol_bits(0), 2, 9, 0, 1, pilot_mask=0x001, skip_mask=ALL_POSITIONS)],
    }
    entries, actions = symbol_entries(descriptor_memory(generators), 0)
    assert [(e.start, e.end, e.pilot, e.skip) for e in entries] == [
        (10, 12, 0, ALL_POSITIONS),
        (12, 30, 0x00F, 0),
        (30, 34, 0, ALL_POSITIONS),
    ]
    assert list_words(entries, 7) == [0x0001_4010, 0x8002_0026, 0x0000_F000, 0x0004_C02A,
                                      0xC000_0007]

    run = run_one(generators, num_rb=3)
    assert [command_tuple(c) for c in run.symbols[0].commands] == [
        (CLASS_DATA, 0, 10, 0, 0, 0),
        (CLASS_MASKED, 12, 18, 0, 0x00F, 0),
        (CLASS_DATA, 34, 2, 0, 0, 0),
        ("eos",),
    ]
    assert beat_res(run.pilot_beats[0]) == [[12, 13, 14, 15], [24, 25, 26, 27], "eos"]
    assert beat_res(run.data_beats[0]) == [
        [0, 1, 2, 3], [4, 5, 6, 7], [8, 9], [16, 17, 18, 19], [20, 21, 22, 23], [28, 29],
        [34, 35], "eos"]


def test_empty_symbol_gives_only_end_beats():
    run = run_one({5: [skip_interval(symbol_bits(0), 0, 0, 20, 0)]}, num_rb=20)
    assert [command_tuple(c) for c in run.commands] == [("eos",)]
    for antenna in range(4):
        assert run.pilot_beats[antenna] == [Beat(0, 1, 0)]
        assert run.data_beats[antenna] == [Beat(0, 1, 0)]
    assert Beat(0, 1, 0).word() == 1 << 128


def test_symbol_without_entries_is_all_data():
    run = run_one({}, num_rb=3)
    assert [command_tuple(c) for c in run.commands] == [(CLASS_DATA, 0, 36, 0, 0, 0), ("eos",)]
    assert len(run.data_beats[3]) == 10
    assert run.pilot_beats[3] == [Beat(0, 1, 0)]


def test_clipping_to_num_rb():
    run = run_one({
        0: [pilot_interval(symbol_bits(0), 1, 8, 1, 0)],
        1: [skip_interval(symbol_bits(0), 3, 0, 1, 0)],
    }, num_rb=2)
    symbol = run.symbols[0]
    assert symbol.words == [0x4003_0028, 0x0006_0040, 0xC000_0000]
    assert [command_tuple(c) for c in symbol.commands] == [
        (CLASS_DATA, 0, 20, 0, 0, 0),
        (CLASS_PILOT, 20, 4, 0, 0, 0),
        ("eos",),
    ]


def test_reference_symbol():
    commands = reference_commands()
    pilots = [c for c in commands if not c.eos and c.cls == CLASS_PILOT]
    data = [c for c in commands if not c.eos and c.cls == CLASS_DATA]
    assert len(pilots) == 137 and all(c.length == 1 for c in pilots)
    assert len(data) == 138 and max(c.length for c in data) == 23
    assert sum(c.cycles for c in commands) == 957

    timing = readout_timing([commands], [0], depth=8)[0]
    assert timing["symbol_cycles"] == 964
    assert timing["first_re_latency"] == 7
    assert readout_timing([commands], [0], depth=4)[0]["symbol_cycles"] > 999


def direct_classes(memory, symbol_number, num_rb):
    classes = [RE_DATA] * (RES_PER_RB * num_rb)
    pilot = [0] * len(classes)
    skip = [0] * len(classes)
    for g in range(8):
        for run in generator_runs(memory, g, symbol_number):
            for r in range(run.start, min(run.end, len(classes))):
                k = r % RES_PER_RB
                pilot[r] |= run.pilot >> k & 1
                skip[r] |= run.skip >> k & 1
    for r in range(len(classes)):
        classes[r] = re_class(0, pilot[r], skip[r])
    return classes


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_cases_against_direct_classes(name):
    num_rb, memories, lengths = make_cases.CASES[name]()
    run = run_demapper(memories, num_rb, lengths)
    for antenna in range(4):
        streams = {RE_PILOT: deque(run.pilot_beats[antenna]), RE_DATA: deque(run.data_beats[antenna])}
        for symbol, result in enumerate(run.symbols):
            classes = direct_classes(memories[result.memory], result.symbol_number, num_rb)
            for stream, beats in streams.items():
                expected = [re_value(antenna, symbol, r) for r, c in enumerate(classes) if c == stream]
                seen = []
                while not beats[0].last:
                    seen.extend(lanes(beats.popleft()))
                assert beats.popleft() == Beat(0, 1, 0)
                assert seen == expected
        assert not streams[RE_PILOT] and not streams[RE_DATA]


def test_issue_schedule_matches_timing():
    commands = reference_commands()
    ends = [100, 4000]
    schedule = issue_schedule([commands, commands], ends)
    timing = readout_timing([commands, commands], ends, depth=8)
    assert [cycles[0] for cycles in schedule] == [106, 4006]
    assert [t["first_issue"] for t in timing] == [106, 4006]
    assert schedule[0][-1] == 106 + 956


def test_two_slots_bursts_reach_every_lane_class():
    num_rb, memories, lengths = make_cases.CASES["two_slots"]()
    run = run_demapper(memories, num_rb, lengths, antennas=1)
    seen = set()
    for command in run.commands:
        if command.eos or command.cls != CLASS_MASKED:
            continue
        cycles = -(-command.length // 4)
        for offset in range(command.length):
            k = (command.phase + offset) % RES_PER_RB
            place = "first" if offset < 4 else "last" if offset // 4 == cycles - 1 else "middle"
            seen.add((place, offset % 4, command.pilot_mask >> k & 1, command.skip_mask >> k & 1))
    for place in ("first", "last"):
        for lane in range(4):
            for pilot in (0, 1):
                for skip in (0, 1):
                    assert (place, lane, pilot, skip) in seen
