"""MER analyzer reference model"""

import numpy as np

from tables import A, KB, LOG2_STEP, RECIP, T

RECIP_TABLE = np.array(RECIP, dtype=np.int64)
LOG_TABLE = np.array(T, dtype=np.int64)
ENERGY_TABLE = np.array(KB + [0, 0, 0], dtype=np.int64)

# register map
REG_ID = 0x0000
REG_CORE_STATUS = 0x0004
REG_CONTROL = 0x0100
REG_SID = 0x0104
REG_WINDOW = 0x0108
REG_CONFIG = 0x010C
REG_STATUS = 0x0110
REG_FREQ = 0x0114
REG_PHASE = 0x0118
REG_SYMBOLS = 0x011C
REG_SUBCARRIERS = 0x0120
REG_STALLS = 0x0124
REG_GRANTS = 0x0128
REG_REPORT_WORDS = 0x012C
REG_PROFILE = 0x1000

ID_VALUE = 0x4D455201
CONFIG_RESET = (1 << 18) | (2 << 16) | (6 << 12) | (3 << 8) | (4 << 4)

WINDOW_SIZE = 2048
MAP_SIZE = 256
CODE_UNTRAINED = 252
CODE_ZERO_ERROR = 251


# ---------------------------------------------------------------- arithmetic

def as_array(value):
    return np.asarray(value, dtype=np.int64)


def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def bit_length(value):
    # Values stay below 2**53, so the float conversion is exact.
    value = as_array(value)
    _, exponent = np.frexp(value.astype(np.float64))
    return np.where(value > 0, exponent, 0).astype(np.int64)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rotate(xi, xq, phase):
    xi = as_array(xi)
    xq = as_array(xq)
    phase = as_array(phase)

    # split into quadrant and residual
    shifted = (phase + 8192) & 0xFFFF
    quadrant = shifted >> 14
    residual = (shifted & 16383) - 8192

    # rotate by whole quadrants
    u = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [xi, xq, -xi], -xq)
    v = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [xq, -xi, -xq], xi)

    # rotate by the residual
    angle = -residual
    for i in range(12):
        direction = np.where(angle >= 0, 1, -1)
        u, v = u - direction * (v >> i), v + direction * (u >> i)
        angle = angle - direction * A[i]
    assert np.all(np.abs(u) < 8192) and np.all(np.abs(v) < 8192), "rotation left 14 bits"

    # compensate the CORDIC gain
    yi = sat((311 * u) >> 9, 13)
    yq = sat((311 * v) >> 9, 13)
    return yi, yq


def vector_angle(gi, gq):
    gi = int(gi)
    gq = int(gq)
    if gi == 0 and gq == 0:
        return 0

    # normalize to 13 bits
    shift = 0
    while not (-4096 <= gi >> shift <= 4095 and -4096 <= gq >> shift <= 4095):
        shift += 1
    u = gi >> shift
    v = gq >> shift

    # fold into the right half plane
    angle = 0
    if u < 0:
        u = -u
        v = -v
        angle = 32768

    # drive v to zero
    for i in range(14):
        direction = 1 if v >= 0 else -1
        u, v = u + direction * (v >> i), v - direction * (u >> i)
        angle = (angle + direction * A[i]) & 0xFFFF
        assert -32768 <= u < 32768 and -32768 <= v < 32768, "vectoring left 16 bits"
    return signed(angle, 16)


def coefficient(ci, cq, power):
    ci = as_array(ci)
    cq = as_array(cq)
    power = as_array(power)

    # look up the reciprocal of the normalized power
    length = bit_length(power)
    normalized = power << (16 - length)
    recip = RECIP_TABLE[(normalized >> 7) & 255]

    # scale the correlation
    wi = sat((ci * recip) >> (length + 3), 16)
    wq = sat((-(cq * recip)) >> (length + 3), 16)

    # use unity while the power is still zero
    wi = np.where(power == 0, 4096, wi)
    wq = np.where(power == 0, 0, wq)
    return wi, wq


def equalize(wi, wq, yi, yq):
    zi = sat((wi * yi - wq * yq) >> 12, 14)
    zq = sat((wi * yq + wq * yi) >> 12, 14)
    return zi, zq


