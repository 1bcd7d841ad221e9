"""Filter lane reference model"""

import math

SPAN = 6
WINDOW_SYMBOLS = SPAN + 3
PHASES = 256
LATENCY = 9
ROLL_OFF = 0.35

BANKS = ("I0", "I1", "Q0", "Q1")
TAPS_PER_BANK = 4
COEFFICIENT_BITS = 11
SLOPE_BITS = 5


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_field(field):
    return signed(field >> SLOPE_BITS, COEFFICIENT_BITS), signed(field, SLOPE_BITS)


def join_field(coefficient, slope):
    return ((coefficient & 0x7FF) << SLOPE_BITS) | (slope & 0x1F)


def tap_field(row, tap):
    """Field of a tap, zero for the bank slots past the filter span."""
    return row[tap] if tap < len(row) else 0


class CoefficientBanks:
    """Contents of the four coefficient SRAMs of one lane, 256 words of 64 bits each."""

    def __init__(self):
        self.words = {bank: [0] * PHASES for bank in BANKS}

    @classmethod
    def from_fields(cls, i_fields, q_fields=None):
        """Build banks from fields[phase][tap] for the I pair and, optionally, the Q pair."""
        banks = cls()
        for pair, fields in (("I", i_fields), ("Q", q_fields if q_fields is not None else i_fields)):
            for phase in range(PHASES):
                for bank in range(2):
                    word = 0
                    for slot in range(TAPS_PER_BANK):
                        word |= tap_field(fields[phase], TAPS_PER_BANK * bank + slot) << (16 * slot)
                    banks.words[f"{pair}{bank}"][phase] = word
        return banks

    def write(self, bank_mask, address, half, data):
        """Apply one table write as the lane's tbl_ port takes it."""
        for index, bank in enumerate(BANKS):
            if bank_mask >> index & 1:
                shift = 32 * half
                word = self.words[bank][address]
                word &= ~(0xFFFFFFFF << shift)
                word |= (data & 0xFFFFFFFF) << shift
                self.words[bank][address] = word

    def field(self, pair, phase, tap):
        word = self.words[f"{pair}{tap // TAPS_PER_BANK}"][phase]
        return (word >> (16 * (tap % TAPS_PER_BANK))) & 0xFFFF


# Arithmetic

def interpolate(field, low):
    coefficient, slope = split_field(field)
    return (256 * coefficient + slope * low) >> 4


def saturate(value, bits=12):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rail_total(banks, pair, phase, low, symbols):
    """Exact sum of a rail's products, before rounding."""
    total = 0
    for tap in range(SPAN):
        total += interpolate(banks.field(pair, phase, tap), low) * symbols[tap]
    return total


def rail_sample(banks, pair, phase, low, symbols):
    return saturate((rail_total(banks, pair, phase, low, symbols) + 1024) >> 11)


def lane_totals(banks, window, offset, frac, mode):
    """Exact sums (I, Q) from a window of (I, Q) symbols, oldest first."""
    phase = frac >> 8
    low = frac & 0xFF
    taps = window[offset + 1:offset + 1 + SPAN]
    total_i = rail_total(banks, "I", phase, low, [symbol[0] for symbol in taps])
    if not mode:
        total_q = rail_total(banks, "I", phase, low, [symbol[1] for symbol in taps])
        return total_i, total_q

    # Q lags half a symbol, so the phase wraps into the older symbol below 0.5
    start = offset + 1 if frac >> 15 else offset
    taps_q = window[start:start + SPAN]
    total_q = rail_total(banks, "Q", phase ^ 0x80, low, [symbol[1] for symbol in taps_q])
    return total_i, total_q


def lane_sample(banks, window, offset, frac, mode):
    """One sample (I, Q) from a window of (I, Q) symbols, oldest first."""
    return tuple(saturate((total + 1024) >> 11)
                 for total in lane_totals(banks, window, offset, frac, mode))


class LaneInput:
    __slots__ = ("window", "offset", "frac", "valid", "mode")

    def __init__(self, window, offset, frac, valid, mode):
        self.window = window
        self.offset = offset
        self.frac = frac
        self.valid = valid
        self.mode = mode


