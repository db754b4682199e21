import filecmp
import itertools
import os
import random
import struct
import subprocess
import sys
import tempfile
import unittest

import gen_cases
import stc_model as model


def single_product_beat(row, column, weight, activation, position=0):
    beat = model.zero_beat()
    group = position // 4
    beat.weights[row][group][0] = (weight, position % 4)
    beat.act[position][column] = activation
    return beat


def reference_fp32(total):
    return struct.unpack(">I", struct.pack(">f", total * 2.0 ** -18))[0]


class Decode(unittest.TestCase):

    def test_special_codes(self):
        self.assertEqual(model.decode(0x7E), 448 * 512)
        self.assertEqual(model.decode(0xFE), -448 * 512)
        self.assertEqual(model.decode(0x01), 1)
        self.assertEqual(model.decode(0x08), 8)
        self.assertEqual(model.decode(0x38), 512)
        self.assertEqual(model.decode(0x00), 0)
        self.assertEqual(model.decode(0x80), 0)
        self.assertTrue(model.is_nan(0x7F))
        self.assertTrue(model.is_nan(0xFF))
        self.assertFalse(model.is_nan(0x7E))
        self.assertEqual(model.magnitude(0x7F), 480 * 512)

    def test_subnormals_are_evenly_spaced(self):
        for code in range(8):
            self.assertEqual(model.decode(code), code)
        self.assertEqual(model.decode(0x87), -7)

    def test_every_finite_code_round_trips(self):
        for code in range(256):
            if model.is_nan(code):
                continue
            self.assertEqual(model.from_float(model.to_float(code)), code)
        self.assertEqual(model.from_float(1000.0), 0x7E)
        self.assertEqual(model.from_float(-1000.0), 0xFE)


class Rounding(unittest.TestCase):

    def test_largest_product(self):
        sums, _, _ = model.block_sums([single_product_beat(0, 0, 0x7E, 0x7E)])
        self.assertEqual(sums[0][0], 200704 << 18)
        self.assertEqual(model.fp32_from_grid(sums[0][0]), 0x48440000)

    def test_smallest_product(self):
        sums, _, _ = model.block_sums([single_product_beat(3, 4, 0x01, 0x81)])
        self.assertEqual(sums[3][4], -1)
        self.assertEqual(model.fp32_from_grid(-1), 0xB6800000)

    def test_ties_go_to_even(self):
        # 64 + 2^-18 lies halfway between 64 and 64 + 2^-17
        self.assertEqual(model.fp32_from_grid((1 << 24) + 1), 0x42800000)
        # 64 + 3 x 2^-18 rounds up to 64 + 2^-16
        self.assertEqual(model.fp32_from_grid((1 << 24) + 3), 0x42800002)
        self.assertEqual(model.fp32_from_grid(-((1 << 24) + 1)), 0xC2800000)

    def test_zero_sum_is_positive(self):
        beat = model.zero_beat()
        beat.weights[0][0][0] = (0x38, 0)
        beat.weights[0][0][1] = (0xB8, 1)
        beat.act[0][0] = 0x38
        beat.act[1][0] = 0x38
        self.assertEqual(model.block_results([beat])[0][0], 0x00000000)
        beat = model.zero_beat()
        beat.weights[0][0][0] = (0x80, 0)
        beat.act[0][0] = 0x38
        self.assertEqual(model.block_results([beat])[0][0], 0x00000000)

    def test_against_hardware_float(self):
        generator = random.Random(7)
        for _ in range(20000):
            total = generator.randrange(-(1 << 49), 1 << 49) >> generator.randrange(0, 48)
            if total == 0:
                continue
            self.assertEqual(model.fp32_from_grid(total), reference_fp32(total))


class NotANumber(unittest.TestCase):

    def test_weight_nan_marks_its_row(self):
        beat = single_product_beat(2, 0, 0x38, 0x38)
        beat.weights[5][3][1] = (0xFF, 0)
        results = model.block_results([model.zero_beat(), beat])
        for column in range(8):
            self.assertEqual(results[5][column], model.CANONICAL_NAN)
        self.assertEqual(results[2][0], 0x3F800000)

    def test_unselected_activation_nan(self):
        beat = model.zero_beat()
        for row in range(8):
            beat.weights[row][1][0] = (0x38, 0)
            beat.weights[row][1][1] = (0x40, 2)
        for k in range(16):
            for column in range(8):
                beat.act[k][column] = 0x38
        beat.act[5][3] = 0x7F
        results = model.block_results([beat])
        for row in range(8):
            self.assertEqual(results[row][3], model.CANONICAL_NAN)
            self.assertEqual(results[row][2], 0x40400000)


