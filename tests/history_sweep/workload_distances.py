#!/usr/bin/env python3
import collections
import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "tests", "cases"))
import generate as gen  # noqa: E402

model = gen.model


def stalls(distance):
    return distance >= 57 and distance % 32 >= 25


def history_pieces(block, loaded):
    result = model.decode_block(block, loaded, model.MAX_RECORD)
    position = 0
    pieces = []
    for sequence in result.sequences:
        position += sequence.literal_length
        offset = sequence.offset
        history = sequence.match_length - max(0, offset - position)
        if history > 0 and offset >= 48:
            pieces.append((offset, history))
        position += sequence.match_length
    return pieces, len(result.output)


dicts = gen.load_dictionaries()
vectors = gen.VectorSet("scan", dicts, lambda *a: None, 1)
gen.load_all(vectors)
total_bytes = 0
sram_bytes = 0
stall_bytes = 0
stall_pieces = 0
sram_pieces = 0
long_stall = collections.Counter()
for index in range(48):
    slot = gen.workload_slot(index)
    source = vectors.slot_source[slot]
    data = gen.assets.record(source.index, 500000 + index, 4096)
    block = gen.enc.compress(data, vectors.slots[slot])
    pieces, size = history_pieces(block, vectors.slots[slot])
    total_bytes += size
    for distance, length in pieces:
        sram_pieces += 1
        sram_bytes += length
        if stalls(distance):
            stall_pieces += 1
            stall_bytes += length
            long_stall[min(length // 8, 8)] += 1
print("workload: %d output bytes, %d history matches at distance >= 48 (%d bytes)"
      % (total_bytes, sram_pieces, sram_bytes))
print("in the stalling class (d >= 57, d mod 32 >= 25): %d matches, %d bytes" % (stall_pieces, stall_bytes))
print("their lengths in beats (8 = 64 bytes or more):", dict(sorted(long_stall.items())))
