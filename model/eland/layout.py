"""Staging layout, result layout, command words and fill beats of Eland-TC."""

from .numerics import ELEMENT_BITS, FORMAT_E2M1

STAGING_WORDS = 2048
SUBCORES = 4
ACCUMULATOR_SIZE = 64
STORE_BEATS = 512
SCALE_BLOCK = 32

OPCODE_SYNC = 0
OPCODE_GEMM = 1
OPCODE_STORE = 2


# chunk geometry

def is_fp4(a_format, b_format):
    return a_format == FORMAT_E2M1 and b_format == FORMAT_E2M1


def chunk_positions(dot_length, a_format, b_format, sparse):
    """K positions KE that one chunk covers per row or column."""
    positions = dot_length
    if is_fp4(a_format, b_format):
        positions *= 2
    if sparse:
        positions *= 2
    return positions


def chunk_products(dot_length, a_format, b_format):
    """Products of one chunk: L for FP8, 2L for FP4, dense or sparse."""
    return dot_length * 2 if is_fp4(a_format, b_format) else dot_length


def scale_blocks(chunks, positions):
    return (chunks * positions + SCALE_BLOCK - 1) // SCALE_BLOCK


def pack(codes, bits):
    word = 0
    for position, code in enumerate(codes):
        word |= (code & ((1 << bits) - 1)) << (bits * position)
    return word


def unpack(word, bits, count):
    mask = (1 << bits) - 1
    return [(word >> (bits * position)) & mask for position in range(count)]


# GEMM operands

