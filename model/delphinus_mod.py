"""Delphinus-MOD reference model"""

import os
import sys
from collections import deque
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from filter_lane import (  # noqa: E402
    PHASES, SPAN, TAPS_PER_BANK, WINDOW_SYMBOLS, CoefficientBanks, LaneInput, lane_output,
    tap_field,
)

LANES = 4
DEPTH = 16
FETCH_LATENCY = 5
BROADCAST_LATENCY = 10
START_LATENCY = 12
RATE_LIMIT = 0x80000000
PATLEN_MINIMUM = 23
VERSION = 1
ID_VALUE = 0x444D0000 | SPAN << 8 | VERSION

# Register map
ID = 0x000
CTRL = 0x001
FORMAT = 0x002
RATE = 0x003
SLIP = 0x004
PATLEN = 0x005
STATUS = 0x006
MBIST = 0x007
MBIST_FAIL = 0x008
FIFO_LEVEL = 0x009
CONST_BASE = 0x020
COEF_BASE = 0x400
PATTERN_BASE = 0x800

RESET_VALUES = {ID: ID_VALUE, CTRL: 0, FORMAT: 0x002, RATE: 0, SLIP: 0, PATLEN: 0xFFFF,
                STATUS: 0, MBIST: 0, MBIST_FAIL: 0, FIFO_LEVEL: 0}

CTRL_PLAY = 1 << 0
CTRL_TRIG_EN = 1 << 1

FORMAT_TABLE = 1 << 4
FORMAT_OFFSET = 1 << 5

STATUS_RUNNING = 1 << 0
STATUS_READY = 1 << 1
STATUS_UNDERFLOW = 1 << 2
STATUS_WRITE_REJECTED = 1 << 3
STATUS_TRIG_EARLY = 1 << 4
STATUS_SLIP_DROPPED = 1 << 5
STATUS_RATE_PENDING = 1 << 6
STATUS_SLIP_PENDING = 1 << 7
STATUS_MBIST_REFUSED = 1 << 8
STATUS_STICKY = (STATUS_UNDERFLOW | STATUS_WRITE_REJECTED | STATUS_TRIG_EARLY
                 | STATUS_SLIP_DROPPED | STATUS_MBIST_REFUSED)

MBIST_BUSY = 1 << 0
MBIST_DONE = 1 << 1
MBIST_FAIL_BIT = 1 << 2

SLIP_SKIP = 1 << 0
SLIP_REPEAT = 1 << 1


# Field rules

def store_format(value):
    bits = value & 0xF
    bits = min(max(bits, 1), 8)
    return bits | (value & (FORMAT_TABLE | FORMAT_OFFSET))


def store_rate(value):
    return min(value & 0xFFFFFFFF, RATE_LIMIT)


def store_patlen(value):
    return max(value & 0xFFFF, PATLEN_MINIMUM)


def slip_command(value):
    """+1, -1, or 0 for a SLIP write that is ignored."""
    value &= SLIP_SKIP | SLIP_REPEAT
    if value == SLIP_SKIP:
        return 1
    if value == SLIP_REPEAT:
        return -1
    return 0


# Mapper

QAM_SCALE = {1: 127, 2: 42, 3: 18, 4: 8}


def gray_decode(group):
    index = 0
    while group:
        index ^= group
        group >>= 1
    return index


def qam_level(group, width):
    return 2 * gray_decode(group) - ((1 << width) - 1)


def map_code(code, bits, table=False, constellation=None):
    """Symbol (I, Q) of a code of the given bit count."""
    if table:
        return constellation[code & 0x1F]
    width_i = (bits + 1) // 2
    width_q = bits // 2
    scale = QAM_SCALE[width_i]
    group_i = code >> width_q
    group_q = code & ((1 << width_q) - 1)
    return scale * qam_level(group_i, width_i), scale * qam_level(group_q, width_q)


def qam_code(level_i, level_q, bits):
    """Code of the rectangular QAM point with the given odd levels, for tests."""
    width_i = (bits + 1) // 2
    width_q = bits // 2

    def gray_group(level, width):
        index = (level + (1 << width) - 1) // 2
        return index ^ (index >> 1)

    return gray_group(level_i, width_i) << width_q | gray_group(level_q, width_q)


# Setup and triggers

@dataclass
class Setup:
    """Configuration that is held while playback runs."""
    pattern: list
    banks: CoefficientBanks
    bits: int = 2
    table: bool = False
    offset: bool = False
    rate: int = 0
    constellation: list = field(default_factory=lambda: [(0, 0)] * 32)

    @property
    def format_value(self):
        return self.bits | (FORMAT_TABLE if self.table else 0) | (FORMAT_OFFSET if self.offset else 0)


