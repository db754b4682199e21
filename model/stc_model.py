import bisect
import math

# E4M3
NAN_CODES = (0x7F, 0xFF)
CANONICAL_NAN = 0x7FC00000
GRID_BITS = 18            # products and sums are on a grid of 2^-18
SUM_WIDTH = 50

K_MIN = 256
K_MAX = 4096


def is_nan(code):
    return (code & 0x7F) == 0x7F


def magnitude(code):
    """Magnitude in units of 2^-9, with NaN read as a normal number (480)."""
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        return mantissa
    return (8 + mantissa) << (exponent - 1)


def decode(code):
    """Signed value in units of 2^-9. NaN codes are rejected."""
    if is_nan(code):
        raise ValueError("NaN has no value")
    value = magnitude(code)
    if code & 0x80:
        return -value
    return value


def to_float(code):
    if is_nan(code):
        return float("nan")
    return math.copysign(magnitude(code) / 512.0, -1.0 if code & 0x80 else 1.0)


# Positive finite magnitudes rise with the code, so a search by code is sorted.
_MAGNITUDES = [magnitude(code) for code in range(0x7F)]


def from_float(value):
    """Nearest E4M3 code, ties to an even mantissa, saturating at 448."""
    if value != value:
        return 0x7F
    sign = 0x80 if math.copysign(1.0, value) < 0 else 0
    target = abs(value) * 512.0
    upper = bisect.bisect_left(_MAGNITUDES, target)
    if upper == 0:
        return sign
    if upper == len(_MAGNITUDES):
        return sign | 0x7E
    lower = upper - 1
    below = target - _MAGNITUDES[lower]
    above = _MAGNITUDES[upper] - target
    if below < above or (below == above and lower % 2 == 0):
        return sign | lower
    return sign | upper


# FP32 CONVERSION
def fp32_from_grid(total):
    """Round an exact sum in units of 2^-18 once to FP32, round to nearest even."""
    if total == 0:
        return 0x00000000
    sign = 1 if total < 0 else 0
    value = abs(total)
    width = value.bit_length()
    shift = width - 24
    if shift > 0:
        significand = value >> shift
        remainder = value & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
    else:
        significand = value << -shift
    exponent = shift + 23 - GRID_BITS + 127
    if not 1 <= exponent <= 254:
        raise ValueError("sum outside the normal FP32 range")
    return (sign << 31) | (exponent << 23) | (significand - (1 << 23))


# BEATS
class Beat:
    """One operand beat: weights[row][group][slot] = (code, index), act[k][column] = code."""

    def __init__(self, weights, act):
        self.weights = weights
        self.act = act

    def pack_weight(self):
        word = 0
        for row in range(8):
            for group in range(4):
                for slot in range(2):
                    code, index = self.weights[row][group][slot]
                    field = (index << 8) | code
                    word |= field << (10 * (8 * row + 2 * group + slot))
        return word

    def pack_act(self):
        word = 0
        for k in range(16):
            for column in range(8):
                word |= self.act[k][column] << (8 * (16 * column + k))
        return word


def zero_beat():
    weights = [[[(0, 0), (0, 0)] for _ in range(4)] for _ in range(8)]
    act = [[0] * 8 for _ in range(16)]
    return Beat(weights, act)


def block_sums(beats):
    """Exact sums in units of 2^-18 and the NaN flags of one block."""
    sums = [[0] * 8 for _ in range(8)]
    row_nan = [False] * 8
    column_nan = [False] * 8
    for beat in beats:
        for row in range(8):
            for group in range(4):
                for slot in range(2):
                    if is_nan(beat.weights[row][group][slot][0]):
                        row_nan[row] = True
        for k in range(16):
            for column in range(8):
                if is_nan(beat.act[k][column]):
                    column_nan[column] = True
    for beat in beats:
        for row in range(8):
            if row_nan[row]:
                continue
            for group in range(4):
                for slot in range(2):
                    code, index = beat.weights[row][group][slot]
                    weight = decode(code)
                    if weight == 0:
                        continue
                    for column in range(8):
                        if column_nan[column]:
                            continue
                        sums[row][column] += weight * decode(beat.act[4 * group + index][column])
    limit = 1 << (SUM_WIDTH - 1)
    for row in range(8):
        for column in range(8):
            if not -limit <= sums[row][column] < limit:
                raise ValueError("sum exceeds the 50-bit accumulator")
    return sums, row_nan, column_nan


