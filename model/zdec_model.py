import argparse
import sys
from dataclasses import dataclass, field

# STATUS CODES
OK = 0
SOFTWARE = 1
CORRUPT = 2
OVERFLOW = 3
DICT_INVALID = 4
READ_ERROR = 5
WRITE_ERROR = 6
WINDOW = 7

STATUS_NAMES = {
    OK: "OK",
    SOFTWARE: "SOFTWARE",
    CORRUPT: "CORRUPT",
    OVERFLOW: "OVERFLOW",
    DICT_INVALID: "DICT_INVALID",
    READ_ERROR: "READ_ERROR",
    WRITE_ERROR: "WRITE_ERROR",
    WINDOW: "WINDOW",
}

# SIZES
MAX_RECORD = 8192
MAX_LENGTH = MAX_RECORD + 3
IMAGE_BYTES = 16384
TABLE_BYTES = 8192
HUF_INDEX_BITS = 11
HUF_ENTRIES = 1 << HUF_INDEX_BITS
LL_ENTRIES = 512
ML_ENTRIES = 512
OF_ENTRIES = 256
DICT_MAGIC = 0xEC30A437

# BLOCK AND SECTION TYPES
BLOCK_RAW = 0
BLOCK_RLE = 1
BLOCK_COMPRESSED = 2
BLOCK_RESERVED = 3

LIT_RAW = 0
LIT_RLE = 1
LIT_COMPRESSED = 2
LIT_TREELESS = 3

MODE_PREDEFINED = 0
MODE_RLE = 1
MODE_FSE = 2
MODE_REPEAT = 3

# CODE TABLES
LL_BASE = list(range(16)) + [16, 18, 20, 22, 24, 28, 32, 40, 48, 64, 128, 256, 512, 1024,
                             2048, 4096, 8192, 16384, 32768, 65536]
LL_BITS = [0] * 16 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]
ML_BASE = [code + 3 for code in range(32)] + [35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99, 131,
                                              259, 515, 1027, 2051, 4099, 8195, 16387, 32771,
                                              65539]
ML_BITS = [0] * 32 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]
LL_MAX_CODE = 35
ML_MAX_CODE = 52
OF_MAX_CODE = 31

LL_DEFAULT = [4, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1,
              2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 2, 1, 1, 1, 1, 1,
              -1, -1, -1, -1]
ML_DEFAULT = [1, 4, 3, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1,
              1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
              1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, -1, -1,
              -1, -1, -1, -1, -1]
OF_DEFAULT = [1, 1, 1, 1, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1,
              1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, -1, -1]


class FormatError(Exception):
    """A dictionary that cannot be turned into an image."""


def highbit(value):
    return value.bit_length() - 1


# FSE TABLES
# Zstandard Compression Format (RFC 8878 text), section "FSE Table Description"

@dataclass(frozen=True)
class FseEntry:
    symbol: int
    bits: int
    baseline: int


def build_fse_table(counts, log):
    """Decoding table from a normalized distribution (-1 = less than one)."""
    size = 1 << log
    symbols = [0] * size
    high = size - 1
    next_state = []
    for symbol, count in enumerate(counts):
        if count == -1:
            symbols[high] = symbol
            high -= 1
            next_state.append(1)
        else:
            next_state.append(count)
    step = (size >> 1) + (size >> 3) + 3
    mask = size - 1
    position = 0
    for symbol, count in enumerate(counts):
        for _ in range(max(count, 0)):
            symbols[position] = symbol
            position = (position + step) & mask
            while position > high:
                position = (position + step) & mask
    if position != 0:
        raise FormatError("FSE distribution does not fill its table")
    table = []
    for state in range(size):
        symbol = symbols[state]
        value = next_state[symbol]
        next_state[symbol] += 1
        bits = log - highbit(value)
        table.append(FseEntry(symbol, bits, (value << bits) - size))
    return table