class Order(unittest.TestCase):

    def test_result_beat_lanes(self):
        results = [[(row << 4) | column for column in range(8)] for row in range(8)]
        beats = model.result_beats(results)
        self.assertEqual(beats[0] & 0xFFFFFFFF, 0x00)
        self.assertEqual((beats[0] >> 32) & 0xFFFFFFFF, 0x20)
        self.assertEqual((beats[2] >> 96) & 0xFFFFFFFF, 0x70)
        self.assertEqual((beats[3] >> 64) & 0xFFFFFFFF, 0x51)
        self.assertEqual((beats[15] >> 96) & 0xFFFFFFFF, 0x77)

    def test_packing(self):
        beat = model.zero_beat()
        beat.weights[7][3][1] = (0xAB, 3)
        beat.act[15][7] = 0xCD
        self.assertEqual(beat.pack_weight() >> 630, 0x3AB)
        self.assertEqual(beat.pack_act() >> 1016, 0xCD)


class Compression(unittest.TestCase):

    def test_two_largest_kept(self):
        self.assertEqual(model.compress_group([0x38, 0xC0, 0x30, 0x40]), [(0xC0, 1), (0x40, 3)])
        self.assertEqual(model.compress_group([0, 0, 0x38, 0]), [(0, 0), (0x38, 2)])
        self.assertEqual(model.compress_group([0x38, 0xB8, 0x38, 0xB8]), [(0x38, 0), (0xB8, 1)])


class Pruning(unittest.TestCase):

    def test_mask_count(self):
        self.assertEqual(len(model.MASKS), 90)
        masks = []
        for rows in itertools.product([3, 5, 6, 9, 10, 12], repeat=4):
            value = sum(bits << (4 * row) for row, bits in enumerate(rows))
            if all(sum((value >> (4 * row + column)) & 1 for row in range(4)) == 2 for column in range(4)):
                masks.append(value)
        self.assertEqual(sorted(masks), model.MASKS)

    def test_ties_take_lowest_mask(self):
        word = model.prune_block([[0x38] * 4 for _ in range(4)])
        self.assertEqual(word & 0xFFFF, model.MASKS[0])
        self.assertEqual(word & 0xFFFF, 0x33CC)
        word = model.prune_block([[0] * 4 for _ in range(4)])
        self.assertEqual(word & 0xFFFF, min(model.MASKS))

    def test_diagonal_block(self):
        codes = [[0] * 4 for _ in range(4)]
        for row in range(4):
            codes[row][row] = 0x50
            codes[row][(row + 1) % 4] = 0xD0
        word = model.prune_block(codes)
        mask = 0
        for row in range(4):
            mask |= 1 << (4 * row + row)
            mask |= 1 << (4 * row + (row + 1) % 4)
        self.assertEqual(word & 0xFFFF, mask)
        self.assertEqual((word >> 16) & 0xFFFF, 0xD050)
        self.assertEqual((word >> 80) & 0xF, 0b0100)
        self.assertEqual((word >> 92) & 0xF, 0b1100)
        self.assertEqual((word >> 96) & 0xF, 0b1100)

    def test_nan_counts_as_480(self):
        codes = [[0x7E] * 4 for _ in range(4)]
        codes[2][1] = 0xFF
        codes[3][3] = 0x7F
        word = model.prune_block(codes)
        self.assertTrue((word >> 9) & 1)
        self.assertTrue((word >> 15) & 1)


