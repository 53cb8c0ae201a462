import os
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from eland.numerics import (  # noqa: E402
    FORMAT_E2M1, FORMAT_E4M3, FORMAT_E5M2, FP32_NAN, FP32_NEGATIVE_INFINITY,
    FP32_NEGATIVE_ZERO, FP32_POSITIVE_INFINITY, decode_scale, dot_chunk,
    element_value, fp32_add, round_to_fp32, sparse_select)

# element codes used below
E4M3_ONE = 0x38          # E=7, M=0: 8 * 2^-3
E4M3_MINUS_ONE = 0xB8
E4M3_256 = 0x78          # E=15, M=0: 8 * 2^5
E4M3_SIXTEENTH = 0x18    # E=3, M=0: 8 * 2^-7
E4M3_3_SIXTEENTHS = 0x24 # E=4, M=4: 12 * 2^-6
E5M2_ONE = 0x3C          # E=15, M=0: 4 * 2^-2
ONE_SCALE = 127


class ElementDecode(unittest.TestCase):

    def test_e4m3(self):
        # M * 2^(1-10) with M=1
        self.assertEqual(element_value(0x01, FORMAT_E4M3), Fraction(1, 512))
        # E=15, M=6: 14 * 2^5
        self.assertEqual(element_value(0x7E, FORMAT_E4M3), 448)
        self.assertEqual(element_value(0xFE, FORMAT_E4M3), -448)
        # S.1111.000 is an ordinary number, E4M3 has no infinity
        self.assertEqual(element_value(0x78, FORMAT_E4M3), 256)
        self.assertEqual(element_value(0x7F, FORMAT_E4M3), "nan")
        self.assertEqual(element_value(0xFF, FORMAT_E4M3), "nan")
        self.assertEqual(element_value(E4M3_ONE, FORMAT_E4M3), 1)

    def test_e5m2(self):
        # M * 2^(1-17) with M=1
        self.assertEqual(element_value(0x01, FORMAT_E5M2), Fraction(1, 65536))
        # E=30, M=3: 7 * 2^13
        self.assertEqual(element_value(0x7B, FORMAT_E5M2), 57344)
        self.assertEqual(element_value(0x7C, FORMAT_E5M2), "+inf")
        self.assertEqual(element_value(0xFC, FORMAT_E5M2), "-inf")
        for code in (0x7D, 0x7E, 0x7F, 0xFD):
            self.assertEqual(element_value(code, FORMAT_E5M2), "nan")
        self.assertEqual(element_value(E5M2_ONE, FORMAT_E5M2), 1)

    def test_e2m1(self):
        # M * 2^(1-2) with M=1
        self.assertEqual(element_value(0x1, FORMAT_E2M1), Fraction(1, 2))
        # E=3, M=1: 3 * 2^1
        self.assertEqual(element_value(0x7, FORMAT_E2M1), 6)
        self.assertEqual(element_value(0xF, FORMAT_E2M1), -6)
        self.assertEqual(element_value(0x8, FORMAT_E2M1), 0)
        values = [element_value(code, FORMAT_E2M1) for code in range(8)]
        self.assertEqual(values, [0, Fraction(1, 2), 1, Fraction(3, 2), 2, 3, 4, 6])

    def test_e8m0(self):
        self.assertEqual(decode_scale(0x00), -127)
        self.assertEqual(decode_scale(0x7F), 0)
        self.assertEqual(decode_scale(0xFE), 127)
        self.assertIsNone(decode_scale(0xFF))


