import os
import random
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import assets  # noqa: E402
import budget  # noqa: E402
import encoder as enc  # noqa: E402
import generate  # noqa: E402
import zdec_model as model  # noqa: E402

DICTS = generate.load_dictionaries()


def loaded(index=0):
    return DICTS[index].loaded


def decode(block, index=0, capacity=model.MAX_RECORD):
    return model.decode_block(block, loaded(index), capacity)


def zstd_decode(block, size, index):
    """Content zstd gives for the record in a one-block frame, or None when it refuses it."""
    if shutil.which("zstd") is None:
        raise AssertionError("zstd not found; the cross-check cannot run")
    framed = enc.frame(block, DICTS[index].dictionary.dict_id, size)
    result = subprocess.run(["zstd", "-d", "-q", "-c", "-D", DICTS[index].path], input=framed,
                            capture_output=True)
    return result.stdout if result.returncode == 0 else None


# TABLES

def test_predefined_tables_match_appendix():
    # Rows of the predefined decoding tables, (state, symbol, bits, baseline)
    rows = {
        "ll": [(0, 0, 4, 0), (2, 1, 5, 32), (17, 25, 5, 32), (38, 25, 4, 0), (63, 32, 6, 0)],
        "ml": [(0, 0, 6, 0), (22, 1, 4, 16), (43, 1, 4, 32), (57, 52, 6, 0), (63, 46, 6, 0)],
        "of": [(0, 0, 5, 0), (1, 6, 4, 0), (15, 7, 4, 16), (24, 6, 4, 16), (31, 24, 5, 0)],
    }
    tables = {"ll": model.LL_PREDEFINED, "ml": model.ML_PREDEFINED, "of": model.OF_PREDEFINED}
    for name, expected in rows.items():
        for state, symbol, bits, baseline in expected:
            assert tables[name][state] == model.FseEntry(symbol, bits, baseline), (name, state)


def test_huffman_codes_follow_weight_order():
    weights = [0] * 256
    for symbol, weight in zip(b"ABCDE", (4, 3, 2, 0, 1)):
        weights[symbol] = weight
    weights[ord("F")] = 1
    codes = model.huffman_codes(model.expand_huffman(weights))
    assert codes[ord("A")] == (0b1, 1)
    assert codes[ord("B")] == (0b01, 2)
    assert codes[ord("C")] == (0b001, 3)
    assert codes[ord("E")] == (0b0000, 4)
    assert codes[ord("F")] == (0b0001, 4)
    assert codes[ord("D")][1] == 0


def test_image_rows_hold_the_dictionary_tables():
    for item in DICTS:
        dictionary = item.dictionary
        image = item.loaded
        assert image.huffman == dictionary.huffman
        assert image.ll_table[:1 << dictionary.ll_log] == dictionary.ll_table
        assert image.ml_table[:1 << dictionary.ml_log] == dictionary.ml_table
        assert image.of_table[:1 << dictionary.of_log] == dictionary.of_table
        assert image.content == dictionary.content
        assert (image.ll_log, image.ml_log, image.of_log) == (
            dictionary.ll_log, dictionary.ml_log, dictionary.of_log)
        assert all(length for length in image.dual)
        row = int.from_bytes(image.image[32:64], "little")
        assert (row >> 224) & 0xFF == dictionary.of_table[1].symbol
        assert (row >> 12) & 0xF == dictionary.huffman[9][1]


# ROUND TRIPS

def test_round_trips_in_every_mode():
    rng = random.Random(5)
    for index in range(len(DICTS)):
        for size in (1, 37, 900, 4096, 8192):
            data = assets.record(index, 20000 + size + index, size)
            options = [("auto", "auto", None), ("raw", "auto", (0, 0, 0)),
                       ("treeless", 1, (3, 3, 3)), ("treeless", 4, (0, 3, 0))]
            for literal_mode, streams, modes in options:
                try:
                    block = enc.compress(data, loaded(index), literal_mode, streams, modes)
                except ValueError:
                    continue
                if len(block) > model.MAX_LENGTH:
                    continue
                result = decode(block, index)
                assert result.status == model.OK, (index, size, literal_mode, streams)
                assert result.output == data
                if rng.random() < 0.3:
                    assert zstd_decode(block, len(data), index) == data