def read_fse_description(data, start, max_log, max_symbol):
    """Normalized counts, accuracy log and next byte of a forward FSE table description."""
    value = int.from_bytes(data[start:start + 64], "little")
    position = 0

    def peek(nbits):
        return (value >> position) & ((1 << nbits) - 1)

    log = peek(4) + 5
    position += 4
    if log > max_log:
        raise FormatError("FSE accuracy log too large")
    remaining = (1 << log) + 1
    threshold = 1 << log
    nbits = log + 1
    counts = []
    previous_zero = False
    while remaining > 1 and len(counts) <= max_symbol:
        if previous_zero:
            while True:
                repeat = peek(2)
                position += 2
                counts.extend([0] * repeat)
                if repeat != 3:
                    break
            if len(counts) > max_symbol:
                break
        largest = 2 * threshold - 1 - remaining
        low = peek(nbits - 1)
        if low < largest:
            count = low
            position += nbits - 1
        else:
            count = peek(nbits)
            if count >= threshold:
                count -= largest
            position += nbits
        count -= 1
        remaining -= abs(count)
        counts.append(count)
        previous_zero = count == 0
        while remaining < threshold:
            nbits -= 1
            threshold >>= 1
    if remaining != 1 or len(counts) > max_symbol + 1:
        raise FormatError("FSE distribution is corrupt")
    used = (position + 7) // 8
    if start + used > len(data):
        raise FormatError("FSE distribution runs past its data")
    return counts, log, start + used


LL_PREDEFINED = build_fse_table(LL_DEFAULT, 6)
ML_PREDEFINED = build_fse_table(ML_DEFAULT, 6)
OF_PREDEFINED = build_fse_table(OF_DEFAULT, 5)


# BACKWARD BITSTREAMS

class BackwardStream:
    """Bitstream read from its end. Reads past the start return zeros and set overread."""

    def __init__(self, data):
        self.value = int.from_bytes(bytes(data), "little")
        self.valid = len(data) > 0 and data[-1] != 0
        self.position = 8 * (len(data) - 1) + highbit(data[-1]) if self.valid else 0
        self.overread = False

    def read(self, nbits):
        if nbits == 0:
            return 0
        self.position -= nbits
        if self.position < 0:
            self.overread = True
            return (self.value << -self.position) & ((1 << nbits) - 1)
        return (self.value >> self.position) & ((1 << nbits) - 1)

    def peek(self, nbits):
        if self.position >= nbits:
            return (self.value >> (self.position - nbits)) & ((1 << nbits) - 1)
        return (self.value << (nbits - self.position)) & ((1 << nbits) - 1)


# HUFFMAN TABLES