class ChunkDotProduct(unittest.TestCase):

    def dense(self, a, b, a_format=FORMAT_E4M3, b_format=FORMAT_E4M3,
              a_scale=ONE_SCALE, b_scale=ONE_SCALE):
        zeros = 8 - len(a)
        return dot_chunk(a + [0] * zeros, b + [0] * zeros, a_format, b_format, a_scale, b_scale)

    def test_sum_of_ones(self):
        # 8 * (1 * 1) = 8.0
        self.assertEqual(dot_chunk([E4M3_ONE] * 8, [E4M3_ONE] * 8, 0, 0, 127, 127), 0x41000000)

    def test_scales(self):
        # 1 * 1 * 2^(130 + 125 - 254) = 2.0
        self.assertEqual(self.dense([E4M3_ONE], [E4M3_ONE], a_scale=130, b_scale=125), 0x40000000)

    def test_tie_rounds_down_to_even(self):
        # 256*256 + 2^-4*2^-4 = 2^16 + 2^-8, half an ulp (2^-7) above 2^16: stays 2^16
        result = self.dense([E4M3_256, E4M3_SIXTEENTH], [E4M3_256, E4M3_SIXTEENTH])
        self.assertEqual(result, 0x47800000)

    def test_tie_rounds_up_to_even(self):
        # 2^16 + 2^-4 * 3*2^-4 = 2^16 + 1.5 ulp: the even neighbour is 2^16 + 2 ulp
        result = self.dense([E4M3_256, E4M3_SIXTEENTH], [E4M3_256, E4M3_3_SIXTEENTHS])
        self.assertEqual(result, 0x47800002)

    def test_overflow(self):
        # 448 * 448 * 2^(127 + 127) is far above 2^128
        self.assertEqual(self.dense([0x7E], [0x7E], a_scale=254, b_scale=254), FP32_POSITIVE_INFINITY)
        self.assertEqual(self.dense([0xFE], [0x7E], a_scale=254, b_scale=254), FP32_NEGATIVE_INFINITY)

    def test_flush_to_zero(self):
        # 1 * 1 * 2^(0 + 0 - 254) is below 2^-126: zero with the sum's sign
        self.assertEqual(self.dense([E4M3_ONE], [E4M3_ONE], a_scale=0, b_scale=0), 0)
        self.assertEqual(self.dense([E4M3_MINUS_ONE], [E4M3_ONE], a_scale=0, b_scale=0),
                         FP32_NEGATIVE_ZERO)
        # 1 * 1 * 2^(1 + 0 - 254) = 2^-253: still flushed
        self.assertEqual(self.dense([E4M3_ONE], [E4M3_ONE], a_scale=1, b_scale=0), 0)
        # 1 * 1 * 2^(64 + 64 - 254) = 2^-126: the smallest normal survives
        self.assertEqual(self.dense([E4M3_ONE], [E4M3_ONE], a_scale=64, b_scale=64), 0x00800000)

    def test_round_up_into_normal_range(self):
        # (2^25 - 1) * 2^-151 rounds to 2^24 * 2^-150 = 2^-126, which is kept
        self.assertEqual(round_to_fp32((1 << 25) - 1, -151), 0x00800000)
        # (2^24 - 1) * 2^-150 is exact and below 2^-126: flushed
        self.assertEqual(round_to_fp32((1 << 24) - 1, -150), 0)

    def test_round_up_into_overflow(self):
        # (2^25 - 1) * 2^103 ties between the odd 2^24 - 1 and 2^24 ulps of 2^104: 2^128
        self.assertEqual(round_to_fp32((1 << 25) - 1, 103), FP32_POSITIVE_INFINITY)
        # (2^24 - 1) * 2^104 is the largest FP32 value
        self.assertEqual(round_to_fp32((1 << 24) - 1, 104), 0x7F7FFFFF)

    def test_infinity_minus_infinity(self):
        # (+inf * 1) + (-inf * 1)
        result = self.dense([0x7C, 0xFC], [E5M2_ONE, E5M2_ONE], FORMAT_E5M2, FORMAT_E5M2)
        self.assertEqual(result, FP32_NAN)

    def test_infinity(self):
        # +inf * -1 + 448: one infinity, negative
        result = self.dense([0x7C, E5M2_ONE], [0xBC, 0x7B], FORMAT_E5M2, FORMAT_E5M2)
        self.assertEqual(result, FP32_NEGATIVE_INFINITY)
        # an infinite product is not changed by a tiny scale
        result = self.dense([0x7C], [E4M3_ONE], FORMAT_E5M2, FORMAT_E4M3, a_scale=0, b_scale=0)
        self.assertEqual(result, FP32_POSITIVE_INFINITY)

    def test_infinity_times_zero(self):
        # +inf * 0 is NaN even beside a finite product
        result = self.dense([0x7C, E5M2_ONE], [0x00, E4M3_ONE], FORMAT_E5M2, FORMAT_E4M3)
        self.assertEqual(result, FP32_NAN)
        # -0 counts as zero too
        result = self.dense([0x80], [0xFC], FORMAT_E5M2, FORMAT_E5M2)
        self.assertEqual(result, FP32_NAN)

    def test_nan_element(self):
        # E4M3 S.1111.111 beside an infinity: NaN comes first
        result = self.dense([0x7F, E5M2_ONE], [E5M2_ONE, 0x7C], FORMAT_E4M3, FORMAT_E5M2)
        self.assertEqual(result, FP32_NAN)
        result = self.dense([0x7E], [0x7F], FORMAT_E5M2, FORMAT_E5M2)
        self.assertEqual(result, FP32_NAN)

    def test_nan_scale(self):
        # all-zero elements still give NaN under a NaN scale
        self.assertEqual(self.dense([], [], a_scale=0xFF), FP32_NAN)
        self.assertEqual(self.dense([E4M3_ONE], [E4M3_ONE], b_scale=0xFF), FP32_NAN)

    def test_cancellation(self):
        # 1*1 + (-1)*1 is an exact zero: +0
        self.assertEqual(self.dense([E4M3_ONE, E4M3_MINUS_ONE], [E4M3_ONE, E4M3_ONE]), 0)
        self.assertEqual(self.dense([E4M3_MINUS_ONE, E4M3_ONE], [E4M3_ONE, E4M3_ONE]), 0)
        # (-0) * 1 alone is an exact zero as well
        self.assertEqual(self.dense([0x80], [E4M3_ONE]), 0)

    def test_fp4(self):
        # 16 products of 6 * 6 = 576
        result = dot_chunk([0x7] * 16, [0x7] * 16, FORMAT_E2M1, FORMAT_E2M1, 127, 127)
        self.assertEqual(result, 0x44100000)
        # 0.5 * 0.5 * 2^(127 + 125 - 254) = 2^-4
        result = dot_chunk([0x1] + [0] * 15, [0x1] + [0] * 15, FORMAT_E2M1, FORMAT_E2M1, 127, 125)
        self.assertEqual(result, 0x3D800000)

    def test_mixed_fp8(self):
        # E4M3 448 * E5M2 57344 = 25690112 = 49 * 2^19, exact in FP32
        result = self.dense([0x7E], [0x7B], FORMAT_E4M3, FORMAT_E5M2)
        self.assertEqual(result, 0x4BC40000)

    def test_rejects_fp4_with_fp8(self):
        with self.assertRaises(ValueError):
            dot_chunk([0], [0], FORMAT_E2M1, FORMAT_E4M3, 127, 127)