def axis_decision(value, bits):
    # Bits of 0 give a zero decision; the clamp keeps the shift counts legal.
    safe_bits = np.maximum(bits, 1)
    level = value >> (12 - safe_bits)
    level = np.clip(level, -(1 << (safe_bits - 1)), (1 << (safe_bits - 1)) - 1)
    decision = (2 * level + 1) << (11 - safe_bits)
    return np.where(bits == 0, 0, decision)


def slice_decision(zi, zq, loading, pilot, pilot_neg, probe):
    loading = as_array(loading)
    pilot = as_array(pilot)
    pilot_neg = as_array(pilot_neg)
    probe = as_array(probe)

    # slice data by loading
    di = axis_decision(zi, (loading + 1) >> 1)
    dq = axis_decision(zq, loading >> 1)

    # substitute known values
    known = np.where((pilot == 1) & (pilot_neg == 1) & (probe == 0), -1024, 1024)
    reference = (probe == 1) | (pilot == 1)
    di = np.where(reference, known, di)
    dq = np.where(reference, 0, dq)
    return di, dq


def samples(yi, yq, di, dq, ei, eq):
    sample_ci = (yi * di + yq * dq) >> 9
    sample_cq = (yq * di - yi * dq) >> 9
    sample_power = (yi * yi + yq * yq) >> 9
    sample_error = 16 * (ei * ei + eq * eq)
    return sample_ci, sample_cq, sample_power, sample_error


def to_float(value):
    value = as_array(value)
    length = bit_length(value)
    exponent = np.where(value < 512, 0, length - 9)
    fraction = np.where(value < 512, value, (value >> np.maximum(exponent - 1, 0)) - 512)
    return (exponent << 9) | fraction


def from_float(word):
    word = as_array(word)
    exponent = (word >> 9) & 31
    fraction = word & 511
    return np.where(exponent == 0, fraction, (512 + fraction) << np.maximum(exponent - 1, 0))


def weight_shift(wshift):
    return min(max(wshift, 1), 8)


def update(state, sample, wshift):
    ci, cq, power, error_word = state
    sample_ci, sample_cq, sample_power, sample_error = sample
    shift = weight_shift(wshift)
    count = error_word >> 14
    first = count == 0

    # weight each average
    new_ci = np.where(first, sample_ci, ci - (ci >> shift) + (sample_ci >> shift))
    new_cq = np.where(first, sample_cq, cq - (cq >> shift) + (sample_cq >> shift))
    new_power = np.where(first, sample_power, power - (power >> shift) + (sample_power >> shift))

    # Seed the error power from the second update. The first decision uses
    # the unity coefficient, and its error would hold the MER down for many
    # symbols.
    error = from_float(error_word & 0x3FFF)
    weighted = error - (error >> shift) + (sample_error >> shift)
    new_error = np.select([first, count == 1], [0, sample_error], weighted)

    # repack the error power with its count
    new_count = np.minimum(count + 1, 3)
    new_word = (new_count << 14) | to_float(new_error)
    return new_ci, new_cq, new_power, new_word


def mer_code(error_word, upd, ntrain, class_index):
    error_word = as_array(error_word)
    count = error_word >> 14
    value = from_float(error_word & 0x3FFF)

    # take the log of the error power
    length = bit_length(value)
    mantissa = ((value << 7) >> np.maximum(length, 1)) & 63
    log_error = LOG2_STEP * (length - 1) + LOG_TABLE[mantissa]

    # compare with the symbol energy
    code = np.clip((ENERGY_TABLE[class_index] - log_error + 32) >> 6, 0, 251)
    code = np.where(value == 0, CODE_ZERO_ERROR, code)
    return np.where((as_array(upd) == 0) | (count < max(ntrain, 1)), CODE_UNTRAINED, code)


def group_delay(pairs):
    gi = 0
    gq = 0
    for (ci0, cq0), (ci1, cq1) in pairs:
        gi += ci0 * ci1 + cq0 * cq1
        gq += cq0 * ci1 - ci0 * cq1
    return vector_angle(gi, gq)


def loop_update(phase, freq, theta, kp, ki):
    error = theta << 8
    freq = int(sat(freq + (error >> ki), 24))
    phase = (phase + freq + (error >> kp)) & 0xFFFFFF
    return phase, freq


