import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from eland.layout import (GemmOperands, a_region, accumulator_row, b_region,  # noqa: E402
                          encode_fields, fill_transfer, gemm_command, scale_region,
                          store_command, sync_command)
from eland.machine import (ERROR_BAD_COMMAND, ERROR_NAN_SCALE,  # noqa: E402
                           ERROR_SEMAPHORE_OVERFLOW, Deadlock, Machine, UndefinedOperand,
                           flushed_count, saved_command)
from eland.numerics import FORMAT_E2M1, FORMAT_E4M3, fp32_bits  # noqa: E402

# E4M3 codes of the integers 1 to 8
E4M3_INTEGER = {1: 0x38, 2: 0x40, 3: 0x44, 4: 0x48, 5: 0x4A, 6: 0x4C, 7: 0x4E, 8: 0x50}


def integer_tile(row_pairs, column_pairs, a_scale=127, sparse=False):
    """A row i = (i mod 8) + 1 at K position 0, B column j = (j mod 8) + 1 there."""
    rows, columns = 8 * row_pairs, 2 * column_pairs
    width = 16 if sparse else 8
    a = [[E4M3_INTEGER[i % 8 + 1]] + [0] * 7 for i in range(rows)]
    b = [[E4M3_INTEGER[j % 8 + 1]] + [0] * (width - 1) for j in range(columns)]
    return GemmOperands(rows, columns, 1, FORMAT_E4M3, FORMAT_E4M3, sparse,
                        a=a, a_index=[[0] * 8 for _ in range(rows)] if sparse else None,
                        a_scale=[[a_scale] for _ in range(rows)],
                        b=b, b_scale=[[127] for _ in range(columns)])


def staged(operands, base=0):
    words = {}
    bases = []
    for region in (a_region(operands), b_region(operands), scale_region(operands)):
        bases.append(base)
        words.update({base + offset: value for offset, value in region.items()})
        size = max(region) + 1
        base += size + size % 2
    return words, tuple(bases)


class Gemm(unittest.TestCase):

    def test_small_tile(self):
        # 8 x 2 tile: C[i][j] = (i+1) * (j+1), written at rows 0, 1, 16, 17, ...
        operands = integer_tile(1, 1)
        words, bases = staged(operands)
        machine = Machine()
        machine.run(fill_transfer(words, signal=0), [
            gemm_command(operands, *bases, accumulate=False, wait0=(0, 1))])
        for i in range(8):
            for j in range(2):
                self.assertEqual(machine.accumulators[accumulator_row(i, 1)][j],
                                 fp32_bits((i + 1) * (j + 1)))
        self.assertEqual(accumulator_row(7, 1), 49)
        # rows and columns outside the tile are untouched
        self.assertIsNone(machine.accumulators[2][0])
        self.assertIsNone(machine.accumulators[0][2])

    def test_accumulate(self):
        operands = integer_tile(2, 3)
        words, bases = staged(operands)
        machine = Machine()
        machine.run(fill_transfer(words, signal=0), [
            gemm_command(operands, *bases, accumulate=False, wait0=(0, 1)),
            gemm_command(operands, *bases, accumulate=True)])
        # tile row 5 is sub-core 1, local row 1: accumulator row 17, value 6 * 2 twice
        self.assertEqual(machine.accumulators[17][1], fp32_bits(24.0))

    def test_sparse_index(self):
        # kept value 0 of each row with index 2 meets B position 2, the rest is zero
        operands = integer_tile(1, 1, sparse=True)
        for row in operands.a_index:
            row[0] = 2
        for column, values in enumerate(operands.b):
            values[0], values[2] = 0, E4M3_INTEGER[column + 3]
        words, bases = staged(operands)
        machine = Machine()
        machine.run(fill_transfer(words, signal=0),
                    [gemm_command(operands, *bases, accumulate=False, wait0=(0, 1))])
        # row 3 is 4, B position 2 of column j is j + 3
        self.assertEqual(machine.accumulators[accumulator_row(3, 1)][0], fp32_bits(12.0))
        self.assertEqual(machine.accumulators[accumulator_row(3, 1)][1], fp32_bits(16.0))

    def test_nan_scale_flag(self):
        operands = integer_tile(1, 1, a_scale=0xFF)
        words, bases = staged(operands)
        machine = Machine()
        machine.run(fill_transfer(words, signal=0),
                    [gemm_command(operands, *bases, accumulate=False, wait0=(0, 1))])
        self.assertEqual(machine.accumulators[0][0], 0x7FC00000)
        self.assertEqual(machine.error, ERROR_NAN_SCALE)

    def test_undefined_operand(self):
        operands = integer_tile(1, 1)
        _, bases = staged(operands)
        with self.assertRaises(UndefinedOperand):
            Machine().run([], [gemm_command(operands, *bases, accumulate=False)])


