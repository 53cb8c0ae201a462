"""Functional model of Eland-TC: staging memory, accumulators, commands and semaphores.

Commands and fill transfers are executed whole, one at a time, in an order
that the semaphores allow. The model has no notion of cycles, so it gives
the results and end states that every legal interleaving must reach.
"""

from .layout import (ACCUMULATOR_SIZE, OPCODE_GEMM, OPCODE_STORE, OPCODE_SYNC,
                     SCALE_BLOCK, STAGING_WORDS, SUBCORES, chunk_positions, decode_fields,
                     decode_fill_beat, store_beats, unpack)
from .numerics import (ELEMENT_BITS, FORMAT_E2M1, decode_scale, dot_chunk,
                       fp32_add, sparse_select)

SEMAPHORES = 16
SEMAPHORE_MAXIMUM = 255

ERROR_PREEMPT_REFUSED = 1 << 0
ERROR_RESUME_REFUSED = 1 << 1
ERROR_BAD_COMMAND = 1 << 2
ERROR_NAN_SCALE = 1 << 3
ERROR_SEMAPHORE_OVERFLOW = 1 << 4


class UndefinedOperand(Exception):
    """A GEMM read a staging word that no fill has written."""


class Deadlock(Exception):
    """Neither the fill stream nor the command queue can go on."""


def malformed(fields):
    """True when the command is dropped at the head of the queue."""
    if fields["opcode"] not in (OPCODE_SYNC, OPCODE_GEMM, OPCODE_STORE):
        return True
    if fields["reserved"]:
        return True
    if fields["wait0_enable"] and fields["wait1_enable"] \
            and fields["wait0_semaphore"] == fields["wait1_semaphore"]:
        return True
    if fields["opcode"] == OPCODE_GEMM:
        if fields["a_format"] == 3 or fields["b_format"] == 3:
            return True
        if (fields["a_format"] == FORMAT_E2M1) != (fields["b_format"] == FORMAT_E2M1):
            return True
    return False


def flushed_count(queued_behind, discarded=0):
    """FLUSHED after a preemption: queue entries behind the interrupted command
    plus the commands taken and discarded before NEW_CONTEXT."""
    return queued_behind + discarded


def saved_command(word):
    """SAVED_COMMAND for a preemption that interrupts this command."""
    fields = decode_fields(word)
    return fields["tag"] | (fields["opcode"] << 8) | (1 << 12)


def split_transfers(fill_beats):
    transfers, current = [], []
    for beat in fill_beats:
        current.append(beat)
        if decode_fill_beat(beat)["last"]:
            transfers.append(current)
            current = []
    if current:
        transfers.append(current)
    return transfers


