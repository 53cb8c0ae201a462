import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from eland.layout import (GemmOperands, a_region, accumulator_row, b_region,  # noqa: E402
                          chunk_positions, decode_fill_beat, encode_fields,
                          encode_fill_beat, encode_result_beat, fill_transfer,
                          gemm_command, scale_region, store_beats, store_command,
                          unpack_beats)
from eland.numerics import FORMAT_E2M1, FORMAT_E4M3, FORMAT_E5M2  # noqa: E402


def numbered(rows, columns, chunks, a_format, b_format, sparse, a_length, b_length):
    """Operands whose codes and scales tell where they came from."""
    return GemmOperands(
        rows, columns, chunks, a_format, b_format, sparse,
        a=[[(16 * i + k) & 0xFF for k in range(a_length)] for i in range(rows)],
        a_index=[[(i + k) % 4 for k in range(a_length)] for i in range(rows)] if sparse else None,
        a_scale=[[100 + i, 200 + i] for i in range(rows)],
        b=[[(0x40 + 8 * j + k) & 0xFF for k in range(b_length)] for j in range(columns)],
        b_scale=[[10 + j, 60 + j] for j in range(columns)])


class ChunkGeometry(unittest.TestCase):

    def test_positions(self):
        self.assertEqual(chunk_positions(8, FORMAT_E4M3, FORMAT_E5M2, False), 8)
        self.assertEqual(chunk_positions(8, FORMAT_E4M3, FORMAT_E4M3, True), 16)
        self.assertEqual(chunk_positions(8, FORMAT_E2M1, FORMAT_E2M1, False), 16)
        self.assertEqual(chunk_positions(8, FORMAT_E2M1, FORMAT_E2M1, True), 32)
        self.assertEqual(chunk_positions(4, FORMAT_E2M1, FORMAT_E2M1, True), 16)

    def test_row_mapping(self):
        # R = 2: tile row 10 is sub-core 2, local row 2 -> accumulator row 34
        self.assertEqual(accumulator_row(10, 2), 34)
        # R = 1: tile row 7 is sub-core 3, local row 1 -> 49
        self.assertEqual(accumulator_row(7, 1), 49)
        self.assertEqual(accumulator_row(63, 8), 63)


class StagingLayout(unittest.TestCase):

    def test_dense_fp8(self):
        # 8 x 2 tile, one chunk: A slot of sub-core s at word 2s
        operands = numbered(8, 2, 1, FORMAT_E4M3, FORMAT_E4M3, False, 8, 8)
        a = a_region(operands)
        self.assertEqual(sorted(a), list(range(8)))
        # sub-core 1 holds tile rows 2 and 3: codes 0x20.. and 0x30..
        self.assertEqual(a[2], 0x3736353433323130_2726252423222120)
        # scales of rows 2 and 3 for block 0: 102 and 103
        self.assertEqual(a[3], 0x6766 << 64)
        b = b_region(operands)
        self.assertEqual(b, {0: 0x4F4E4D4C4B4A4948_4746454443424140})
        # column 0 scale 10, column 1 scale 11
        self.assertEqual(scale_region(operands), {0: 0x0B0A})

    def test_slot_addresses(self):
        # R = 2, C = 3, two chunks: A slot (kc 1, rp 1, s 2) at 2 * ((1*2 + 1)*4 + 2) = 28
        operands = numbered(16, 6, 2, FORMAT_E4M3, FORMAT_E5M2, False, 16, 16)
        a = a_region(operands)
        self.assertEqual(len(a), 2 * 2 * 2 * 4)
        # tile rows 10 and 11, K positions 8 to 15
        row_10 = sum((0xA0 + 8 + k) << (8 * k) for k in range(8))
        row_11 = sum((0xB0 + 8 + k) << (8 * k) for k in range(8))
        self.assertEqual(a[28], row_10 | (row_11 << 64))
        # B slot (kc 1, cp 2) at 1*3 + 2 = 5: columns 4 and 5, K positions 8 to 15
        b = b_region(operands)
        column_4 = sum((0x60 + 8 + k) << (8 * k) for k in range(8))
        column_5 = sum((0x68 + 8 + k) << (8 * k) for k in range(8))
        self.assertEqual(b[5], column_4 | (column_5 << 64))

    def test_sparse_fp8(self):
        # kept values: 8 per chunk and row, B: 16 positions per column in its own word
        operands = numbered(8, 2, 1, FORMAT_E4M3, FORMAT_E4M3, True, 8, 16)
        a = a_region(operands)
        # row 0 indices (0+k) mod 4: 0,1,2,3,0,1,2,3 -> 0b11100100 twice
        # row 1 indices (1+k) mod 4: 1,2,3,0,... -> 0b00111001 twice
        self.assertEqual(a[1] & 0xFFFFFFFF, 0xE4E4)
        self.assertEqual((a[1] >> 32) & 0xFFFFFFFF, 0x3939)
        self.assertEqual(a[1] >> 64, (101 << 8) | 100)
        b = b_region(operands)
        self.assertEqual(sorted(b), [0, 1])
        self.assertEqual(b[1], sum((0x48 + k) << (8 * k) for k in range(16)))

    def test_fp4_scale_blocks(self):
        # sparse FP4 with L = 8: 32 positions a chunk, so chunk kc uses block kc
        operands = numbered(8, 18, 2, FORMAT_E2M1, FORMAT_E2M1, True, 32, 64)
        a = a_region(operands)
        # chunk 1, sub-core 0 at 2 * (1*4) = 8: block 1 scales of rows 0 and 1
        self.assertEqual(a[9] >> 64, (201 << 8) | 200)
        # 16 FP4 kept values of row 0, chunk 1: codes 16..31 keep their low nibble
        self.assertEqual(a[8] & ((1 << 64) - 1), 0xFEDCBA9876543210)
        # nine column pairs: two words a block, block 1 group 1 at 3 holds pair 8
        scales = scale_region(operands)
        self.assertEqual(sorted(scales), [0, 1, 2, 3])
        self.assertEqual(scales[3], ((60 + 17) << 8) | (60 + 16))
        self.assertEqual(scales[0] & 0xFFFF, (11 << 8) | 10)