class Store(unittest.TestCase):

    def test_beats(self):
        machine = Machine()
        machine.accumulators = [[0] * 64 for _ in range(64)]
        machine.run([], [store_command(0x31), store_command(0x52)])
        self.assertEqual(len(machine.results), 1024)
        self.assertEqual({tag for _, tag, _ in machine.results[:512]}, {0x31})
        self.assertEqual([number for number, (_, _, last) in enumerate(machine.results) if last],
                         [511, 1023])


class Semaphores(unittest.TestCase):

    def test_wait_and_signal(self):
        machine = Machine()
        # SYNC signals 3 twice, the STORE waits for 2 and signals 4
        machine.accumulators = [[0] * 64 for _ in range(64)]
        machine.run([], [sync_command(signal0=3), sync_command(signal0=3, signal1=5),
                         store_command(1, wait0=(3, 2), signal0=4)])
        self.assertEqual(machine.semaphores[3:6], [0, 1, 1])

    def test_saturation(self):
        machine = Machine()
        machine.run([], [sync_command(signal0=7)] * 256)
        self.assertEqual(machine.semaphores[7], 255)
        self.assertEqual(machine.error, ERROR_SEMAPHORE_OVERFLOW)

    def test_deadlock(self):
        with self.assertRaises(Deadlock):
            Machine().run([], [sync_command(wait0=(2, 1))])

    def test_fill_wait(self):
        # the fill waits for the SYNC's signal and subtracts it
        machine = Machine()
        machine.run(fill_transfer({0: 5}, wait=(9, 1), signal=10), [sync_command(signal0=9)],
                    prefer="fills")
        self.assertEqual(machine.staging[0], 5)
        self.assertEqual(machine.semaphores[9:11], [0, 1])

    def test_missing_handoff_is_seen(self):
        # the second fill overwrites the operands without waiting for the GEMM
        first = integer_tile(1, 1)
        second = integer_tile(1, 1, a_scale=128)
        words, bases = staged(first)
        later, _ = staged(second)
        beats = fill_transfer(words, signal=0) + fill_transfer(later)
        commands = [gemm_command(first, *bases, accumulate=False, wait0=(0, 1))]
        results = []
        for prefer in ("commands", "fills"):
            machine = Machine()
            machine.run(beats, commands, prefer)
            results.append(machine.accumulators[0][0])
        self.assertNotEqual(results[0], results[1])


class Malformed(unittest.TestCase):

    def check_dropped(self, word):
        machine = Machine()
        machine.run([], [word, sync_command(signal0=1)])
        self.assertEqual(machine.error, ERROR_BAD_COMMAND)
        self.assertEqual(machine.semaphores[:3], [0, 1, 0])

    def test_kinds(self):
        handshake = {"wait0_enable": 1, "wait0_semaphore": 0, "wait0_count": 1,
                     "signal0_enable": 1, "signal0_semaphore": 2}
        operands = integer_tile(1, 1)
        gemm = gemm_command(operands, 0, 0, 0, accumulate=False, signal0=2)
        self.check_dropped(encode_fields(opcode=3, **handshake))
        self.check_dropped(encode_fields(opcode=15, **handshake))
        self.check_dropped(gemm | encode_fields(a_format=3))
        self.check_dropped(gemm | encode_fields(b_format=3))
        self.check_dropped(gemm | encode_fields(a_format=FORMAT_E2M1))
        self.check_dropped(store_command(1, signal0=2) | (1 << 127))
        self.check_dropped(encode_fields(opcode=0, wait0_enable=1, wait0_semaphore=6,
                                         wait1_enable=1, wait1_semaphore=6, **{
                                             "signal0_enable": 1, "signal0_semaphore": 2}))

    def test_ignored_bits(self):
        # SYNC with a reserved format in its ignored bits is still a SYNC
        machine = Machine()
        machine.run([], [sync_command(signal0=1) | encode_fields(a_format=3, a_base=5)])
        self.assertEqual((machine.error, machine.semaphores[1]), (0, 1))


class Preemption(unittest.TestCase):

    def test_registers(self):
        operands = integer_tile(8, 32)
        word = gemm_command(operands, 0, 0, 0, accumulate=False, tag=0x30)
        self.assertEqual(saved_command(word), 0x1130)
        self.assertEqual(flushed_count(4), 4)
        self.assertEqual(flushed_count(3, discarded=2), 5)


if __name__ == "__main__":
    unittest.main()
