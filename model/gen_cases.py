#!/usr/bin/env python3
"""Bench vector writer"""

import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel, Traffic, profile_byte, setup_registers
from mer_model import (REG_CONTROL, REG_FREQ, REG_GRANTS, REG_PHASE, REG_PROFILE, REG_REPORT_WORDS,
                       REG_SID, REG_SUBCARRIERS, REG_SYMBOLS, REG_WINDOW, Analyzer, config_word, lane_row,
                       lane_update, run_segment)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# ---------------------------------------------------------------- profiles

def mixed_profile(rng, size, msize=0, pilot_minislots=None, excluded_share=0.03):
    span = 16 if msize else 8
    profile = {}
    for minislot in range(size // span):
        loading = int(rng.integers(1, 13))
        has_pilot = pilot_minislots is None or minislot in pilot_minislots
        for position in range(span):
            offset = minislot * span + position
            if has_pilot and position == 0:
                profile[offset] = profile_byte(pilot=1, pilot_neg=int(rng.integers(0, 2)))
            elif rng.random() < excluded_share:
                profile[offset] = profile_byte(loading=loading, excluded=1)
            else:
                profile[offset] = profile_byte(loading=loading)
    return profile


def add_odd_entries(profile, rng, count):
    # Loadings 0 and 13 to 15 on a data subcarrier are excluded as well.
    offsets = [k for k in sorted(profile) if not profile[k] & 0x50]
    for offset in rng.choice(offsets, size=count, replace=False):
        profile[int(offset)] = profile_byte(loading=int(rng.choice([0, 13, 14, 15])))
    return profile


# ---------------------------------------------------------------- writers

def write_segment(run, number, regs, traffic, analyzer, words, extra=None):
    folder = os.path.join(CASES, run, "seg%d" % number)
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "regs.txt"), "w") as handle:
        for address, data in regs:
            handle.write("W %04X %08X\n" % (address, data))
    with open(os.path.join(folder, "beats.hex"), "w") as handle:
        for tdata, tuser, tlast in traffic.beats:
            handle.write("%017X\n" % ((tlast << 64) | (tuser << 48) | tdata))
    with open(os.path.join(folder, "grants.hex"), "w") as handle:
        for at, data in traffic.grants:
            handle.write("%08X%08X\n" % (at, data))
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for word in words:
            handle.write("%09X\n" % word)

    freq = analyzer.read_register(REG_FREQ)
    meta = [
        ("beats", len(traffic.beats)),
        ("grants", len(traffic.grants)),
        ("words", len(words)),
        ("freq", freq - (1 << 32) if freq >> 31 else freq),
        ("phase", analyzer.read_register(REG_PHASE)),
        ("symbols", analyzer.read_register(REG_SYMBOLS)),
        ("subcarriers", analyzer.read_register(REG_SUBCARRIERS)),
        ("grants_written", analyzer.read_register(REG_GRANTS)),
        ("report_words", analyzer.read_register(REG_REPORT_WORDS)),
    ]
    with open(os.path.join(folder, "meta.txt"), "w") as handle:
        for key, value in meta:
            handle.write("%s %d\n" % (key, value))
    for name, lines in (extra or {}).items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))

    packets = sum(word >> 32 for word in words)
    print("  %s/seg%d: %d beats, %d grants, %d words in %d packets, %d symbols"
          % (run, number, len(traffic.beats), len(traffic.grants), len(words), packets,
             analyzer.read_register(REG_SYMBOLS)), flush=True)
    return len(traffic.beats), len(words)


LEAD_IN_BEATS = 32


def play(analyzer, regs, traffic):
    traffic.check_grant_margin()
    first_start = next(number for number, (_, tuser, _) in enumerate(traffic.beats) if (tuser >> 12) & 1)
    first_end = next(number for number in range(first_start, len(traffic.beats)) if traffic.beats[number][2])
    if first_end + 1 - first_start < LEAD_IN_BEATS:
        raise ValueError("lead-in symbol of %d beats" % (first_end + 1 - first_start))
    return run_segment(analyzer, regs, traffic.beats, traffic.grants)


