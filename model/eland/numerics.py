"""Element decoding, chunk dot products and FP32 accumulation of Eland-TC."""

import struct
from fractions import Fraction

FORMAT_E4M3 = 0
FORMAT_E5M2 = 1
FORMAT_E2M1 = 2

FORMAT_NAMES = {FORMAT_E4M3: "E4M3", FORMAT_E5M2: "E5M2", FORMAT_E2M1: "E2M1"}
ELEMENT_BITS = {FORMAT_E4M3: 8, FORMAT_E5M2: 8, FORMAT_E2M1: 4}

FINITE = "finite"
INFINITY = "infinity"
NAN = "nan"

SCALE_NAN = 0xFF
SCALE_BIAS = 127

FP32_NAN = 0x7FC00000
FP32_POSITIVE_INFINITY = 0x7F800000
FP32_NEGATIVE_INFINITY = 0xFF800000
FP32_NEGATIVE_ZERO = 0x80000000

# products are summed in integers of this unit, as the fixed-point sum does
PRODUCT_FRACTION_BITS = 32
ELEMENT_FRACTION_BITS = 16


# element and scale decoding

def decode(code, element_format):
    """Return (kind, sign, significand, exponent), value = (-1)^sign * significand * 2^exponent."""
    if element_format == FORMAT_E4M3:
        code &= 0xFF
        sign, field, mantissa = code >> 7, (code >> 3) & 0xF, code & 0x7
        if field == 15 and mantissa == 7:
            return NAN, sign, 0, 0
        return FINITE, sign, (8 + mantissa if field else mantissa), max(field, 1) - 10
    if element_format == FORMAT_E5M2:
        code &= 0xFF
        sign, field, mantissa = code >> 7, (code >> 2) & 0x1F, code & 0x3
        if field == 31:
            return (INFINITY if mantissa == 0 else NAN), sign, 0, 0
        return FINITE, sign, (4 + mantissa if field else mantissa), max(field, 1) - 17
    if element_format == FORMAT_E2M1:
        code &= 0xF
        sign, field, mantissa = code >> 3, (code >> 1) & 0x3, code & 0x1
        return FINITE, sign, (2 + mantissa if field else mantissa), max(field, 1) - 2
    raise ValueError(f"reserved element format {element_format}")


def element_value(code, element_format):
    """Exact value as a Fraction, or the kind name for NaN and infinity."""
    kind, sign, significand, exponent = decode(code, element_format)
    if kind == NAN:
        return NAN
    if kind == INFINITY:
        return "-inf" if sign else "+inf"
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if sign else value


def decode_scale(code):
    """Power of two of an E8M0 scale, or None for NaN."""
    code &= 0xFF
    if code == SCALE_NAN:
        return None
    return code - SCALE_BIAS


def _build_table(element_format):
    table = []
    for code in range(1 << ELEMENT_BITS[element_format]):
        kind, sign, significand, exponent = decode(code, element_format)
        if kind == FINITE:
            magnitude = significand << (exponent + ELEMENT_FRACTION_BITS)
            table.append((kind, -magnitude if sign else magnitude, sign))
        else:
            table.append((kind, 0, sign))
    return table


# signed element values in units of 2^-16, by format and code
_ELEMENT_TABLE = {fmt: _build_table(fmt) for fmt in ELEMENT_BITS}


# FP32 rounding

def round_to_fp32(value, exponent):
    """Round value * 2^exponent to FP32 (RNE, flush to zero, overflow to infinity).

    A zero value gives +0. A nonzero value that flushes keeps its sign.
    """
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    leading = exponent + 23
    if leading >= 128:
        return FP32_NEGATIVE_INFINITY if sign else FP32_POSITIVE_INFINITY
    if leading < -126:
        return FP32_NEGATIVE_ZERO if sign else 0
    return (sign << 31) | ((leading + 127) << 23) | (kept & 0x7FFFFF)