@dataclass
class Trigger:
    """A trigger event while running, placed by its clk edge after the starting edge."""
    edge: int
    rate: int = None
    slip: int = 0


# Pattern reader

class PatternReader:

    def __init__(self, setup):
        self.pattern = setup.pattern
        self.bits = setup.bits
        self.setup = setup
        self.position = 0
        self.last = (0, 0)

    def code(self, start):
        length = len(self.pattern)
        code = 0
        for index in range(self.bits):
            code = code << 1 | self.pattern[(start + index) % length]
        return code

    def symbol(self, start):
        setup = self.setup
        return map_code(self.code(start), setup.bits, setup.table, setup.constellation)

    def fetch(self, slip):
        start = self.position
        bits = self.bits
        if slip > 0:
            symbols = [self.symbol(start + bits), self.symbol(start + 2 * bits)]
            consumed = 3 * bits
        elif slip < 0:
            symbols = [self.last, self.symbol(start)]
            consumed = bits
        else:
            symbols = [self.symbol(start), self.symbol(start + bits)]
            consumed = 2 * bits
        self.last = symbols[1]
        self.position = (start + consumed) % len(self.pattern)
        return symbols


# Playback engine

@dataclass
class CycleRecord:
    """What one cycle of the symbol timing broadcasts, and its FIFO state."""
    lanes: list
    level: int
    pops: int
    fetch: bool
    slip: int


class Playback:
    """Symbol path from arming on, one clk cycle per step."""

    def __init__(self, setup):
        self.setup = setup
        self.reader = PatternReader(setup)
        self.fifo = deque()
        self.in_flight = deque()
        self.cycle = 0
        self.running = False
        self.start_pending = False
        self.rate = store_rate(setup.rate)
        self.next_rate = None
        self.phase = 0
        self.window = [(0, 0)] * WINDOW_SYMBOLS
        self.slip = 0
        self.slip_cycle = 0
        self.underflow = False

    @property
    def ready(self):
        return not self.running and len(self.fifo) == DEPTH

    def trigger(self, rate=None, slip=0):
        """Trigger event in the current cycle, before step()."""
        if not self.running:
            if self.ready:
                self.start_pending = True
            return
        if rate is not None:
            self.next_rate = store_rate(rate)
        if slip and not self.slip:
            self.slip = slip
            self.slip_cycle = self.cycle

    def lane_inputs(self):
        inputs = []
        window = list(self.window)
        for lane in range(LANES):
            position = self.phase + lane * self.rate
            inputs.append(LaneInput(window, position >> 32, (position >> 16) & 0xFFFF, 1,
                                    int(self.setup.offset)))
        return inputs

    def step(self):
        level = len(self.fifo)

        # Issue a fetch under the flow-control rule
        fetched = False
        slip = 0
        if level + 2 * len(self.in_flight) + 2 <= DEPTH:
            if self.slip and self.slip_cycle < self.cycle:
                slip = self.slip
                self.slip = 0
            self.in_flight.append((self.cycle, self.reader.fetch(slip)))
            fetched = True

        # Broadcast state and pop
        lanes = None
        pops = 0
        if self.running:
            lanes = self.lane_inputs()
            advanced = self.phase + 4 * self.rate
            pops = advanced >> 32
            self.phase = advanced & 0xFFFFFFFF
            popped = []
            for _ in range(pops):
                if self.fifo:
                    popped.append(self.fifo.popleft())
                else:
                    popped.append((0, 0))
                    self.underflow = True
            self.window = self.window[pops:] + popped

        # Deliver the fetch issued FETCH_LATENCY cycles ago
        if self.in_flight and self.in_flight[0][0] == self.cycle - FETCH_LATENCY:
            self.fifo.extend(self.in_flight.popleft()[1])

        # Take a start or a rate from the next cycle
        if self.start_pending:
            self.start_pending = False
            self.running = True
            self.rate = store_rate(self.setup.rate)
            self.next_rate = None
        elif self.next_rate is not None:
            self.rate = self.next_rate
            self.next_rate = None

        self.cycle += 1
        return CycleRecord(lanes, level, pops, fetched, slip)

    def fill(self, limit=64):
        """Step until the FIFO first holds DEPTH symbols; returns the cycles taken."""
        for _ in range(limit):
            if len(self.fifo) == DEPTH:
                return self.cycle
            self.step()
        raise RuntimeError("FIFO never filled")