def lead_in(traffic, indices, beats=LEAD_IN_BEATS):
    # Hold the first frame back until the first grants have settled.
    repeats = -(-beats // len(indices))
    traffic.symbol((indices * repeats)[:max(beats, len(indices))])


# ---------------------------------------------------------------- runs

def run_workload():
    rng = np.random.default_rng(101)
    size = 1920
    profile = add_odd_entries(mixed_profile(rng, size), rng, 12)
    channel = Channel(rng, gain=0.55, phase_deg=-25.0, delay=0.0004, ripple=0.08, mer_db=44.0,
                      offset=0.0004, gain_spread=0.05)
    traffic = Traffic(rng, channel, profile, sid=0x0021)
    indices = list(range(0, size, 2))
    grant_sets = [(0, 64), (64, 64), (128, 64), (192, 48)]

    # lead-in and a probe frame of one symbol
    for first, count in grant_sets:
        traffic.grant(first, count, frame=0, probe=1, at=0)
    lead_in(traffic, indices[:16])
    traffic.symbol(indices, frame_start=True, burst_start=True)
    lengths = [3, 3, 3, 3, 1]
    for frame, length in enumerate(lengths, start=1):
        for first, count in grant_sets:
            traffic.grant(first, count, frame=frame, at=traffic.frame_starts[-1] + 1)
        for position in range(length):
            last = frame == len(lengths) and position == length - 1
            traffic.symbol(indices, frame_start=position == 0, burst_end=last)

    analyzer = Analyzer()
    regs = setup_registers(config_word(report_every=4, report_burst_end=1), 0x0021, 0, profile)
    words = play(analyzer, regs, traffic)
    return [write_segment("workload", 0, regs, traffic, analyzer, words)]


def run_grant_25k(name, minislots):
    rng = np.random.default_rng(102 + minislots)
    window = 0x400
    first = 5
    profile = mixed_profile(rng, 2048, msize=1)
    profile = {k: v for k, v in profile.items() if first * 16 <= k < (first + minislots) * 16}
    channel = Channel(rng, gain=0.6, phase_deg=30.0, delay=0.0003, mer_db=40.0, offset=0.0003)
    traffic = Traffic(rng, channel, profile, window=window, msize=1, sid=0x0B0B)
    indices = [window + first * 16 + 2 * k for k in range(8 * minislots)]

    # Open the first processed symbol with beats below the window when its
    # symbols are shorter than the interlock. The lead-in leaves no stall
    # before that symbol, and without the pad the symbol-start rule would
    # hold the third processed symbol for the missing cycles.
    pad = [window - 2 * k for k in range(max(0, 12 - len(indices)), 0, -1)]

    # six frames of four symbols, the first one a probe
    traffic.grant(first, minislots, frame=0, probe=1, at=0)
    lead_in(traffic, indices)
    for frame in range(6):
        if frame:
            traffic.grant(first, minislots, frame=frame, at=traffic.frame_starts[-1] + 1)
        for position in range(4):
            traffic.symbol((pad if frame == 0 and position == 0 else []) + indices, frame_start=position == 0,
                           burst_start=frame == 0 and position == 0, burst_end=frame == 5 and position == 3)

    analyzer = Analyzer()
    regs = setup_registers(config_word(msize=1, report_every=4), 0x0B0B, window, profile)
    words = play(analyzer, regs, traffic)
    results = [write_segment(name, 0, regs, traffic, analyzer, words)]
    if minislots == 1:
        results.append(alias_segment(name, rng, analyzer, profile, window, first))
    return results


def alias_segment(name, rng, analyzer, profile, window, first):
    channel = Channel(rng, gain=0.6, phase_deg=-20.0, delay=0.0003, mer_db=40.0, offset=0.0002)
    traffic = Traffic(rng, channel, profile, window=window, msize=1, sid=0x0B0C)

    # Follow the granted minislot with beats 2048 above it. They are out of
    # the window but share its state addresses, so they must not enter the
    # interlock history or the next symbol would stall.
    inside = [window + first * 16 + 2 * k for k in range(8)]
    indices = inside + [index + 2048 for index in inside]

    traffic.grant(first, 1, frame=0, probe=1, at=0)
    lead_in(traffic, indices)
    for frame in range(4):
        if frame:
            traffic.grant(first, 1, frame=frame, at=traffic.frame_starts[-1] + 1)
        for position in range(4):
            traffic.symbol(indices, frame_start=position == 0, burst_start=frame == 0 and position == 0,
                           burst_end=frame == 3 and position == 3)

    regs = setup_registers(config_word(msize=1, report_every=2), 0x0B0C, window)
    words = play(analyzer, regs, traffic)
    return write_segment(name, 1, regs, traffic, analyzer, words)


def phase_segment(rng, profile, probe, offset, gain, phase_deg, corners):
    size = 64
    channel = Channel(rng, gain=gain, phase_deg=phase_deg, delay=0.0008, mer_db=40.0, offset=offset)
    traffic = Traffic(rng, channel, profile, sid=0x0155)
    indices = list(range(0, size, 2))
    data_offsets = [k for k in range(size) if profile[k] & 15 and not profile[k] & 0x50]
    chosen = [int(k) for k in rng.choice(data_offsets, size=8, replace=False)]
    values = [(-2048, -2048), (-2048, 2047), (2047, -2048), (2047, 2047)]

    # two bursts back to back; frame 3 has no pilot minislot
    lengths = [4, 4, 4, 1, 4, 4, 4, 4, 4]
    burst_starts = {0, 5}
    burst_ends = {4, 8}
    traffic.grant(0, 8, frame=0, probe=probe, at=0)
    lead_in(traffic, indices)
    for frame, length in enumerate(lengths):
        for position in range(length):
            corner_map = {}
            if corners and frame == 6:
                corner_map = {k: values[(k + position) % 4] for k in chosen}
            traffic.symbol(indices, frame_start=position == 0,
                           burst_start=frame in burst_starts and position == 0,
                           burst_end=frame in burst_ends and position == length - 1, corners=corner_map)
            if position == 0 and frame + 1 < len(lengths):
                at = traffic.frame_starts[-1] + 1
                if frame + 1 == 3:
                    traffic.grant(4, 4, frame=frame + 1, at=at)
                else:
                    traffic.grant(0, 8, frame=frame + 1, at=at)
    return traffic


def run_phase():
    rng = np.random.default_rng(110)
    profile = mixed_profile(rng, 64, pilot_minislots={0, 1, 2, 3})
    results = []
    config = config_word(report_every=2, report_burst_end=1)

    # acquisition without a probe on a mild channel, then with a probe
    analyzer = Analyzer()
    analyzer.trace = []
    traffic = phase_segment(rng, profile, probe=0, offset=0.002, gain=0.62, phase_deg=8.0, corners=True)
    regs = setup_registers(config, 0x0155, 0, profile)
    words = play(analyzer, regs, traffic)
    results.append(write_segment("phase", 0, regs, traffic, analyzer, words))

    traffic = phase_segment(rng, profile, probe=1, offset=-0.003, gain=0.5, phase_deg=-70.0, corners=False)
    regs = setup_registers(config, 0x0155, 0, profile) + [(REG_CONTROL, 1)]
    words = play(analyzer, regs, traffic)
    results.append(write_segment("phase", 1, regs, traffic, analyzer, words))
    trace = analyzer.trace
    analyzer.trace = None

    results.append(short_symbol_segment(rng, analyzer))
    results.append(saturation_segment(rng, analyzer))
    results.append(tail_segment(rng, analyzer))
    return results, trace


def short_symbol_segment(rng, analyzer):
    size = 64
    profile = mixed_profile(rng, size)
    channel = Channel(rng, gain=0.55, phase_deg=35.0, delay=0.0005, mer_db=36.0, offset=0.004)
    traffic = Traffic(rng, channel, profile, sid=0x0156)

    # Symbols of one minislot each, led by its pilot and moving to the next
    # minislot, so that the interlock never stalls and the symbol start hold
    # alone paces the ingress.
    frame_length = 16
    symbols = 192
    traffic.grant(0, 8, frame=0, probe=1, at=0)
    lead_in(traffic, list(range(0, size, 2)))
    for number in range(symbols):
        minislot = number % 8
        frame_start = number % frame_length == 0
        traffic.symbol([8 * minislot + 2 * k for k in range(4)], frame_start=frame_start, burst_start=number == 0,
                       burst_end=number == symbols - 1)
        if frame_start and number + frame_length < symbols:
            traffic.grant(0, 8, frame=traffic.frames, at=traffic.frame_starts[-1] + 1)

    regs = setup_registers(config_word(report_every=5), 0x0156, 0, profile)
    words = play(analyzer, regs, traffic)
    return write_segment("phase", 2, regs, traffic, analyzer, words)


def saturation_segment(rng, analyzer):
    size = 64
    profile = mixed_profile(rng, size)

    # Give some even data subcarriers the densest loadings, then drive them to
    # full scale on a weak channel so that the equalized sample saturates low.
    # Each hit drags the coefficient down for many symbols, so hit each
    # subcarrier only twice, after the probe frame.
    data_offsets = [k for k in range(0, size, 2) if profile[k] & 15 and not profile[k] & 0x50]
    chosen = [int(k) for k in rng.choice(data_offsets, size=12, replace=False)]
    for offset in chosen:
        profile[offset] = profile_byte(loading=12 - offset % 4 // 2)
    channel = Channel(rng, gain=0.2, phase_deg=0.0, mer_db=40.0)
    traffic = Traffic(rng, channel, profile, sid=0x0157)
    indices = list(range(0, size, 2))

    symbols = 16
    traffic.grant(0, 8, frame=0, probe=1, at=0)
    lead_in(traffic, indices)
    for number in range(symbols):
        frame_start = number % 4 == 0
        corners = {}
        if number in (5, 10):
            corners = {k: (-2048, int(rng.integers(-300, 301))) for k in chosen}
        traffic.symbol(indices, frame_start=frame_start, burst_start=number == 0,
                       burst_end=number == symbols - 1, corners=corners)
        if frame_start and number + 4 < symbols:
            traffic.grant(0, 8, frame=traffic.frames, at=traffic.frame_starts[-1] + 1)

    regs = setup_registers(config_word(report_every=1), 0x0157, 0, profile)
    words = play(analyzer, regs, traffic)
    return write_segment("phase", 3, regs, traffic, analyzer, words)


def tail_segment(rng, analyzer):
    size = 64
    profile = mixed_profile(rng, size)
    channel = Channel(rng, gain=0.6, phase_deg=-40.0, delay=0.0006, mer_db=40.0, offset=0.0025)
    traffic = Traffic(rng, channel, profile, sid=0x0158)
    indices = list(range(0, size, 2))

    # Open with the second half of a symbol whose start beat came before the
    # restart. These beats belong to no symbol, so they are dropped and give
    # the phase loop no angle.
    traffic.symbol(indices)
    del traffic.beats[:len(indices) // 2]

    symbols = 16
    traffic.grant(0, 8, frame=0, probe=1, at=0)
    lead_in(traffic, indices)
    for number in range(symbols):
        frame_start = number % 4 == 0
        traffic.symbol(indices, frame_start=frame_start, burst_start=number == 0, burst_end=number == symbols - 1)
        if frame_start and number + 4 < symbols:
            traffic.grant(0, 8, frame=traffic.frames, at=traffic.frame_starts[-1] + 1)

    regs = setup_registers(config_word(report_every=3), 0x0158, 0, profile)
    words = play(analyzer, regs, traffic)
    return write_segment("phase", 4, regs, traffic, analyzer, words)


def run_grants():
    rng = np.random.default_rng(120)
    window = 0x300
    sid = 0x1234
    size = 128
    profile = mixed_profile(rng, size, msize=1)
    channel = Channel(rng, gain=0.6, phase_deg=15.0, delay=0.0002, mer_db=40.0)
    traffic = Traffic(rng, channel, profile, window=window, msize=1, sid=sid)

    # below the window, in the window, above it and at the top of the range
    inside = [window + 2 * k for k in range(size // 2)]
    indices = [window - 16 + 2 * k for k in range(8)] + inside

    # minislot 17 is never granted, but lies above the ends of short grants
    indices += [window + 17 * 16 + 2 * k for k in range(8)]
    indices += [window + 2048 + 2 * k for k in range(8)] + [4080 + 2 * k for k in range(8)]

    # frame 0 has two grants and one for another SID
    traffic.grant(0, 2, frame=0, probe=1, at=0)
    traffic.grant(0, 8, frame=0, sid=0x0777, at=0)
    traffic.grant(5, 2, frame=0, at=0)
    lead_in(traffic, indices)

    plans = {
        1: [(0, 3, 0, None), (2, 4, 0, None), (6, 2, 0, 0x0001)],
        2: [(1, 1, 0, None), (7, 1, 1, None)],
        3: [],
        4: [(0, 8, 0, None), (120, 20, 0, None)],
        5: [(3, 2, 0, None)],
        6: [(0, 8, 0, None)],
    }
    for frame in range(7):
        for position in range(2):
            traffic.symbol(indices, frame_start=position == 0, burst_start=frame == 0 and position == 0,
                           burst_end=frame == 6 and position == 1)
            if position == 0:
                start = traffic.frame_starts[-1]

                # next frame's grants early, the one after next held at the head
                for first, count, probe, other in plans.get(frame + 1, []):
                    traffic.grant(first, count, frame=frame + 1, probe=probe, sid=other, at=start + 2)
                if frame + 2 == 5:
                    for first, count, probe, other in plans.pop(5):
                        traffic.grant(first, count, frame=5, probe=probe, sid=other, at=start + 3)

    analyzer = Analyzer()
    regs = setup_registers(config_word(msize=1, wshift=3, report_every=2), sid, window, profile)
    words = play(analyzer, regs, traffic)
    results = [write_segment("grants", 0, regs, traffic, analyzer, words)]

    # Map sweep: all 256 minislots of a window in one-symbol frames. The first
    # two frames grant alternate runs of four minislots, so that each minislot
    # lies in the lowest or highest grant of a frame, or in a gap between
    # grants, in one of them. The third crosses the 16-minislot slices of the
    # map with grants of 16.
    window = 0x100
    profile = mixed_profile(rng, 2048)
    channel = Channel(rng, gain=0.7, phase_deg=-25.0, delay=0.0003, mer_db=38.0)
    traffic = Traffic(rng, channel, profile, window=window, msize=0, sid=sid)
    indices = [window + 2 * k for k in range(1024)]
    plans = [
        [(first, 4, int(first < 128)) for first in range(0, 256, 8)],
        [(first, 4, 0) for first in range(4, 256, 8)],
        [(first, 16, 0) for first in range(8, 256, 32)],
    ]

    for first, count, probe in plans[0]:
        traffic.grant(first, count, frame=0, probe=probe, at=0)
    lead_in(traffic, indices[:LEAD_IN_BEATS])
    for frame, plan in enumerate(plans):
        traffic.symbol(indices, frame_start=True, burst_start=frame == 0, burst_end=frame == len(plans) - 1)
        if frame + 1 < len(plans):
            start = traffic.frame_starts[-1]
            for first, count, probe in plans[frame + 1]:
                traffic.grant(first, count, frame=frame + 1, probe=probe, at=start + 2)

    regs = setup_registers(config_word(wshift=3, report_every=1), sid, window, profile)
    words = play(analyzer, regs, traffic)
    results.append(write_segment("grants", 1, regs, traffic, analyzer, words))
    return results


def simple_traffic(rng, profile, sid, symbols, frame_length=4, probe=1, size=None, offset=0.0005):
    size = size or max(profile) + 1
    channel = Channel(rng, gain=0.58, phase_deg=-12.0, delay=0.0006, mer_db=40.0, offset=offset)
    traffic = Traffic(rng, channel, profile, sid=sid)
    indices = list(range(0, size, 2))
    minislots = size // 8
    traffic.grant(0, minislots, frame=0, probe=probe, at=0)
    lead_in(traffic, indices)
    for number in range(symbols):
        frame_start = number % frame_length == 0
        traffic.symbol(indices, frame_start=frame_start, burst_start=number == 0,
                       burst_end=number == symbols - 1)
        if frame_start and number + frame_length < symbols:
            traffic.grant(0, minislots, frame=traffic.frames)
    return traffic


def run_backpressure():
    rng = np.random.default_rng(130)
    profile = mixed_profile(rng, 128)
    traffic = simple_traffic(rng, profile, 0x0042, 16)
    analyzer = Analyzer()
    regs = setup_registers(config_word(report_every=1), 0x0042, 0, profile)
    words = play(analyzer, regs, traffic)
    return [write_segment("backpressure", 0, regs, traffic, analyzer, words)]


def run_profile_race():
    rng = np.random.default_rng(140)
    profile = mixed_profile(rng, 64)
    traffic = simple_traffic(rng, profile, 0x0099, 24)
    analyzer = Analyzer()
    regs = setup_registers(config_word(report_every=3), 0x0099, 0, profile)
    words = play(analyzer, regs, traffic)

    # Rewrite every entry with its reserved bit toggled; the lookup ignores
    # that bit, so the words do not depend on when a write lands.
    race = []
    for toggle in (0x80, 0x00):
        race += ["W %04X %08X" % (REG_PROFILE + 4 * offset, profile[offset] | toggle) for offset in sorted(profile)]
    return [write_segment("profile_race", 0, regs, traffic, analyzer, words, extra={"race.txt": race})]


def run_restart():
    rng = np.random.default_rng(150)
    profile = mixed_profile(rng, 64)
    analyzer = Analyzer()
    results = []

    traffic = simple_traffic(rng, profile, 0x0101, 12)
    regs = setup_registers(config_word(report_every=2), 0x0101, 0, profile)
    words = play(analyzer, regs, traffic)
    results.append(write_segment("restart", 0, regs, traffic, analyzer, words))

    # new SID; grants for the old one are dropped
    traffic = simple_traffic(rng, profile, 0x0202, 12)
    traffic.grants.insert(0, (0, (traffic.grants[0][1] & ~0x3FFF) | 0x0101))
    regs = [(0x0104, 0x0202)]
    words = play(analyzer, regs, traffic)
    results.append(write_segment("restart", 1, regs, traffic, analyzer, words))
    return results


def run_reset(name, seed, core_reset):
    rng = np.random.default_rng(seed)
    profile = mixed_profile(rng, 64)
    analyzer = Analyzer()
    results = []
    for number in range(2):
        # A core reset clears the counters, a restart only SYMBOLS
        if number and core_reset:
            analyzer.reset()
        traffic = simple_traffic(rng, profile, 0x0300 + number, 10)
        regs = setup_registers(config_word(report_every=2), 0x0300 + number, 0, profile)
        words = play(analyzer, regs, traffic)
        results.append(write_segment(name, number, regs, traffic, analyzer, words))
    return results


def run_frame_hold():
    rng = np.random.default_rng(180)
    sid = 300
    profile = {k: v for k, v in mixed_profile(rng, 368).items() if k < 96 or k >= 360}
    channel = Channel(rng, gain=0.6, phase_deg=20.0, delay=0.0003, mer_db=40.0)
    traffic = Traffic(rng, channel, profile, sid=sid)

    # frame 0: minislots 0 to 11, then four beats above the window
    traffic.grant(0, 40, frame=0, at=0)
    traffic.symbol(list(range(0, 96, 2)) + list(range(2400, 2408, 2)), frame_start=True)

    # frame 1: minislot 0, whose start beat waits behind the full report FIFO
    traffic.symbol(list(range(0, 8, 2)), frame_start=True)

    # Offer the grant once that start beat is accepted: it is for frame 3.
    traffic.grant(45, 1, frame=3, at=traffic.frame_starts[-1] + 1)
    for _ in range(2):
        traffic.symbol(list(range(0, 8, 2)) + list(range(360, 368, 2)), frame_start=True)

    analyzer = Analyzer()
    regs = setup_registers(config_word(ntrain=1, report_burst_end=0, report_every=1), sid, 0, profile)
    words = run_segment(analyzer, regs, traffic.beats, traffic.grants)
    return [write_segment("frame_hold", 0, regs, traffic, analyzer, words)]


def cut_segment(run, number, analyzer, regs, traffic, beats, cut):
    # The write executes as the next-to-last beat is accepted, so the beats
    # before the cut end the run: the packet ends there with tlast.
    del traffic.beats[beats:]
    words = run_segment(analyzer, regs, traffic.beats, traffic.grants)
    analyzer.write_register(*cut)
    return write_segment(run, number, regs, traffic, analyzer, words, extra={"cut.txt": ["W %04X %08X" % cut]})


def run_window_write():
    rng = np.random.default_rng(190)
    sid = 21
    config = config_word(ntrain=1, report_burst_end=0, report_every=1)

    # Loadings 1 to 12 on the 16 granted minislots. Offset 94 is excluded: a
    # beat at index 222 decoded with window start 128 reads it, and shows 252.
    profile = {offset: profile_byte(loading=1 + offset % 12) for offset in range(128)}
    profile[94] |= profile_byte(excluded=1)
    channel = Channel(rng, gain=0.6, phase_deg=10.0, delay=0.0003, mer_db=40.0)
    analyzer = Analyzer()
    results = []

    # seg0: WINDOW written while minislot 5 arrives
    traffic = Traffic(rng, channel, profile, window=0xB0, sid=sid)
    traffic.grant(0, 16, frame=0, at=0)
    traffic.symbol([4000], frame_start=True)
    traffic.symbol([208 + 2 * k for k in range(12)])
    regs = setup_registers(config, sid, 0xB0, profile)
    results.append(cut_segment("window_write", 0, analyzer, regs, traffic, 9, (REG_WINDOW, 0x80)))

    # seg1: SID written as the start beat of frame 1 is accepted. The grant
    # for frame 2 comes after frame 0 has started in the unit too, and waits
    # at the head of the FIFO for that beat.
    traffic = Traffic(rng, channel, profile, window=0x80, sid=sid)
    traffic.grant(0, 16, frame=0, at=0)
    traffic.symbol([208 + 2 * k for k in range(8)], frame_start=True)
    traffic.grant(3, 1, frame=2)
    traffic.symbol([128 + 2 * k for k in range(4)], frame_start=True)
    results.append(cut_segment("window_write", 1, analyzer, [], traffic, 10, (REG_SID, 22)))

    # seg2: the new SID in force, and a grant for the old one dropped
    traffic = Traffic(rng, channel, profile, window=0x80, sid=22)
    traffic.grant(0, 16, frame=0, sid=sid, at=0)
    traffic.grant(0, 16, frame=0, at=0)
    traffic.symbol([208 + 2 * k for k in range(8)], frame_start=True)
    words = run_segment(analyzer, [], traffic.beats, traffic.grants)
    results.append(write_segment("window_write", 2, [], traffic, analyzer, words))
    return results


def plan_lines(plan):
    return ["# written by model/gen_cases.py"] + [" ".join(str(field) for field in step) for step in plan]


def frame_zero(traffic):
    # frame 0: minislots 0 to 3, granted at the start
    traffic.grant(0, 4, frame=0, at=0)
    traffic.symbol(list(range(0, 32, 2)), frame_start=True)


def run_short_frames():
    rng = np.random.default_rng(200)
    sid = 400
    config = config_word(ntrain=1, report_burst_end=0, report_every=1)
    minislots = list(range(12)) + [20, 22, 45]
    profile = {offset: profile_byte(loading=1 + offset % 6)
               for minislot in minislots for offset in range(8 * minislot, 8 * minislot + 8)}
    channel = Channel(rng, gain=0.6, phase_deg=-15.0, delay=0.0003, mer_db=40.0)
    analyzer = Analyzer()
    results = []

    # The later segments keep the profile and CONFIG of seg0 and only restart.
    def write(number, traffic, plan, headers):
        regs = [(REG_CONTROL, 1)]
        if number == 0:
            regs = setup_registers(config, sid, 0, profile) + regs
        words = run_segment(analyzer, regs, traffic.beats, traffic.grants)

        # Stop if the model puts a packet in another frame than the case is built for.
        found = [word & 0xFFFFFFFF for word in words if (word >> 24) & 0xFF == 0xFF]
        if found != headers:
            raise ValueError("short_frames/seg%d: headers %s, the case is built for %s"
                             % (number, " ".join("%08X" % word for word in found),
                                " ".join("%08X" % word for word in headers)))
        results.append(write_segment("short_frames", number, regs, traffic, analyzer, words,
                                     extra={"edges.txt": plan_lines(plan)}))

    # seg0 and seg1: a grant for frame 2 waits at the head through a frame 1 of one or two beats
    for number, frame_1 in enumerate([[3000], [3000, 3002]]):
        traffic = Traffic(rng, channel, profile, sid=sid)
        frame_zero(traffic)
        traffic.grant(10, 1, frame=2)
        first = len(traffic.beats)
        traffic.symbol(frame_1, frame_start=True)
        for _ in range(3):
            traffic.symbol(list(range(80, 88, 2)), frame_start=True)
        plan = [("beat", first, "grant", 1, 40)]
        plan += [("beat", first + k, "beat", first + k - 1, 1) for k in range(1, len(frame_1) + 1)]
        plan.append(("status", first))
        write(number, traffic, plan, [0xFF000000, 0xFF002050])

    # seg2 and seg3: the grant for frame 2 comes an edge after the start beat of
    # frame 1, which waits behind the full report FIFO in seg2 only
    traffic = Traffic(rng, channel, profile, sid=sid)
    traffic.grant(0, 40, frame=0, at=0)
    traffic.symbol(list(range(0, 96, 2)) + list(range(2400, 2408, 2)), frame_start=True)
    first = len(traffic.beats)
    traffic.symbol([3000], frame_start=True)
    traffic.grant(45, 1, frame=2)
    for _ in range(3):
        traffic.symbol(list(range(0, 8, 2)) + list(range(360, 368, 2)), frame_start=True)

    # Frame 1 starts 8 edges after the last beat of frame 0. Back to back, as in
    # frame_hold, the report FIFO stops the issue in the very cycle in which
    # that start beat would leave the ingress; the pause leaves 7 cycles spare.
    plan = [("beat", first, "beat", first - 1, 8), ("grant", 1, "beat", first, 1),
            ("beat", first + 1, "beat", first, 3)]
    write(2, traffic, plan + [("hold", 150, 1)], [0xFF000000, 0xFF002168])
    write(3, traffic, plan, [0xFF000000, 0xFF002168])

    # seg4: three grants queued behind the start beat of frame 1 (three beats)
    # for frame 2, then three behind that of frame 2 (four beats) for frame 3
    traffic = Traffic(rng, channel, profile, sid=sid)
    frame_zero(traffic)

    # Frame 1 starts 40 edges after the last beat of frame 0. Within about 22,
    # the phase loop is still on symbol 0, and the symbol start hold keeps the
    # start beat of frame 3 at issue long enough for any grant unit to write
    # its grants.
    plan = [("beat", 16, "beat", 15, 40)]
    for frame, (length, grants, indices) in enumerate([(3, [12, 13, 20], [3000, 3002, 3004]),
                                                       (4, [14, 15, 22], list(range(160, 168, 2)))], start=1):
        first = len(traffic.beats)
        traffic.symbol(indices, frame_start=True)
        for k, minislot in enumerate(grants, start=1):
            traffic.grant(minislot, 1, frame=frame + 1, at=first + k)
            plan.append(("grant", len(traffic.grants) - 1, "beat", first, k))
        plan += [("beat", first + k, "beat", first + k - 1, 1) for k in range(1, length)]
        plan.append(("beat", first + length, "beat", first, 4))
    traffic.symbol(list(range(176, 184, 2)), frame_start=True)
    write(4, traffic, plan, [0xFF000000, 0xFF0020A0, 0xFF0030B0])

    # seg5: a grant for minislot 10 of parity 1 accepted at the same edge as
    # the start beat of frame 1, 40 edges after frame 0. The same edge counts
    # as later, so the grant waits for frame 3, the following frame of its
    # parity; its beat number places it after that start beat.
    traffic = Traffic(rng, channel, profile, sid=sid)
    frame_zero(traffic)
    first = len(traffic.beats)
    traffic.grant(10, 1, frame=3, at=first + 1)
    for _ in range(3):
        traffic.symbol(list(range(80, 88, 2)), frame_start=True)
    plan = [("beat", first, "beat", first - 1, 40), ("grant", 1, "beat", first - 1, 40), ("status", first)]
    write(5, traffic, plan, [0xFF000000, 0xFF003050])
    return results


# ---------------------------------------------------------------- lane vectors

def lane_vectors(trace):
    rng = np.random.default_rng(160)
    rows = list(trace)

    # random states, inputs and weights for the corners of the arithmetic
    count = 1500
    fields = []
    while len(fields) < count:
        loading = int(rng.integers(0, 16))
        pilot = int(rng.integers(0, 2))
        probe = int(rng.random() < 0.15)
        if probe or pilot or 1 <= loading <= 12:
            fields.append((loading, pilot, int(rng.integers(0, 2)), probe))
    fields = np.array(fields, dtype=np.int64).T
    extremes = np.array([-4096, 4095, 0, -1, 1])
    yi = np.where(rng.random(count) < 0.1, rng.choice(extremes, count), rng.integers(-4096, 4096, count))
    yq = np.where(rng.random(count) < 0.1, rng.choice(extremes, count), rng.integers(-4096, 4096, count))
    ci = rng.integers(-32768, 32768, count)
    cq = rng.integers(-32768, 32768, count)
    power = np.where(rng.random(count) < 0.1, rng.integers(0, 4, count), rng.integers(0, 65536, count))
    error_word = rng.integers(0, 65536, count)
    for item in range(count):
        wshift = int(rng.integers(0, 16))
        state = tuple(np.array([column[item]]) for column in (ci, cq, power, error_word))
        step = lane_update((np.array([yi[item]]), np.array([yq[item]])),
                           tuple(np.array([value]) for value in fields[:, item]), state, wshift)
        rows.append(lane_row(step, 0, wshift))

    def pack(pair, width):
        mask = (1 << width) - 1
        return (pair[0] & mask) | ((pair[1] & mask) << width)

    lines = ["# y sub wshift state_in w z d e state_out: y = {yq, yi} 13+13, sub = sub_info_t "
             "{upd, probe, pilot, pilot_neg, loading}, wshift = CONFIG.WSHIFT, state = {E, P, CQ, CI} "
             "16 each, w d e = {Q, I} 16+16, z = {zq, zi} 14+14"]
    for row in rows:
        loading, pilot, pilot_neg, probe = row["fields"]
        sub = (1 << 7) | (probe << 6) | (pilot << 5) | (pilot_neg << 4) | loading
        state_in = row["state_in"]
        state_out = row["state"]
        lines.append("%07X %02X %X %04X%04X%04X%04X %08X %07X %08X %08X %04X%04X%04X%04X" % (
            pack(row["y"], 13), sub, row["wshift"],
            state_in[3] & 0xFFFF, state_in[2] & 0xFFFF, state_in[1] & 0xFFFF, state_in[0] & 0xFFFF,
            pack(row["w"], 16), pack(row["z"], 14), pack(row["d"], 16), pack(row["e"], 16),
            state_out[3] & 0xFFFF, state_out[2] & 0xFFFF, state_out[1] & 0xFFFF, state_out[0] & 0xFFFF))
    folder = os.path.join(CASES, "lane")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "vectors.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("  lane/vectors.txt: %d from traffic, %d from random states" % (len(trace), count))


RUNS = ["workload", "grant2_25k", "grant1_25k", "phase", "grants", "backpressure", "profile_race",
        "restart", "reset_core", "reset_sample", "reset_fabric", "reset_all", "frame_hold", "window_write",
        "short_frames", "lane"]


def main():
    # Remove only the folders written here, so that stale segments vanish.
    for name in RUNS:
        path = os.path.join(CASES, name)
        if os.path.isdir(path):
            shutil.rmtree(path)

    print("writing tests/cases", flush=True)
    run_workload()
    run_grant_25k("grant2_25k", 2)
    run_grant_25k("grant1_25k", 1)
    _, trace = run_phase()
    run_grants()
    run_backpressure()
    run_profile_race()
    run_restart()
    run_reset("reset_core", 170, core_reset=True)
    run_reset("reset_sample", 171, core_reset=False)
    run_reset("reset_fabric", 172, core_reset=False)
    run_reset("reset_all", 173, core_reset=True)
    run_frame_hold()
    run_window_write()
    run_short_frames()
    lane_vectors(trace)


if __name__ == "__main__":
    main()