class ResultLayout(unittest.TestCase):

    def test_beat_order(self):
        accumulators = [[64 * row + column for column in range(64)] for row in range(64)]
        beats = store_beats(accumulators)
        self.assertEqual(len(beats), 512)
        # beat 128 + 17: sub-core 1, row pair 1, word 1; unit 3 (r 1, c 1) holds
        # row 16 + 2 + 1 = 19, columns 2*2 + 1 = 5 and 2*3 + 1 = 7
        beat = beats[128 + 17]
        self.assertEqual((beat >> 192) & 0xFFFFFFFF, 19 * 64 + 5)
        self.assertEqual((beat >> 224) & 0xFFFFFFFF, 19 * 64 + 7)
        # unit 0 of beat 0: row 0, columns 0 and 2
        self.assertEqual(beats[0] & ((1 << 64) - 1), 2 << 32)
        self.assertEqual(unpack_beats(beats), accumulators)


class CommandWords(unittest.TestCase):

    def test_fields(self):
        self.assertEqual(encode_fields(opcode=2, tag=0xAB), 0xAB2)
        self.assertEqual(encode_fields(wait0_enable=1, wait0_semaphore=15, wait0_count=255),
                         (1 << 12) | (15 << 13) | (255 << 17))
        self.assertEqual(encode_fields(wait1_enable=1, wait1_semaphore=3, wait1_count=2),
                         (1 << 25) | (3 << 26) | (2 << 30))
        self.assertEqual(encode_fields(signal0_enable=1, signal0_semaphore=9,
                                       signal1_enable=1, signal1_semaphore=4),
                         (1 << 38) | (9 << 39) | (1 << 43) | (4 << 44))
        self.assertEqual(encode_fields(reserved=1), 1 << 102)
        with self.assertRaises(ValueError):
            encode_fields(tag=256)

    def test_gemm(self):
        # 64 x 64 sparse FP4, 128 chunks: rows 7, columns 31, chunks 127
        operands = GemmOperands(64, 64, 128, FORMAT_E2M1, FORMAT_E2M1, True,
                                None, None, None, None, None)
        word = gemm_command(operands, a_base=0x7FF, b_base=0x401, scale_base=2049,
                            accumulate=True, tag=5, wait0=(1, 1), signal1=2)
        expected = (1 | (5 << 4) | (1 << 12) | (1 << 13) | (1 << 17) | (1 << 43) | (2 << 44)
                    | (0x7FF << 48) | (0x401 << 59) | (1 << 70) | (7 << 81) | (31 << 84)
                    | (127 << 89) | (2 << 96) | (2 << 98) | (1 << 100) | (1 << 101))
        self.assertEqual(word, expected)
        self.assertEqual(store_command(0x31), 0x312)


class Beats(unittest.TestCase):

    def test_fill_beat(self):
        beat = encode_fill_beat(1, 0x3FF, last=True, wait=(15, 255), signal=15)
        self.assertEqual(beat >> 256, 0x1FFFFFFF)
        self.assertEqual(f"{beat:072x}"[:8], "1fffffff")
        self.assertEqual(decode_fill_beat(beat)["wait_count"], 255)

    def test_transfer(self):
        # words 8 and 9 share beat 4; word 9 alone pads word 8 with zero
        beats = fill_transfer({4: 0xA, 5: 0xB, 9: 0xC}, wait=(2, 1), signal=3)
        self.assertEqual(len(beats), 2)
        first, last = decode_fill_beat(beats[0]), decode_fill_beat(beats[1])
        self.assertEqual((first["address"], first["data"]), (2, 0xA | (0xB << 128)))
        self.assertEqual((first["last"], first["wait_valid"], first["signal_valid"]), (0, 1, 0))
        self.assertEqual((last["address"], last["data"]), (4, 0xC << 128))
        self.assertEqual((last["last"], last["wait_valid"], last["signal_valid"]), (1, 0, 1))
        self.assertEqual(last["signal_semaphore"], 3)

    def test_result_beat(self):
        self.assertEqual(encode_result_beat(0, 0x31, True) >> 256, 0x131)


if __name__ == "__main__":
    unittest.main()
