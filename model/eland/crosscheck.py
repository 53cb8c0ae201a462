"""Second computation of GEMM results in numpy, straight from the tile matrices.

It shares no code with the machine model. Elements are decoded with
floating-point formulas, and chunk sums are matrix products twice: in float64,
which gives the special values, and in exact integers, which give the finite
ones. An exact sum is narrowed to float64 with round to odd, so that the
float32 conversion after it rounds as the exact value would. Accumulation uses
numpy float32. It checks the staging and result layouts and the row mapping
of the machine model.
"""

import numpy as np

SMALLEST_NORMAL = np.float32(2.0 ** -126)

# every element is a whole number of these units, every product of their squares
ELEMENT_UNIT = 2.0 ** -16


def element_values(codes, element_format):
    """float64 values of element codes (NaN and infinities included)."""
    codes = np.asarray(codes, dtype=np.int64)
    if element_format == 0:
        exponent_bits, mantissa_bits, bias = 4, 3, 7
    elif element_format == 1:
        exponent_bits, mantissa_bits, bias = 5, 2, 15
    else:
        exponent_bits, mantissa_bits, bias = 2, 1, 1
    width = 1 + exponent_bits + mantissa_bits
    sign = np.where((codes >> (width - 1)) & 1, -1.0, 1.0)
    field = (codes >> mantissa_bits) & ((1 << exponent_bits) - 1)
    fraction = (codes & ((1 << mantissa_bits) - 1)) / float(1 << mantissa_bits)
    normal = np.ldexp(1.0 + fraction, (field - bias).astype(np.int32))
    subnormal = np.ldexp(fraction, 1 - bias)
    values = sign * np.where(field == 0, subnormal, normal)
    if element_format == 0:
        values = np.where((codes & 0x7F) == 0x7F, np.nan, values)
    elif element_format == 1:
        top = field == 31
        values = np.where(top & (fraction == 0), sign * np.inf, values)
        values = np.where(top & (fraction != 0), np.nan, values)
    return values


def scale_values(codes):
    codes = np.asarray(codes, dtype=np.int64)
    return np.where(codes == 255, np.nan, np.ldexp(1.0, (codes - 127).astype(np.int32)))


def flush(values, signs):
    """Zero with the sign of signs wherever |values| < 2^-126."""
    tiny = np.abs(values) < SMALLEST_NORMAL
    return np.where(tiny, np.copysign(np.float32(0), signs).astype(np.float32), values)


def exact_sums(a, b):
    """Exact integer products of two float64 matrices, in units of ELEMENT_UNIT^2.

    Infinities and NaN count as zero here, the float64 product covers them.
    """
    def units(values):
        finite = np.where(np.isfinite(values), values, 0.0) / ELEMENT_UNIT
        return np.vectorize(int, otypes=[object])(finite)
    return units(a) @ units(b)


def round_to_odd(total):
    """float64 of an integer: truncated to 53 bits, the last set if any bit was lost."""
    magnitude = abs(total)
    length = magnitude.bit_length()
    if length <= 53:
        return float(total)
    shift = length - 53
    kept = magnitude >> shift
    if magnitude & ((1 << shift) - 1):
        kept |= 1
    return float(np.ldexp(float(kept), shift)) * (-1.0 if total < 0 else 1.0)


def to_fp32(values):
    """float32 with a 24-bit significand at every exponent, then flush to zero.

    Small values are scaled up before the conversion, because numpy would
    round them as float32 subnormals. The flush is made on the float64 value
    before it is narrowed, because a value just below 2^-126 would otherwise
    be rounded a second time, on the subnormal grid, up to 2^-126.
    """
    small = np.abs(values) < 2.0 ** -100
    scaled = np.ldexp(values, np.where(small, 64, 0).astype(np.int32)).astype(np.float32)
    rounded = np.ldexp(scaled.astype(np.float64), np.where(small, -64, 0).astype(np.int32))
    rounded = np.where(np.abs(rounded) < SMALLEST_NORMAL, np.copysign(0.0, values), rounded)
    with np.errstate(over="ignore"):
        result = rounded.astype(np.float32)
    return flush(result, values)


