from collections import deque
from dataclasses import dataclass, replace

RES_PER_RB = 12
ALL_POSITIONS = 0xFFF
WORD_MASK = 0xFFFF_FFFF
SYMBOLS_PER_SLOT = 14
GENERATORS = 8
DESCRIPTORS_PER_GENERATOR = 8
DESCRIPTOR_MEMORY_WORDS = 128
RING_WORDS = 512
ANTENNAS = 4
LANES = 4
BANKS = 4
BANK_WORDS = 256
HALF_WORDS = BANKS * BANK_WORDS
MAX_SYMBOL_RES = 4096
COMMAND_CREDITS = 4

CLASS_DATA = 0
CLASS_PILOT = 1
CLASS_MASKED = 2

WORD_SKIP = 0
WORD_PILOT = 1
WORD_MASKED = 2
WORD_END = 3

RE_SKIP = -1
RE_DATA = 0
RE_PILOT = 1

# pipeline, in cycles after the issue cycle
SEQUENCER_STAGE = 2
PORT_STAGE = 7


def ceil_div(value, divisor):
    return -(-value // divisor)


def symbol_bits(*symbols):
    bits = 0
    for symbol in symbols:
        bits |= 1 << symbol
    return bits


def re_class(k, pilot_mask, skip_mask):
    if skip_mask >> k & 1:
        return RE_SKIP
    if pilot_mask >> k & 1:
        return RE_PILOT
    return RE_DATA


# descriptors

@dataclass(frozen=True)
class Entry:
    start: int
    end: int
    pilot: int
    skip: int

    @property
    def masks(self):
        return (self.pilot, self.skip)


@dataclass(frozen=True)
class Descriptor:
    symbols: int
    start_rb: int
    start_k: int = 0
    len_rb: int = 0
    len_k: int = 0
    period_rb: int = 0
    count: int = 1
    pilot_mask: int = 0
    skip_mask: int = 0
    last: bool = False

    def __post_init__(self):
        fields = [
            (self.symbols, 14),
            (self.start_rb, 9),
            (self.len_rb, 9),
            (self.period_rb, 9),
            (self.count, 9),
            (self.pilot_mask, 12),
            (self.skip_mask, 12),
        ]
        for value, width in fields:
            assert 0 <= value < 1 << width, (value, width)
        assert 0 <= self.start_k < RES_PER_RB
        assert 0 <= self.len_k < RES_PER_RB

    def encode(self):
        a = int(self.last) << 63
        a |= self.symbols << 49
        a |= self.start_rb << 40
        a |= self.start_k << 36
        a |= self.len_rb << 27
        a |= self.len_k << 23
        a |= self.period_rb << 14
        a |= self.count << 5
        b = self.pilot_mask << 12 | self.skip_mask
        return a, b

    @classmethod
    def decode(cls, a, b):
        return cls(
            last=bool(a >> 63 & 1),
            symbols=a >> 49 & 0x3FFF,
            start_rb=a >> 40 & 0x1FF,
            start_k=a >> 36 & 0xF,
            len_rb=a >> 27 & 0x1FF,
            len_k=a >> 23 & 0xF,
            period_rb=a >> 14 & 0x1FF,
            count=a >> 5 & 0x1FF,
            pilot_mask=b >> 12 & ALL_POSITIONS,
            skip_mask=b & ALL_POSITIONS,
        )

    def runs(self):
        for index in range(self.count):
            start = (self.start_rb + index * self.period_rb) * RES_PER_RB + self.start_k
            end = start + self.len_rb * RES_PER_RB + self.len_k
            yield Entry(start, end, self.pilot_mask, self.skip_mask)


def pilot_interval(symbols, start_rb, start_k, len_rb, len_k, period_rb=0, count=1):
    return Descriptor(symbols, start_rb, start_k, len_rb, len_k, period_rb, count,
                      pilot_mask=ALL_POSITIONS)


def skip_interval(symbols, start_rb, start_k, len_rb, len_k, period_rb=0, count=1):
    return Descriptor(symbols, start_rb, start_k, len_rb, len_k, period_rb, count,
                      skip_mask=ALL_POSITIONS)


def masked_run(symbols, start_rb, len_rb, pilot_mask, skip_mask=0, period_rb=0, count=1):
    return Descriptor(symbols, start_rb, 0, len_rb, 0, period_rb, count,
                      pilot_mask=pilot_mask, skip_mask=skip_mask)


def descriptor_memory(generators):
    words = [0] * DESCRIPTOR_MEMORY_WORDS
    for generator, descriptors in generators.items():
        assert 0 <= generator < GENERATORS
        assert len(descriptors) <= DESCRIPTORS_PER_GENERATOR
        for index, descriptor in enumerate(descriptors):
            if index == len(descriptors) - 1:
                descriptor = replace(descriptor, last=True)
            a, b = descriptor.encode()
            base = 16 * generator + 2 * index
            words[base] = a
            words[base + 1] = b
    return words


# generators, tree and merge

def generator_runs(memory, generator, symbol_number):
    runs = []
    for index in range(DESCRIPTORS_PER_GENERATOR):
        base = 16 * generator + 2 * index
        descriptor = Descriptor.decode(memory[base], memory[base + 1])
        if descriptor.symbols >> symbol_number & 1:
            runs.extend(descriptor.runs())
        if descriptor.last:
            break
    return runs


def merge(run_lists):
    heads = [deque(runs) for runs in run_lists]
    entries = []
    running = None
    # remainders of the running entry, top last, each starting where the one
    # above it ends and the top at the running end
    stack = []
    actions = 0
    while True:
        live = [g for g in range(len(heads)) if heads[g]]
        if not live and not stack:
            break
        actions += 1

        # the stack's top wins ties at the running end
        if stack and all(heads[g][0].start >= running.end for g in live):
            top = stack.pop()
            assert top.start == running.end
            joins = top.masks == running.masks or (running.skip == ALL_POSITIONS and top.skip == ALL_POSITIONS)
            if joins:
                running = replace(running, end=top.end)
            else:
                entries.append(running)
                running = top
            continue

        winner_generator = min(live, key=lambda g: (heads[g][0].start, g))
        winner = heads[winner_generator][0]

        if running is None:
            running = winner
            heads[winner_generator].popleft()
        elif winner.start >= running.end:
            joins = winner.masks == running.masks or (running.skip == ALL_POSITIONS and winner.skip == ALL_POSITIONS)
            if winner.start == running.end and joins:
                running = replace(running, end=winner.end)
            else:
                entries.append(running)
                running = winner
            heads[winner_generator].popleft()
        elif running.skip == ALL_POSITIONS:
            # a running skip interval absorbs what starts inside it, since skip wins
            if winner.end <= running.end:
                heads[winner_generator].popleft()
            else:
                heads[winner_generator][0] = replace(winner, start=running.end)
        elif winner.start > running.start:
            entries.append(replace(running, end=winner.start))
            running = replace(running, start=winner.start)
        else:
            end = min(running.end, winner.end)
            if winner.end <= running.end:
                heads[winner_generator].popleft()
            else:
                heads[winner_generator][0] = replace(winner, start=end)
            if winner.end < running.end:
                stack.append(replace(running, start=end))
                assert len(stack) <= len(heads)
            running = Entry(running.start, end, running.pilot | winner.pilot,
                            running.skip | winner.skip)

    if running is not None:
        entries.append(running)
    return entries, actions


def symbol_entries(memory, symbol_number):
    run_lists = [generator_runs(memory, g, symbol_number) for g in range(GENERATORS)]
    return merge(run_lists)


# ring words

def position_field(position):
    rb, k = divmod(position, RES_PER_RB)
    assert rb < 512, position
    return rb << 4 | k


def field_position(field):
    return (field >> 4) * RES_PER_RB + (field & 0xF)


def entry_words(entry):
    span = position_field(entry.start) << 13 | position_field(entry.end)
    if entry.pilot == ALL_POSITIONS and entry.skip == 0:
        return [WORD_PILOT << 30 | span]
    if entry.skip == ALL_POSITIONS:
        return [WORD_SKIP << 30 | span]
    return [WORD_MASKED << 30 | span, entry.pilot << 12 | entry.skip]


def end_word(symbol_number):
    return WORD_END << 30 | symbol_number


def list_words(entries, symbol_number):
    words = []
    for entry in entries:
        words.extend(entry_words(entry))
    words.append(end_word(symbol_number))
    return words


class ListRing:
    def __init__(self, size=RING_WORDS):
        self.size = size
        self.memories = [[0] * (size // 2) for _ in range(2)]
        self.written = 0
        self.read = 0
        self.peak = 0

    @property
    def level(self):
        return self.written - self.read

    def full(self):
        return self.level == self.size

    def push(self, word):
        assert not self.full()
        address = self.written % self.size
        self.memories[address % 2][address // 2] = word
        self.written += 1
        self.peak = max(self.peak, self.level)

    def pop(self):
        assert self.level > 0
        address = self.read % self.size
        self.read += 1
        return self.memories[address % 2][address // 2]


# burst issuer

@dataclass(frozen=True)
class Command:
    eos: bool = False
    half: int = 0
    first: int = 0
    length: int = 0
    cls: int = CLASS_DATA
    phase: int = 0
    pilot_mask: int = 0
    skip_mask: int = 0

    @property
    def cycles(self):
        return 1 if self.eos else ceil_div(self.length, LANES)


def issue_symbol(pop_word, num_rb, half):
    limit = RES_PER_RB * num_rb
    position = 0
    commands = []

    def burst(first, end, **rule):
        commands.append(Command(half=half, first=first, length=end - first, **rule))

    while True:
        word = pop_word()
        kind = word >> 30
        if kind == WORD_END:
            break
        start = min(field_position(word >> 13 & 0x1FFF), limit)
        end = min(field_position(word & 0x1FFF), limit)
        masks = pop_word() if kind == WORD_MASKED else 0
        if start > position:
            burst(position, start)
        if end > start and kind == WORD_PILOT:
            burst(start, end, cls=CLASS_PILOT)
        if end > start and kind == WORD_MASKED:
            burst(start, end, cls=CLASS_MASKED, phase=start % RES_PER_RB,
                  pilot_mask=masks >> 12 & ALL_POSITIONS, skip_mask=masks & ALL_POSITIONS)
        position = max(position, end)

    if position < limit:
        burst(position, limit)
    commands.append(Command(eos=True, half=half))
    return commands


# partition

def read_classes(command):
    if command.eos:
        return []
    reads = []
    for offset in range(0, command.length, LANES):
        classes = []
        for r in range(command.first + offset, command.first + min(offset + LANES, command.length)):
            if command.cls == CLASS_DATA:
                classes.append(RE_DATA)
            elif command.cls == CLASS_PILOT:
                classes.append(RE_PILOT)
            else:
                k = (command.phase + r - command.first) % RES_PER_RB
                classes.append(re_class(k, command.pilot_mask, command.skip_mask))
        reads.append(classes)
    return reads


def read_streams(command):
    if command.eos:
        return [{RE_PILOT, RE_DATA}]
    return [set(classes) - {RE_SKIP} for classes in read_classes(command)]


def beat_counts(command):
    if command.eos:
        return 1, 1
    streams = read_streams(command)
    pilot = sum(1 for fed in streams if RE_PILOT in fed)
    data = sum(1 for fed in streams if RE_DATA in fed)
    return pilot, data


def re_value(antenna, symbol, r):
    i = (symbol & 0xF) << 12 | (r & 0xFFF)
    q = (antenna & 0x3) << 14 | ((r * 7 + symbol * 13) % 4096)
    return q << 16 | i


@dataclass(frozen=True)
class Beat:
    keep: int
    last: int
    data: int

    def word(self):
        return self.keep << 132 | self.last << 128 | self.data


def pack_beat(lanes):
    data = 0
    for index, value in enumerate(lanes):
        data |= value << (32 * index)
    return Beat((1 << len(lanes)) - 1, 0, data)


class Partition:
    def __init__(self):
        self.banks = [[[0] * BANK_WORDS for _ in range(BANKS)] for _ in range(2)]
        self.fill_half = 0

    def write_symbol(self, res):
        res = res[:MAX_SYMBOL_RES]
        half = self.fill_half
        for word_index in range(ceil_div(len(res), LANES)):
            word = 0
            for lane, value in enumerate(res[LANES * word_index:LANES * word_index + LANES]):
                word |= value << (32 * lane)
            self.banks[half][word_index % BANKS][word_index // BANKS] = word
        self.fill_half ^= 1
        return half

    def read_word(self, half, word_index):
        word_index %= HALF_WORDS
        return self.banks[half][word_index % BANKS][word_index // BANKS]

    def execute(self, command):
        if command.eos:
            empty = Beat(0, 1, 0)
            return [empty], [empty]
        pilot_beats = []
        data_beats = []
        for cycle, classes in enumerate(read_classes(command)):
            base = command.first + LANES * cycle
            word_index = base // LANES
            pair = self.read_word(command.half, word_index)
            pair |= self.read_word(command.half, word_index + 1) << 128
            shift = base % LANES
            lanes = [(pair >> (32 * (shift + lane))) & WORD_MASK for lane in range(len(classes))]
            pilots = [value for value, cls in zip(lanes, classes) if cls == RE_PILOT]
            data = [value for value, cls in zip(lanes, classes) if cls == RE_DATA]
            if pilots:
                pilot_beats.append(pack_beat(pilots))
            if data:
                data_beats.append(pack_beat(data))
        return pilot_beats, data_beats


# whole demapper

@dataclass
class SymbolResult:
    symbol: int
    memory: int
    symbol_number: int
    entries: list
    words: list
    merge_actions: int
    commands: list


@dataclass
class RunResult:
    symbols: list
    pilot_beats: list
    data_beats: list
    ring_peak: int

    @property
    def commands(self):
        return [command for symbol in self.symbols for command in symbol.commands]


def run_demapper(memories, num_rb, fft_lengths, antennas=ANTENNAS):
    partitions = [Partition() for _ in range(antennas)]
    pilot_beats = [[] for _ in range(antennas)]
    data_beats = [[] for _ in range(antennas)]
    ring = ListRing()
    symbols = []

    for symbol, length in enumerate(fft_lengths):
        memory_index = (symbol // SYMBOLS_PER_SLOT) % 2
        symbol_number = symbol % SYMBOLS_PER_SLOT
        entries, actions = symbol_entries(memories[memory_index], symbol_number)
        words = list_words(entries, symbol_number)

        # the merge refills the ring as the issuer drains it, so a list may exceed the ring
        pending = deque(words)

        def pop_word():
            while pending and not ring.full():
                ring.push(pending.popleft())
            return ring.pop()

        half = symbol % 2
        commands = issue_symbol(pop_word, num_rb, half)
        assert not pending and ring.level == 0

        for antenna, partition in enumerate(partitions):
            written = partition.write_symbol([re_value(antenna, symbol, r) for r in range(length)])
            assert written == half
            for command in commands:
                pilots, data = partition.execute(command)
                pilot_beats[antenna].extend(pilots)
                data_beats[antenna].extend(data)

        symbols.append(SymbolResult(symbol, memory_index, symbol_number, entries, words,
                                    actions, commands))

    return RunResult(symbols, pilot_beats, data_beats, ring.peak)


# cycle counting

def issue_schedule(symbol_commands, fft_end_cycles):
    schedule = []
    previous_eos = None
    for commands, fft_end in zip(symbol_commands, fft_end_cycles):
        cycle = fft_end + 6
        if previous_eos is not None:
            cycle = max(cycle, previous_eos + 1)
        cycles = []
        for command in commands:
            cycles.append(cycle)
            cycle += command.cycles
        previous_eos = cycles[-1]
        schedule.append(cycles)
    return schedule


class ReservationCounter:
    def __init__(self, depth, loop):
        self.depth = depth
        self.loop = loop
        self.reads = deque()

    def free(self, cycle):
        while self.reads and self.reads[0] + self.loop <= cycle:
            self.reads.popleft()
        return len(self.reads) < self.depth

    def reserve(self, cycle):
        self.reads.append(cycle)


def readout_timing(symbol_commands, fft_end_cycles, depth=8, loop=6, credit_return=2):
    # a read in the sequencer at cycle x shows its beats at the port at x + 5; streams are
    # always ready, so the entry is free again for a read in cycle x + loop
    counters = {RE_PILOT: ReservationCounter(depth, loop), RE_DATA: ReservationCounter(depth, loop)}
    beat_delay = PORT_STAGE - SEQUENCER_STAGE
    takes = []
    sequencer_free = 0
    previous_eos = None
    symbols = []

    for commands, fft_end in zip(symbol_commands, fft_end_cycles):
        earliest = fft_end + 6
        if previous_eos is not None:
            earliest = max(earliest, previous_eos + 1)
        first_issue = None
        latencies = []
        last_beat = None

        for command in commands:
            issue = earliest
            if len(takes) >= COMMAND_CREDITS:
                issue = max(issue, takes[-COMMAND_CREDITS] + credit_return)
            if first_issue is None:
                first_issue = issue

            cycle = max(issue + SEQUENCER_STAGE, sequencer_free)
            takes.append(cycle)
            first_beat = None
            for streams in read_streams(command):
                while not all(counters[stream].free(cycle) for stream in streams):
                    cycle += 1
                for stream in streams:
                    counters[stream].reserve(cycle)
                if streams:
                    last_beat = cycle + beat_delay
                    if first_beat is None:
                        first_beat = last_beat
                cycle += 1
            sequencer_free = cycle

            if not command.eos and first_beat is not None:
                latencies.append(first_beat - issue)
            earliest = issue + command.cycles
            if command.eos:
                previous_eos = issue

        symbols.append({
            "first_issue": first_issue,
            "last_beat": last_beat,
            "symbol_cycles": last_beat - first_issue + 1,
            "first_re_latency": max(latencies, default=0),
        })
    return symbols


def fft_end_cycles(fft_lengths, start=0, gap=1):
    # back-to-back FFT symbols with one idle cycle between them
    ends = []
    cycle = start
    for length in fft_lengths:
        cycle += min(length, MAX_SYMBOL_RES)
        ends.append(cycle - 1)
        cycle += gap
    return ends


# reference symbol

def reference_memory():
    ptrs = pilot_interval(symbol_bits(0), 0, 4, 0, 1, period_rb=2, count=137)
    return descriptor_memory({0: [ptrs]})


def reference_commands(num_rb=273):
    entries, _ = symbol_entries(reference_memory(), 0)
    words = deque(list_words(entries, 0))
    return issue_symbol(words.popleft, num_rb, 0)