class Machine:

    def __init__(self, dot_length=8):
        if dot_length not in (4, 8):
            raise ValueError("DOT_LENGTH must be 4 or 8")
        self.dot_length = dot_length
        self.staging = [None] * STAGING_WORDS
        self.accumulators = [[None] * ACCUMULATOR_SIZE for _ in range(ACCUMULATOR_SIZE)]
        self.results = []
        self.reset_core()

    def reset_core(self):
        """Core reset: staging banks and accumulators keep their contents."""
        self.semaphores = [0] * SEMAPHORES
        self.error = 0

    # semaphores

    def signal(self, semaphore):
        if self.semaphores[semaphore] == SEMAPHORE_MAXIMUM:
            self.error |= ERROR_SEMAPHORE_OVERFLOW
        else:
            self.semaphores[semaphore] += 1

    def waits_met(self, waits):
        return all(self.semaphores[semaphore] >= count for semaphore, count in waits)

    # fill port

    def write_fill_beat(self, beat):
        fields = decode_fill_beat(beat)
        self.staging[2 * fields["address"]] = fields["data"] & ((1 << 128) - 1)
        self.staging[2 * fields["address"] + 1] = fields["data"] >> 128

    def transfer_ready(self, beats):
        first = decode_fill_beat(beats[0])
        if not first["wait_valid"]:
            return True
        return self.waits_met([(first["wait_semaphore"], first["wait_count"])])

    def run_transfer(self, beats):
        first = decode_fill_beat(beats[0])
        if first["wait_valid"]:
            self.semaphores[first["wait_semaphore"]] -= first["wait_count"]
        for beat in beats:
            self.write_fill_beat(beat)
        last = decode_fill_beat(beats[-1])
        if last["last"] and last["signal_valid"]:
            self.signal(last["signal_semaphore"])

    # command queue

    @staticmethod
    def command_waits(fields):
        waits = []
        for name in ("wait0", "wait1"):
            if fields[f"{name}_enable"]:
                waits.append((fields[f"{name}_semaphore"], fields[f"{name}_count"]))
        return waits

    def command_ready(self, word):
        fields = decode_fields(word)
        return malformed(fields) or self.waits_met(self.command_waits(fields))

    def run_command(self, word):
        fields = decode_fields(word)
        if malformed(fields):
            self.error |= ERROR_BAD_COMMAND
            return
        for semaphore, count in self.command_waits(fields):
            self.semaphores[semaphore] -= count

        if fields["opcode"] == OPCODE_GEMM:
            self.gemm(fields)
        elif fields["opcode"] == OPCODE_STORE:
            self.store(fields["tag"])

        for name in ("signal0", "signal1"):
            if fields[f"{name}_enable"]:
                self.signal(fields[f"{name}_semaphore"])

    def run(self, fill_beats, commands, prefer="commands"):
        """Run both streams to their end, preferring one when both can go on."""
        transfers = split_transfers(fill_beats)
        queue = list(commands)
        while transfers or queue:
            command_go = bool(queue) and self.command_ready(queue[0])
            fill_go = bool(transfers) and self.transfer_ready(transfers[0])
            if command_go and (prefer == "commands" or not fill_go):
                self.run_command(queue.pop(0))
            elif fill_go:
                self.run_transfer(transfers.pop(0))
            else:
                raise Deadlock(f"{len(transfers)} transfers and {len(queue)} commands "
                               f"stuck, semaphores {self.semaphores}")

    # staging reads

    def read(self, address):
        word = self.staging[address % STAGING_WORDS]
        if word is None:
            raise UndefinedOperand(f"staging word {address % STAGING_WORDS} was never filled")
        return word

    # accumulator commands

    def gemm(self, fields):
        row_pairs = fields["rows"] + 1
        column_pairs = fields["columns"] + 1
        chunks = fields["chunks"] + 1
        a_format, b_format = fields["a_format"], fields["b_format"]
        sparse = bool(fields["sparse"])
        accumulate = bool(fields["accumulate"])

        positions = chunk_positions(self.dot_length, a_format, b_format, sparse)
        kept = positions // 2 if sparse else positions
        a_bits, b_bits = ELEMENT_BITS[a_format], ELEMENT_BITS[b_format]
        groups = (column_pairs + 7) // 8

        for chunk in range(chunks):
            block = chunk * positions // SCALE_BLOCK

            # B columns of this chunk, with their scales
            columns = []
            for column_pair in range(column_pairs):
                scale_word = self.read(fields["scale_base"] + block * groups + column_pair // 8)
                if sparse:
                    slot = fields["b_base"] + 2 * (chunk * column_pairs + column_pair)
                    halves = [self.read(slot), self.read(slot + 1)]
                else:
                    word = self.read(fields["b_base"] + chunk * column_pairs + column_pair)
                    halves = [word & ((1 << 64) - 1), word >> 64]
                for half in range(2):
                    scale = (scale_word >> (16 * (column_pair % 8) + 8 * half)) & 0xFF
                    columns.append((unpack(halves[half], b_bits, positions), scale))

            for row_pair in range(row_pairs):
                for subcore in range(SUBCORES):
                    slot = fields["a_base"] + 2 * ((chunk * row_pairs + row_pair) * SUBCORES + subcore)
                    data, extra = self.read(slot), self.read(slot + 1)
                    for half in range(2):
                        row = 16 * subcore + 2 * row_pair + half
                        elements = unpack(data >> (64 * half), a_bits, kept)
                        indices = unpack(extra >> (32 * half), 2, kept) if sparse else None
                        row_scale = (extra >> (64 + 8 * half)) & 0xFF
                        for column, (b_elements, column_scale) in enumerate(columns):
                            if sparse:
                                b_elements = sparse_select(b_elements, indices)
                            if decode_scale(row_scale) is None or decode_scale(column_scale) is None:
                                self.error |= ERROR_NAN_SCALE
                            value = dot_chunk(elements, b_elements, a_format, b_format,
                                              row_scale, column_scale)
                            if chunk == 0 and not accumulate:
                                self.accumulators[row][column] = value
                            else:
                                previous = self.accumulators[row][column]
                                self.accumulators[row][column] = \
                                    None if previous is None else fp32_add(previous, value)

    def store(self, tag):
        beats = store_beats(self.accumulators)
        for number, data in enumerate(beats):
            self.results.append((data, tag, number == len(beats) - 1))