def tile_values(operands):
    """float32 tile that one GEMM computes, as a list of per-chunk results."""
    rows, columns = operands.rows, operands.columns
    positions = operands.positions
    depth = operands.chunks * positions

    b = element_values(np.array(operands.b), operands.b_format).T
    if operands.sparse:
        a = np.zeros((rows, depth))
        kept = element_values(np.array(operands.a), operands.a_format)
        index = np.array(operands.a_index)
        for value in range(depth // 2):
            columns_hit = 4 * (value // 2) + index[:, value]
            # two kept values on one position add up, as their products do
            np.add.at(a, (np.arange(rows), columns_hit), kept[:, value])
    else:
        a = element_values(np.array(operands.a), operands.a_format)

    a_scale = scale_values(operands.a_scale)
    b_scale = scale_values(operands.b_scale)
    to_odd = np.vectorize(round_to_odd, otypes=[np.float64])

    results = []
    for chunk in range(operands.chunks):
        window = slice(chunk * positions, (chunk + 1) * positions)
        block = chunk * positions // 32
        with np.errstate(all="ignore"):
            total = a[:, window] @ b[window, :]
            exact = to_odd(exact_sums(a[:, window], b[window, :])) * ELEMENT_UNIT ** 2
            total = np.where(np.isfinite(total), exact, total)
            scale = a_scale[:, block][:, None] * b_scale[:, block][None, :]
            value = total * scale
            value = np.where((total == 0) & ~np.isnan(scale), 0.0, value)
            result = np.where(np.isfinite(value), to_fp32(np.where(np.isfinite(value), value, 0.0)),
                              value.astype(np.float32))
        results.append(result)
    return results


def accumulate(tile, results, clear):
    with np.errstate(all="ignore"):
        for number, result in enumerate(results):
            if number == 0 and clear:
                tile = result.copy()
            else:
                total = (tile + result).astype(np.float32)
                tile = flush(total, total)
    return tile


def beats_to_array(beats):
    """64 x 64 uint32 array from 512 STORE beats."""
    words = np.array([[(beat >> (32 * part)) & 0xFFFFFFFF for part in range(8)]
                      for beat in beats], dtype=np.uint32)
    # beat = subcore, row pair, word; part = unit (r, c), half
    words = words.reshape(4, 8, 16, 2, 2, 2)
    # to subcore, row pair, r, word, half, c
    array = words.transpose(0, 1, 3, 2, 5, 4)
    return array.reshape(64, 64)


class Crosscheck:
    """Accumulator array in numpy, updated by GEMMs and compared at STOREs."""

    def __init__(self):
        self.accumulators = np.full((64, 64), np.nan, dtype=np.float32)
        self.defined = np.zeros((64, 64), dtype=bool)

    def forget(self):
        self.defined[:] = False

    def save(self):
        return self.accumulators.copy(), self.defined.copy()

    def restore(self, state):
        self.accumulators, self.defined = state[0].copy(), state[1].copy()

    def gemm(self, operands, accumulate_flag):
        row_pairs = operands.row_pairs
        tile_rows = np.arange(operands.rows)
        rows = 16 * (tile_rows // (2 * row_pairs)) + tile_rows % (2 * row_pairs)
        columns = np.arange(operands.columns)
        tile = self.accumulators[np.ix_(rows, columns)]
        tile = accumulate(tile, tile_values(operands), not accumulate_flag)
        self.accumulators[np.ix_(rows, columns)] = tile
        if not accumulate_flag:
            self.defined[np.ix_(rows, columns)] = True

    def compare(self, beats):
        """Mismatches between STORE beats and the numpy array, as text."""
        if any(beat is None for beat in beats):
            return ["the STORE holds undefined accumulators"]
        got = beats_to_array(beats)
        expected = self.accumulators.view(np.uint32)
        problems = []
        if not self.defined.all():
            problems.append(f"{(~self.defined).sum()} accumulators are undefined")
        got_nan = np.isnan(got.view(np.float32))
        expected_nan = np.isnan(self.accumulators)
        for row, column in zip(*np.nonzero(got_nan & (got != 0x7FC00000))):
            problems.append(f"({row}, {column}): NaN {got[row, column]:08x} is not canonical")
        differ = (got != expected) & ~(got_nan & expected_nan)
        for row, column in list(zip(*np.nonzero(differ)))[:10]:
            problems.append(f"({row}, {column}): model {got[row, column]:08x}, "
                            f"numpy {expected[row, column]:08x}")
        return problems
