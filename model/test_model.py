#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-test of the reference model
# ============================================================================

import itertools
import random
import sys
import unittest
from pathlib import Path

import dmap_model as model
import gen_vectors

SP = model.FORMAT_SP
GRAY = model.FORMAT_GRAY

CODES = {-24: 0b00, -8: 0b01, 8: 0b11, 24: 0b10}
TIE_VALUES = (-32, -24, -17, -16, -15, -9, -8, -7, 0, 7, 8, 9, 15, 16, 17, 24, 31)


def random_values(generator, count):
    return [tuple(generator.randint(-32, 31) for _ in range(4)) for _ in range(count)]


def tie_values():
    return list(itertools.product((-16, -9, -8, -7, 0, 7, 8, 9, 16), repeat=4))


# Point list written out again from the code table, apart from the model's own.
def reference_points(fmt):
    points = []
    for levels in itertools.product((-24, -8, 8, 24), repeat=4):
        label = 0
        for j, level in enumerate(levels):
            label |= CODES[level] << (2 * j)
        if fmt == GRAY or bin(label).count("1") % 2 == 0:
            points.append((label, levels))
    return points


def distance(values, levels):
    return sum((value - level) ** 2 for value, level in zip(values, levels))


# ============================================================================
# Labels
# ============================================================================

class LabelTest(unittest.TestCase):

    def check_nearest(self, values, fmt, points):
        symbol = model.join_symbol(values)
        label = model.symbol_label(symbol, fmt)
        distances = {point_label: distance(values, levels) for point_label, levels in points}
        self.assertIn(label, distances, f"{values} format {fmt}: label {label:02x} is not valid")
        self.assertEqual(distances[label], min(distances.values()),
                         f"{values} format {fmt}: label {label:02x} is not a nearest point")

        # At most one dimension leaves its hard decision
        gray_label = model.symbol_label(symbol, GRAY)
        moved = [j for j in range(4) if (label >> (2 * j)) & 3 != (gray_label >> (2 * j)) & 3]
        self.assertLessEqual(len(moved), 1 if fmt == SP else 0)

    def test_nearest_valid_point(self):
        generator = random.Random(1)
        cases = tie_values() + random_values(generator, 3000)
        for fmt in (SP, GRAY):
            points = reference_points(fmt)
            for values in cases:
                self.check_nearest(values, fmt, points)

    def test_sp_parity_even(self):
        for values in itertools.product(TIE_VALUES, repeat=4):
            label = model.symbol_label(model.join_symbol(values), SP)
            self.assertEqual(bin(label).count("1") % 2, 0, f"{values}: label {label:02x}")

    # Ties go to the upper level, then to the lowest dimension.
    def test_rule_as_single_moves(self):
        levels = (-24, -8, 8, 24)
        generator = random.Random(6)
        cases = list(itertools.product(TIE_VALUES, repeat=4)) + random_values(generator, 2000)
        for values in cases:
            chosen = [min(levels, key=lambda level: ((value - level) ** 2, -level))
                      for value in values]

            # Odd parity takes the cheapest single step to an adjacent level
            if sum(bin(CODES[level]).count("1") for level in chosen) % 2:
                moves = []
                for j in range(4):
                    index = levels.index(chosen[j])
                    for neighbour in (levels[index - 1] if index > 0 else None,
                                      levels[index + 1] if index < 3 else None):
                        if neighbour is not None:
                            moved = chosen[:j] + [neighbour] + chosen[j + 1:]
                            moves.append((distance(values, moved), j, -neighbour, moved))
                chosen = min(moves)[3]

            label = sum(CODES[level] << (2 * j) for j, level in enumerate(chosen))
            self.assertEqual(model.symbol_label(model.join_symbol(values), SP), label, f"{values}")

    def test_hard_decision_thresholds(self):
        expected = {-32: -24, -17: -24, -16: -8, -1: -8, 0: 8, 15: 8, 16: 24, 31: 24}
        for value, level in expected.items():
            self.assertEqual(model.hard_level(value), level, f"value {value}")

    def test_tie_moves_lowest_dimension(self):
        # Dimensions 0 to 2 have penalty 0 and dimension 3 has 256
        self.assertEqual(model.symbol_label(model.join_symbol((0, 0, 0, -8)), SP), 0x7D)
        self.assertEqual(model.symbol_label(model.join_symbol((0, 0, 0, -8)), GRAY), 0x7F)

        # Penalty 0 in dimensions 1 and 3 only, at -16 and 16
        self.assertEqual(model.symbol_label(model.join_symbol((-24, -16, -8, 16)), SP), 0x90)

    def test_neighbour_at_midpoints(self):
        self.assertEqual(model.neighbour_level(-8, -8), 8)
        self.assertEqual(model.neighbour_level(-9, -8), -24)
        self.assertEqual(model.neighbour_level(8, 8), 24)
        self.assertEqual(model.neighbour_level(7, 8), -8)


