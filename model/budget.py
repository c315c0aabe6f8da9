#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import zdec_model as model  # noqa: E402

# ASSUMPTIONS
# Stage L spends HEADER_CYCLES on the headers and LIT_LATENCY filling its pipeline, then
# decodes literals. Four streams run one symbol a cycle each. One stream takes a second
# symbol in a cycle when the first code's length is one of the three LOAD_TABLES lengths.
# Raw and RLE literals move one literal-buffer row a cycle.
# Stage S decodes one sequence every two cycles after SEQ_LATENCY. The executor sends one
# beat a cycle holding every segment that fits, once each sequence touching it is decoded.
# A segment from the content store waits one more match-read round trip. Output credits
# never run out.
# Every record needs a Huffman and an FSE fill pass on the one fill port, requested when the
# previous record enters L and S and served in record order.
# Records are fetched one at a time at a beat a cycle, and record r only once r-3 has left S.
# Descriptor i goes to engine i mod 4, as the workload's dictionary order and the
# holder-first dispatch rule give.
ENGINE_WIDTH = 8
ENGINES = 4
SLOTS = 3
FILL_PASS = 264
HEADER_CYCLES = 4
LIT_LATENCY = 4                 # ring read, table read, literal-buffer write
SEQ_LATENCY = 6                 # stream reader, FSE table read, resolver, queue
MRD_ROUND_TRIP = 8
ROW_BYTES = 16
TARGET_FACTOR = 2.5

DEFAULT_SET = os.path.join(HERE, "..", "tests", "cases", "vectors", "workload")


# VECTOR SET READING

def read_words(path):
    words = {}
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                address = int(line[1:], 16)
                continue
            words[address] = int(line, 16).to_bytes(32, "little")
            address += 1
    return words


def read_bytes(words, address, length):
    data = bytearray()
    for offset in range(address, address + length):
        word, lane = divmod(offset, 32)
        data.append(words.get(word, b"\xa5" * 32)[lane])
    return bytes(data)


def read_records(folder):
    """Records of a vector set in submit order.

    Each is (record bytes, loaded dictionary or None, capacity, address lane, output address,
    tag).
    """
    words = read_words(os.path.join(folder, "mem.hex"))
    registers = {}
    banks = [None] * 8
    records = []
    with open(os.path.join(folder, "ops.hex")) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            op = int(line, 16)
            code = op >> 152
            if code == 0x02:
                address = (op >> 32) & 0xFFFF
                value = op & 0xFFFFFFFF
                registers[address] = value
                if address == 0x028:
                    image_address = registers[0x010] | (registers[0x014] << 32)
                    image = read_bytes(words, image_address, model.IMAGE_BYTES)
                    reps = (registers[0x01C] & 0x3FFF, (registers[0x01C] >> 16) & 0x3FFF,
                            registers[0x020] & 0x3FFF)
                    banks[value & 7] = model.LoadedDictionary(image, registers[0x018] & 0x3FFF,
                                                              reps, registers[0x024])
            elif code == 0x01:
                address = op & ((1 << 40) - 1)
                length = (op >> 40) & 0x3FFF
                slot = (op >> 54) & 7
                capacity = (op >> 97) & 0x3FFF
                out_address = (op >> 57) & ((1 << 40) - 1)
                tag = (op >> 111) & 0xFFF
                records.append((read_bytes(words, address, length), banks[slot], capacity,
                                address % 32, out_address, tag))
    return records


# STAGE TIMES

def dual_cycles(lengths, chosen):
    cycles = 0
    index = 0
    while index < len(lengths):
        cycles += 1
        first = lengths[index]
        index += 1
        if index < len(lengths) and first in chosen:
            index += 1
    return cycles


