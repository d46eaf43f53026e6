import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from redm_model import (  # noqa: E402
    ALL_POSITIONS,
    ANTENNAS,
    DESCRIPTOR_MEMORY_WORDS,
    GENERATORS,
    Descriptor,
    RES_PER_RB,
    beat_counts,
    descriptor_memory,
    fft_end_cycles,
    masked_run,
    pilot_interval,
    readout_timing,
    reference_commands,
    run_demapper,
    skip_interval,
    symbol_bits,
)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
EMPTY_MEMORY = [0] * DESCRIPTOR_MEMORY_WORDS
ALL_SYMBOLS = range(14)


def symbols_except(*excluded):
    return symbol_bits(*(s for s in ALL_SYMBOLS if s not in excluded))


def workload_case():
    num_rb = 273
    ptrs_symbols = symbol_bits(0, 1, 3, 4, 5, 6, 7, 8, 9, 10)
    memory = descriptor_memory({
        # allocation gaps and the symbol without PDSCH
        0: [
            skip_interval(symbols_except(4, 13), 60, 0, 12, 0),
            skip_interval(symbol_bits(10), 250, 0, 23, 0),
            skip_interval(symbol_bits(13), 0, 0, 273, 0),
        ],
        # dmrs type 1 with data on the other comb, per RB runs in symbol 2
        1: [
            masked_run(symbol_bits(2), 0, 1, 0x555, period_rb=1, count=273),
            masked_run(symbol_bits(11), 0, 273, 0x555),
        ],
        # ptrs every second RB
        2: [pilot_interval(ptrs_symbols, 0, 4, 0, 1, period_rb=2, count=137)],
        # zero-power csi-rs
        3: [masked_run(symbol_bits(5), 0, 273, 0, skip_mask=0x300)],
        # trs
        4: [masked_run(symbol_bits(6), 0, 273, 0x111)],
        # ssb
        5: [skip_interval(symbol_bits(8), 120, 0, 20, 0)],
        # coreset and a reserved block
        6: [
            skip_interval(symbol_bits(0, 1), 0, 0, 48, 0),
            skip_interval(symbol_bits(9), 100, 0, 10, 0),
        ],
        # nzp csi-rs, same start as the reserved block
        7: [masked_run(symbol_bits(9), 100, 60, 0x003)],
    })
    return num_rb, [memory, EMPTY_MEMORY], [RES_PER_RB * num_rb] * 14


def ring_fill_case():
    num_rb = 273
    memory = descriptor_memory({
        0: [
            skip_interval(symbol_bits(0), 2, 0, 1, 0, period_rb=4, count=68),
            skip_interval(symbol_bits(2), 1, 6, 1, 0, period_rb=5, count=54),
            skip_interval(symbol_bits(3), 0, 9, 0, 7, period_rb=3, count=91),
        ],
        1: [
            masked_run(symbol_bits(1), 0, 273, 0x555),
            masked_run(symbol_bits(2), 0, 273, 0x111),
            masked_run(symbol_bits(4), 0, 273, 0, skip_mask=0x300),
        ],
        2: [
            pilot_interval(symbol_bits(0, 4), 0, 4, 0, 1, period_rb=1, count=273),
            pilot_interval(symbol_bits(1), 0, 5, 0, 1, period_rb=1, count=273),
            pilot_interval(symbol_bits(2, 3), 0, 3, 0, 1, period_rb=1, count=273),
        ],
    })
    return num_rb, [memory, EMPTY_MEMORY], [RES_PER_RB * num_rb] * 5


def merge_rotation(first_symbol):
    # in symbol first_symbol + g, generator g meets a skip pattern of generator g + 1 and
    # masked runs of generator g + 2, so that every generator is absorbed, extended, split,
    # combined with a remainder left on the stack, and loads descriptors with new masks behind a waiting head
    generators = {g: [] for g in range(GENERATORS)}
    for lead in range(GENERATORS):
        symbols = symbol_bits(first_symbol + lead)
        skipping = (lead + 1) % GENERATORS
        masking = (lead + 2) % GENERATORS
        k = (3 + 5 * lead) % 12
        pilot = (0x111 << lead % 4) & ALL_POSITIONS
        skip = (0x801 << lead % 3) & ALL_POSITIONS
        generators[skipping].append(skip_interval(symbols, 1, 0, 2, 0, period_rb=3, count=2))
        generators[lead].extend([
            Descriptor(symbols, 3, 0, 1, 0, pilot_mask=0x0F0, skip_mask=ALL_POSITIONS),
            Descriptor(symbols, 4, k, 1, 0, period_rb=1, count=12, pilot_mask=pilot, skip_mask=skip),
            Descriptor(symbols, 24, 0, 4, 0, period_rb=4, count=3, pilot_mask=pilot >> 1, skip_mask=0x00C),
        ])
        generators[masking].extend([
            Descriptor(symbols, 10, 0, 5, 10, pilot_mask=0x0C3, skip_mask=skip >> 1 | 0x040),
            Descriptor(symbols, 23, 6, 4, 6, pilot_mask=0x3C0, skip_mask=0x101),
        ])
    return generators