def lane_output(banks, lane_input):
    """Output (valid, I, Q) for one cycle's lane inputs, ignoring latency."""
    if not lane_input.valid:
        return 0, 0, 0
    sample_i, sample_q = lane_sample(banks, lane_input.window, lane_input.offset,
                                     lane_input.frac, lane_input.mode)
    return 1, sample_i, sample_q


def run_lane(banks, inputs):
    """Per-cycle outputs of the lane ports for per-cycle inputs at its ports.

    Inputs present in cycle c give the output in cycle c + LATENCY; the first
    LATENCY outputs are the reset state.
    """
    outputs = [(0, 0, 0)] * LATENCY
    outputs += [lane_output(banks, lane_input) for lane_input in inputs]
    return outputs[:len(inputs)]


def pack_window(window):
    """win_sym value: symbol i at bits 16i+15..16i, I low byte, Q high byte."""
    value = 0
    for index, (sample_i, sample_q) in enumerate(window):
        if not (-128 <= sample_i <= 127 and -128 <= sample_q <= 127):
            raise ValueError(f"symbol ({sample_i}, {sample_q}) is not 8-bit signed")
        value |= ((sample_i & 0xFF) | (sample_q & 0xFF) << 8) << (16 * index)
    return value


# Root-raised-cosine table

def root_raised_cosine(time, roll_off=ROLL_OFF):
    """Pulse at a time in symbols, unit symbol period."""
    if abs(time) < 1e-12:
        return 1.0 - roll_off + 4.0 * roll_off / math.pi
    if abs(abs(time) - 1.0 / (4.0 * roll_off)) < 1e-9:
        angle = math.pi / (4.0 * roll_off)
        return roll_off / math.sqrt(2.0) * ((1 + 2 / math.pi) * math.sin(angle)
                                            + (1 - 2 / math.pi) * math.cos(angle))
    numerator = (math.sin(math.pi * time * (1 - roll_off))
                 + 4 * roll_off * time * math.cos(math.pi * time * (1 + roll_off)))
    denominator = math.pi * time * (1 - (4 * roll_off * time) ** 2)
    return numerator / denominator


def tap_time(tap, fraction, span=SPAN):
    """Pulse time of a tap for a sample at the given fraction past its offset.

    Tap j multiplies window symbol offset + 1 + j, so a sample at offset + f
    lies f - 1 - j symbols after it; the pulse is centred with a delay of
    span / 2 symbols.
    """
    return span / 2 - 1 - tap + fraction


def rrc_coefficient(tap, fraction, span=SPAN, roll_off=ROLL_OFF):
    peak = root_raised_cosine(0.0, roll_off)
    value = 1023.0 * root_raised_cosine(tap_time(tap, fraction, span), roll_off) / peak
    return int(math.floor(value + 0.5))


def rrc_fields(span=SPAN, roll_off=ROLL_OFF):
    """fields[phase][tap] of the root-raised-cosine table, coefficient and slope."""
    fields = []
    for phase in range(PHASES):
        row = []
        for tap in range(span):
            here = rrc_coefficient(tap, phase / PHASES, span, roll_off)
            after = rrc_coefficient(tap, (phase + 1) / PHASES, span, roll_off)
            slope = max(-16, min(15, after - here))
            row.append(join_field(here, slope))
        row += [0] * (SPAN - span)
        fields.append(row)
    return fields


def rrc_largest_slope(span=SPAN, roll_off=ROLL_OFF):
    """Largest phase step in LSB before rounding, for the table's slope range."""
    peak = root_raised_cosine(0.0, roll_off)
    largest = 0.0
    for phase in range(PHASES):
        for tap in range(span):
            here = root_raised_cosine(tap_time(tap, phase / PHASES, span), roll_off)
            after = root_raised_cosine(tap_time(tap, (phase + 1) / PHASES, span), roll_off)
            largest = max(largest, abs(after - here) * 1023.0 / peak)
    return largest


def alternating_fields(span=SPAN):
    """Full-scale fields whose sign alternates between adjacent taps and rows.

    Every bit of a field flips between the two values, so a lane whose phase
    moves by one row a cycle toggles every SRAM output bit.
    """
    positive = join_field(1023, 15)
    negative = join_field(-1024, -16)
    return [[positive if (tap + phase) % 2 == 0 else negative for tap in range(span)]
            for phase in range(PHASES)]
