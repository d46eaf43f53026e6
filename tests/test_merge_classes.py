import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from redm_model import (  # noqa: E402
    ALL_POSITIONS,
    ANTENNAS,
    DESCRIPTOR_MEMORY_WORDS,
    GENERATORS,
    RES_PER_RB,
    SYMBOLS_PER_SLOT,
    Descriptor,
    descriptor_memory,
    masked_run,
    pilot_interval,
    re_value,
    run_demapper,
    skip_interval,
)

EMPTY_MEMORY = [0] * DESCRIPTOR_MEMORY_WORDS
ALL_SYMBOLS = (1 << SYMBOLS_PER_SLOT) - 1
SKIP = "skip"
PILOT = "pilot"
DATA = "data"


# classes straight from the descriptors: every run that covers an RE adds its mask bits at the RE's
# position in its RB, and skip wins over pilot over data
def rule_classes(generators, symbol_number, num_rb):
    size = RES_PER_RB * num_rb
    pilot = [0] * size
    skip = [0] * size
    for descriptors in generators.values():
        for descriptor in descriptors:
            if not descriptor.symbols >> symbol_number & 1:
                continue
            for index in range(descriptor.count):
                start = (descriptor.start_rb + index * descriptor.period_rb) * RES_PER_RB + descriptor.start_k
                end = start + descriptor.len_rb * RES_PER_RB + descriptor.len_k
                for r in range(start, min(end, size)):
                    k = r % RES_PER_RB
                    pilot[r] |= descriptor.pilot_mask >> k & 1
                    skip[r] |= descriptor.skip_mask >> k & 1
    return [SKIP if skip[r] else PILOT if pilot[r] else DATA for r in range(size)]


def stream_positions(beats, antenna):
    symbols = []
    positions = []
    for beat in beats:
        if beat.last:
            assert beat.keep == 0 and beat.data == 0
            symbols.append(positions)
            positions = []
            continue
        count = bin(beat.keep).count("1")
        assert beat.keep == (1 << count) - 1
        assert beat.data >> (32 * count) == 0
        for lane in range(count):
            word = beat.data >> (32 * lane) & 0xFFFF_FFFF
            position = word & 0xFFF
            assert word == re_value(antenna, len(symbols), position)
            positions.append(position)
    assert positions == []
    return symbols


def check_slot(generators, num_rb):
    memory = descriptor_memory(generators)
    run = run_demapper([memory, EMPTY_MEMORY], num_rb, [RES_PER_RB * num_rb] * SYMBOLS_PER_SLOT)
    for antenna in range(ANTENNAS):
        pilots = stream_positions(run.pilot_beats[antenna], antenna)
        data = stream_positions(run.data_beats[antenna], antenna)
        assert len(pilots) == len(data) == SYMBOLS_PER_SLOT
        for symbol in range(SYMBOLS_PER_SLOT):
            classes = rule_classes(generators, symbol, num_rb)
            assert pilots[symbol] == [r for r, c in enumerate(classes) if c == PILOT], \
                f"pilot REs of antenna {antenna}, symbol {symbol}"
            assert data[symbol] == [r for r, c in enumerate(classes) if c == DATA], \
                f"data REs of antenna {antenna}, symbol {symbol}"

    for result in run.symbols:
        for before, after in zip(result.entries, result.entries[1:]):
            assert before.start < before.end <= after.start, f"list of symbol {result.symbol}"


def test_pilot_interval_over_skips_and_masked_run():
    generators = {
        0: [pilot_interval(ALL_SYMBOLS, 0, 0, 0, 10)],
        1: [Descriptor(ALL_SYMBOLS, 0, 2, 1, 6)],
        2: [
            skip_interval(ALL_SYMBOLS, 0, 0, 0, 2),
            skip_interval(ALL_SYMBOLS, 0, 4, 0, 2),
        ],
    }
    expected = [SKIP] * 2 + [PILOT] * 2 + [SKIP] * 2 + [PILOT] * 4 + [DATA] * 14
    assert rule_classes(generators, 0, 2) == expected
    check_slot(generators, 2)


def test_skip_gap_over_masked_runs_and_pilots():
    generators = {
        0: [skip_interval(ALL_SYMBOLS, 2, 0, 4, 0)],
        2: [masked_run(ALL_SYMBOLS, 0, 8, 0, skip_mask=0x030)],
        3: [masked_run(ALL_SYMBOLS, 0, 8, 0x555)],
        4: [pilot_interval(ALL_SYMBOLS, 1, 11, 0, 1, period_rb=4, count=2)],
    }
    classes = rule_classes(generators, 0, 8)
    assert classes[23] == PILOT and classes[71] == SKIP
    assert classes[24:72] == [SKIP] * 48
    assert [classes[r] for r in range(12)] == [PILOT, DATA, PILOT, DATA, SKIP, SKIP,
                                               PILOT, DATA, PILOT, DATA, PILOT, DATA]
    check_slot(generators, 8)


# runs of one generator ascend without overlap, half of them start on an RB, and some run past the carrier
def random_slot(generator, num_rb):
    size = RES_PER_RB * num_rb
    slot = {}
    for g in range(GENERATORS):
        floor = 0
        descriptors = []
        for _ in range(generator.randrange(1, 5)):
            start = floor + generator.randrange(size // 4 + 1)
            if generator.randrange(2):
                start = -(-start // RES_PER_RB) * RES_PER_RB
            if start >= size + 24:
                break
            length = generator.randrange(1, 31)
            count = generator.randrange(1, 4)
            period_rb = -(-length // RES_PER_RB) + generator.randrange(2)
            kind = generator.randrange(4)
            if kind == 0:
                pilot_mask, skip_mask = 0, ALL_POSITIONS
            elif kind == 1:
                pilot_mask, skip_mask = ALL_POSITIONS, 0
            else:
                pilot_mask = generator.getrandbits(12)
                skip_mask = generator.getrandbits(12) & generator.getrandbits(12) & generator.getrandbits(12)
            symbols = generator.getrandbits(SYMBOLS_PER_SLOT) | generator.getrandbits(SYMBOLS_PER_SLOT)
            descriptors.append(Descriptor(symbols, start // RES_PER_RB, start % RES_PER_RB,
                                          length // RES_PER_RB, length % RES_PER_RB, period_rb, count,
                                          pilot_mask, skip_mask))
            floor = start + (count - 1) * period_rb * RES_PER_RB + length
        if descriptors:
            slot[g] = descriptors
    return slot


@pytest.mark.parametrize("seed", range(1, 13))
def test_random_overlapping_slots(seed):
    generator = random.Random(seed)
    num_rb = generator.randrange(2, 17)
    check_slot(random_slot(generator, num_rb), num_rb)