class SparseSelection(unittest.TestCase):

    def test_indices(self):
        b_elements = [10, 11, 12, 13, 20, 21, 22, 23]
        # kept values 0 and 1 in group 0, 2 and 3 in group 1 (same index twice)
        self.assertEqual(sparse_select(b_elements, [1, 3, 0, 0]), [11, 13, 20, 20])


class AccumulatorAddition(unittest.TestCase):

    def test_signed_zeros(self):
        self.assertEqual(fp32_add(FP32_NEGATIVE_ZERO, FP32_NEGATIVE_ZERO), FP32_NEGATIVE_ZERO)
        self.assertEqual(fp32_add(0, FP32_NEGATIVE_ZERO), 0)
        self.assertEqual(fp32_add(FP32_NEGATIVE_ZERO, 0), 0)
        # x + (-x) = +0 in either order
        self.assertEqual(fp32_add(0x3F800000, 0xBF800000), 0)
        self.assertEqual(fp32_add(0xBF800000, 0x3F800000), 0)
        # -0 + 1 = 1
        self.assertEqual(fp32_add(FP32_NEGATIVE_ZERO, 0x3F800000), 0x3F800000)

    def test_ties_to_even(self):
        # 1 + 2^-24 is half an ulp above 1: stays 1
        self.assertEqual(fp32_add(0x3F800000, 0x33800000), 0x3F800000)
        # (1 + 2^-23) + 2^-24: halfway to 1 + 2^-22, whose mantissa is even
        self.assertEqual(fp32_add(0x3F800001, 0x33800000), 0x3F800002)
        # 1.5 + 2.25 = 3.75 exactly
        self.assertEqual(fp32_add(0x3FC00000, 0x40100000), 0x40700000)

    def test_overflow(self):
        # max + max = 2^129 - 2^104
        self.assertEqual(fp32_add(0x7F7FFFFF, 0x7F7FFFFF), FP32_POSITIVE_INFINITY)
        # max + 2^103 ties onto 2^128
        self.assertEqual(fp32_add(0x7F7FFFFF, 0x73000000), FP32_POSITIVE_INFINITY)
        # max + 2^102 stays max
        self.assertEqual(fp32_add(0x7F7FFFFF, 0x72800000), 0x7F7FFFFF)
        self.assertEqual(fp32_add(0xFF7FFFFF, 0xFF7FFFFF), FP32_NEGATIVE_INFINITY)

    def test_flush_to_zero(self):
        # 2^-126 - (2^-126 + 2^-149) = -2^-149: flushed to -0
        self.assertEqual(fp32_add(0x00800000, 0x80800001), FP32_NEGATIVE_ZERO)
        # 1.5 * 2^-126 - 2^-126 = 2^-127: flushed to +0
        self.assertEqual(fp32_add(0x00C00000, 0x80800000), 0)
        # 2^-125 - 2^-126 = 2^-126 is kept
        self.assertEqual(fp32_add(0x01000000, 0x80800000), 0x00800000)

    def test_specials(self):
        self.assertEqual(fp32_add(FP32_POSITIVE_INFINITY, FP32_NEGATIVE_INFINITY), FP32_NAN)
        self.assertEqual(fp32_add(FP32_NEGATIVE_INFINITY, 0x3F800000), FP32_NEGATIVE_INFINITY)
        self.assertEqual(fp32_add(FP32_POSITIVE_INFINITY, FP32_POSITIVE_INFINITY),
                         FP32_POSITIVE_INFINITY)
        # any NaN comes out canonical
        self.assertEqual(fp32_add(0xFFFFFFFF, 0x3F800000), FP32_NAN)
        self.assertEqual(fp32_add(0x3F800000, 0x7F800001), FP32_NAN)
        self.assertEqual(fp32_add(FP32_POSITIVE_INFINITY, FP32_NAN), FP32_NAN)


if __name__ == "__main__":
    unittest.main()