# ============================================================================
# Bit distances
# ============================================================================

class DistanceTest(unittest.TestCase):

    def test_brute_force_against_reference_points(self):
        generator = random.Random(2)
        for fmt in (SP, GRAY):
            points = reference_points(fmt)
            for values in random_values(generator, 300):
                distances = [(label, distance(values, levels)) for label, levels in points]
                for i in range(8):
                    for bit in (0, 1):
                        expected = min(point for label, point in distances
                                       if (label >> i) & 1 == bit)
                        self.assertEqual(model.bit_distances(values, fmt)[i][bit], expected)

    def test_decomposition_matches_brute_force(self):
        generator = random.Random(3)
        extremes = list(itertools.product((-32, -16, -8, 0, 8, 16, 31), repeat=4))
        for values in extremes + random_values(generator, 3000):
            for fmt in (SP, GRAY):
                self.assertEqual(model.fast_bit_distances(values, fmt),
                                 model.bit_distances(values, fmt), f"{values} format {fmt}")

    def test_positive_llr_favours_zero(self):
        for label, levels in model.SP_POINTS:
            llrs = model.symbol_llrs(model.join_symbol(levels), SP, 64)
            for i in range(7):
                self.assertEqual(llrs[i] > 0, (label >> i) & 1 == 0, f"label {label:02x} bit {i}")


# ============================================================================
# Rounding and saturation
# ============================================================================

class ArithmeticTest(unittest.TestCase):

    def test_round_half_away(self):
        expected = {0: 0, 31: 0, 32: 1, 33: 1, 95: 1, 96: 2, 97: 2,
                    -31: 0, -32: -1, -33: -1, -95: -1, -96: -2, -97: -2}
        for value, result in expected.items():
            self.assertEqual(model.round_half_away(value), result, f"value {value}")

    def test_saturation(self):
        self.assertEqual(model.llr_value(1, 415), 6)
        self.assertEqual(model.llr_value(1, 416), 7)
        self.assertEqual(model.llr_value(1, -416), -7)
        self.assertEqual(model.llr_value(255, 12544), 7)
        self.assertEqual(model.llr_value(255, -12544), -7)
        self.assertEqual(model.llr_value(0, 12544), 0)
        self.assertEqual(model.llr_value(2, -32), -1)

    def test_difference_clamp_is_exact(self):
        for scale in range(1, 256):
            for difference in range(-1000, 1001):
                clamped = max(-416, min(416, difference))
                self.assertEqual(model.llr_value(scale, difference),
                                 model.llr_value(scale, clamped))

    def test_llr_field_round_trip(self):
        llrs = [-7, -1, 0, 1, 7, 3, -4, 5]
        self.assertEqual(model.pack_llrs(llrs), 0x5C3710F9)
        self.assertEqual(model.unpack_llrs(0x5C3710F9, 8), llrs)


# ============================================================================
# Slot sequencer
# ============================================================================

def formats(sequencer, strobes):
    return [sequencer.accept(strobe).fmt for strobe in strobes]