def test_plain_blocks():
    data = bytes(range(200))
    assert decode(enc.raw_block(data)).output == data
    assert decode(enc.rle_block(0x5A, 8192)).output == b"\x5a" * 8192
    assert decode(enc.raw_block(b"")).status == model.OK
    result = decode(enc.raw_block(data), capacity=150)
    assert (result.status, result.count) == (model.OVERFLOW, 150)


def test_dictionary_end_split():
    image = loaded(0)
    literals = bytes(range(40)) + b"tail"
    block = generate.explicit_block(literals, [enc.Seq(40, 20, 48 + 3)], image)
    result = decode(block)
    assert result.output[40:48] == image.content[-8:]
    assert result.output[48:60] == bytes(range(12))
    assert result.output[60:] == b"tail"
    assert zstd_decode(block, 64, 0) == result.output


# ERROR RULES

def test_dispatcher_rules():
    assert model.dispatch_check(2, 0, True) == model.CORRUPT
    assert model.dispatch_check(8196, 0, True) == model.CORRUPT
    assert model.dispatch_check(8195, 0, True) is None
    assert model.dispatch_check(3, 0, True) is None
    assert model.dispatch_check(100, 16, True) == model.CORRUPT
    assert model.dispatch_check(100, 64, False) == model.DICT_INVALID


def test_block_header_rules():
    assert decode(enc.block_header(3, 4) + bytes(4)).status == model.CORRUPT
    assert decode(enc.block_header(0, 50) + bytes(49)).status == model.CORRUPT
    assert decode(enc.rle_block(1, 10) + b"\x00").status == model.CORRUPT
    assert decode(enc.rle_block(1, 8193)).status == model.CORRUPT
    block = enc.block_header(2, 2000) + bytes(100)
    assert decode(block).status == model.CORRUPT


def test_literal_rules():
    image = loaded(0)
    rle = enc.compressed_block(enc.plain_literals_header(model.LIT_RLE, 9000) + b"a", b"\x00")
    assert decode(rle).status == model.CORRUPT
    section = bytearray(enc.literals_section(bytes(assets.record(0, 3, 1000)), image,
                                             "treeless", 4))
    value = int.from_bytes(section[:4], "little")
    section[:4] = ((value & ~(0x3FFF << 4)) | (9000 << 4)).to_bytes(4, "little")
    assert decode(enc.compressed_block(bytes(section), b"\x00")).status == model.CORRUPT
    own = bytes([model.LIT_COMPRESSED | (0 << 2) | (10 << 4), 0x40, 0x00]) + bytes(20)
    assert decode(enc.compressed_block(own, b"\x00")).status == model.SOFTWARE
    literals = assets.record(0, 4, 600)
    section = enc.literals_section(literals, image, "treeless", 1)
    assert decode(enc.compressed_block(section[:-1], b"\x00")).status == model.CORRUPT
    codes = model.huffman_codes(image.huffman)
    payload = enc.pack_backward([codes[symbol] for symbol in literals] + [(0, 1)])
    header = model.LIT_TREELESS | (len(literals) << 4) | (len(payload) << 14)
    broken = header.to_bytes(3, "little") + payload
    assert decode(enc.compressed_block(broken, b"\x00")).status == model.CORRUPT
    four = bytearray(enc.literals_section(literals, image, "treeless", 4))
    four[3:5] = (0xFFFF).to_bytes(2, "little")
    assert decode(enc.compressed_block(bytes(four), b"\x00")).status == model.CORRUPT