def fp32_is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def fp32_is_infinity(bits):
    return bits & 0x7FFFFFFF == FP32_POSITIVE_INFINITY


def fp32_to_fraction(bits):
    """Exact value of a finite FP32 pattern (subnormals included)."""
    sign, field, mantissa = bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF
    if field == 0xFF:
        raise ValueError(f"not finite: {bits:08x}")
    if field:
        value = Fraction(0x800000 | mantissa) * Fraction(2) ** (field - 150)
    else:
        value = Fraction(mantissa) * Fraction(2) ** -149
    return -value if sign else value


def fp32_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def fp32_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


# chunk dot product

def sparse_select(b_elements, indices):
    """B elements that the kept values of a 2:4 compressed row meet."""
    return [b_elements[4 * (kept // 2) + index] for kept, index in enumerate(indices)]


def dot_chunk(a_elements, b_elements, a_format, b_format, a_scale, b_scale):
    """FP32 pattern of round(sum(a*b) * 2^(XA + XB - 254)) for one chunk.

    a_elements and b_elements are element codes in product order (for a
    sparse row, pass the selected B elements, see sparse_select).
    """
    if len(a_elements) != len(b_elements):
        raise ValueError("operand lengths differ")
    if (a_format == FORMAT_E2M1) != (b_format == FORMAT_E2M1):
        raise ValueError("E2M1 needs E2M1 on both sides")
    a_table = _ELEMENT_TABLE[a_format]
    b_table = _ELEMENT_TABLE[b_format]

    not_a_number = decode_scale(a_scale) is None or decode_scale(b_scale) is None
    positive_infinity = negative_infinity = False
    total = 0
    for a_code, b_code in zip(a_elements, b_elements):
        a_kind, a_value, a_sign = a_table[a_code]
        b_kind, b_value, b_sign = b_table[b_code]
        if a_kind == NAN or b_kind == NAN:
            not_a_number = True
        elif a_kind == INFINITY or b_kind == INFINITY:
            if (a_kind == FINITE and a_value == 0) or (b_kind == FINITE and b_value == 0):
                not_a_number = True
            elif a_sign ^ b_sign:
                negative_infinity = True
            else:
                positive_infinity = True
        else:
            total += a_value * b_value

    # special values, in order of precedence
    if not_a_number:
        return FP32_NAN
    if positive_infinity and negative_infinity:
        return FP32_NAN
    if positive_infinity:
        return FP32_POSITIVE_INFINITY
    if negative_infinity:
        return FP32_NEGATIVE_INFINITY

    scale = decode_scale(a_scale) + decode_scale(b_scale)
    return round_to_fp32(total, scale - PRODUCT_FRACTION_BITS)


# accumulator addition

def _fp32_operand(bits):
    sign, field, mantissa = (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF
    if field == 0xFF:
        return (NAN if mantissa else INFINITY), sign, 0
    magnitude = ((0x800000 | mantissa) << (field - 1)) if field else mantissa
    return FINITE, sign, (-magnitude if sign else magnitude)


def fp32_add(x, y):
    """FP32 x + y with RNE, flush to zero of the result, canonical NaN."""
    x_kind, x_sign, x_value = _fp32_operand(x)
    y_kind, y_sign, y_value = _fp32_operand(y)

    if x_kind == NAN or y_kind == NAN:
        return FP32_NAN
    if x_kind == INFINITY and y_kind == INFINITY:
        return FP32_NAN if x_sign != y_sign else (x & 0xFFFFFFFF)
    if x_kind == INFINITY:
        return x & 0xFFFFFFFF
    if y_kind == INFINITY:
        return y & 0xFFFFFFFF

    total = x_value + y_value
    if total == 0:
        # -0 + -0 keeps the sign, every other exact zero is +0
        both_negative_zero = x_value == 0 and y_value == 0 and x_sign and y_sign
        return FP32_NEGATIVE_ZERO if both_negative_zero else 0
    return round_to_fp32(total, -149)