class SequencerTest(unittest.TestCase):

    def test_pattern_repeats(self):
        sequencer = model.SlotSequencer([(SP, 3), (GRAY, 2)])
        expected = ([SP] * 3 + [GRAY] * 2) * 2
        self.assertEqual(formats(sequencer, [False] * 10), expected)

    def test_slot_count_limits_table(self):
        sequencer = model.SlotSequencer([(GRAY, 2), (SP, 1), (GRAY, 5)], slot_count=2)
        self.assertEqual(formats(sequencer, [False] * 6), [GRAY, GRAY, SP, GRAY, GRAY, SP])

    def test_strobe_mid_pattern(self):
        sequencer = model.SlotSequencer([(SP, 3), (GRAY, 2)])
        steps = [sequencer.accept(strobe) for strobe in [False] * 4 + [True] + [False] * 3]
        self.assertEqual([step.fmt for step in steps], [SP, SP, SP, GRAY, SP, SP, SP, GRAY])
        self.assertEqual([step.pattern_start for step in steps],
                         [True, False, False, False, True, False, False, False])

    def test_strobe_on_wrap_word(self):
        sequencer = model.SlotSequencer([(SP, 2), (GRAY, 1)])
        steps = [sequencer.accept(strobe) for strobe in [False] * 3 + [True] + [False] * 3]
        self.assertEqual([step.fmt for step in steps], [SP, SP, GRAY, SP, SP, GRAY, SP])
        self.assertEqual([step.slot for step in steps], [0, 0, 1, 0, 0, 1, 0])
        self.assertEqual([step.pattern_start for step in steps],
                         [True, False, False, True, False, False, True])

    def test_pending_waits_for_wrap(self):
        sequencer = model.SlotSequencer([(SP, 2), (GRAY, 2)])
        result = formats(sequencer, [False])
        sequencer.load_pending([(GRAY, 1)])
        result += formats(sequencer, [False] * 5)
        self.assertEqual(result, [SP, SP, GRAY, GRAY, GRAY, GRAY])
        self.assertEqual(sequencer.active, ((GRAY, 1),))

    def test_pending_taken_at_strobe(self):
        sequencer = model.SlotSequencer([(SP, 4)])
        result = formats(sequencer, [False] * 2)
        sequencer.load_pending([(GRAY, 2), (SP, 1)])
        result += formats(sequencer, [False, True, False, False, False])
        self.assertEqual(result, [SP, SP, SP, GRAY, GRAY, SP, GRAY])

    def test_pending_replaced_before_wrap(self):
        sequencer = model.SlotSequencer([(SP, 3)])
        sequencer.accept()
        sequencer.load_pending([(GRAY, 1)])
        sequencer.load_pending([(SP, 1), (GRAY, 1)])
        self.assertEqual(formats(sequencer, [False] * 4), [SP, SP, SP, GRAY])

    def test_longest_slot(self):
        sequencer = model.SlotSequencer([(GRAY, 256), (SP, 1)])
        self.assertEqual(formats(sequencer, [False] * 258), [GRAY] * 256 + [SP, GRAY])

    def test_table_limits(self):
        for slots, count in (([(SP, 0)], None), ([(SP, 257)], None), ([(2, 1)], None),
                             ([(SP, 1)] * 17, None), ([(SP, 1)], 0), ([(SP, 1)], 2)):
            with self.assertRaises(ValueError, msg=f"{slots} count {count}"):
                model.SlotSequencer(slots, count)


# ============================================================================
# Packer and block model
# ============================================================================

def chunks(llrs):
    return [model.pack_llrs(llrs[n:n + 8]) for n in range(0, len(llrs) - 7, 8)]


