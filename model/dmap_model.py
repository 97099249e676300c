#!/usr/bin/env python3
# ============================================================================
# dmap_model.py : bit-exact reference model of the demapper
# ============================================================================

import argparse
import functools
import sys
from collections import namedtuple

# ============================================================================
# Formats and constants
# ============================================================================

FORMAT_SP = 0
FORMAT_GRAY = 1

LEVELS = (-24, -8, 8, 24)
GRAY_CODES = {-24: 0b00, -8: 0b01, 8: 0b11, 24: 0b10}
LEVEL_OF_CODE = {code: level for level, code in GRAY_CODES.items()}

DIMENSIONS = 4
FIELD_WIDTH = 6
LABEL_BITS = 8
LLR_WIDTH = 4
LLR_LIMIT = 7
LLR_SHIFT = 6

SYMBOLS_PER_WORD = 16
LANES_PER_TILE = 2
TILES = SYMBOLS_PER_WORD // LANES_PER_TILE
MAX_SLOTS = 16
MAX_SLOT_LENGTH = 256
LLRS_PER_SLICE = 8


def llr_count(fmt):
    return 7 if fmt == FORMAT_SP else 8


def parity(value):
    return bin(value).count("1") & 1


def check_format(fmt):
    if fmt not in (FORMAT_SP, FORMAT_GRAY):
        raise ValueError(f"format must be 0 (SP) or 1 (Gray), not {fmt}")


def check_scale(scale):
    if not 0 <= scale <= 255:
        raise ValueError(f"scale must be 0 to 255, not {scale}")


# ============================================================================
# Symbol fields
# ============================================================================

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def split_symbol(symbol):
    mask = (1 << FIELD_WIDTH) - 1
    return tuple(to_signed((symbol >> (FIELD_WIDTH * j)) & mask, FIELD_WIDTH)
                 for j in range(DIMENSIONS))


def join_symbol(values):
    mask = (1 << FIELD_WIDTH) - 1
    return sum((value & mask) << (FIELD_WIDTH * j) for j, value in enumerate(values))


def level_distance(value, level):
    return (value - level) ** 2


def point_distance(values, levels):
    return sum(level_distance(value, level) for value, level in zip(values, levels))


# ============================================================================
# Labels and valid points
# ============================================================================

def label_of_levels(levels):
    return sum(GRAY_CODES[level] << (2 * j) for j, level in enumerate(levels))


def levels_of_label(label):
    return tuple(LEVEL_OF_CODE[(label >> (2 * j)) & 0b11] for j in range(DIMENSIONS))


ALL_POINTS = tuple((label, levels_of_label(label)) for label in range(1 << LABEL_BITS))
SP_POINTS = tuple(point for point in ALL_POINTS if parity(point[0]) == 0)


def valid_points(fmt):
    check_format(fmt)
    return SP_POINTS if fmt == FORMAT_SP else ALL_POINTS


# ============================================================================
# Hard decision and constrained label
# ============================================================================

def hard_level(value):
    if value < -16:
        return -24
    if value < 0:
        return -8
    if value < 16:
        return 8
    return 24


def neighbour_level(value, level):
    if level == -24:
        return -8
    if level == 24:
        return 8
    if level == -8:
        return -24 if value < -8 else 8
    return -8 if value < 8 else 24


def decide_levels(values, fmt):
    check_format(fmt)
    levels = [hard_level(value) for value in values]
    if fmt == FORMAT_GRAY or parity(label_of_levels(levels)) == 0:
        return tuple(levels)

    neighbours = [neighbour_level(value, level) for value, level in zip(values, levels)]
    penalties = [level_distance(value, neighbour) - level_distance(value, level)
                 for value, level, neighbour in zip(values, levels, neighbours)]

    # min() keeps the first of equal penalties, so the lowest dimension moves on a tie
    moved = min(range(DIMENSIONS), key=lambda j: penalties[j])
    levels[moved] = neighbours[moved]
    return tuple(levels)


def symbol_label(symbol, fmt):
    return label_of_levels(decide_levels(split_symbol(symbol), fmt))