def block_results(beats):
    """FP32 words C[row][column] of one block."""
    sums, row_nan, column_nan = block_sums(beats)
    results = [[0] * 8 for _ in range(8)]
    for row in range(8):
        for column in range(8):
            if row_nan[row] or column_nan[column]:
                results[row][column] = CANONICAL_NAN
            else:
                results[row][column] = fp32_from_grid(sums[row][column])
    return results


def result_beats(results):
    """The 16 result beats of a block, 128 bits each, in the order they leave."""
    words = []
    for beat in range(16):
        pair = beat // 4
        row_offset = (beat // 2) % 2
        column_offset = beat % 2
        word = 0
        for lane in range(4):
            value = results[2 * lane + row_offset][2 * pair + column_offset]
            word |= value << (32 * lane)
        words.append(word)
    return words


def job_result_beats(beats, depth):
    """Result beats of a job of whole blocks of depth K."""
    per_block = depth // 16
    if len(beats) % per_block:
        raise ValueError("a job holds whole blocks")
    words = []
    for start in range(0, len(beats), per_block):
        words.extend(result_beats(block_results(beats[start:start + per_block])))
    return words


# COMPRESSION
def compress_group(codes):
    """Keep the two largest magnitudes of four codes as ((code, index), (code, index)).

    NaN counts as the largest magnitude. Equal magnitudes go to the lower index,
    and the kept pair is listed in increasing index order.
    """
    order = sorted(range(4), key=lambda index: (-magnitude(codes[index]), index))
    kept = sorted(order[:2])
    return [(codes[kept[0]], kept[0]), (codes[kept[1]], kept[1])]


def compress(weights, act):
    """Beats from dense weights[row][k] (8 x K) and activations act[k][column] (K x 8)."""
    depth = len(act)
    beats = []
    for start in range(0, depth, 16):
        beat_weights = []
        for row in range(8):
            groups = []
            for group in range(4):
                base = start + 4 * group
                groups.append(compress_group(weights[row][base:base + 4]))
            beat_weights.append(groups)
        beats.append(Beat(beat_weights, [list(act[start + k]) for k in range(16)]))
    return beats


# PRUNING UNIT
def _transposable_masks():
    masks = []
    for value in range(1 << 16):
        rows = [(value >> (4 * row)) & 0xF for row in range(4)]
        if any(bin(row).count("1") != 2 for row in rows):
            continue
        columns = [sum((value >> (4 * row + column)) & 1 for row in range(4)) for column in range(4)]
        if all(count == 2 for count in columns):
            masks.append(value)
    return masks


MASKS = _transposable_masks()
MASK_POSITIONS = [[position for position in range(16) if (mask >> position) & 1] for mask in MASKS]


def ranked_masks(codes):
    """(sum, mask) of all 90 masks, best first: larger sum, then lower mask."""
    magnitudes = [magnitude(codes[position // 4][position % 4]) for position in range(16)]
    sums = [(sum(magnitudes[position] for position in positions), mask) for mask, positions in zip(MASKS, MASK_POSITIONS)]
    return sorted(sums, key=lambda item: (-item[0], item[1]))


def prune_block(codes):
    """Output word of the pruning unit for a dense block codes[row][column]."""
    best_mask = None
    best_sum = -1
    for mask in MASKS:
        total = 0
        for position in range(16):
            if (mask >> position) & 1:
                total += magnitude(codes[position // 4][position % 4])
        if total > best_sum:
            best_sum = total
            best_mask = mask
    word = best_mask
    for row in range(4):
        columns = [column for column in range(4) if (best_mask >> (4 * row + column)) & 1]
        for slot in range(2):
            word |= codes[row][columns[slot]] << (16 + 8 * (2 * row + slot))
        word |= ((columns[1] << 2) | columns[0]) << (80 + 4 * row)
    for column in range(4):
        rows = [row for row in range(4) if (best_mask >> (4 * row + column)) & 1]
        word |= ((rows[1] << 2) | rows[0]) << (96 + 4 * column)
    return word


def pack_prune_input(codes):
    word = 0
    for row in range(4):
        for column in range(4):
            word |= codes[row][column] << (8 * (4 * row + column))
    return word


def unpack_prune_input(word):
    return [[(word >> (8 * (4 * row + column))) & 0xFF for column in range(4)] for row in range(4)]