class NearTies(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.blocks = gen_cases.near_ties(random.Random(59))

    def test_margins_and_sizes(self):
        seen = set()
        for codes in self.blocks:
            ranked = model.ranked_masks(codes)
            margin = ranked[0][0] - ranked[1][0]
            self.assertLessEqual(margin, 4)
            self.assertEqual(ranked[0][1], model.prune_block(codes) & 0xFFFF)
            seen.add((gen_cases.top_half_family(ranked[0][1]), margin))
        self.assertEqual(len(seen), 15)
        self.assertGreaterEqual(max(model.ranked_masks(codes)[0][0] for codes in self.blocks).bit_length(), 19)

    def test_spoiled_searches_differ(self):
        # ties to the highest mask, and a compare one unit short
        highest = 0
        short = 0
        for codes in self.blocks:
            ranked = model.ranked_masks(codes)
            best_sum, best_mask = ranked[0]
            if max(mask for total, mask in ranked if total == best_sum) != best_mask:
                highest += 1
            if min(mask for total, mask in ranked if total >= best_sum - 1) != best_mask:
                short += 1
        self.assertGreater(highest, 100)
        self.assertGreater(short, 100)


def read_case(name):
    """Depth and beats of a committed case, read back from its files."""
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    with open(os.path.join(directory, name + ".hdr")) as handle:
        header = int([line for line in handle if not line.startswith("//")][0], 16)
    beats = []
    with open(os.path.join(directory, name + ".ops")) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            word = int(line, 16)
            beat = model.zero_beat()
            for row in range(8):
                for group in range(4):
                    for slot in range(2):
                        field = (word >> (1024 + 10 * (8 * row + 2 * group + slot))) & 0x3FF
                        beat.weights[row][group][slot] = (field & 0xFF, field >> 8)
            for k in range(16):
                for column in range(8):
                    beat.act[k][column] = (word >> (8 * (16 * column + k))) & 0xFF
            beats.append(beat)
    return (header >> 16) & 0xFFFF, beats


class NanPositions(unittest.TestCase):
    """The NaN case against tiles whose NaN flags read one position more or less.

    A tile's row flag t reads entries 8t to 8t+7 of its weight beat and its
    column flag u positions 16u to 16u+15 of its activation beat. Each spoiled
    tile below adds or drops one position in one flag; the NaN case must give
    every one of them a NaN pattern other than the model's.
    """

    ROWS = (range(0, 8), range(8, 16))
    COLUMNS = (range(0, 16), range(16, 32))

    @staticmethod
    def nan_places(beats, depth):
        """For each block and tile, the NaN entries and positions of its beats."""
        places = []
        for start in range(0, len(beats), depth // 16):
            block = beats[start:start + depth // 16]
            tiles = {}
            for tile_row in range(4):
                for tile_column in range(4):
                    entries = {entry for entry in range(16) for beat in block
                               if model.is_nan(beat.weights[2 * tile_row + entry // 8][(entry % 8) // 2][entry % 2][0])}
                    positions = {position for position in range(32) for beat in block
                                 if model.is_nan(beat.act[position % 16][2 * tile_column + position // 16])}
                    tiles[(tile_row, tile_column)] = (entries, positions)
            places.append(tiles)
        return places

    @staticmethod
    def nan_pattern(places, rows, columns):
        pattern = []
        for tiles in places:
            marked = set()
            for (tile_row, tile_column), (entries, positions) in tiles.items():
                row_nan = [bool(entries & set(flag)) for flag in rows]
                column_nan = [bool(positions & set(flag)) for flag in columns]
                for t in range(2):
                    for u in range(2):
                        if row_nan[t] or column_nan[u]:
                            marked.add((2 * tile_row + t, 2 * tile_column + u))
            pattern.append(marked)
        return pattern

    @staticmethod
    def toggled(flags, flag, position):
        changed = [set(entries) for entries in flags]
        changed[flag] ^= {position}
        return changed

    def spoiled_tiles(self):
        for flag in range(2):
            for entry in range(16):
                yield "row %d entry %d" % (flag, entry), self.toggled(self.ROWS, flag, entry), self.COLUMNS
            for position in range(32):
                yield "column %d position %d" % (flag, position), self.ROWS, self.toggled(self.COLUMNS, flag, position)

    def missed(self, places):
        expected = self.nan_pattern(places, self.ROWS, self.COLUMNS)
        return [name for name, rows, columns in self.spoiled_tiles() if self.nan_pattern(places, rows, columns) == expected]

    def test_pattern_is_the_models(self):
        beats = gen_cases.nan_positions()
        pattern = self.nan_pattern(self.nan_places(beats, 256), self.ROWS, self.COLUMNS)
        self.assertEqual(len(pattern), 8)
        for number, start in enumerate(range(0, len(beats), 16)):
            results = model.block_results(beats[start:start + 16])
            marked = {(row, column) for row in range(8) for column in range(8) if results[row][column] == model.CANONICAL_NAN}
            self.assertEqual(marked, pattern[number])
            self.assertTrue(marked)
            self.assertLess(len(marked), 64)

    def test_every_spoiled_tile_shows(self):
        depth, beats = read_case("nan")
        self.assertEqual(depth, 256)
        self.assertEqual(self.missed(self.nan_places(beats, depth)), [])

    def test_other_cases_miss_row_1_entry_7(self):
        # the committed cases other than the NaN case let row 1 read entry 7
        places = []
        for name in ("workload", "deep", "odd", "random_a", "random_b", "extremes"):
            depth, beats = read_case(name)
            self.assertTrue(beats)
            places.extend(self.nan_places(beats, depth))
        self.assertIn("row 1 entry 7", self.missed(places))


class Cases(unittest.TestCase):

    def test_committed_cases_are_current(self):
        here = os.path.dirname(os.path.abspath(__file__))
        committed = os.path.join(here, "..", "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, os.path.join(here, "gen_cases.py"), "--out", scratch], check=True)
            names = sorted(os.listdir(scratch))
            self.assertEqual(names, sorted(os.listdir(committed)))
            _, mismatch, errors = filecmp.cmpfiles(scratch, committed, names, shallow=False)
            self.assertEqual(mismatch + errors, [])


if __name__ == "__main__":
    unittest.main()
