#!/usr/bin/env python3
"""Vectors for the phase tracker and report unit tests"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from mer_model import group_delay, loop_update, mer_code, rotate, vector_angle  # noqa: E402

CODE_UNTRAINED = 252


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("gen_vectors: wrote %d lines to %s" % (len(lines), os.path.relpath(path, ROOT)))


# ---------------------------------------------------------------- CORDICs

def rotate_vectors(rng, count):
    full_scale = [2047, -2048, 0, 1, -1, 2046, -2047]
    phases = [0, 1, 0xFFFF, 8191, 8192, 8193, 16383, 16384, 24576, 32767, 32768,
              40960, 49152, 57344, 57343, 0x2000 * 7 + 1]
    cases = [(xi, xq, p) for xi in full_scale for xq in full_scale for p in phases]
    for _ in range(count):
        cases.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047), rng.randint(0, 65535)))
    lines = []
    for xi, xq, phase in cases:
        yi, yq = rotate(xi, xq, phase)
        lines.append("%04x %03x %03x %04x %04x" % (phase, wrap(xq, 12), wrap(xi, 12),
                                                   wrap(int(yq), 13), wrap(int(yi), 13)))
    return lines


def vector_vectors(rng, width, count):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    edges = [0, 1, -1, 4095, 4096, -4096, -4097, 8191, -8192, high, low, high - 1, low + 1]
    cases = [(a, b) for a in edges for b in edges]
    for _ in range(count):
        bits_i = rng.randint(1, width)
        bits_q = rng.randint(1, width)
        cases.append((rng.randint(-(1 << (bits_i - 1)), (1 << (bits_i - 1)) - 1),
                      rng.randint(-(1 << (bits_q - 1)), (1 << (bits_q - 1)) - 1)))
    digits = (width + 3) // 4
    lines = []
    for gi, gq in cases:
        angle = vector_angle(gi, gq)
        lines.append("%0*x %0*x %04x" % (digits, wrap(gi, width), digits, wrap(gq, width), wrap(angle, 16)))
    return lines


def code_vectors(rng):
    lines = []
    words = list(range(0, 65536, 7)) + [0, 1, 2, 511, 512, 0x3FFF, 0x7FFF, 0xBFFF, 0xFFFF,
                                         0xC000, 0xC001, 0xFE00, 0xFFFF, 0x4000, 0x8000]
    for word in words:
        upd = 0 if rng.random() < 0.05 else 1
        class_index = rng.randint(0, 12)
        ntrain = rng.randint(0, 3)
        code = int(mer_code(word, upd, ntrain, class_index))
        lines.append("%04x %x %x %x %02x" % (word, upd, class_index, ntrain, code))
    return lines


# ---------------------------------------------------------------- phase tracker

def phase_vectors(rng, gains):
    """Records with pilots fed back as equalized values, one segment per gain pair."""
    lines = []
    checks = []
    for segment, (kp, ki) in enumerate(gains):
        phase = 0
        freq = 0
        thetas = []
        symbol = -1
        pilot_sum = [0, 0]
        records = []
        symbols = 80
        for number in range(symbols):
            length = rng.choice([1, 1, 1, 2, 3, 6, 12, 20, 40])
            no_end = rng.random() < 0.2
            for beat in range(length):
                records.append({
                    "start": beat == 0,
                    "end": beat == length - 1 and not no_end,
                    "gap": rng.choice([0, 0, 0, 1, 3]),
                    "beat": rng.random() < 0.9,
                    "x": [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2)],
                    "sub": [(rng.random() < 0.9, rng.random() < 0.5, rng.random() < 0.3,
                             rng.random() < 0.1) for _ in range(2)],
                    "z": [(rng.choice([rng.randint(-8192, 8191), -8192, 8191]),
                           rng.randint(-8192, 8191)) for _ in range(2)],
                })
            # occasional symbol without pilots
            if rng.random() < 0.15:
                for record in records[-length:]:
                    record["sub"] = [(upd, False, neg, probe) for upd, _, neg, probe in record["sub"]]

        # expected loop, a symbol closes at its end or at the next start
        symbol_open = False
        for record in records:
            if record["start"]:
                if symbol_open:
                    thetas.append(vector_angle(*pilot_sum))
                symbol += 1
                if symbol >= 1:
                    theta = thetas[symbol - 3] if symbol >= 3 else 0
                    phase, freq = loop_update(phase, freq, theta, kp, ki)
                pilot_sum = [0, 0]
                symbol_open = True
            record["phase"] = phase >> 8
            if record["beat"]:
                for lane in range(2):
                    upd, pilot, neg, probe = record["sub"][lane]
                    if upd and pilot and not probe:
                        sign = -1 if neg else 1
                        pilot_sum[0] += sign * record["z"][lane][0]
                        pilot_sum[1] += sign * record["z"][lane][1]
            if record["end"] and symbol_open:
                thetas.append(vector_angle(*pilot_sum))
                symbol_open = False

        for record in records:
            sub_bits = 0
            for lane in range(2):
                upd, pilot, neg, probe = record["sub"][lane]
                sub_bits |= (upd | (probe << 1) | (pilot << 2) | (neg << 3)) << (4 * lane)
            ys = []
            for lane in range(2):
                yi, yq = rotate(record["x"][lane][0], record["x"][lane][1], record["phase"])
                ys.append((int(yi), int(yq)))
            flags = record["start"] | (record["end"] << 1) | (record["beat"] << 2)
            lines.append("%x %x %x %02x %03x %03x %03x %03x %04x %04x %04x %04x %04x %04x %04x %04x" % (
                segment, record["gap"], flags, sub_bits,
                wrap(record["x"][0][0], 12), wrap(record["x"][0][1], 12),
                wrap(record["x"][1][0], 12), wrap(record["x"][1][1], 12),
                wrap(record["z"][0][0], 14), wrap(record["z"][0][1], 14),
                wrap(record["z"][1][0], 14), wrap(record["z"][1][1], 14),
                wrap(ys[0][0], 13), wrap(ys[0][1], 13), wrap(ys[1][0], 13), wrap(ys[1][1], 13)))
        checks.append("%x %06x %06x %x %x %x" % (segment, wrap(freq, 24), phase, wrap(len(thetas), 3), kp, ki))
    return lines, checks


# ---------------------------------------------------------------- report

def report_vectors(rng, ntrain, symbols):
    """Record stream of the lanes' write stage and the words it must give."""
    lines = []
    words = []
    symbol_count = 0
    open_packet = False
    error_words = [0x0000, 0x0001, 0xC000, 0xFFFF, 0xFE00, 0x41FF, 0x8001, 0xC200, 0xFFFF]

    for _ in range(symbols):
        msize = rng.choice([0, 1])
        beats_per_minislot = 8 if msize else 4
        first_minislot = rng.randint(0, 40)
        minislots = rng.choice([1, 2, 3, 5, 8])
        marked = rng.random() < 0.6
        leading = rng.choice([0, 0, 2])
        trailing = rng.choice([0, 0, 3])
        no_end = rng.random() < 0.15
        records = []

        # beats outside the grant around the granted minislots
        for beat in range(leading + minislots * beats_per_minislot + trailing):
            inside = leading <= beat < leading + minislots * beats_per_minislot
            position = (beat - leading) % beats_per_minislot
            minislot = first_minislot + (beat - leading) // beats_per_minislot
            records.append({
                "beat": inside,
                "ms_first": inside and position == 0,
                "ms_last": inside and position == beats_per_minislot - 1,
                "minislot": minislot & 255 if inside else 0,
                "index": (16 * first_minislot + 2 * (beat - leading)) & 0xFFF,
            })
        records[0]["start"] = True
        total = len(records)
        for number, record in enumerate(records):
            record["start"] = number == 0
            record["end"] = number == total - 1 and not no_end
            record["gap"] = rng.choice([0, 0, 0, 0, 1, 2])
            record["sub"] = []
            for lane in range(2):
                upd = rng.random() < 0.9
                pilot = rng.random() < 0.1
                probe = rng.random() < 0.05
                loading = rng.randint(1, 12)
                if rng.random() < 0.3:
                    error = rng.choice(error_words)
                else:
                    error = rng.randint(0, 65535)
                ci = rng.choice([rng.randint(-32768, 32767), -32768, 32767, 0])
                cq = rng.choice([rng.randint(-32768, 32767), -32768, 32767, 0])
                record["sub"].append({"upd": upd, "pilot": pilot, "probe": probe,
                                      "loading": loading, "error": error, "c": (ci, cq)})

        # expected words
        if open_packet and records:
            words[-1] |= 1 << 32
            open_packet = False
        codes = []
        pairs_c = {}
        for record in records:
            if not (record["beat"] and marked):
                continue
            if not open_packet:
                words.append((0xFF << 24) | ((symbol_count & 0xFFF) << 12) | record["index"])
                open_packet = True
            if record["ms_first"]:
                codes = []
                pairs_c = {}
            for lane in range(2):
                sub = record["sub"][lane]
                class_index = 0 if (sub["pilot"] or sub["probe"]) else sub["loading"]
                codes.append(int(mer_code(sub["error"], int(sub["upd"]), ntrain, class_index)))
                if sub["upd"]:
                    pairs_c[record["index"] + lane] = sub["c"]
            if len(codes) == 4:
                words.append(codes[0] | (codes[1] << 8) | (codes[2] << 16) | (codes[3] << 24))
                codes = []
            if record["ms_last"]:
                pairs = [(pairs_c[k], pairs_c[k + 1]) for k in sorted(pairs_c) if k + 1 in pairs_c]
                gd = group_delay(pairs) & 0xFFFF
                words.append((0xFE << 24) | (record["minislot"] << 16) | gd)
        if open_packet and not no_end:
            words[-1] |= 1 << 32
            open_packet = False

        for record in records:
            sub_bits = []
            for sub in record["sub"]:
                sub_bits.append("%x %x %x %x %04x %04x %04x" % (
                    sub["upd"], sub["probe"], sub["pilot"], sub["loading"], sub["error"],
                    wrap(sub["c"][0], 16), wrap(sub["c"][1], 16)))
            flags = (record["start"] | (record["end"] << 1) | (record["beat"] << 2) | (marked << 3)
                     | (record["ms_first"] << 4) | (record["ms_last"] << 5))
            lines.append("%x %02x %03x %03x %02x %s %s" % (
                record["gap"], flags, symbol_count & 0xFFF, record["index"], record["minislot"],
                sub_bits[0], sub_bits[1]))
        symbol_count += 1

    # a final start record closes the last packet
    if open_packet:
        words[-1] |= 1 << 32
    lines.append("0 01 %03x 000 00 0 0 0 0 0000 0000 0000 0 0 0 0 0000 0000 0000" % (symbol_count & 0xFFF))
    return lines, ["%09x" % word for word in words]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit in every file")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)

    files = {
        "rotate.txt": rotate_vectors(rng, 20000),
        "vector26.txt": vector_vectors(rng, 26, 20000),
        "vector36.txt": vector_vectors(rng, 36, 20000),
        "vector40.txt": vector_vectors(rng, 40, 20000),
        "code.txt": code_vectors(rng),
    }
    files["phase.txt"], files["phase_check.txt"] = phase_vectors(rng, [(3, 6), (0, 0), (15, 15)])
    files["report.txt"], files["report_words.txt"] = report_vectors(rng, 2, 160)

    for name, lines in files.items():
        if arguments.corrupt:
            last = lines[len(lines) // 2]
            lines[len(lines) // 2] = last[:-1] + "%x" % (int(last[-1], 16) ^ 1)
        write_lines(os.path.join(arguments.out, name), lines)


if __name__ == "__main__":
    main()
