import math
import os
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import zdec_model as model  # noqa: E402

# Layouts from Zstandard Compression Format (RFC 8878 text), sections "Literals Section" and
# "Sequences Section"
MIN_MATCH = 3
HASH_BYTES = 4
SEARCH_DEPTH = 24
FRAME_MAGIC = 0xFD2FB528


# BIT WRITING

def pack_backward(fields):
    """Bytes of a backward stream whose reader meets fields in the given order."""
    value = 0
    width = 0
    for field_value, bits in reversed(fields):
        value |= field_value << width
        width += bits
    value |= 1 << width
    width += 1
    return value.to_bytes((width + 7) // 8, "little")


# CODES

def ll_code(length):
    if length < 16:
        return length
    return max(code for code in range(16, model.LL_MAX_CODE + 1) if model.LL_BASE[code] <= length)


def ml_code(length):
    if length < 35:
        return length - 3
    return max(code for code in range(32, model.ML_MAX_CODE + 1) if model.ML_BASE[code] <= length)


@dataclass
class Seq:
    literal_length: int
    match_length: int
    offset_value: int        # 1..3 repeat, else offset + 3


def offset_value(offset, literal_length, reps):
    """Offset value for a real offset and the repeat offsets after it."""
    if literal_length > 0:
        candidates = [(reps[0], 1), (reps[1], 2), (reps[2], 3)]
    else:
        candidates = [(reps[1], 1), (reps[2], 2), (reps[0] - 1, 3)]
    for value, code in candidates:
        if value == offset:
            return code, update_reps(code, literal_length, reps)
    return offset + 3, [offset, reps[0], reps[1]]


def update_reps(value, literal_length, reps):
    if value > 3:
        return [value - 3, reps[0], reps[1]]
    index = value - 1 + (1 if literal_length == 0 else 0)
    if index == 0:
        return list(reps)
    if index == 1:
        return [reps[1], reps[0], reps[2]]
    if index == 2:
        return [reps[2], reps[0], reps[1]]
    return [reps[0] - 1, reps[0], reps[1]]


# MATCH FINDING

def find_sequences(data, content, reps, min_match=MIN_MATCH, depth=SEARCH_DEPTH):
    """Greedy parse with one step of lazy matching over content + data.

    Returns (sequences, literals). Offsets never reach before the dictionary content.
    """
    window = bytes(content) + bytes(data)
    base = len(content)
    heads = {}
    chain = [-1] * len(window)

    def insert(position):
        if position + HASH_BYTES <= len(window):
            key = window[position:position + HASH_BYTES]
            chain[position] = heads.get(key, -1)
            heads[key] = position

    def match_at(position, source):
        limit = len(window) - position
        length = 0
        while length < limit and window[source + length] == window[position + length]:
            length += 1
        return length

    def best(position, rep_list):
        best_length = 0
        best_offset = 0
        for rep in rep_list:
            if 0 < rep <= position:
                length = match_at(position, position - rep)
                if length > best_length:
                    best_length, best_offset = length, rep
        if position + HASH_BYTES <= len(window):
            candidate = heads.get(window[position:position + HASH_BYTES], -1)
            tries = 0
            while candidate >= 0 and tries < depth:
                length = match_at(position, candidate)
                if length > best_length + 1 or (length > best_length and
                                                 position - candidate < best_offset):
                    best_length, best_offset = length, position - candidate
                candidate = chain[candidate]
                tries += 1
        if best_length < min_match:
            return 0, 0
        return best_length, best_offset

    inserted = 0

    def insert_below(position):
        nonlocal inserted
        while inserted < position:
            insert(inserted)
            inserted += 1

    sequences = []
    literals = bytearray()
    reps = list(reps)
    position = base
    anchor = base
    while position < len(window):
        insert_below(position)
        length, offset = best(position, reps)
        if length and position + 1 < len(window):
            insert_below(position + 1)
            next_length, next_offset = best(position + 1, reps)
            if next_length > length + 1:
                position += 1
                length, offset = next_length, next_offset
        if not length:
            position += 1
            continue
        literal_length = position - anchor
        literals += window[anchor:position]
        value, reps = offset_value(offset, literal_length, reps)
        sequences.append(Seq(literal_length, length, value))
        position += length
        anchor = position
    literals += window[anchor:]
    return sequences, bytes(literals)


# FSE ENCODING

class FseEncoder:
    def __init__(self, table, log):
        self.log = log
        self.table = table
        self.counts = {}
        self.states = {}
        for state, entry in enumerate(table[:1 << log]):
            self.counts[entry.symbol] = self.counts.get(entry.symbol, 0) + 1
            lookup = self.states.setdefault(entry.symbol, {})
            for next_state in range(entry.baseline, entry.baseline + (1 << entry.bits)):
                lookup[next_state] = state

    def covers(self, symbols):
        return all(symbol in self.counts for symbol in symbols)

    def cost(self, symbols):
        size = 1 << self.log
        return sum(math.log2(size / self.counts[symbol]) for symbol in symbols)


def choose_mode(symbols, repeat, predefined, forced=None):
    if forced is not None:
        return forced
    if len(set(symbols)) == 1:
        return model.MODE_RLE
    options = []
    if repeat.covers(symbols):
        options.append((repeat.cost(symbols), model.MODE_REPEAT))
    if predefined.covers(symbols):
        options.append((predefined.cost(symbols), model.MODE_PREDEFINED))
    if not options:
        raise ValueError("no scoped table mode can code these symbols")
    return min(options)[1]


def encode_sequence_stream(sequences, tables, tail_bits=0, short_bits=0):
    """Sequence bitstream from (table, log) pairs for LL, OF and ML, with (None, 0) for RLE.

    tail_bits leaves that many unread bits at the start of the stream, and short_bits cuts
    that many from the fields read last, to build streams that do not end exactly.
    """
    count = len(sequences)
    codes = []
    extras = []
    for sequence in sequences:
        of = model.highbit(sequence.offset_value)
        ml = ml_code(sequence.match_length)
        ll = ll_code(sequence.literal_length)
        codes.append((ll, of, ml))
        extras.append(((sequence.offset_value - (1 << of), of),
                       (sequence.match_length - model.ML_BASE[ml], model.ML_BITS[ml]),
                       (sequence.literal_length - model.LL_BASE[ll], model.LL_BITS[ll])))

    # State paths, built from the last sequence back
    paths = []
    for kind, (table, log) in enumerate(tables):
        if table is None:
            paths.append(([0] * count, [(0, 0)] * count))
            continue
        encoder = FseEncoder(table, log)
        states = [0] * count
        updates = [(0, 0)] * count
        last_symbol = codes[-1][kind]
        states[-1] = min(state for state in range(1 << log)
                         if table[state].symbol == last_symbol)
        for index in range(count - 2, -1, -1):
            following = states[index + 1]
            state = encoder.states[codes[index][kind]][following]
            entry = table[state]
            states[index] = state
            updates[index] = (following - entry.baseline, entry.bits)
        paths.append((states, updates))

    fields = [(paths[0][0][0], tables[0][1]),
              (paths[1][0][0], tables[1][1]),
              (paths[2][0][0], tables[2][1])]
    for index in range(count):
        fields.extend(extras[index])
        if index < count - 1:
            fields.append(paths[0][1][index])
            fields.append(paths[2][1][index])
            fields.append(paths[1][1][index])
    fields = [item for item in fields if item[1] > 0]
    if tail_bits:
        fields.append((0, tail_bits))
    while short_bits:
        value, bits = fields.pop()
        if bits > short_bits:
            fields.append((value >> short_bits, bits - short_bits))
            break
        short_bits -= bits
    return pack_backward(fields)


def sequences_section(sequences, loaded, modes=None, tail_bits=0, short_bits=0):
    count = len(sequences)
    if count < 128:
        header = bytes([count])
    elif count < 0x7F00:
        header = bytes([(count >> 8) + 128, count & 255])
    else:
        header = bytes([255, (count - 0x7F00) & 255, (count - 0x7F00) >> 8])
    if count == 0:
        return header
    codes = [(ll_code(s.literal_length), model.highbit(s.offset_value), ml_code(s.match_length))
             for s in sequences]
    kinds = (
        (loaded.ll_table, loaded.ll_log, model.LL_PREDEFINED, 6),
        (loaded.of_table, loaded.of_log, model.OF_PREDEFINED, 5),
        (loaded.ml_table, loaded.ml_log, model.ML_PREDEFINED, 6),
    )
    chosen = []
    tables = []
    rle = b""
    for kind, (table, log, predefined, predefined_log) in enumerate(kinds):
        symbols = [code[kind] for code in codes]
        mode = choose_mode(symbols, FseEncoder(table, log), FseEncoder(predefined, predefined_log),
                           None if modes is None else modes[kind])
        chosen.append(mode)
        if mode == model.MODE_RLE:
            tables.append((None, 0))
            rle += bytes([symbols[0]])
        elif mode == model.MODE_REPEAT:
            tables.append((table, log))
        else:
            tables.append((predefined, predefined_log))
    modes_byte = (chosen[0] << 6) | (chosen[1] << 4) | (chosen[2] << 2)
    return header + bytes([modes_byte]) + rle + encode_sequence_stream(sequences, tables,
                                                                        tail_bits, short_bits)


# LITERALS

def plain_literals_header(kind, size):
    if size < 32:
        return bytes([kind | (size << 3)])
    if size < 4096:
        return (kind | (1 << 2) | (size << 4)).to_bytes(2, "little")
    return (kind | (3 << 2) | (size << 4)).to_bytes(3, "little")


def huffman_stream(symbols, codes):
    return pack_backward([codes[symbol] for symbol in symbols])


def treeless_literals(literals, loaded, streams):
    codes = model.huffman_codes(loaded.huffman)
    if any(codes[symbol][1] == 0 for symbol in set(literals)):
        raise ValueError("literal missing from the dictionary's Huffman table")
    count = len(literals)
    if streams == 1:
        payload = huffman_stream(literals, codes)
        if count > 1023 or len(payload) > 1023:
            raise ValueError("one stream holds at most 1,023 literals and bytes")
        value = model.LIT_TREELESS | (count << 4) | (len(payload) << 14)
        return value.to_bytes(3, "little") + payload
    if count < 6:
        raise ValueError("four streams need at least 6 literals")
    per_stream = (count + 3) // 4
    parts = [literals[k * per_stream:(k + 1) * per_stream] for k in range(3)]
    parts.append(literals[3 * per_stream:])
    payloads = [huffman_stream(part, codes) for part in parts]
    jump = b"".join(len(p).to_bytes(2, "little") for p in payloads[:3])
    body = jump + b"".join(payloads)
    size = len(body)
    if count <= 1023 and size <= 1023:
        size_format, bits, width = 1, 10, 3
    elif count <= 16383 and size <= 16383:
        size_format, bits, width = 2, 14, 4
    else:
        size_format, bits, width = 3, 18, 5
    value = model.LIT_TREELESS | (size_format << 2) | (count << 4) | (size << (4 + bits))
    return value.to_bytes(width, "little") + body


def literals_section(literals, loaded, mode="auto", streams="auto"):
    """Literals section in mode auto, raw, rle or treeless, with streams auto, 1 or 4."""
    if mode == "rle" or (mode == "auto" and literals and len(set(literals)) == 1
                         and len(literals) > 2):
        return plain_literals_header(model.LIT_RLE, len(literals)) + literals[:1]
    raw = plain_literals_header(model.LIT_RAW, len(literals)) + literals
    if mode == "raw" or (mode == "auto" and len(literals) < 16):
        return raw
    if streams == "auto":
        streams = 1 if len(literals) <= 1023 else 4
    section = treeless_literals(literals, loaded, streams)
    if mode == "auto" and len(section) >= len(raw):
        return raw
    return section


# BLOCKS

def block_header(block_type, size, last=True):
    return ((size << 3) | (block_type << 1) | int(last)).to_bytes(3, "little")


def raw_block(data):
    return block_header(model.BLOCK_RAW, len(data)) + bytes(data)


def rle_block(byte, count):
    return block_header(model.BLOCK_RLE, count) + bytes([byte])


def compressed_block(literal_section, sequence_section):
    content = literal_section + sequence_section
    return block_header(model.BLOCK_COMPRESSED, len(content)) + content


def compress(data, loaded, literal_mode="auto", streams="auto", modes=None, min_match=MIN_MATCH):
    """Compressed block of data against the loaded dictionary."""
    sequences, literals = find_sequences(data, loaded.content, loaded.reps, min_match)
    return compressed_block(literals_section(literals, loaded, literal_mode, streams),
                            sequences_section(sequences, loaded, modes))


def frame(block, dict_id, content_size):
    """One-block frame around a record, for the zstd command-line decoder."""
    # A 16 KB window keeps blocks up to 8 KB legal even when they decode to nothing.
    descriptor = (2 << 6) | 3
    window = (14 - 10) << 3
    header = (FRAME_MAGIC.to_bytes(4, "little") + bytes([descriptor, window])
              + dict_id.to_bytes(4, "little") + content_size.to_bytes(4, "little"))
    last = bytearray(block)
    last[0] |= 1
    return header + bytes(last)
