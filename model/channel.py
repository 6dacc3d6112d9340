"""Upstream channel and traffic builder"""

import math

import numpy as np

from mer_model import REG_CONFIG, REG_PROFILE, REG_SID, REG_WINDOW
from tables import axis_bits, symbol_energy

# reference symbol energy that sets the noise level
REFERENCE_ENERGY = 2 ** 21

# beats a grant needs to reach its map ahead of a frame start
GRANT_MARGIN = 24


class Channel:
    def __init__(self, rng, gain=0.6, phase_deg=30.0, delay=0.0, ripple=0.0, mer_db=40.0,
                 offset=0.0, gain_spread=0.0):
        self.rng = rng
        self.gain = gain
        self.phase = math.radians(phase_deg)
        self.delay = delay
        self.ripple = ripple
        self.mer_db = mer_db
        self.offset = offset
        self.gain_spread = gain_spread
        self.spread = {}

    def response(self, index):
        if index not in self.spread:
            self.spread[index] = 1.0 + self.gain_spread * (self.rng.random() - 0.5)
        magnitude = self.gain * self.spread[index] * (1.0 + self.ripple * math.cos(index * 0.05))
        angle = self.phase + 2 * math.pi * self.delay * index
        return magnitude * complex(math.cos(angle), math.sin(angle))

    def expected_mer(self, index, class_index):
        if self.mer_db is None:
            return math.inf
        return self.mer_db + 10 * math.log10(symbol_energy(class_index) / REFERENCE_ENERGY)

    def receive(self, indices, values, time):
        rotation = complex(math.cos(2 * math.pi * self.offset * time), math.sin(2 * math.pi * self.offset * time))
        response = np.array([self.response(index) for index in indices])
        received = np.asarray(values, dtype=complex) * response * rotation
        if self.mer_db is not None:
            sigma = np.abs(response) * math.sqrt(REFERENCE_ENERGY / (2 * 10 ** (self.mer_db / 10)))
            received = received + sigma * (self.rng.normal(size=len(indices)) + 1j * self.rng.normal(size=len(indices)))
        xi = np.clip(np.round(received.real), -2048, 2047).astype(np.int64)
        xq = np.clip(np.round(received.imag), -2048, 2047).astype(np.int64)
        return xi, xq


def profile_byte(loading=0, pilot=0, pilot_neg=0, excluded=0):
    return loading | (pilot << 4) | (pilot_neg << 5) | (excluded << 6)


def grant_word(sid, first, count, parity, probe=0):
    return sid | (first << 14) | ((count - 1) << 22) | (probe << 28) | (parity << 29)


def qam_value(rng, loading):
    bits_i, bits_q = axis_bits(loading)

    def axis(bits):
        if bits == 0:
            return 0
        level = int(rng.integers(-(1 << (bits - 1)), 1 << (bits - 1)))
        return (2 * level + 1) << (11 - bits)

    return complex(axis(bits_i), axis(bits_q))


class Traffic:
    def __init__(self, rng, channel, profile, window=0, msize=0, sid=0):
        self.rng = rng
        self.channel = channel
        self.profile = profile
        self.window = window
        self.msize = msize
        self.sid = sid
        self.beats = []
        self.grants = []
        self.frame_starts = []
        self.frames = 0
        self.probe_minislots = set()
        self.next_probe = set()
        self.time = 0

    # grants

    def grant(self, first, count, frame=None, probe=0, sid=None, at=None):
        frame = self.frames if frame is None else frame
        sid = self.sid if sid is None else sid
        at = len(self.beats) if at is None else at
        self.grants.append((at, grant_word(sid, first, count, frame & 1, probe)))
        if probe and sid == self.sid:
            self.next_probe.update(range(first, first + count))

    # symbols

    def symbol(self, indices, frame_start=False, burst_start=False, burst_end=False,
               known=None, corners=None, gap=0):
        self.time += gap
        if frame_start:
            self.frame_starts.append(len(self.beats))
            self.frames += 1
            self.probe_minislots = self.next_probe
            self.next_probe = set()
        # receive both subcarriers of every beat
        subcarriers = [index + lane for index in indices for lane in range(2)]
        values = [known(index) if known else self.known_value(index) for index in subcarriers]
        xi, xq = self.channel.receive(subcarriers, values, self.time)
        for position, subcarrier in enumerate(subcarriers):
            if corners and subcarrier in corners:
                xi[position], xq[position] = corners[subcarrier]

        # pack the beats
        for position, index in enumerate(indices):
            tuser = index & 0xFFF
            if position == 0:
                tuser |= (1 << 12) | (burst_start << 13) | (burst_end << 14) | (frame_start << 15)
            tdata = 0
            for lane in range(2):
                item = 2 * position + lane
                tdata |= (int(xi[item]) & 0xFFF | (int(xq[item]) & 0xFFF) << 12) << (24 * lane)
            self.beats.append((tdata, tuser, int(position == len(indices) - 1)))
        self.time += 1

    def known_value(self, index):
        offset = index - self.window
        byte = self.profile.get(offset, 0) if 0 <= offset < 2048 else 0
        minislot = offset >> (4 if self.msize else 3)
        if 0 <= offset < 2048 and minislot in self.probe_minislots:
            return complex(1024, 0)
        if byte & 0x10:
            return complex(-1024 if byte & 0x20 else 1024, 0)
        loading = byte & 15
        if 1 <= loading <= 12:
            return qam_value(self.rng, loading)
        return qam_value(self.rng, 2)

    # checks

    def check_grant_margin(self):
        # A grant whose parity matches a frame start just after it could land
        # on either side of the swap, so such a grant needs a margin.
        for at, data in self.grants:
            parity = (data >> 29) & 1
            for frame, start in enumerate(self.frame_starts):
                if at <= start < at + GRANT_MARGIN and frame & 1 == parity:
                    raise ValueError("grant offered at beat %d races the frame start at beat %d" % (at, start))


def setup_registers(config, sid, window, profile=None):
    regs = []
    if profile is not None:
        for offset in sorted(profile):
            regs.append((REG_PROFILE + 4 * offset, profile[offset]))
    regs += [(REG_CONFIG, config), (REG_SID, sid), (REG_WINDOW, window)]
    return regs