def test_sequence_header_rules():
    image = loaded(0)
    literals = enc.literals_section(b"0123456789", image, "raw")
    seqs = [enc.Seq(10, 10, 40 + 3)]
    good = enc.sequences_section(seqs, image, (0, 0, 0))
    assert decode(enc.compressed_block(literals, good)).status == model.OK
    reserved = bytearray(good)
    reserved[1] |= 2
    assert decode(enc.compressed_block(literals, bytes(reserved))).status == model.CORRUPT
    fse = bytearray(good)
    fse[1] = 0x20
    assert decode(enc.compressed_block(literals, bytes(fse))).status == model.SOFTWARE
    assert decode(enc.compressed_block(literals, b"")).status == model.CORRUPT
    assert decode(enc.compressed_block(literals, b"\x00\x00")).status == model.CORRUPT
    assert decode(enc.compressed_block(literals, good[:2])).status == model.CORRUPT


def test_sequence_execution_rules():
    image = loaded(3)
    literals = bytes(range(64))

    def run(seqs):
        return decode(generate.explicit_block(literals, seqs, image), 3)

    assert image.reps == (1, 4, 8)
    result = run([enc.Seq(0, 6, 3)])
    assert (result.status, result.count) == (model.CORRUPT, 0)
    result = run([enc.Seq(20, 16, 43), enc.Seq(3, 5, 4), enc.Seq(0, 9, 3)])
    assert (result.status, result.count) == (model.CORRUPT, 44)
    result = run([enc.Seq(30, 10, 23), enc.Seq(0, 7, 3), enc.Seq(0, 6, 1), enc.Seq(0, 5, 2)])
    assert result.status == model.OK
    assert [s.offset for s in result.sequences] == [20, 19, 20, 1]
    result = run([enc.Seq(10, 5, 13), enc.Seq(60, 5, 13)])
    assert (result.status, result.count) == (model.CORRUPT, 15)
    zero = model.LoadedDictionary(image.image, image.content_size, (1, 0, 8), image.tables)
    block = generate.explicit_block(literals, [enc.Seq(6, 5, 2)], zero)
    result = model.decode_block(block, zero, model.MAX_RECORD)
    assert (result.status, result.count) == (model.CORRUPT, 0)


def test_sequence_stream_rules():
    image = loaded(0)
    literals = enc.literals_section(b"0123456789", image, "raw")
    seqs = [enc.Seq(4, 10, 40 + 3), enc.Seq(6, 12, 7)]
    section = enc.sequences_section(seqs, image, (0, 0, 0))
    assert decode(enc.compressed_block(literals, section)).status == model.OK
    longer = section + b"\x01"
    result = decode(enc.compressed_block(literals, longer))
    assert result.status == model.CORRUPT
    shorter = section[:-1]
    if shorter[-1]:
        assert decode(enc.compressed_block(literals, shorter)).status == model.CORRUPT

    # Unread bits flag the last sequence, a short stream the sequence whose update runs out
    literals = enc.literals_section(bytes(range(40)), image, "raw")
    seqs = [enc.Seq(4, 10, 43), enc.Seq(6, 12, 10), enc.Seq(5, 9, 23)]
    section = enc.sequences_section(seqs, image, (0, 0, 0), tail_bits=3)
    result = decode(enc.compressed_block(literals, section))
    assert (result.status, result.count) == (model.CORRUPT, 32)
    seqs = [enc.Seq(4, 10, 43), enc.Seq(6, 12, 10), enc.Seq(2, 5, 1)]
    section = enc.sequences_section(seqs, image, (0, 0, 0), short_bits=2)
    result = decode(enc.compressed_block(literals, section))
    assert (result.status, result.count) == (model.CORRUPT, 14)