class GemmOperands:
    """Element codes of one GEMM command, in tile coordinates.

    a[i][k] is A row i (dense: K positions, sparse: K/2 kept values),
    a_index[i][v] the 2-bit index of kept value v, a_scale[i][kb] the
    E8M0 scale of row i for block kb. b[j][k] is B column j over K
    positions and b_scale[j][kb] its scale.
    """

    def __init__(self, rows, columns, chunks, a_format, b_format, sparse,
                 a, a_index, a_scale, b, b_scale, dot_length=8):
        self.rows = rows
        self.columns = columns
        self.chunks = chunks
        self.a_format = a_format
        self.b_format = b_format
        self.sparse = sparse
        self.a = a
        self.a_index = a_index
        self.a_scale = a_scale
        self.b = b
        self.b_scale = b_scale
        self.dot_length = dot_length

    @property
    def row_pairs(self):
        return self.rows // 8

    @property
    def column_pairs(self):
        return self.columns // 2

    @property
    def positions(self):
        return chunk_positions(self.dot_length, self.a_format, self.b_format, self.sparse)

    @property
    def a_bits(self):
        return ELEMENT_BITS[self.a_format]

    @property
    def b_bits(self):
        return ELEMENT_BITS[self.b_format]

    def a_region_words(self):
        return 2 * self.chunks * self.row_pairs * SUBCORES

    def b_region_words(self):
        return (2 if self.sparse else 1) * self.chunks * self.column_pairs

    def scale_region_words(self):
        return scale_blocks(self.chunks, self.positions) * ((self.column_pairs + 7) // 8)


def tile_row(subcore, local_row, row_pairs):
    """Tile row of a sub-core's local row, for R row pairs per sub-core."""
    return subcore * 2 * row_pairs + local_row


def accumulator_row(row, row_pairs):
    """Accumulator row of tile row i: 16 * (i div 2R) + i mod 2R."""
    return 16 * (row // (2 * row_pairs)) + row % (2 * row_pairs)


# staging regions, each a dict of word offset to 128-bit value

def a_region(operands):
    words = {}
    row_pairs = operands.row_pairs
    positions = operands.positions
    kept = positions // 2 if operands.sparse else positions
    bits = operands.a_bits
    for chunk in range(operands.chunks):
        block = chunk * positions // SCALE_BLOCK
        for row_pair in range(row_pairs):
            for subcore in range(SUBCORES):
                offset = 2 * ((chunk * row_pairs + row_pair) * SUBCORES + subcore)
                data = 0
                extra = 0
                for half in range(2):
                    row = tile_row(subcore, 2 * row_pair + half, row_pairs)
                    elements = operands.a[row][chunk * kept:(chunk + 1) * kept]
                    data |= pack(elements, bits) << (64 * half)
                    if operands.sparse:
                        indices = operands.a_index[row][chunk * kept:(chunk + 1) * kept]
                        extra |= pack(indices, 2) << (32 * half)
                    extra |= operands.a_scale[row][block] << (64 + 8 * half)
                words[offset] = data
                words[offset + 1] = extra
    return words


def b_region(operands):
    words = {}
    positions = operands.positions
    bits = operands.b_bits
    slot_words = 2 if operands.sparse else 1
    for chunk in range(operands.chunks):
        for column_pair in range(operands.column_pairs):
            offset = slot_words * (chunk * operands.column_pairs + column_pair)
            halves = []
            for half in range(2):
                column = 2 * column_pair + half
                elements = operands.b[column][chunk * positions:(chunk + 1) * positions]
                halves.append(pack(elements, bits))
            if operands.sparse:
                words[offset] = halves[0]
                words[offset + 1] = halves[1]
            else:
                words[offset] = halves[0] | (halves[1] << 64)
    return words


def scale_region(operands):
    words = {}
    groups = (operands.column_pairs + 7) // 8
    for block in range(scale_blocks(operands.chunks, operands.positions)):
        for group in range(groups):
            word = 0
            for slot in range(8):
                column_pair = 8 * group + slot
                if column_pair >= operands.column_pairs:
                    break
                word |= operands.b_scale[2 * column_pair][block] << (16 * slot)
                word |= operands.b_scale[2 * column_pair + 1][block] << (16 * slot + 8)
            words[block * groups + group] = word
    return words


# result layout

def store_beats(accumulators):
    """512 beats of 256 bits from a 64 x 64 array of FP32 patterns (None is undefined)."""
    beats = []
    for subcore in range(SUBCORES):
        for address in range(128):
            row_pair, word = address // 16, address % 16
            beat = 0
            for unit in range(4):
                r, c = unit // 2, unit % 2
                row = 16 * subcore + 2 * row_pair + r
                low = accumulators[row][2 * (2 * word) + c]
                high = accumulators[row][2 * (2 * word + 1) + c]
                if low is None or high is None:
                    beat = None
                    break
                beat |= (low | (high << 32)) << (64 * unit)
            beats.append(beat)
    return beats


def unpack_beats(beats):
    """64 x 64 array of FP32 patterns from 512 STORE beats."""
    accumulators = [[None] * ACCUMULATOR_SIZE for _ in range(ACCUMULATOR_SIZE)]
    for number, beat in enumerate(beats):
        subcore, address = number // 128, number % 128
        row_pair, word = address // 16, address % 16
        for unit in range(4):
            r, c = unit // 2, unit % 2
            row = 16 * subcore + 2 * row_pair + r
            pair = (beat >> (64 * unit)) & ((1 << 64) - 1)
            accumulators[row][2 * (2 * word) + c] = pair & 0xFFFFFFFF
            accumulators[row][2 * (2 * word + 1) + c] = pair >> 32
    return accumulators


# command words

COMMAND_FIELDS = {
    # name: (low bit, width)
    "opcode": (0, 4),
    "tag": (4, 8),
    "wait0_enable": (12, 1),
    "wait0_semaphore": (13, 4),
    "wait0_count": (17, 8),
    "wait1_enable": (25, 1),
    "wait1_semaphore": (26, 4),
    "wait1_count": (30, 8),
    "signal0_enable": (38, 1),
    "signal0_semaphore": (39, 4),
    "signal1_enable": (43, 1),
    "signal1_semaphore": (44, 4),
    "a_base": (48, 11),
    "b_base": (59, 11),
    "scale_base": (70, 11),
    "rows": (81, 3),
    "columns": (84, 5),
    "chunks": (89, 7),
    "a_format": (96, 2),
    "b_format": (98, 2),
    "sparse": (100, 1),
    "accumulate": (101, 1),
    "reserved": (102, 26),
}


def encode_fields(**fields):
    """Command word from raw field values (rows, columns, chunks minus one)."""
    word = 0
    for name, value in fields.items():
        low, width = COMMAND_FIELDS[name]
        if value < 0 or value >= 1 << width:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << low
    return word


def decode_fields(word):
    return {name: (word >> low) & ((1 << width) - 1)
            for name, (low, width) in COMMAND_FIELDS.items()}


def _handshake_fields(wait0, wait1, signal0, signal1):
    fields = {}
    for name, wait in (("wait0", wait0), ("wait1", wait1)):
        if wait is not None:
            semaphore, count = wait
            fields.update({f"{name}_enable": 1, f"{name}_semaphore": semaphore,
                           f"{name}_count": count})
    for name, semaphore in (("signal0", signal0), ("signal1", signal1)):
        if semaphore is not None:
            fields.update({f"{name}_enable": 1, f"{name}_semaphore": semaphore})
    return fields


def gemm_command(operands, a_base, b_base, scale_base, accumulate, tag=0,
                 wait0=None, wait1=None, signal0=None, signal1=None):
    """GEMM word. Waits are (semaphore, count), signals a semaphore number."""
    return encode_fields(
        opcode=OPCODE_GEMM, tag=tag,
        a_base=a_base % STAGING_WORDS, b_base=b_base % STAGING_WORDS,
        scale_base=scale_base % STAGING_WORDS,
        rows=operands.row_pairs - 1, columns=operands.column_pairs - 1,
        chunks=operands.chunks - 1,
        a_format=operands.a_format, b_format=operands.b_format,
        sparse=int(operands.sparse), accumulate=int(accumulate),
        **_handshake_fields(wait0, wait1, signal0, signal1))


def store_command(tag, wait0=None, wait1=None, signal0=None, signal1=None):
    return encode_fields(opcode=OPCODE_STORE, tag=tag,
                         **_handshake_fields(wait0, wait1, signal0, signal1))


def sync_command(tag=0, wait0=None, wait1=None, signal0=None, signal1=None):
    return encode_fields(opcode=OPCODE_SYNC, tag=tag,
                         **_handshake_fields(wait0, wait1, signal0, signal1))


# fill beats

FILL_BEAT_BITS = 288
RESULT_BEAT_BITS = 272


def encode_fill_beat(data, address, last=False, wait=None, signal=None):
    """288-bit fill beat. data holds words 2*address (low) and 2*address+1."""
    if not 0 <= address < STAGING_WORDS // 2:
        raise ValueError(f"fill address {address} out of range")
    beat = data | (address << 256) | (int(last) << 266)
    if wait is not None:
        semaphore, count = wait
        beat |= (1 << 267) | (semaphore << 268) | (count << 272)
    if signal is not None:
        beat |= (1 << 280) | (signal << 281)
    return beat


def decode_fill_beat(beat):
    return {
        "data": beat & ((1 << 256) - 1),
        "address": (beat >> 256) & 0x3FF,
        "last": (beat >> 266) & 1,
        "wait_valid": (beat >> 267) & 1,
        "wait_semaphore": (beat >> 268) & 0xF,
        "wait_count": (beat >> 272) & 0xFF,
        "signal_valid": (beat >> 280) & 1,
        "signal_semaphore": (beat >> 281) & 0xF,
    }


def encode_result_beat(data, tag, last):
    return data | (tag << 256) | (int(last) << 264)


def fill_transfer(words, wait=None, signal=None):
    """Beats that write a dict of staging word address to value, in address order.

    Word pairs that the dict covers only in part are padded with zero.
    """
    words = {address % STAGING_WORDS: value for address, value in words.items()}
    pairs = sorted({address // 2 for address in words})
    if not pairs:
        raise ValueError("empty fill transfer")
    beats = []
    for number, pair in enumerate(pairs):
        low = words.get(2 * pair, 0)
        high = words.get(2 * pair + 1, 0)
        beats.append(encode_fill_beat(
            low | (high << 128), pair,
            last=number == len(pairs) - 1,
            wait=wait if number == 0 else None,
            signal=signal if number == len(pairs) - 1 else None))
    return beats