@dataclass
class PlaybackResult:
    records: list
    samples: list
    underflow: bool

    def dac_words(self):
        return [pack_dac(cycle_samples) for cycle_samples in self.samples]

    def levels(self, first=0, last=None):
        return [record.level for record in self.records[first:last]]


def play(setup, cycles, triggers=()):
    """Run playback for a number of running cycles after a starting trigger.

    Running cycle t is broadcast in cycle m + 1 + t for a starting event in
    cycle m and appears on dac_data 11 edges after the starting edge, plus t.
    A start without TRIG_EN gives the same stream from the first valid sample.
    """
    engine = Playback(setup)
    engine.fill()
    engine.trigger()
    engine.step()
    events = {}
    for trigger in triggers:
        if trigger.edge < 2:
            raise ValueError("a trigger event needs the input low on the edge before")
        events.setdefault(trigger.edge - 1, []).append(trigger)

    records = []
    for running_cycle in range(cycles):
        for trigger in events.get(running_cycle, ()):
            engine.trigger(trigger.rate, trigger.slip)
        records.append(engine.step())

    samples = []
    for record in records:
        samples.append([lane_output(setup.banks, lane_input)[1:] for lane_input in record.lanes])
    return PlaybackResult(records, samples, engine.underflow)


def pack_dac(lane_samples):
    """dac_data value: lane k I at bits 24k+11..24k and Q above it."""
    value = 0
    for lane, (sample_i, sample_q) in enumerate(lane_samples):
        value |= ((sample_i & 0xFFF) | (sample_q & 0xFFF) << 12) << (24 * lane)
    return value


def unpack_dac(value):
    lanes = []
    for lane in range(LANES):
        sample_i = (value >> (24 * lane)) & 0xFFF
        sample_q = (value >> (24 * lane + 12)) & 0xFFF
        lanes.append((sample_i - 4096 if sample_i >> 11 else sample_i,
                      sample_q - 4096 if sample_q >> 11 else sample_q))
    return lanes


def dac_at_edges(setup, edges, triggers=()):
    """dac_data at each edge 0 .. edges-1 after the starting trigger's edge."""
    running = max(0, edges - START_LATENCY)
    result = play(setup, running, triggers)
    return [0] * min(edges, START_LATENCY) + result.dac_words()


# Register words

def coefficient_words(fields):
    """64-bit words[bank][phase] of banks 0 and 1 from fields[phase][tap]."""
    words = [[0] * PHASES for _ in range(2)]
    for phase in range(PHASES):
        for bank in range(2):
            word = 0
            for slot in range(TAPS_PER_BANK):
                word |= tap_field(fields[phase], TAPS_PER_BANK * bank + slot) << (16 * slot)
            words[bank][phase] = word
    return words


def coefficient_register_words(fields):
    """The 1024 (address, data) writes that load a table into every lane."""
    words = coefficient_words(fields)
    writes = []
    for bank in range(2):
        for phase in range(PHASES):
            for half in range(2):
                address = COEF_BASE + 512 * bank + 2 * phase + half
                writes.append((address, (words[bank][phase] >> (32 * half)) & 0xFFFFFFFF))
    return writes


def pattern_register_words(pattern):
    """(address, data) writes for the words that hold a pattern of bits."""
    writes = []
    for word in range((len(pattern) + 63) // 64):
        value = 0
        for bit, level in enumerate(pattern[64 * word:64 * word + 64]):
            value |= level << bit
        for half in range(2):
            writes.append((PATTERN_BASE + 2 * word + half, (value >> (32 * half)) & 0xFFFFFFFF))
    return writes


def const_register_words(constellation):
    return [(CONST_BASE + index, (i & 0xFF) | (q & 0xFF) << 8)
            for index, (i, q) in enumerate(constellation)]


def setup_register_writes(setup):
    """Writes that configure a setup while stopped, coefficients aside."""
    writes = [(FORMAT, setup.format_value), (PATLEN, len(setup.pattern) - 1),
              (RATE, setup.rate)]
    if setup.table:
        writes += const_register_words(setup.constellation)
    writes += pattern_register_words(setup.pattern)
    return writes


def codes_to_pattern(codes, bits):
    """Pattern bits for a list of codes, most significant bit first."""
    pattern = []
    for code in codes:
        pattern += [(code >> (bits - 1 - index)) & 1 for index in range(bits)]
    return pattern