def lane_update(y, fields, state, wshift):
    yi, yq = y
    loading, pilot, pilot_neg, probe = fields
    ci, cq, power, error_word = state

    # equalize and decide
    wi, wq = coefficient(ci, cq, power)
    zi, zq = equalize(wi, wq, yi, yq)
    di, dq = slice_decision(zi, zq, loading, pilot, pilot_neg, probe)
    ei = zi - di
    eq = zq - dq

    # weight the new samples in
    new_state = update(state, samples(yi, yq, di, dq, ei, eq), wshift)
    return {"y": (yi, yq), "fields": fields, "state_in": state, "w": (wi, wq), "z": (zi, zq),
            "d": (di, dq), "e": (ei, eq), "state": new_state}


def lane_row(step, item, wshift):
    pick = lambda values: tuple(int(as_array(value).reshape(-1)[item] if np.ndim(value) else value)
                                for value in values)
    return {key: pick(step[key]) for key in ("y", "fields", "state_in", "w", "z", "d", "e", "state")} | {"wshift": wshift}


def profile_fields(byte):
    return {
        "loading": byte & 15,
        "pilot": (byte >> 4) & 1,
        "pilot_neg": (byte >> 5) & 1,
        "excluded": (byte >> 6) & 1,
    }


# ---------------------------------------------------------------- records

class Config:
    def __init__(self, word=CONFIG_RESET):
        self.word = word & 0xFF07FFF1

    msize = property(lambda self: self.word & 1)
    wshift = property(lambda self: (self.word >> 4) & 15)
    kp = property(lambda self: (self.word >> 8) & 15)
    ki = property(lambda self: (self.word >> 12) & 15)
    ntrain = property(lambda self: (self.word >> 16) & 3)
    report_burst_end = property(lambda self: (self.word >> 18) & 1)
    report_every = property(lambda self: (self.word >> 24) & 255)


def config_word(msize=0, wshift=4, kp=3, ki=6, ntrain=2, report_burst_end=1, report_every=0):
    return (msize | (wshift << 4) | (kp << 8) | (ki << 12) | (ntrain << 16)
            | (report_burst_end << 18) | (report_every << 24))