def stage_l(result, loaded, dual=True):
    mode = result.literal_mode
    if mode == "treeless4":
        work = max(len(stream) for stream in result.streams)
    elif mode == "treeless1":
        lengths = result.streams[0]
        work = dual_cycles(lengths, set(loaded.dual) - {0}) if dual else len(lengths)
    else:
        count = len(result.literals) if mode in ("raw", "rle") else result.count
        work = -(-count // ROW_BYTES)
    return HEADER_CYCLES + LIT_LATENCY + work


def stage_s(result, loaded, width=ENGINE_WIDTH):
    ready_by_beat = {}
    position = 0
    decoded = SEQ_LATENCY

    def segment(start, length, ready):
        for beat in range(start // width, (start + length - 1) // width + 1):
            ready_by_beat[beat] = max(ready_by_beat.get(beat, 0), ready)

    for index, sequence in enumerate(result.sequences):
        decoded = SEQ_LATENCY + 2 * (index + 1)
        if sequence.literal_length:
            segment(position, sequence.literal_length, decoded)
        position += sequence.literal_length
        from_content = sequence.offset > position
        if sequence.match_length:
            segment(position, sequence.match_length,
                    decoded + (MRD_ROUND_TRIP if from_content else 0))
        position += sequence.match_length
    if result.count > position:
        segment(position, result.count - position, decoded)
    time = 0
    for beat in range(-(-result.count // width)):
        time = max(time + 1, ready_by_beat.get(beat, 0) + 1)
    return max(time, decoded)


# ENGINE PIPELINE

def engine_timeline(jobs):
    """Cycle at which each record leaves S, for jobs of (fetch beats, T_L, T_S, bytes)."""
    enter_l = []
    enter_s = []
    leave_l = []
    leave_s = []
    fetch_free = 0
    port_free = 0
    for index, (beats, t_l, t_s, _) in enumerate(jobs):
        slot_free = leave_s[index - SLOTS] if index >= SLOTS else 0
        fetched = max(slot_free, fetch_free) + beats
        fetch_free = fetched
        huffman_request = enter_l[index - 1] if index else slot_free
        fse_request = enter_s[index - 1] if index else slot_free
        huffman_done = max(huffman_request, port_free) + FILL_PASS
        port_free = huffman_done
        fse_done = max(fse_request, port_free) + FILL_PASS
        port_free = fse_done
        start_l = max(leave_l[index - 1] if index else 0, fetched, huffman_done)
        enter_l.append(start_l)
        leave_l.append(start_l + t_l)
        start_s = max(leave_s[index - 1] if index else 0, leave_l[-1], fse_done)
        enter_s.append(start_s)
        leave_s.append(start_s + t_s)
    return leave_s


def main(argv):
    parser = argparse.ArgumentParser(description="Engine cycle budget on a vector set")
    parser.add_argument("folder", nargs="?", default=DEFAULT_SET)
    parser.add_argument("--width", type=int, default=ENGINE_WIDTH)
    args = parser.parse_args(argv)
    width = args.width
    target = TARGET_FACTOR * width

    records = read_records(args.folder)
    rows = {}
    engines = [[] for _ in range(ENGINES)]
    for index, (record, loaded, capacity, lane, _, _) in enumerate(records):
        result = model.decode_block(record, loaded, capacity)
        t_l = stage_l(result, loaded)
        t_l_single = stage_l(result, loaded, dual=False)
        t_s = stage_s(result, loaded, width)
        beats = -(-(len(record) + lane) // 32)
        engines[index % ENGINES].append((beats, t_l, t_s, result.count))
        row = rows.setdefault(result.literal_mode, [])
        row.append((len(record), result.count, len(result.literals), len(result.sequences),
                    t_l, t_l_single, t_s, max(t_l, t_s, 2 * FILL_PASS)))

    print("Per record (averages), ENGINE_WIDTH %d, fill pass %d cycles" % (width, FILL_PASS))
    print("%-10s %4s %6s %6s %6s %5s %6s %9s %6s %7s %7s %8s" % (
        "literals", "n", "in", "out", "lits", "seqs", "T_L", "T_L(1/c)", "T_S", "period",
        "worst", "alone"))
    for mode in sorted(rows):
        items = rows[mode]
        mean = [sum(column) / len(items) for column in zip(*items)]
        worst = max(item[7] for item in items)
        # Four engines on records of this kind only
        alone = ENGINES * mean[1] / mean[7]
        print("%-10s %4d %6.0f %6.0f %6.0f %5.0f %6.0f %9.0f %6.0f %7.0f %7d %8.2f" % (
            mode, len(items), *mean, worst, alone))
    print("(T_L(1/c): one symbol a cycle; period: max(T_L, T_S, two fill passes); "
          "alone: bytes/cycle of four engines on that kind only)")
    for mode in sorted(rows):
        items = rows[mode]
        mean = [sum(column) / len(items) for column in zip(*items)]
        alone = ENGINES * mean[1] / mean[7]
        if alone < target:
            stages = {"T_L": mean[4], "T_S": mean[6], "fill": 2 * FILL_PASS}
            binding = max(stages, key=stages.get)
            print("%s records alone miss %.1f by %.1f%%, bound by %s (%.0f sequences, %.0f "
                  "literals a record)" % (mode, target, (target - alone) / target * 100, binding,
                                          mean[3], mean[2]))

    total = 0.0
    print()
    print("%-7s %7s %9s %11s" % ("engine", "records", "cycles", "bytes/cycle"))
    for number, jobs in enumerate(engines):
        leave = engine_timeline(jobs)
        # Steady state: from the second record's end to the last record's end.
        span = leave[-1] - leave[1]
        moved = sum(job[3] for job in jobs[2:])
        rate = moved / span
        total += rate
        print("%-7d %7d %9d %11.2f" % (number, len(jobs), leave[-1], rate))
    print()
    print("four engines: %.2f bytes/cycle against %.1f (2.5 x ENGINE_WIDTH): %s by %.1f%%" % (
        total, target, "meets" if total >= target else "MISSES",
        abs(total - target) / target * 100))
    return 0 if total >= target else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