def two_slots_case():
    num_rb = 51
    slot_zero = descriptor_memory({
        # allocation gaps, one running past the carrier
        0: [
            skip_interval(symbols_except(2, 12), 20, 0, 4, 0),
            skip_interval(symbol_bits(5, 6, 7), 45, 0, 15, 0),
            skip_interval(symbol_bits(12), 0, 0, 51, 0),
        ],
        # dmrs type 2 and type 1
        1: [
            masked_run(symbol_bits(2), 0, 51, 0x0C3),
            masked_run(symbol_bits(11), 0, 51, 0x555),
        ],
        # ptrs every fourth RB, odd offsets, one run crossing the carrier edge
        2: [
            pilot_interval(symbols_except(2, 11, 12), 1, 7, 0, 1, period_rb=4, count=13),
            pilot_interval(symbol_bits(9), 49, 8, 3, 5),
        ],
        # csi-rs with pilots and zero-power positions in part of the band
        3: [masked_run(symbol_bits(4, 5), 8, 16, 0x00C, skip_mask=0x030)],
        # ssb inside the carrier and a block beyond it
        4: [
            skip_interval(symbol_bits(3), 10, 6, 6, 11),
            skip_interval(symbol_bits(6), 62, 0, 20, 0),
        ],
        # overlapping pilot run and masked run starting together
        5: [pilot_interval(symbol_bits(4), 8, 0, 0, 5)],
    })
    slot_one = {
        0: [skip_interval(symbol_bits(1), 0, 0, 3, 2, period_rb=10, count=5)],
        1: [masked_run(symbol_bits(0), 0, 51, 0xAAA)],
        2: [pilot_interval(symbol_bits(1), 0, 7, 0, 1, period_rb=1, count=51)],
        6: [masked_run(symbol_bits(0, 1), 30, 5, 0x800, skip_mask=0x001)],
    }
    for generator, descriptors in merge_rotation(2).items():
        slot_one.setdefault(generator, []).extend(descriptors)
    lengths = [RES_PER_RB * num_rb] * 24
    return num_rb, [slot_zero, descriptor_memory(slot_one)], lengths


CASES = {
    "workload": workload_case,
    "ring_fill": ring_fill_case,
    "two_slots": two_slots_case,
}


def hex_lines(values, digits):
    header = "// generated by model/make_cases.py from the reference model, do not edit\n"
    return header + "".join(f"{value:0{digits}x}\n" for value in values)


def command_word(command):
    pilot, data = beat_counts(command)
    return int(command.eos) << 48 | data << 32 | pilot << 16 | (0 if command.eos else command.length)


def write_case(name, num_rb, memories, lengths):
    run = run_demapper(memories, num_rb, lengths)
    directory = CASES_DIR / name
    directory.mkdir(parents=True, exist_ok=True)

    files = {
        "config.hex": hex_lines([num_rb, len(lengths), 2 * DESCRIPTOR_MEMORY_WORDS], 8),
        "desc.hex": hex_lines(memories[0] + memories[1], 16),
        "fft_len.hex": hex_lines(lengths, 8),
        "commands.hex": hex_lines([command_word(c) for c in run.commands], 16),
    }
    for antenna in range(ANTENNAS):
        files[f"expect_pilot_{antenna}.hex"] = hex_lines([b.word() for b in run.pilot_beats[antenna]], 34)
        files[f"expect_data_{antenna}.hex"] = hex_lines([b.word() for b in run.data_beats[antenna]], 34)
    for file_name, text in files.items():
        (directory / file_name).write_text(text)
    return run


def case_timing(run, lengths, depth):
    symbol_commands = [symbol.commands for symbol in run.symbols]
    return readout_timing(symbol_commands, fft_end_cycles(lengths), depth=depth)


def print_figures():
    commands = reference_commands()
    for depth in (4, 8):
        timing = readout_timing([commands], [0], depth=depth)[0]
        slower = readout_timing([commands], [0], depth=depth, loop=7)[0]
        print(f"reference symbol depth {depth}: readout {timing['symbol_cycles']} cycles, "
              f"first-RE latency {timing['first_re_latency']} "
              f"(reservation loop 7: {slower['symbol_cycles']} and {slower['first_re_latency']})")

    for name, build in CASES.items():
        num_rb, memories, lengths = build()
        run = run_demapper(memories, num_rb, lengths)
        words = [len(symbol.words) for symbol in run.symbols]
        print(f"{name}: {len(lengths)} symbols, list words per symbol {words}")
        for depth in (4, 8):
            timing = case_timing(run, lengths, depth)
            print(f"{name} depth {depth}: symbol_cycles "
                  f"{max(t['symbol_cycles'] for t in timing)}, first_re_latency "
                  f"{max(t['first_re_latency'] for t in timing)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", action="store_true")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    if arguments.figures:
        print_figures()
        return
    for name in arguments.cases:
        num_rb, memories, lengths = CASES[name]()
        run = write_case(name, num_rb, memories, lengths)
        print(f"{name}: {len(run.commands)} commands, "
              f"{sum(len(b) for b in run.pilot_beats)} pilot beats, "
              f"{sum(len(b) for b in run.data_beats)} data beats")


if __name__ == "__main__":
    main()