class Analyzer:
    def __init__(self):
        self.profile = np.zeros(WINDOW_SIZE, dtype=np.int64)
        self.trace = None
        self.batch = True
        self.reset()

    # control

    def reset(self):
        self.config = Config()
        self.sid = 0
        self.window = 0
        self.counters = {"subcarriers": 0, "grants": 0, "report_words": 0}
        self.restart()

    def restart(self):
        self.maps = [np.zeros((MAP_SIZE, 2), dtype=np.int64) for _ in range(2)]
        self.active = 0
        self.cur_parity = 1
        self.grant_queue = []
        self.symbols = 0
        self.report_down = 0
        self.phase = 0
        self.freq = 0
        self.thetas = []
        self.state = np.zeros((4, WINDOW_SIZE), dtype=np.int64)
        self.words = []
        self.symbol = None
        self.pending = []
        self.report_open = None
        self.minislot_state = None

    def write_register(self, address, data):
        self.flush()
        if address == REG_CONTROL:
            if data & 1:
                self.restart()
        elif address == REG_SID:
            self.sid = data & 0x3FFF
            self.restart()
        elif address == REG_WINDOW:
            self.window = data & 0xFF0
            self.restart()
        elif address == REG_CONFIG:
            self.config = Config(data)
        elif REG_PROFILE <= address < REG_PROFILE + 4 * WINDOW_SIZE:
            self.profile[(address - REG_PROFILE) >> 2] = data & 255

    def read_register(self, address):
        self.flush()
        values = {
            REG_ID: ID_VALUE,
            REG_CORE_STATUS: 0,
            REG_CONTROL: 0,
            REG_SID: self.sid,
            REG_WINDOW: self.window,
            REG_CONFIG: self.config.word,
            REG_STATUS: (self.cur_parity << 1),
            REG_FREQ: self.freq & 0xFFFFFFFF,
            REG_PHASE: self.phase,
            REG_SYMBOLS: self.symbols & 0xFFFFFFFF,
            REG_SUBCARRIERS: self.counters["subcarriers"] & 0xFFFFFFFF,
            REG_STALLS: 0,
            REG_GRANTS: self.counters["grants"] & 0xFFFFFFFF,
            REG_REPORT_WORDS: self.counters["report_words"] & 0xFFFFFFFF,
        }
        if REG_PROFILE <= address < REG_PROFILE + 4 * WINDOW_SIZE:
            return int(self.profile[(address - REG_PROFILE) >> 2])
        return values[address]

    # grants

    def offer_grant(self, data):
        self.grant_queue.append(data)
        self.drain_grants()

    def drain_grants(self):
        while self.grant_queue:
            data = self.grant_queue[0]
            parity = (data >> 29) & 1
            if data & 0x3FFF != self.sid:
                self.grant_queue.pop(0)
                continue
            if parity == self.cur_parity:
                break
            self.grant_queue.pop(0)
            first = (data >> 14) & 255
            count = ((data >> 22) & 63) + 1
            probe = (data >> 28) & 1
            spare = self.maps[1 - self.active]
            for minislot in range(first, min(first + count, MAP_SIZE)):
                spare[minislot, 0] = 1
                spare[minislot, 1] |= probe
            self.counters["grants"] += 1

    def swap_maps(self):
        self.cur_parity ^= 1
        self.maps[self.active][:] = 0
        self.active = 1 - self.active
        self.drain_grants()

    # beats

    def accept_beat(self, tdata, tuser, tlast):
        if (tuser >> 12) & 1:
            self.start_symbol(tuser)

        # locate the beat in the window
        index = tuser & 0xFFF
        offset = index - self.window
        in_window = index >= self.window and offset < WINDOW_SIZE
        msize = self.config.msize
        minislot = (offset >> (4 if msize else 3)) & 255 if in_window else 0
        entry = self.maps[self.active][minislot]
        processed = bool(in_window and entry[0])
        position_mask = 7 if msize else 3
        record = {
            "index": index,
            "offset": offset,
            "minislot": minislot,
            "ms_first": ((offset >> 1) & position_mask) == 0,
            "ms_last": ((offset >> 1) & position_mask) == position_mask,
            "processed": processed,
            "symbol": self.symbol,
            "x": [(signed(tdata >> (24 * lane), 12), signed(tdata >> (24 * lane + 12), 12))
                  for lane in range(2)],
            "sub": [],
        }

        # look up the profile
        if processed:
            probe = int(entry[1])
            for lane in range(2):
                fields = profile_fields(int(self.profile[offset + lane]))
                loading = fields["loading"]
                upd = int(not fields["excluded"] and (probe or fields["pilot"] or 1 <= loading <= 12))
                fields.update(upd=upd, probe=probe)
                record["sub"].append(fields)
        self.pending.append(record)
        if not self.batch:
            self.flush()

        if tlast:
            self.close_symbol()

    def start_symbol(self, tuser):
        self.close_symbol()
        self.flush()

        # swap maps at a frame start
        if (tuser >> 15) & 1:
            self.swap_maps()

        # advance the phase loop
        number = self.symbols
        if number >= 1:
            theta = self.thetas[number - 3] if number >= 3 else 0
            self.phase, self.freq = loop_update(self.phase, self.freq, theta,
                                                self.config.kp, self.config.ki)

        # mark for report
        every = self.config.report_every
        marked = every != 0 and self.report_down == 0
        marked = marked or bool(self.config.report_burst_end and (tuser >> 14) & 1)
        self.report_down = (every - 1) & 255 if self.report_down == 0 else self.report_down - 1

        self.symbol = {
            "number": number,
            "count": number & 0xFFF,
            "phase": self.phase >> 8,
            "marked": marked,
            "pilot_sum": [0, 0],
            "open": True,
        }
        self.thetas.append(None)
        self.symbols += 1

    def close_symbol(self):
        self.flush()
        symbol = self.symbol
        if symbol is None or not symbol["open"]:
            return
        symbol["open"] = False
        self.thetas[symbol["number"]] = vector_angle(*symbol["pilot_sum"])

        # end the report packet
        if self.minislot_state is not None and self.report_open is not None:
            raise ValueError("minislot %d reported in part" % self.minislot_state["minislot"])
        if self.report_open is not None:
            self.words[-1] = (1 << 32) | self.words[-1]
            self.report_open = None

    def flush(self):
        # Process the pending beats in chunks of distinct addresses, so that
        # every read sees the writes of earlier subcarriers.
        pending = self.pending
        self.pending = []
        while pending:
            seen = set()
            size = 0
            for record in pending:
                if record["processed"]:
                    if record["offset"] in seen:
                        break
                    seen.add(record["offset"])
                size += 1
            self.process(pending[:size])
            pending = pending[size:]

    def process(self, records):
        lanes = [(record, lane) for record in records if record["processed"]
                 for lane in range(2) if record["sub"][lane]["upd"]]
        if lanes:
            self.datapath(lanes)
        for record in records:
            self.report(record)

    def datapath(self, lanes):
        symbol = lanes[0][0]["symbol"]
        for record, lane in lanes:
            if record["symbol"] is not symbol:
                raise ValueError("records of two symbols in one chunk")
        field = lambda name: as_array([record["sub"][lane][name] for record, lane in lanes])
        address = as_array([record["offset"] + lane for record, lane in lanes])
        xi = as_array([record["x"][lane][0] for record, lane in lanes])
        xq = as_array([record["x"][lane][1] for record, lane in lanes])
        loading, pilot, pilot_neg, probe = field("loading"), field("pilot"), field("pilot_neg"), field("probe")

        # derotate
        yi, yq = rotate(xi, xq, symbol["phase"])

        # read, update and write the state
        state = tuple(self.state[row, address] for row in range(4))
        step = lane_update((yi, yq), (loading, pilot, pilot_neg, probe), state, self.config.wshift)
        for row in range(4):
            self.state[row, address] = step["state"][row]
        self.counters["subcarriers"] += len(lanes)

        # sum the pilots of the symbol
        zi, zq = step["z"]
        pilots = (pilot == 1) & (probe == 0)
        sign = np.where(pilot_neg == 1, -1, 1)
        symbol["pilot_sum"][0] += int(np.sum(np.where(pilots, sign * zi, 0)))
        symbol["pilot_sum"][1] += int(np.sum(np.where(pilots, sign * zq, 0)))

        # keep the results for the report
        class_index = np.where((pilot == 1) | (probe == 1), 0, loading)
        codes = mer_code(step["state"][3], 1, self.config.ntrain, class_index)
        for item, (record, lane) in enumerate(lanes):
            record["sub"][lane]["code"] = int(codes[item])
            record["sub"][lane]["c"] = (int(step["state"][0][item]), int(step["state"][1][item]))

        if self.trace is not None:
            for item in range(len(lanes)):
                self.trace.append(lane_row(step, item, self.config.wshift))

    # report

    def report(self, record):
        symbol = record["symbol"]
        if not record["processed"] or symbol is None or not symbol["marked"]:
            return

        # open the packet with a header
        if self.report_open is not symbol:
            if self.report_open is not None:
                raise ValueError("report packet left open")
            self.report_open = symbol
            self.emit((0xFF << 24) | (symbol["count"] << 12) | record["index"])
            self.minislot_state = None

        # collect the minislot
        if record["ms_first"] or self.minislot_state is None:
            if self.minislot_state is not None:
                raise ValueError("minislot %d reported in part" % self.minislot_state["minislot"])
            self.minislot_state = {"minislot": record["minislot"], "codes": [], "c": {}}
        state = self.minislot_state
        if state["minislot"] != record["minislot"]:
            raise ValueError("minislot %d reported in part" % state["minislot"])
        for lane in range(2):
            sub = record["sub"][lane]
            state["codes"].append(sub.get("code", CODE_UNTRAINED) if sub["upd"] else CODE_UNTRAINED)
            if sub["upd"]:
                state["c"][record["offset"] + lane] = sub["c"]
        if len(state["codes"]) == 4:
            codes = state["codes"]
            self.emit(codes[0] | (codes[1] << 8) | (codes[2] << 16) | (codes[3] << 24))
            state["codes"] = []

        # close the minislot with its group delay
        if record["ms_last"]:
            if state["codes"]:
                raise ValueError("minislot %d ends with half a MER word" % state["minislot"])
            pairs = [(state["c"][k], state["c"][k + 1]) for k in sorted(state["c"]) if k + 1 in state["c"]]
            gd = group_delay(pairs) & 0xFFFF
            self.emit((0xFE << 24) | (state["minislot"] << 16) | gd)
            self.minislot_state = None

    def emit(self, word):
        self.words.append(word)
        self.counters["report_words"] += 1

    def finish(self):
        self.close_symbol()
        return self.words


def run_segment(analyzer, regs, beats, grants):
    for address, data in regs:
        analyzer.write_register(address, data)
    analyzer.words = []
    queue = list(grants)
    for number, (tdata, tuser, tlast) in enumerate(beats):
        while queue and queue[0][0] <= number:
            analyzer.offer_grant(queue.pop(0)[1])
        analyzer.accept_beat(tdata, tuser, tlast)
    for _, data in queue:
        analyzer.offer_grant(data)
    return analyzer.finish()