def test_sequences_header_comes_before_huffman_streams():
    image = loaded(0)
    literals = assets.record(0, 4, 600)
    codes = model.huffman_codes(image.huffman)
    payload = enc.pack_backward([codes[symbol] for symbol in literals] + [(0, 1)])
    header = model.LIT_TREELESS | (len(literals) << 4) | (len(payload) << 14)
    broken = header.to_bytes(3, "little") + payload
    good = enc.sequences_section([enc.Seq(10, 10, 40 + 3)], image, (0, 0, 0))
    assert decode(enc.compressed_block(broken, good)).status == model.CORRUPT

    # An FSE_Compressed mode in any of the three fields wins over the bad stream
    for modes_byte in (0x80, 0x20, 0x08):
        fse = bytearray(good)
        fse[1] = modes_byte
        assert decode(enc.compressed_block(broken, bytes(fse))).status == model.SOFTWARE

    # The same with one extra bit in the fourth stream of a four-stream section
    share = (len(literals) + 3) // 4
    parts = [literals[k * share:(k + 1) * share] for k in range(4)]
    fields = [[codes[symbol] for symbol in part] for part in parts]
    fields[3].append((0, 1))
    payloads = [enc.pack_backward(items) for items in fields]
    body = b"".join(len(p).to_bytes(2, "little") for p in payloads[:3]) + b"".join(payloads)
    header = model.LIT_TREELESS | (1 << 2) | (len(literals) << 4) | (len(body) << 14)
    four = header.to_bytes(3, "little") + body
    fse = bytearray(good)
    fse[1] = 0x80
    assert decode(enc.compressed_block(four, good)).status == model.CORRUPT
    assert decode(enc.compressed_block(four, bytes(fse))).status == model.SOFTWARE


def test_four_streams_need_six_literals():
    image = loaded(0)
    codes = model.huffman_codes(image.huffman)
    for count, status in ((4, model.CORRUPT), (5, model.CORRUPT), (6, model.OK)):
        literals = b"abcdef"[:count]
        share = (count + 3) // 4
        parts = [literals[k * share:(k + 1) * share] for k in range(3)]
        parts.append(literals[3 * share:])
        payloads = [enc.huffman_stream(part, codes) for part in parts]
        body = b"".join(len(p).to_bytes(2, "little") for p in payloads[:3]) + b"".join(payloads)
        header = model.LIT_TREELESS | (1 << 2) | (count << 4) | (len(body) << 14)
        block = enc.compressed_block(header.to_bytes(3, "little") + body, b"\x00")
        assert decode(block).status == status, count


def test_overflow_limits():
    data = (assets.record(6, 30, 600) * 20)[:12000]
    block = enc.compress(data, loaded(6))
    result = decode(block, 6, capacity=16000)
    assert (result.status, result.count) == (model.OVERFLOW, 8192)
    assert result.output == data[:8192]
    result = decode(block, 6, capacity=100)
    assert (result.status, result.count) == (model.OVERFLOW, 100)
    assert zstd_decode(block, len(data), 6) == data


def test_window_check_is_off_by_default():
    image = loaded(0)
    seqs = [enc.Seq(5, 10, 5 + image.content_size + 1 + 3)]
    block = generate.explicit_block(b"abcdefgh", seqs, image)
    assert decode(block).status == model.OK
    result = model.decode_block(block, image, model.MAX_RECORD, window_check=True)
    assert (result.status, result.count) == (model.WINDOW, 0)


# COMMITTED VECTORS

def test_vector_sets_agree_with_model():
    for name in ("workload", "directed", "short", "mixed", "reload", "raw", "streams", "rates"):
        folder = os.path.join(ROOT, "tests", "cases", "vectors", name)
        expected = {}
        tag = 0
        with open(os.path.join(folder, "cpl.hex")) as handle:
            for line in handle:
                line = line.split("//")[0].strip()
                if not line:
                    continue
                if line.startswith("@"):
                    tag = int(line[1:], 16)
                    continue
                value = int(line, 16)
                expected[tag] = (value >> 14, value & 0x3FFF)
                tag += 1
        memory = budget.read_words(os.path.join(folder, "expmem.hex"))
        for record, image, capacity, _, out_address, tag in budget.read_records(folder):
            status = model.dispatch_check(len(record), out_address, image is not None)
            output = b""
            if status is None:
                result = model.decode_block(record, image, capacity)
                status = result.status
                output = result.output
            assert (status, len(output)) == expected[tag], (name, tag, status, len(output))
            assert budget.read_bytes(memory, out_address, len(output)) == output, (name, tag)


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, item in tests:
        try:
            item()
            print("PASS", name)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL", name, repr(error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