class PackerTest(unittest.TestCase):

    def test_partial_slice_waits(self):
        packer = model.LanePacker()
        self.assertEqual(packer.push(list(range(-3, 4))), [])
        self.assertEqual(packer.push([7] * 7), [model.pack_llrs([-3, -2, -1, 0, 1, 2, 3, 7])])
        self.assertEqual(len(packer.held), 6)

    def test_sp_slots_not_multiple_of_eight(self):
        generator = random.Random(4)
        packer = model.LanePacker()
        stream = []
        slices = []
        for fmt, words in ((SP, 3), (GRAY, 2), (SP, 5), (GRAY, 1), (SP, 9)):
            for _ in range(words):
                llrs = [generator.randint(-7, 7) for _ in range(model.llr_count(fmt))]
                stream += llrs
                slices += packer.push(llrs)
        self.assertEqual(slices, chunks(stream))
        self.assertEqual(packer.held, stream[len(slices) * 8:])

    def test_block_lanes_and_scales(self):
        generator = random.Random(5)
        slots = [(SP, 3), (GRAY, 2), (SP, 1)]
        word_formats = [SP, SP, SP, GRAY, GRAY, SP, SP, SP, SP, SP, SP, GRAY, GRAY, SP]
        strobes = [False] * 8 + [True] + [False] * 5
        scales = [0, 1, 64, 65, 127, 128, 200, 255]
        words = [([generator.getrandbits(24) for _ in range(16)], strobe) for strobe in strobes]

        labels, streams = model.run_words(words, slots, scales=scales)

        for k in range(16):
            lane_llrs = []
            for (symbols, _), fmt in zip(words, word_formats):
                lane_llrs += model.symbol_llrs(symbols[k], fmt, scales[k // 2])
            self.assertEqual(streams[k], chunks(lane_llrs), f"lane {k}")
        for (symbols, _), fmt, word_labels in zip(words, word_formats, labels):
            self.assertEqual(word_labels, [model.symbol_label(symbol, fmt) for symbol in symbols])

    def test_tile_serves_its_two_lanes(self):
        symbols = [model.join_symbol((3, -5, 11, -20))] * 16
        for tile in range(8):
            scales = [0] * 8
            scales[tile] = 128
            _, streams = model.run_words([(symbols, False)] * 8, [(GRAY, 1)], scales=scales)
            for k in range(16):
                busy = any(streams[k])
                self.assertEqual(busy, k // 2 == tile, f"tile {tile} lane {k}")

    def test_core_reset_clears_packers(self):
        block = model.DemapperModel([(SP, 2), (GRAY, 1)], scales=[64] * 8)
        symbols = [model.join_symbol((1, 2, 3, 4))] * 16
        block.accept(symbols)
        block.reset_core()
        self.assertEqual([packer.held for packer in block.packers], [[]] * 16)
        self.assertTrue(block.accept(symbols).pattern_start)


# ============================================================================
# Vector file
# ============================================================================

class VectorFileTest(unittest.TestCase):

    def test_file_is_current(self):
        path = gen_vectors.DEFAULT_OUTPUT
        self.assertTrue(path.is_file(), f"{path} is missing")
        self.assertEqual(path.read_text(), gen_vectors.render(),
                         "lane_vectors.hex is stale, run python3 model/gen_vectors.py")

    def test_records_against_decomposition(self):
        records = [line.split() for line in gen_vectors.render().splitlines()
                   if not line.startswith("//")]
        self.assertEqual(len(records), gen_vectors.RECORDS)
        for fields in records:
            self.assertEqual([len(field) for field in fields], [1, 2, 6, 2, 8])
            fmt, scale, symbol, label, llr_word = (int(field, 16) for field in fields)
            values = model.split_symbol(symbol)
            distances = model.fast_bit_distances(values, fmt)
            count = model.llr_count(fmt)
            llrs = [model.llr_value(scale, distances[i][1] - distances[i][0]) for i in range(count)]
            self.assertEqual(llr_word, model.pack_llrs(llrs), " ".join(fields))
            self.assertEqual(label, model.label_of_levels(model.decide_levels(values, fmt)))

    def test_edge_coverage(self):
        records = [line.split() for line in gen_vectors.render().splitlines()
                   if not line.startswith("//")]
        seen = {(int(fields[0], 16), int(fields[1], 16)) for fields in records}
        for fmt in (SP, GRAY):
            for scale in gen_vectors.EDGE_SCALES:
                self.assertIn((fmt, scale), seen)

        values = [model.split_symbol(int(fields[2], 16)) for fields in records]
        for first, second in itertools.combinations(range(4), 2):
            pairs = {(row[first], row[second]) for row in values}
            for pair in itertools.product(gen_vectors.EDGE_VALUES, repeat=2):
                self.assertIn(pair, pairs, f"dimensions {first} and {second}")


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=2).result
    sys.exit(0 if result.wasSuccessful() and result.testsRun > 0 else 1)