def read_huffman_description(data, start):
    """Weights per symbol and next byte of a Huffman tree description."""
    if start >= len(data):
        raise FormatError("Huffman description missing")
    header = data[start]
    weights = []
    if header >= 128:
        count = header - 127
        size = (count + 1) // 2
        packed = data[start + 1:start + 1 + size]
        if len(packed) < size:
            raise FormatError("Huffman weights run past the data")
        for index in range(count):
            byte = packed[index // 2]
            weights.append(byte >> 4 if index % 2 == 0 else byte & 15)
        end = start + 1 + size
    else:
        end = start + 1 + header
        if end > len(data):
            raise FormatError("Huffman weights run past the data")
        counts, log, stream_start = read_fse_description(data, start + 1, 6, 15)
        table = build_fse_table(counts, log)
        stream = BackwardStream(data[stream_start:end])
        if not stream.valid:
            raise FormatError("Huffman weight stream is empty")
        states = [stream.read(log), stream.read(log)]
        if stream.overread:
            raise FormatError("Huffman weight stream too short")
        turn = 0
        while True:
            entry = table[states[turn]]
            weights.append(entry.symbol)
            states[turn] = entry.baseline + stream.read(entry.bits)
            if stream.position < 0:
                weights.append(table[states[1 - turn]].symbol)
                break
            turn = 1 - turn
            if len(weights) > 255:
                raise FormatError("too many Huffman weights")
    total = sum(1 << (weight - 1) for weight in weights if weight)
    if total == 0:
        raise FormatError("no Huffman weights")
    max_bits = highbit(total) + 1
    rest = (1 << max_bits) - total
    if rest & (rest - 1):
        raise FormatError("Huffman weights do not complete a power of two")
    weights.append(highbit(rest) + 1)
    if max_bits > HUF_INDEX_BITS or len(weights) > 256:
        raise FormatError("Huffman description out of range")
    return weights + [0] * (256 - len(weights)), end


def huffman_lengths(weights):
    total = sum(1 << (weight - 1) for weight in weights if weight)
    max_bits = highbit(total)
    return [max_bits + 1 - weight if weight else 0 for weight in weights], max_bits


def expand_huffman(weights):
    """2,048-entry table of (symbol, code length) indexed by the next 11 stream bits."""
    lengths, max_bits = huffman_lengths(weights)
    table = []
    for weight in range(1, max_bits + 1):
        for symbol in range(256):
            if weights[symbol] == weight:
                table.extend([(symbol, lengths[symbol])] * (1 << (weight - 1)))
    repeat = 1 << (HUF_INDEX_BITS - max_bits)
    return [entry for entry in table for _ in range(repeat)]


def huffman_codes(table):
    """Code and length of each symbol in an expanded table (length 0 when absent)."""
    codes = [(0, 0)] * 256
    for index, (symbol, length) in enumerate(table):
        if length and codes[symbol][1] == 0:
            codes[symbol] = (index >> (HUF_INDEX_BITS - length), length)
    return codes


def dual_lengths(table):
    """The three code lengths with the most symbol probability (ties to the shorter).

    A symbol of length L holds 2^(11-L) entries of the expanded table, which is its share of
    the probability that the code was built for.
    """
    weight = {}
    for symbol, length in table:
        if length:
            weight[length] = weight.get(length, 0) + 1
    ranked = sorted(weight, key=lambda length: (-weight[length], length))
    return (ranked + [0, 0, 0])[:3]


# DICTIONARY AND IMAGE
# Zstandard Compression Format (RFC 8878 text), section "Dictionary Format"

@dataclass
class Dictionary:
    dict_id: int
    huffman: list            # expanded 2,048 entries of (symbol, length)
    ll_table: list
    ll_log: int
    ml_table: list
    ml_log: int
    of_table: list
    of_log: int
    reps: tuple
    content: bytes


def split_dictionary(data):
    """Byte length of the part before the content (magic, ID, tables, repeat offsets)."""
    data = bytes(data)
    if len(data) < 8 or int.from_bytes(data[0:4], "little") != DICT_MAGIC:
        raise FormatError("not a formatted dictionary")
    _, position = read_huffman_description(data, 8)
    _, _, position = read_fse_description(data, position, 8, OF_MAX_CODE)
    _, _, position = read_fse_description(data, position, 9, ML_MAX_CODE)
    _, _, position = read_fse_description(data, position, 9, LL_MAX_CODE)
    return position + 12


def parse_dictionary(data):
    data = bytes(data)
    if len(data) < 8 or int.from_bytes(data[0:4], "little") != DICT_MAGIC:
        raise FormatError("not a formatted dictionary")
    dict_id = int.from_bytes(data[4:8], "little")
    weights, position = read_huffman_description(data, 8)
    of_counts, of_log, position = read_fse_description(data, position, 8, OF_MAX_CODE)
    ml_counts, ml_log, position = read_fse_description(data, position, 9, ML_MAX_CODE)
    ll_counts, ll_log, position = read_fse_description(data, position, 9, LL_MAX_CODE)
    if position + 12 > len(data):
        raise FormatError("repeat offsets missing")
    reps = tuple(int.from_bytes(data[position + 4 * k:position + 4 * k + 4], "little")
                 for k in range(3))
    content = data[position + 12:]
    if not 1 <= len(content) <= MAX_RECORD:
        raise FormatError("content must be 1 to 8192 bytes")
    if any(rep == 0 or rep > len(content) for rep in reps):
        raise FormatError("repeat offset out of range")
    return Dictionary(dict_id, expand_huffman(weights),
                      build_fse_table(ll_counts, ll_log), ll_log,
                      build_fse_table(ml_counts, ml_log), ml_log,
                      build_fse_table(of_counts, of_log), of_log,
                      reps, content)


def fse_word(entry):
    return entry.symbol | (entry.bits << 8) | (entry.baseline << 12)


def build_image(dictionary):
    """16 KB load image: context-cache rows, then the content."""
    image = bytearray(IMAGE_BYTES)
    for row in range(256):
        word = 0
        for k in range(8):
            symbol, length = dictionary.huffman[8 * row + k]
            word |= ((symbol << 4) | length) << (12 * k)
        for k, (table, base) in enumerate(((dictionary.ll_table, 96), (dictionary.ml_table, 160))):
            for half in range(2):
                index = 2 * row + half
                if index < len(table):
                    word |= fse_word(table[index]) << (base + 32 * half)
        if row < len(dictionary.of_table):
            word |= fse_word(dictionary.of_table[row]) << 224
        image[32 * row:32 * row + 32] = word.to_bytes(32, "little")
    image[TABLE_BYTES:TABLE_BYTES + len(dictionary.content)] = dictionary.content
    return bytes(image)


def tables_word(dictionary):
    lengths = dual_lengths(dictionary.huffman)
    return (dictionary.ll_log | (dictionary.ml_log << 4) | (dictionary.of_log << 8)
            | (lengths[0] << 12) | (lengths[1] << 16) | (lengths[2] << 20))


@dataclass
class LoadedDictionary:
    """What one context-cache bank, one content-store bank and the load registers hold."""
    image: bytes
    content_size: int
    reps: tuple
    tables: int
    valid: bool = True
    huffman: list = field(default=None, repr=False)
    ll_table: list = field(default=None, repr=False)
    ml_table: list = field(default=None, repr=False)
    of_table: list = field(default=None, repr=False)

    def __post_init__(self):
        rows = [int.from_bytes(self.image[32 * r:32 * r + 32], "little") for r in range(256)]
        self.huffman = []
        for word in rows:
            for k in range(8):
                entry = (word >> (12 * k)) & 0xFFF
                self.huffman.append((entry >> 4, entry & 15))

        def unpack(word):
            return FseEntry(word & 0xFF, (word >> 8) & 15, (word >> 12) & 0xFFFF)

        self.ll_table = [unpack(rows[i // 2] >> (96 + 32 * (i % 2))) for i in range(LL_ENTRIES)]
        self.ml_table = [unpack(rows[i // 2] >> (160 + 32 * (i % 2))) for i in range(ML_ENTRIES)]
        self.of_table = [unpack(rows[i] >> 224) for i in range(OF_ENTRIES)]

    @property
    def ll_log(self):
        return self.tables & 15

    @property
    def ml_log(self):
        return (self.tables >> 4) & 15

    @property
    def of_log(self):
        return (self.tables >> 8) & 15

    @property
    def dual(self):
        return [(self.tables >> shift) & 15 for shift in (12, 16, 20)]

    @property
    def content(self):
        return self.image[TABLE_BYTES:TABLE_BYTES + self.content_size]

    @classmethod
    def from_dictionary(cls, dictionary):
        return cls(build_image(dictionary), len(dictionary.content), dictionary.reps,
                   tables_word(dictionary))


# DISPATCHER

def dispatch_check(length, out_addr, dict_valid):
    """Status decided without an engine, or None when the record goes to an engine."""
    if length < 3 or length > MAX_LENGTH:
        return CORRUPT
    if out_addr % 32:
        return CORRUPT
    if not dict_valid:
        return DICT_INVALID
    return None


# RECORD DECODE
# Zstandard Compression Format (RFC 8878 text), sections "Blocks", "Literals Section",
# "Sequences Section" and "Sequence Execution"

@dataclass
class Sequence:
    literal_length: int
    match_length: int
    offset_value: int
    offset: int = 0
    corrupt: bool = False
    codes: tuple = (0, 0, 0)


@dataclass
class Result:
    status: int
    output: bytes
    block_type: int = -1
    literal_mode: str = "none"
    literals: bytes = b""
    streams: list = field(default_factory=list)      # per Huffman stream: list of code lengths
    sequences: list = field(default_factory=list)
    modes: tuple = ()

    @property
    def count(self):
        return len(self.output)


class Corrupt(Exception):
    pass


class Software(Exception):
    pass


def _literals_header(block, position, end):
    """Literals header fields: (type, regenerated, compressed, streams, header end)."""
    if position >= end:
        raise Corrupt()
    first = block[position]
    kind = first & 3
    size_format = (first >> 2) & 3
    if kind == LIT_COMPRESSED:
        raise Software()
    if kind in (LIT_RAW, LIT_RLE):
        if size_format in (0, 2):
            return kind, first >> 3, 0, 1, position + 1
        width = 2 if size_format == 1 else 3
        if position + width > end:
            raise Corrupt()
        value = int.from_bytes(block[position:position + width], "little")
        return kind, value >> 4, 0, 1, position + width
    width = {0: 3, 1: 3, 2: 4, 3: 5}[size_format]
    bits = {0: 10, 1: 10, 2: 14, 3: 18}[size_format]
    streams = 1 if size_format == 0 else 4
    if position + width > end:
        raise Corrupt()
    value = int.from_bytes(block[position:position + width], "little") >> 4
    regenerated = value & ((1 << bits) - 1)
    compressed = value >> bits
    return kind, regenerated, compressed, streams, position + width


def _huffman_stream(data, count, table):
    """Symbols and code lengths of one backward Huffman stream."""
    stream = BackwardStream(data)
    if not stream.valid:
        raise Corrupt()
    symbols = bytearray()
    lengths = []
    for _ in range(count):
        symbol, length = table[stream.peek(HUF_INDEX_BITS)]
        if length == 0 or length > HUF_INDEX_BITS or length > stream.position:
            raise Corrupt()
        stream.position -= length
        symbols.append(symbol)
        lengths.append(length)
    if stream.position != 0:
        raise Corrupt()
    return bytes(symbols), lengths


def _literals_section(block, position, end, result):
    """Raw or RLE literals, or the Huffman streams as (data, count), and the section end."""
    kind, regenerated, compressed, streams, position = _literals_header(block, position, end)
    if regenerated > MAX_RECORD:
        raise Corrupt()
    if kind == LIT_RAW:
        result.literal_mode = "raw"
        if position + regenerated > end:
            raise Corrupt()
        return block[position:position + regenerated], [], position + regenerated
    if kind == LIT_RLE:
        result.literal_mode = "rle"
        if position + 1 > end:
            raise Corrupt()
        return bytes([block[position]]) * regenerated, [], position + 1
    result.literal_mode = "treeless%d" % streams
    section_end = position + compressed
    if section_end > end:
        raise Corrupt()
    if streams == 1:
        if compressed == 0:
            raise Corrupt()
        return b"", [(block[position:section_end], regenerated)], section_end
    if compressed < 6 or regenerated < 6:
        raise Corrupt()
    sizes = [int.from_bytes(block[position + 2 * k:position + 2 * k + 2], "little")
             for k in range(3)]
    sizes.append(compressed - 6 - sum(sizes))
    if sizes[3] < 1:
        raise Corrupt()
    per_stream = (regenerated + 3) // 4
    counts = [per_stream] * 3 + [regenerated - 3 * per_stream]
    if counts[3] < 0:
        raise Corrupt()
    parts = []
    start = position + 6
    for size, count in zip(sizes, counts):
        parts.append((block[start:start + size], count))
        start += size
    return b"", parts, section_end


def _huffman_literals(parts, table, result):
    literals = bytearray()
    for data, count in parts:
        symbols, lengths = _huffman_stream(data, count, table)
        literals += symbols
        result.streams.append(lengths)
    return bytes(literals)


def _sequence_table(mode, rle_symbol, repeat_table, repeat_log, predefined, predefined_log):
    if mode == MODE_PREDEFINED:
        return predefined, predefined_log
    if mode == MODE_RLE:
        return [FseEntry(rle_symbol, 0, 0)], 0
    return repeat_table, repeat_log


def _sequences_header(block, position, end, loaded, result):
    """Sequence count, the three tables and the bitstream, or a count of 0."""
    if position >= end:
        raise Corrupt()
    first = block[position]
    if first < 128:
        count = first
        position += 1
    elif first < 255:
        if position + 2 > end:
            raise Corrupt()
        count = ((first - 128) << 8) + block[position + 1]
        position += 2
    else:
        if position + 3 > end:
            raise Corrupt()
        count = block[position + 1] + (block[position + 2] << 8) + 0x7F00
        position += 3
    if count == 0:
        if position != end:
            raise Corrupt()
        return 0, None, None
    if position >= end:
        raise Corrupt()
    modes_byte = block[position]
    position += 1
    modes = ((modes_byte >> 6) & 3, (modes_byte >> 4) & 3, (modes_byte >> 2) & 3)
    result.modes = modes
    if MODE_FSE in modes:
        raise Software()
    if modes_byte & 3:
        raise Corrupt()
    rle = [0, 0, 0]
    for index, mode in enumerate(modes):
        if mode == MODE_RLE:
            if position >= end:
                raise Corrupt()
            rle[index] = block[position]
            position += 1
    if rle[0] > LL_MAX_CODE or rle[1] > OF_MAX_CODE or rle[2] > ML_MAX_CODE:
        raise Corrupt()
    ll_table, ll_log = _sequence_table(modes[0], rle[0], loaded.ll_table, loaded.ll_log,
                                       LL_PREDEFINED, 6)
    of_table, of_log = _sequence_table(modes[1], rle[1], loaded.of_table, loaded.of_log,
                                       OF_PREDEFINED, 5)
    ml_table, ml_log = _sequence_table(modes[2], rle[2], loaded.ml_table, loaded.ml_log,
                                       ML_PREDEFINED, 6)
    stream = BackwardStream(block[position:end])
    if not stream.valid:
        raise Corrupt()
    return count, (ll_table, ll_log, of_table, of_log, ml_table, ml_log), stream


def _decode_sequences(count, tables, stream):
    """Decoded sequences, each flagged when a stream fault falls in its decode step."""
    if count == 0:
        return []
    ll_table, ll_log, of_table, of_log, ml_table, ml_log = tables
    ll_state = stream.read(ll_log)
    of_state = stream.read(of_log)
    ml_state = stream.read(ml_log)
    sequences = []
    for index in range(count):
        flagged = stream.overread
        ll_entry = ll_table[ll_state]
        of_entry = of_table[of_state]
        ml_entry = ml_table[ml_state]
        of_code = of_entry.symbol
        ml_code = ml_entry.symbol
        ll_code = ll_entry.symbol
        if ll_code > LL_MAX_CODE or ml_code > ML_MAX_CODE or of_code > OF_MAX_CODE:
            flagged = True
            ll_code = min(ll_code, LL_MAX_CODE)
            ml_code = min(ml_code, ML_MAX_CODE)
            of_code = min(of_code, OF_MAX_CODE)
        offset_value = (1 << of_code) + stream.read(of_code)
        match_length = ML_BASE[ml_code] + stream.read(ML_BITS[ml_code])
        literal_length = LL_BASE[ll_code] + stream.read(LL_BITS[ll_code])
        if index == count - 1:
            flagged = flagged or stream.position != 0
        else:
            # The state update belongs to this sequence's decode, so a read past the start
            # there flags this sequence too.
            ll_state = ll_entry.baseline + stream.read(ll_entry.bits)
            ml_state = ml_entry.baseline + stream.read(ml_entry.bits)
            of_state = of_entry.baseline + stream.read(of_entry.bits)
        flagged = flagged or stream.overread
        sequences.append(Sequence(literal_length, match_length, offset_value, corrupt=flagged,
                                  codes=(ll_code, of_code, ml_code)))
    return sequences


def decode_block(record, loaded, capacity, window_check=False):
    """Decode one record (block header included) against a loaded dictionary."""
    record = bytes(record)
    result = Result(CORRUPT, b"")
    limit = min(capacity, MAX_RECORD)
    header = int.from_bytes(record[0:3], "little")
    block_type = (header >> 1) & 3
    block_size = header >> 3
    result.block_type = block_type
    if block_type == BLOCK_RESERVED:
        return result
    if block_type == BLOCK_RLE:
        if len(record) != 4 or block_size > MAX_RECORD:
            return result
        return _emit_plain(result, bytes([record[3]]) * block_size, limit)
    if len(record) != 3 + block_size or block_size > MAX_RECORD:
        return result
    if block_type == BLOCK_RAW:
        return _emit_plain(result, record[3:], limit)

    # Check both section headers before decoding any Huffman stream. A bad stream in a record
    # whose sequences section is FSE_Compressed then gives SOFTWARE, as the header parser does.
    try:
        literals, parts, position = _literals_section(record, 3, len(record), result)
        count, tables, stream = _sequences_header(record, position, len(record), loaded, result)
        if parts:
            literals = _huffman_literals(parts, loaded.huffman, result)
        result.literals = literals
        sequences = _decode_sequences(count, tables, stream)
    except Software:
        result.status = SOFTWARE
        return result
    except Corrupt:
        result.status = CORRUPT
        return result
    result.sequences = sequences
    return execute(result, literals, sequences, loaded, limit, window_check)


def _emit_plain(result, data, limit):
    result.literal_mode = "block"
    if len(data) > limit:
        result.status = OVERFLOW
        result.output = data[:limit]
    else:
        result.status = OK
        result.output = data
    return result


def execute(result, literals, sequences, loaded, limit, window_check):
    output = bytearray()
    reps = list(loaded.reps)
    literal_position = 0
    content = loaded.content
    content_size = loaded.content_size
    status = OK
    for sequence in sequences:
        literal_length = sequence.literal_length
        value = sequence.offset_value
        if value > 3:
            offset = value - 3
            reps = [offset, reps[0], reps[1]]
        else:
            index = value - 1 + (1 if literal_length == 0 else 0)
            if index == 0:
                offset = reps[0]
            elif index == 1:
                offset = reps[1]
                reps = [reps[1], reps[0], reps[2]]
            elif index == 2:
                offset = reps[2]
                reps = [reps[2], reps[0], reps[1]]
            else:
                offset = reps[0] - 1
                reps = [offset, reps[0], reps[1]]
        sequence.offset = offset
        if offset <= 0 or literal_position + literal_length > len(literals):
            sequence.corrupt = True
        if sequence.corrupt:
            status = CORRUPT
            break
        if window_check and offset > len(output) + literal_length + content_size:
            status = WINDOW
            break
        segment = literals[literal_position:literal_position + literal_length]
        literal_position += literal_length
        if len(output) + len(segment) > limit:
            output += segment[:limit - len(output)]
            status = OVERFLOW
            break
        output += segment
        stop = False
        for _ in range(sequence.match_length):
            if len(output) >= limit:
                stop = True
                break
            position = len(output)
            if offset > position:
                distance = offset - position
                if distance > content_size:
                    # Outside the window: the frozen design copies an unspecified byte.
                    output.append(content[(content_size - distance) % content_size])
                else:
                    output.append(content[content_size - distance])
            else:
                output.append(output[position - offset])
        if stop:
            status = OVERFLOW
            break
    if status == OK:
        tail = literals[literal_position:]
        if len(output) + len(tail) > limit:
            output += tail[:limit - len(output)]
            status = OVERFLOW
        else:
            output += tail
    result.status = status
    result.output = bytes(output)
    return result


def out_of_window(result, loaded):
    """True when some executed match reaches beyond the output decoded so far plus the content."""
    position = 0
    for sequence in result.sequences:
        if sequence.corrupt:
            break
        position += sequence.literal_length
        if sequence.offset > position + loaded.content_size:
            return True
        position += sequence.match_length
    return False


# COMMAND LINE

def _main(argv):
    parser = argparse.ArgumentParser(description="Record decoder reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    image = sub.add_parser("image", help="write the load image of a dictionary")
    image.add_argument("dictionary")
    image.add_argument("output")
    decode = sub.add_parser("decode", help="decode one record (block header included)")
    decode.add_argument("dictionary")
    decode.add_argument("record")
    decode.add_argument("--capacity", type=int, default=MAX_RECORD)
    decode.add_argument("--output")
    args = parser.parse_args(argv)

    with open(args.dictionary, "rb") as handle:
        dictionary = parse_dictionary(handle.read())
    loaded = LoadedDictionary.from_dictionary(dictionary)
    if args.command == "image":
        with open(args.output, "wb") as handle:
            handle.write(loaded.image)
        print("content %d  reps %d %d %d  LOAD_TABLES %06x" % (
            loaded.content_size, *loaded.reps, loaded.tables))
        return 0
    with open(args.record, "rb") as handle:
        record = handle.read()
    status = dispatch_check(len(record), 0, True)
    if status is not None:
        print("%s 0" % STATUS_NAMES[status])
        return 0
    result = decode_block(record, loaded, args.capacity)
    print("%s %d" % (STATUS_NAMES[result.status], result.count))
    if args.output:
        with open(args.output, "wb") as handle:
            handle.write(result.output)
    return 0


if __name__ == "__main__":
    sys.exit(_main(sys.argv[1:]))