# ============================================================================
# Bit distances by brute force
# ============================================================================

@functools.lru_cache(maxsize=1 << 16)
def bit_distances(values, fmt):
    best = [[None, None] for _ in range(LABEL_BITS)]
    for label, levels in valid_points(fmt):
        distance = point_distance(values, levels)
        for i in range(LABEL_BITS):
            bit = (label >> i) & 1
            if best[i][bit] is None or distance < best[i][bit]:
                best[i][bit] = distance
    return tuple(tuple(pair) for pair in best)


# ============================================================================
# Bit distances by decomposition
# ============================================================================

def parity_minima(value):
    even = min(level_distance(value, -24), level_distance(value, 8))
    odd = min(level_distance(value, -8), level_distance(value, 24))
    return even, odd


def pair_combine(first, second):
    even = min(first[0] + second[0], first[1] + second[1])
    odd = min(first[0] + second[1], first[1] + second[0])
    return even, odd


def bit_levels(position, bit):
    even = [level for level in (-24, 8) if (GRAY_CODES[level] >> position) & 1 == bit]
    odd = [level for level in (-8, 24) if (GRAY_CODES[level] >> position) & 1 == bit]
    return even[0], odd[0]


def fast_bit_distances(values, fmt):
    check_format(fmt)
    minima = [parity_minima(value) for value in values]
    polarizations = (pair_combine(minima[0], minima[1]), pair_combine(minima[2], minima[3]))

    result = []
    for i in range(LABEL_BITS):
        dimension = i // 2
        partner = dimension ^ 1
        other_polarization = polarizations[1 - dimension // 2]
        even_rest, odd_rest = pair_combine(minima[partner], other_polarization)
        if fmt == FORMAT_GRAY:
            even_rest = odd_rest = min(even_rest, odd_rest)

        pair = []
        for bit in (0, 1):
            even_level, odd_level = bit_levels(i % 2, bit)
            pair.append(min(level_distance(values[dimension], even_level) + even_rest,
                            level_distance(values[dimension], odd_level) + odd_rest))
        result.append(tuple(pair))
    return tuple(result)


# ============================================================================
# Scaling, rounding and saturation
# ============================================================================

def round_half_away(value, shift=LLR_SHIFT):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def saturate(value, limit=LLR_LIMIT):
    return max(-limit, min(limit, value))


def llr_value(scale, difference):
    check_scale(scale)
    return saturate(round_half_away(scale * difference))


def symbol_llrs(symbol, fmt, scale):
    distances = bit_distances(split_symbol(symbol), fmt)
    return [llr_value(scale, distances[i][1] - distances[i][0]) for i in range(llr_count(fmt))]


def pack_llrs(llrs):
    mask = (1 << LLR_WIDTH) - 1
    return sum((llr & mask) << (LLR_WIDTH * j) for j, llr in enumerate(llrs))


def unpack_llrs(word, count):
    mask = (1 << LLR_WIDTH) - 1
    return [to_signed((word >> (LLR_WIDTH * j)) & mask, LLR_WIDTH) for j in range(count)]


# ============================================================================
# Slot sequencer
# ============================================================================

SlotStep = namedtuple("SlotStep", "fmt slot pattern_start")


def slot_table(slots, slot_count=None):
    if slot_count is None:
        slot_count = len(slots)
    if not 1 <= slot_count <= min(MAX_SLOTS, len(slots)):
        raise ValueError(f"slot count {slot_count} does not fit a table of {len(slots)} slots")
    table = tuple((fmt, length) for fmt, length in slots[:slot_count])
    for fmt, length in table:
        check_format(fmt)
        if not 1 <= length <= MAX_SLOT_LENGTH:
            raise ValueError(f"slot length must be 1 to {MAX_SLOT_LENGTH}, not {length}")
    return table


class SlotSequencer:

    def __init__(self, slots=((FORMAT_SP, 1),), slot_count=None):
        self.pending = slot_table(slots, slot_count)
        self.active = self.pending
        self.restart()

    def restart(self):
        self.slot = 0
        self.word = 0
        self.at_pattern_start = True

    def load_pending(self, slots, slot_count=None):
        self.pending = slot_table(slots, slot_count)

    def accept(self, strobe=False):
        pattern_start = self.at_pattern_start or strobe
        if pattern_start:
            self.active = self.pending
            self.slot = 0
            self.word = 0
            self.at_pattern_start = False

        slot = self.slot
        fmt, length = self.active[slot]

        # Advance
        self.word += 1
        if self.word == length:
            self.word = 0
            self.slot += 1
            if self.slot == len(self.active):
                self.slot = 0
                self.at_pattern_start = True
        return SlotStep(fmt, slot, pattern_start)


# ============================================================================
# Lane packer
# ============================================================================

class LanePacker:

    def __init__(self):
        self.held = []

    def clear(self):
        self.held = []

    def push(self, llrs):
        self.held.extend(llrs)
        slices = []
        while len(self.held) >= LLRS_PER_SLICE:
            slices.append(pack_llrs(self.held[:LLRS_PER_SLICE]))
            del self.held[:LLRS_PER_SLICE]
        return slices


# ============================================================================
# Block model
# ============================================================================

WordResult = namedtuple("WordResult", "fmt slot pattern_start labels slices")


class DemapperModel:

    def __init__(self, slots=((FORMAT_SP, 1),), slot_count=None, scales=(0,) * TILES):
        self.sequencer = SlotSequencer(slots, slot_count)
        self.set_scales(scales)
        self.packers = [LanePacker() for _ in range(SYMBOLS_PER_WORD)]

    def set_scales(self, scales):
        if len(scales) != TILES:
            raise ValueError(f"expected {TILES} scales, got {len(scales)}")
        for scale in scales:
            check_scale(scale)
        self.scales = list(scales)

    def load_slot_table(self, slots, slot_count=None):
        self.sequencer.load_pending(slots, slot_count)

    # Core reset alone keeps the scales and both slot tables.
    def reset_core(self):
        self.sequencer.restart()
        for packer in self.packers:
            packer.clear()

    def accept(self, symbols, strobe=False):
        if len(symbols) != SYMBOLS_PER_WORD:
            raise ValueError(f"a word holds {SYMBOLS_PER_WORD} symbols, got {len(symbols)}")
        step = self.sequencer.accept(strobe)

        labels = []
        slices = []
        for k, symbol in enumerate(symbols):
            scale = self.scales[k // LANES_PER_TILE]
            labels.append(symbol_label(symbol, step.fmt))
            slices.append(self.packers[k].push(symbol_llrs(symbol, step.fmt, scale)))
        return WordResult(step.fmt, step.slot, step.pattern_start, labels, slices)


def run_words(words, slots, slot_count=None, scales=(0,) * TILES):
    model = DemapperModel(slots, slot_count, scales)
    labels = []
    streams = [[] for _ in range(SYMBOLS_PER_WORD)]
    for symbols, strobe in words:
        result = model.accept(symbols, strobe)
        labels.append(result.labels)
        for k in range(SYMBOLS_PER_WORD):
            streams[k].extend(result.slices[k])
    return labels, streams


# ============================================================================
# Vector record
# ============================================================================

def vector_record(fmt, scale, symbol):
    label = symbol_label(symbol, fmt)
    llrs = pack_llrs(symbol_llrs(symbol, fmt, scale))
    return f"{fmt:1x} {scale:02x} {symbol:06x} {label:02x} {llrs:08x}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the vector record of one symbol.")
    parser.add_argument("format", type=int, choices=(FORMAT_SP, FORMAT_GRAY))
    parser.add_argument("scale", type=int)
    parser.add_argument("values", type=int, nargs=DIMENSIONS, metavar="XI XQ YI YQ")
    arguments = parser.parse_args(argv)

    for value in arguments.values:
        if not -32 <= value <= 31:
            parser.error(f"dimension value {value} is outside -32 to 31")
    check_scale(arguments.scale)

    symbol = join_symbol(arguments.values)
    print(vector_record(arguments.format, arguments.scale, symbol))
    return 0


if __name__ == "__main__":
    sys.exit(main())
