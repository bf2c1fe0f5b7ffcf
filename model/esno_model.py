# Arzamas-ESNO reference model
import argparse
import math
import random
import sys

NO_ESTIMATE = 0x8000

# The reset step is 2.050 samples per symbol, the middle of the pull-in range, because
# the pull-in time grows with the square of the rate offset.
STEP_RESET = 0x0F9C1
STEP_MIN = 0x0E000
STEP_MAX = 0x10000
LOCK_METRIC_RESET = 0x4000
LOOP_LATENCY = 12
MIN_BLOCK_SPACING = 16
BLOCK_SAMPLES = 16
CARRIERS_PER_LANE = 64
LANES = 2
REQUEST_MARGIN = 128

# The lanes leave reset through the sample-domain synchronizer and then their
# own, so the words of the first four cycles with rst_smp_n high are ignored.
LANE_RELEASE_CYCLES = 4


# Rounding and ranges

def rhu(v, k):
    if k == 0:
        return v
    return (v >> k) + ((v >> (k - 1)) & 1)


def sat(v, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return low if v < low else high if v > high else v


def usat(v, n):
    high = (1 << n) - 1
    return 0 if v < 0 else high if v > high else v


def clamp(v, low, high):
    return low if v < low else high if v > high else v


def wrap(v, n):
    return v & ((1 << n) - 1)


def swrap(v, n):
    v &= (1 << n) - 1
    return v - (1 << n) if v >> (n - 1) else v


def shift(v, k):
    return v << k if k >= 0 else rhu(v, -k)


def msb(v):
    return v.bit_length() - 1


# Tables

def _quarter_sine():
    return [round(8191 * math.sin(2 * math.pi * j / 1024)) for j in range(257)]


def _sine_table(quarter):
    table = []
    for k in range(1024):
        quadrant, j = k >> 8, k & 255
        if quadrant == 0:
            table.append(quarter[j])
        elif quadrant == 1:
            table.append(quarter[256 - j])
        elif quadrant == 2:
            table.append(-quarter[j])
        else:
            table.append(-quarter[256 - j])
    return table


QUARTER_SINE = _quarter_sine()
SIN = _sine_table(QUARTER_SINE)
COS = [SIN[(k + 256) & 1023] for k in range(1024)]
ATAN = [round(2 ** 16 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(12)]
LOG = [round(2 ** 18 * math.log2(1 + j / 256)) for j in range(257)]
EXP = [round(2 ** 20 * 2 ** (j / 256)) for j in range(257)]

# Farrow constants, from model/farrow_design.py: least-squares fit over the
# raised-cosine spectrum at 2.02 to 2.08 samples per symbol, at scale 2**15
FARROW_U = 7313     # h on d - a
FARROW_V = 21032    # h on b - c, 2629 * 8
FARROW_X = 10983    # g on a + d - b - c
FARROW_Y = 720      # g on a + d, 45 * 16
FARROW_WIDTHS = {"h": 28, "g": 28, "c3": 13, "c2": 14, "c1": 14, "v3": 14, "v2": 14, "y": 14}

# Timing stage

# The strobe lies eta / step of a sample after b. Take mu as eta (2 - step / 2**16)
# instead of dividing, which leaves at most (1 - step / 2**16)**2 of a sample.
# Within the clamp range 0x10000 - step is wrap(-step, 14), so the multiplier
# takes only the low 14 bits of step.
def nco(eta, step):
    strobe = eta < step
    mu = usat(rhu(eta * (0x10000 + wrap(-step, 14)), 20), 12)
    return strobe, mu, wrap(eta - step, 16)


def farrow_terms(a, b, c, d, mu):
    h = FARROW_U * (d - a) + FARROW_V * (b - c)
    g = FARROW_X * (a + d - b - c) + FARROW_Y * (a + d)
    c3 = rhu(h, 15)
    c2 = rhu(2 * g - 3 * h, 16)
    c1 = rhu(h - 2 * g - 65536 * (b - c), 16)
    c0 = b
    v3 = rhu(c3 * mu, 12) + c2
    v2 = rhu(v3 * mu, 12) + c1
    y = rhu(v2 * mu, 12) + c0
    return {"h": h, "g": g, "c3": c3, "c2": c2, "c1": c1, "v3": v3, "v2": v2, "y": y}


def farrow(a, b, c, d, mu):
    return sat(farrow_terms(a, b, c, d, mu)["y"], 14)


def gardner(prev_on_i, prev_on_q, prev_mid_i, prev_mid_q, y_i, y_q):
    product = prev_mid_i * (prev_on_i - y_i) + prev_mid_q * (prev_on_q - y_q)
    return sat(rhu(product, 8), 16)


def timing_correction(e_t, tkp, tki):
    return shift(e_t, 4 - tkp), rhu(e_t, tki + 4)


# The correction saturates eta, because a wrap would add or drop a strobe and
# swap the on-time and mid-point interpolants.
def timing_update(eta, step, e_t, tkp, tki):
    eta_delta, step_delta = timing_correction(e_t, tkp, tki)
    return usat(eta + eta_delta, 16), clamp(step - step_delta, STEP_MIN, STEP_MAX)


# Carrier stage

def derotate(y_i, y_q, phase):
    k = wrap(rhu(phase, 6), 10)
    cs = COS[k]
    sn = SIN[k]
    return rhu(y_i * cs + y_q * sn, 13), rhu(y_q * cs - y_i * sn, 13)


def cordic(z_i, z_q):
    x = 4 * z_i
    y = 4 * z_q
    theta = 0
    if x < 0:
        x, y, theta = -x, -y, 0x8000
    mag8 = 0
    for i in range(12):
        if y >= 0:
            x, y, theta = x + rhu(y, i), y - rhu(x, i), theta + ATAN[i]
        else:
            x, y, theta = x - rhu(y, i), y + rhu(x, i), theta - ATAN[i]
        if i == 7:
            mag8 = x
    return mag8, x, wrap(theta, 16)


def ring_decision(mag8, level, rings, ratio0, ratio1):
    m = rhu(mag8, 2)
    ring = 0
    if rings >= 2 and m >= rhu(level * ratio0, 14):
        ring = 1
    if rings >= 3 and m >= rhu(level * ratio1, 14):
        ring = 2
    return ring, level + rhu(m - level, 6)


def folded_error(theta, points, offset):
    return swrap(theta * points - offset, 16)


def lock_shift(field):
    return 5 + min(field, 5)


def lock_update(lock_metric, e_c, field):
    return lock_metric + rhu(abs(e_c) - lock_metric, lock_shift(field))


def carrier_correction(e_c, ckp, cki):
    return rhu(e_c, ckp + 2), rhu(e_c, cki + 8)


# Moments

MOMENT_SHIFT = 3


def moment_terms(mag):
    u = usat(rhu(mag, MOMENT_SHIFT), 12)
    s2 = u * u
    s4 = rhu(s2 * s2, 16)
    s6 = rhu(s4 * s2, 24)
    return u, s2, s4, s6


# Estimator

def lg(v):
    e = msb(v)
    f = rhu(v << 20, e) - (1 << 20)
    if f == 1 << 20:
        e, f = e + 1, 0
    j, t = f >> 12, f & 0xFFF
    return (e - 20) * (1 << 18) + LOG[j] + rhu((LOG[j + 1] - LOG[j]) * t, 12)


def power(lg_s):
    k = lg_s >> 18
    j, t = (lg_s >> 10) & 0xFF, lg_s & 0x3FF
    return shift(EXP[j] + rhu((EXP[j + 1] - EXP[j]) * t, 10), k)


def estimate(m2, m4, m6, log2_len, unlocked, required, weight_a, weight_b, offset_c):
    # m2n can round up to 2**21 and is kept at 22 bits
    if m2 == 0:
        return NO_ESTIMATE, NO_ESTIMATE
    b = msb(m2)
    m2n = shift(m2, 20 - b)
    m4n = usat(shift(m4, 36 + log2_len - 2 * b), 26)
    m6n = usat(shift(m6, 60 + 2 * log2_len - 3 * b), 29)

    p2 = rhu(m2n * m2n, 20)
    p3 = rhu(p2 * m2n, 20)
    r42 = rhu(m4n * m2n, 20)
    c4 = 2 * p2 - m4n
    c6 = m6n - 9 * r42 + 12 * p3
    if c4 <= 0:
        return NO_ESTIMATE, NO_ESTIMATE
    if c6 <= 0:
        c6 = 1

    lg_s = rhu(weight_a * lg(c4), 14) + rhu(weight_b * lg(c6), 14) + 16 * offset_c
    noise = m2n - power(lg_s)
    if noise <= 0:
        return NO_ESTIMATE, NO_ESTIMATE

    # Bits 15:1 of the margin hold it rounded half-up to 1/128 dB and bit 0
    # the lock state, so that no valid margin reads 0x8000.
    esno = clamp(rhu((lg_s - lg(noise)) * 12330, 22), -32767, 32767)
    half = clamp((esno - required + 1) >> 1, -16383, 16383)
    return wrap(esno, 16), wrap(2 * half + int(not unlocked), 16)


def locked(margin):
    return margin != NO_ESTIMATE and bool(margin & 1)


# Constellation entries

ENTRY_FIELDS = ("rings", "points0", "points1", "points2", "offset0", "offset1", "offset2",
                "ratio0", "ratio1", "lock_limit", "weight_a", "weight_b", "offset_c", "lock_shift")
SIGNED_FIELDS = ("weight_a", "weight_b", "offset_c")


class Entry:
    __slots__ = ENTRY_FIELDS

    def __init__(self, **values):
        for name in ENTRY_FIELDS:
            setattr(self, name, values.get(name, 0))

    def copy(self):
        return Entry(**{name: getattr(self, name) for name in ENTRY_FIELDS})

    def set_field(self, field, value):
        value &= 0xFFFF
        if field == 0:
            self.rings = value & 3
        elif 1 <= field <= 3:
            setattr(self, "points%d" % (field - 1), value & 31)
        elif 4 <= field <= 6:
            setattr(self, "offset%d" % (field - 4), value)
        elif field == 7:
            self.ratio0 = value
        elif field == 8:
            self.ratio1 = value
        elif field == 9:
            self.lock_limit = value
        elif field == 10:
            self.weight_a = swrap(value, 16)
        elif field == 11:
            self.weight_b = swrap(value, 16)
        elif field == 12:
            self.offset_c = swrap(value, 16)
        elif field == 13:
            self.lock_shift = value & 7

    def words(self):
        values = [self.rings, self.points0, self.points1, self.points2,
                  self.offset0, self.offset1, self.offset2, self.ratio0, self.ratio1,
                  self.lock_limit, self.weight_a, self.weight_b, self.offset_c, self.lock_shift]
        return [(field, wrap(value, 16)) for field, value in enumerate(values)]

    def points(self, ring):
        return (self.points0, self.points1, self.points2)[ring] if ring < 3 else 0

    def offset(self, ring):
        return (self.offset0, self.offset1, self.offset2)[ring] if ring < 3 else 0


# Lane words

def sample_word(first, carrier, i, q):
    return (int(first) << 30) | ((carrier & 63) << 24) | (wrap(i, 12) << 12) | wrap(q, 12)


def mode_word(carrier, enable, constellation, log2_len, tkp, tki, ckp, cki):
    payload = ((carrier & 63) << 21) | (int(enable) << 20) | ((constellation & 7) << 17)
    payload |= ((log2_len & 31) << 12) | ((tkp & 7) << 9) | ((tki & 7) << 6)
    payload |= ((ckp & 7) << 3) | (cki & 7)
    return (1 << 31) | payload


def requirement_word(carrier, required):
    return (1 << 31) | (1 << 27) | ((carrier & 63) << 21) | wrap(required, 16)


def entry_word(constellation, field, value):
    return (1 << 31) | (2 << 27) | ((constellation & 7) << 24) | ((field & 15) << 20) | wrap(value, 16)


def request_word():
    return (1 << 31) | (3 << 27)


class ModelError(Exception):
    pass


class Record:
    __slots__ = ("cycle", "lane", "carrier", "constellation", "log2_len", "unlocked",
                 "required", "m2", "m4", "m6")

    def __init__(self, **values):
        for name in self.__slots__:
            setattr(self, name, values[name])


class Result:
    __slots__ = ("cycle", "carrier", "esno", "margin", "record")

    def __init__(self, cycle, carrier, esno, margin, record):
        self.cycle = cycle
        self.carrier = carrier
        self.esno = esno
        self.margin = margin
        self.record = record


class CarrierConfig:
    __slots__ = ("enabled", "constellation", "log2_len", "tkp", "tki", "ckp", "cki",
                 "required", "restart", "relock")

    def __init__(self):
        self.enabled = False
        self.constellation = 0
        self.log2_len = 4
        self.tkp = self.tki = self.ckp = self.cki = 0
        self.required = 0
        self.restart = False
        self.relock = False


class CarrierState:
    __slots__ = ("h0i", "h0q", "h1i", "h1q", "h2i", "h2q", "eta", "step", "half",
                 "on_i", "on_q", "mid_i", "mid_q", "phase", "freq", "level", "lock_metric",
                 "m2", "m4", "m6", "count", "unlocked", "timing_pending", "carrier_pending",
                 "block", "last_sample")

    def __init__(self):
        self.h0i = self.h0q = self.h1i = self.h1q = self.h2i = self.h2q = 0
        self.eta = 0
        self.step = STEP_RESET
        self.half = 0
        self.on_i = self.on_q = self.mid_i = self.mid_q = 0
        self.phase = 0
        self.freq = 0
        self.level = 0
        self.lock_metric = LOCK_METRIC_RESET
        self.m2 = self.m4 = self.m6 = 0
        self.count = 0
        self.unlocked = False
        self.timing_pending = []
        self.carrier_pending = []
        self.block = None
        self.last_sample = None


class Block:
    __slots__ = ("carrier", "start", "samples", "tkp", "tki", "ckp", "cki", "constellation",
                 "entry", "log2_len", "required", "symbols")

    def __init__(self, carrier, start, config, entry):
        self.carrier = carrier
        self.start = start
        self.samples = 0
        self.symbols = 0
        self.tkp = config.tkp
        self.tki = config.tki
        self.ckp = config.ckp
        self.cki = config.cki
        self.constellation = config.constellation
        self.entry = entry.copy()
        self.log2_len = config.log2_len
        self.required = config.required


class Lane:
    def __init__(self, index, top):
        self.index = index
        self.top = top
        self.configs = [CarrierConfig() for _ in range(CARRIERS_PER_LANE)]
        self.states = [None] * CARRIERS_PER_LANE
        self.enabled = 0
        self.context_valid = 0
        self.open_block = None
        self.last_start = None
        self.malformed = 0
        self.accepted = 0
        self.blocks = 0
        self.symbols = 0
        self.records = []
        self.queued = 0

    # Word decode

    def word(self, cycle, data):
        if data >> 31:
            self.config_word(cycle, data)
        else:
            self.sample(cycle, data)

    def config_word(self, cycle, data):
        op = (data >> 27) & 15
        if op <= 1:
            self.queued += 1
            self.update_flags()
        if op == 0:
            carrier = (data >> 21) & 63
            config = self.configs[carrier]
            enabled = bool((data >> 20) & 1)
            constellation = (data >> 17) & 7
            if constellation != config.constellation or (enabled and not config.enabled):
                config.relock = True
            config.enabled = enabled
            self.enabled = (self.enabled & ~(1 << carrier)) | (int(enabled) << carrier)
            config.constellation = constellation
            config.log2_len = clamp((data >> 12) & 31, 4, 16)
            config.tkp = (data >> 9) & 7
            config.tki = (data >> 6) & 7
            config.ckp = (data >> 3) & 7
            config.cki = data & 7
            config.restart = True
        elif op == 1:
            self.configs[(data >> 21) & 63].required = swrap(data, 16)
        elif op == 2:
            self.top.entry_word(cycle, self.index, data)
        elif op == 3:
            self.top.request(cycle, self.index)

    # Block tracker

    def sample(self, cycle, data):
        first = (data >> 30) & 1
        carrier = (data >> 24) & 63
        enabled = self.configs[carrier].enabled
        if first:
            self.open_block = None
            if enabled and (self.last_start is None or cycle - self.last_start >= MIN_BLOCK_SPACING):
                self.start_block(cycle, carrier)
            else:
                if enabled:
                    self.count_malformed()
                return
        else:
            block = self.open_block
            if block is None or block.carrier != carrier or block.samples >= BLOCK_SAMPLES:
                if enabled:
                    self.count_malformed()
                return
        self.open_block.samples += 1
        self.accepted += 1
        self.process(cycle, self.states[carrier], self.open_block, swrap(data >> 12, 12), swrap(data, 12))

    def update_flags(self):
        # Clear the context of every disabled carrier, with the enables from before the word
        self.context_valid &= self.enabled

    def count_malformed(self):
        if self.malformed < 255:
            self.malformed += 1
            self.top.counts_changed(self.index)

    def start_block(self, cycle, carrier):
        # Whole blocks leave the moment SRAM port enough slots for every carrier word.
        # The model does not count queue drops, so it refuses a stream that could cause one.
        if self.last_start is not None and 7 + self.queued > cycle - self.last_start:
            self.top.ambiguity(cycle, "lane %d: %d carrier words in the block from cycle %d may "
                               "overflow the configuration queue" % (self.index, self.queued, self.last_start))
        self.queued = 0
        config = self.configs[carrier]
        self.update_flags()
        context_valid = (self.context_valid >> carrier) & 1
        self.context_valid |= 1 << carrier

        # A carrier without a valid context starts from the reset state. Corrections
        # of its last block still in flight land in that block's bank and are lost.
        state = self.states[carrier]
        if not context_valid:
            state = CarrierState()
            self.states[carrier] = state
        previous = state.block
        block = Block(carrier, cycle, config, self.top.entries[config.constellation])

        # Refuse new shifts while corrections are in flight. A new constellation is
        # defined there, since each symbol keeps its own block's entry.
        if previous is not None and state.last_sample is not None and \
                cycle - state.last_sample <= LOOP_LATENCY:
            same = (previous.tkp, previous.tki, previous.ckp, previous.cki)
            if same != (block.tkp, block.tki, block.ckp, block.cki):
                self.top.ambiguity(cycle, "lane %d carrier %d: gains change "
                                   "while corrections are in flight" % (self.index, carrier))
        if config.restart:
            state.m2 = state.m4 = state.m6 = 0
            state.count = 0
            state.unlocked = False
            config.restart = False
        if config.relock:
            self.restart_lock(state, cycle, previous.entry.lock_shift if previous else 0)
            config.relock = False
        state.block = block
        self.open_block = block
        self.last_start = cycle
        self.blocks += 1

    @staticmethod
    def restart_lock(state, cycle, field):
        # Corrections that land before the switch cycle count, one in it does not
        pending = state.carrier_pending
        while pending and pending[0][0] < cycle:
            _land, phase_delta, freq_delta, e_c = pending.pop(0)
            state.phase = (state.phase + phase_delta) & 0xFFFF
            state.freq = (state.freq + freq_delta) & 0xFFFF
            if e_c is not None:
                state.lock_metric = lock_update(state.lock_metric, e_c, field)
        state.lock_metric = LOCK_METRIC_RESET
        state.carrier_pending = [entry if entry[0] != cycle else entry[:3] + (None,) for entry in pending]

    # Sample path

    def process(self, t, state, block, x_i, x_q):
        # land earlier timing corrections
        pending = state.timing_pending
        while pending and pending[0][0] < t:
            _land, eta_delta, step_delta = pending.pop(0)
            eta = state.eta + eta_delta
            state.eta = 0 if eta < 0 else 0xFFFF if eta > 0xFFFF else eta
            step = state.step - step_delta
            state.step = STEP_MIN if step < STEP_MIN else STEP_MAX if step > STEP_MAX else step
        state.last_sample = t

        # NCO and strobe
        strobe, mu, state.eta = nco(state.eta, state.step)
        a_i, a_q = state.h2i, state.h2q
        b_i, b_q = state.h1i, state.h1q
        c_i, c_q = state.h0i, state.h0q
        state.h2i, state.h2q = b_i, b_q
        state.h1i, state.h1q = c_i, c_q
        state.h0i, state.h0q = x_i, x_q
        if not strobe:
            return

        # interpolant
        y_i = farrow(a_i, b_i, c_i, x_i, mu)
        y_q = farrow(a_q, b_q, c_q, x_q, mu)
        if state.half:
            state.half = 0
            state.mid_i, state.mid_q = y_i, y_q
            return
        state.half = 1
        e_t = gardner(state.on_i, state.on_q, state.mid_i, state.mid_q, y_i, y_q)
        state.on_i, state.on_q = y_i, y_q
        pending.append((t + LOOP_LATENCY - 1,) + timing_correction(e_t, block.tkp, block.tki))
        self.symbol(t, state, block, y_i, y_q)

    def symbol(self, t, state, block, y_i, y_q):
        # land earlier carrier corrections with this block's lock shift
        pending = state.carrier_pending
        while pending and pending[0][0] < t:
            _land, phase_delta, freq_delta, e_c = pending.pop(0)
            state.phase = (state.phase + phase_delta) & 0xFFFF
            state.freq = (state.freq + freq_delta) & 0xFFFF
            if e_c is not None:
                state.lock_metric = lock_update(state.lock_metric, e_c, block.entry.lock_shift)
        entry = block.entry
        locked = state.lock_metric < entry.lock_limit

        # derotator, CORDIC, ring and error
        z_i, z_q = derotate(y_i, y_q, state.phase)
        state.phase = (state.phase + state.freq) & 0xFFFF
        mag8, mag, theta = cordic(z_i, z_q)
        ring, state.level = ring_decision(mag8, state.level, entry.rings, entry.ratio0, entry.ratio1)
        points = entry.points(ring)
        e_c = folded_error(theta, points, entry.offset(ring))
        pending.append((t + LOOP_LATENCY - 1,) + carrier_correction(e_c, block.ckp, block.cki)
                       + (e_c if points else None,))

        # moments
        _u, s2, s4, s6 = moment_terms(mag)
        state.m2 += s2
        state.m4 += s4
        state.m6 += s6
        state.count += 1
        if not locked:
            state.unlocked = True
        block.symbols += 1
        self.symbols += 1
        if state.count == 1 << block.log2_len:
            record = Record(cycle=t, lane=self.index, carrier=block.carrier,
                            constellation=block.constellation, log2_len=block.log2_len,
                            unlocked=state.unlocked, required=block.required,
                            m2=state.m2, m4=state.m4, m6=state.m6)
            state.m2 = state.m4 = state.m6 = 0
            state.count = 0
            state.unlocked = False
            self.records.append(record)
            self.top.record(record)


# Block top

# The latency from a record's last sample to its result entering the result FIFO,
# and from a request word to its packet's first word, is left to the implementation.
# The report model keeps every outcome exact for any latency in these ranges
# (clk_smp cycles) and reports a stimulus whose outcome would depend on it.
RESULT_LATENCY = (8, 100)
PACKET_START = (0, 150)
MERGE_WINDOW = 16
HK_EDGE = 12
COUNT_GUARD = 48
PACKET_GUARD = 30


class Esno:
    def __init__(self, lanes=LANES, strict=True):
        self.lane_count = lanes
        self.strict = strict
        self.results = []
        self.requests = []
        self.smp_resets = []
        self.count_changes = []
        self.entry_changes = []
        self.ambiguities = []
        self.epoch = 0
        self.reset_smp()

    def reset_smp(self):
        self.lanes = [Lane(k, self) for k in range(self.lane_count)]
        self.entries = [Entry() for _ in range(8)]

    def ambiguity(self, cycle, text):
        self.ambiguities.append((cycle, text))
        if self.strict:
            raise ModelError("cycle %d: %s" % (cycle, text))

    # Shared units

    def entry_word(self, cycle, lane, data):
        constellation = (data >> 24) & 7
        field = (data >> 20) & 15
        self.entries[constellation].set_field(field, data & 0xFFFF)
        self.entry_changes.append((cycle, lane, constellation, field, data & 0xFFFF))

    def request(self, cycle, lane):
        self.requests.append((cycle, lane, self.epoch, self.malformed_total()))

    def counts_changed(self, lane):
        self.count_changes.append((self.cycle, self.epoch, self.malformed_total()))

    def malformed_total(self):
        return min(255, sum(lane.malformed for lane in self.lanes))

    def record(self, record):
        entry = self.entries[record.constellation]
        esno, margin = estimate(record.m2, record.m4, record.m6, record.log2_len, record.unlocked,
                                record.required, entry.weight_a, entry.weight_b, entry.offset_c)
        carrier = CARRIERS_PER_LANE * record.lane + record.carrier
        self.results.append(Result(record.cycle, carrier, esno, margin, record))

    # Sample domain

    def run(self, smp_lines):
        in_reset = False
        reset_start = 0
        first_accepted = 0
        lanes = self.lanes
        for cycle, (reset_n, valid, data) in enumerate(smp_lines):
            self.cycle = cycle
            if not reset_n:
                if not in_reset:
                    reset_start = cycle
                    in_reset = True
                    self.epoch += 1
                    self.reset_smp()
                    lanes = self.lanes
                continue
            if in_reset:
                self.smp_resets.append((reset_start, cycle))
                in_reset = False
                first_accepted = cycle + LANE_RELEASE_CYCLES
            if valid and cycle >= first_accepted:
                for k in range(self.lane_count):
                    if (valid >> k) & 1:
                        lanes[k].word(cycle, data[k])
        if in_reset:
            self.smp_resets.append((reset_start, len(smp_lines)))
        self.end_cycle = len(smp_lines)
        return self


# Housekeeping domain and packets

class Packet:
    def __init__(self, request, start_low, start_high):
        self.requests = [request]
        self.minimum = 1
        self.maximum = 1
        self.start_low = start_low
        self.start_high = start_high
        self.end_low = None
        self.end_high = None


def hk_resets(hk_lines):
    intervals = []
    start = None
    for j, (reset_n, _ready) in enumerate(hk_lines):
        if not reset_n and start is None:
            start = j
        elif reset_n and start is not None:
            intervals.append((3 * start, 3 * j))
            start = None
    if start is not None:
        intervals.append((3 * start, 3 * len(hk_lines)))
    return intervals


def packet_end(hk_lines, start, transfers):
    j = (start + 2) // 3
    while transfers:
        if j >= len(hk_lines) or hk_lines[j][1]:
            transfers -= 1
        j += 1
    return 3 * j


def expected_packets(top, hk_lines):
    report_words = 32 * top.lane_count
    resets = hk_resets(hk_lines)
    smp_resets = top.smp_resets
    low_latency, high_latency = RESULT_LATENCY

    # classify results against housekeeping resets
    visible = []
    dropped = []
    for result in top.results:
        produced_low = result.cycle + low_latency
        produced_high = result.cycle + high_latency
        lost = False
        for start, end in resets:
            if produced_high < start - HK_EDGE or produced_low > end + 2 * HK_EDGE:
                continue
            if produced_low > start + HK_EDGE and produced_high < end - HK_EDGE:
                dropped.append(result)
                lost = True
                continue
            raise ModelError("result of carrier %d completed at %d meets the housekeeping reset "
                             "at %d to %d" % (result.carrier, result.cycle, start, end))
        if not lost:
            visible.append(result)

    def epoch_of(cycle):
        return sum(1 for start, _end in smp_resets if start <= cycle)

    def dropped_at(cycle):
        count = 0
        for result in dropped:
            if epoch_of(result.cycle) != epoch_of(cycle):
                continue
            if result.cycle + high_latency < cycle - COUNT_GUARD:
                count += 1
            elif result.cycle + low_latency <= cycle + COUNT_GUARD:
                raise ModelError("dropped result at %d too close to the request at %d"
                                 % (result.cycle, cycle))
        return min(count, 0xFFFF)

    def malformed_at(cycle, epoch, total):
        for change_cycle, change_epoch, _value in top.count_changes:
            if change_epoch == epoch and abs(change_cycle - cycle) <= COUNT_GUARD:
                raise ModelError("malformed count changes at %d, too close to the request at %d"
                                 % (change_cycle, cycle))
        return total

    # schedule packets
    requests = sorted(set((cycle, epoch, total) for cycle, _lane, epoch, total in top.requests))
    packets = []
    for request in requests:
        cycle = request[0]
        last = packets[-1] if packets else None
        if last is not None and (cycle < last.start_low or cycle - last.requests[0][0] <= MERGE_WINDOW):
            last.requests.append(request)
            continue
        if last is not None and cycle <= last.start_high:
            if last.maximum == 2:
                raise ModelError("request at %d: too many close requests" % cycle)
            last.requests.append(request)
            last.maximum = 2
            last.end_high = packet_end(hk_lines, last.end_high, report_words + 1) + PACKET_GUARD
            continue
        if last is not None and cycle <= last.end_high:
            if last.maximum == 2:
                raise ModelError("request at %d during a packet of uncertain count" % cycle)
            packet = Packet(request, max(cycle, last.end_low), max(cycle, last.end_high) + PACKET_START[1])
        else:
            packet = Packet(request, cycle + PACKET_START[0], cycle + PACKET_START[1])
        packet.end_low = packet_end(hk_lines, packet.start_low, report_words + 1)
        packet.end_high = packet_end(hk_lines, packet.start_high, report_words + 1) + PACKET_GUARD
        packets.append(packet)

    # packet contents
    expected = []
    for packet in packets:
        first = packet.requests[0][0]
        last_request = packet.requests[-1][0]
        for start, end in resets + smp_resets:
            if start <= packet.end_high + PACKET_GUARD and end >= first - PACKET_GUARD:
                raise ModelError("packet of the request at %d meets a reset at %d to %d"
                                 % (first, start, end))
        headers = set()
        for cycle, epoch, total in packet.requests:
            headers.add((dropped_at(cycle), malformed_at(cycle, epoch, total)))
        if len(headers) != 1:
            raise ModelError("merged requests at %s carry different counts" % packet.requests)
        dropped_count, malformed = headers.pop()
        since = max([end for start, end in resets + smp_resets if end <= first] + [0])
        certain = {}
        possible = {}
        for result in visible:
            if result.cycle < since:
                continue
            if result.cycle <= last_request - REQUEST_MARGIN:
                certain[result.carrier] = result
            if result.cycle <= packet.end_high:
                possible[result.carrier] = result
        for carrier, result in possible.items():
            settled = certain.get(carrier)
            if settled is None or (settled.esno, settled.margin) != (result.esno, result.margin):
                raise ModelError("packet of the request at %d: the result of carrier %d completed "
                                 "at %d may or may not be in it" % (last_request, carrier, result.cycle))
        header = (0xA5 << 56) | (report_words << 40) | (dropped_count << 24) | malformed
        words = []
        for w in range(report_words):
            halves = []
            for carrier in (2 * w, 2 * w + 1):
                result = certain.get(carrier)
                if result is None:
                    halves.append((NO_ESTIMATE << 16) | NO_ESTIMATE)
                else:
                    halves.append((result.esno << 16) | result.margin)
            words.append(halves[0] | (halves[1] << 32))
        expected.append((packet.minimum, packet.maximum, header, words, packet))
    return expected


def format_expected(expected):
    lines = []
    for minimum, maximum, header, words, _packet in expected:
        lines.append("P %d %d" % (minimum, maximum))
        lines.append("%016x" % header)
        lines.extend("%016x" % word for word in words)
    lines.append("E")
    return "\n".join(lines) + "\n"


def format_smp(smp_lines):
    return "".join("%x %x %s\n" % (reset_n, valid, " ".join("%08x" % d for d in data))
                   for reset_n, valid, data in smp_lines)


def format_hk(hk_lines):
    return "".join("%x %x\n" % (reset_n, ready) for reset_n, ready in hk_lines)


def parse_smp(text):
    lines = []
    for line in text.splitlines():
        fields = line.split()
        lines.append((int(fields[0], 16), int(fields[1], 16), [int(f, 16) for f in fields[2:]]))
    return lines


def parse_hk(text):
    return [tuple(int(f, 16) for f in line.split()) for line in text.splitlines()]


def simulate(smp_lines, hk_lines, lanes=LANES):
    top = Esno(lanes).run(smp_lines)
    return top, expected_packets(top, hk_lines)


# Unit vectors

STAGES = {
    "farrow": (
        [("a_i", 12, True), ("a_q", 12, True), ("b_i", 12, True), ("b_q", 12, True),
         ("c_i", 12, True), ("c_q", 12, True), ("d_i", 12, True), ("d_q", 12, True),
         ("mu", 12, False)],
        [("y_i", 14, True), ("y_q", 14, True)]),
    "nco": (
        [("eta", 16, False), ("step", 17, False)],
        [("strobe", 1, False), ("mu", 12, False), ("eta_next", 16, False)]),
    "gardner": (
        [("prev_on_i", 14, True), ("prev_on_q", 14, True), ("prev_mid_i", 14, True),
         ("prev_mid_q", 14, True), ("y_i", 14, True), ("y_q", 14, True),
         ("eta", 16, False), ("step", 17, False), ("tkp", 3, False), ("tki", 3, False)],
        [("e_t", 16, True), ("eta_next", 16, False), ("step_next", 17, False)]),
    "derotator": (
        [("y_i", 14, True), ("y_q", 14, True), ("phase", 16, False)],
        [("z_i", 15, True), ("z_q", 15, True)]),
    "cordic": (
        [("z_i", 15, True), ("z_q", 15, True)],
        [("mag8", 18, False), ("mag", 18, False), ("theta", 16, False)]),
    "carrier_loop": (
        [("mag8", 18, False), ("theta", 16, False), ("level", 16, False),
         ("lock_metric", 16, False), ("phase", 16, False), ("freq", 16, False),
         ("ckp", 3, False), ("cki", 3, False), ("rings", 2, False),
         ("points0", 5, False), ("points1", 5, False), ("points2", 5, False),
         ("offset0", 16, False), ("offset1", 16, False), ("offset2", 16, False),
         ("ratio0", 16, False), ("ratio1", 16, False), ("lock_limit", 16, False),
         ("lock_shift", 3, False)],
        [("locked", 1, False), ("ring", 2, False), ("level_next", 16, False),
         ("e_c", 16, True), ("lock_metric_next", 16, False), ("phase_next", 16, False),
         ("freq_next", 16, False)]),
    "moments": (
        [("mag", 18, False)],
        [("u", 12, False), ("s2", 24, False), ("s4", 32, False), ("s6", 32, False)]),
    "estimator": (
        [("m2", 40, False), ("m4", 48, False), ("m6", 48, False), ("log2_len", 5, False),
         ("unlocked", 1, False), ("required", 16, True), ("weight_a", 16, True),
         ("weight_b", 16, True), ("offset_c", 16, True)],
        [("esno", 16, False), ("margin", 16, False)]),
}


def _edge_signed(rng, bits, spread=None):
    high = (1 << (bits - 1)) - 1
    choice = rng.random()
    if choice < 0.05:
        return high
    if choice < 0.10:
        return -high - 1
    if choice < 0.13:
        return 0
    if spread is not None:
        return clamp(round(rng.gauss(0, spread)), -high - 1, high)
    return rng.randint(-high - 1, high)


def _edge_unsigned(rng, bits):
    choice = rng.random()
    if choice < 0.05:
        return (1 << bits) - 1
    if choice < 0.10:
        return 0
    return rng.randrange(1 << bits)


def _farrow_case(rng):
    values = {}
    for name in ("a", "b", "c", "d"):
        values[name + "_i"] = _edge_signed(rng, 12)
        values[name + "_q"] = _edge_signed(rng, 12)
    values["mu"] = _edge_unsigned(rng, 12)
    for part in ("i", "q"):
        values["y_" + part] = farrow(values["a_" + part], values["b_" + part],
                                     values["c_" + part], values["d_" + part], values["mu"])
    return values


def _nco_case(rng):
    eta = _edge_unsigned(rng, 16)
    step = rng.randint(STEP_MIN, STEP_MAX) if rng.random() < 0.9 else rng.choice((STEP_MIN, STEP_MAX))
    if rng.random() < 0.2:
        eta = clamp(step + rng.randint(-3, 3), 0, 0xFFFF)
    strobe, mu, eta_next = nco(eta, step)
    return {"eta": eta, "step": step, "strobe": int(strobe), "mu": mu, "eta_next": eta_next}


def _gardner_case(rng):
    values = {}
    for name in ("prev_on_i", "prev_on_q", "prev_mid_i", "prev_mid_q", "y_i", "y_q"):
        values[name] = _edge_signed(rng, 14, spread=3000)
    values["eta"] = _edge_unsigned(rng, 16)
    values["step"] = rng.randint(STEP_MIN, STEP_MAX)
    if rng.random() < 0.1:
        values["step"] = rng.choice((STEP_MIN, STEP_MAX))
    values["tkp"] = rng.randrange(8)
    values["tki"] = rng.randrange(8)
    e_t = gardner(values["prev_on_i"], values["prev_on_q"], values["prev_mid_i"],
                  values["prev_mid_q"], values["y_i"], values["y_q"])
    values["e_t"] = e_t
    values["eta_next"], values["step_next"] = timing_update(values["eta"], values["step"], e_t,
                                                            values["tkp"], values["tki"])
    return values


def _derotator_case(rng):
    y_i = _edge_signed(rng, 14)
    y_q = _edge_signed(rng, 14)
    phase = _edge_unsigned(rng, 16)
    if rng.random() < 0.1:
        phase = rng.randrange(1024) * 64 + rng.choice((31, 32, 33))
    z_i, z_q = derotate(y_i, y_q, phase)
    return {"y_i": y_i, "y_q": y_q, "phase": phase, "z_i": z_i, "z_q": z_q}


def _cordic_case(rng):
    z_i = _edge_signed(rng, 15)
    z_q = _edge_signed(rng, 15)
    if rng.random() < 0.1:
        z_q = 0
    if rng.random() < 0.1:
        z_i = 0
    mag8, mag, theta = cordic(z_i, z_q)
    return {"z_i": z_i, "z_q": z_q, "mag8": mag8, "mag": mag, "theta": theta}


def _carrier_loop_case(rng):
    values = {
        "theta": _edge_unsigned(rng, 16),
        "level": rng.randrange(1 << 16) if rng.random() < 0.3 else rng.randint(500, 20000),
        "lock_metric": _edge_unsigned(rng, 16),
        "phase": _edge_unsigned(rng, 16),
        "freq": _edge_unsigned(rng, 16),
        "ckp": rng.randrange(8),
        "cki": rng.randrange(8),
        "rings": rng.randrange(4),
        "points0": rng.choice((0, 1, 4, 8, 12, 31, rng.randrange(32))),
        "points1": rng.choice((0, 12, 16, rng.randrange(32))),
        "points2": rng.choice((16, rng.randrange(32))),
        "offset0": _edge_unsigned(rng, 16),
        "offset1": _edge_unsigned(rng, 16),
        "offset2": _edge_unsigned(rng, 16),
        "ratio0": rng.randint(0x4000, 0xC000) if rng.random() < 0.8 else _edge_unsigned(rng, 16),
        "ratio1": rng.randint(0x8000, 0xFFFF) if rng.random() < 0.8 else _edge_unsigned(rng, 16),
        "lock_limit": _edge_unsigned(rng, 16),
        "lock_shift": rng.randrange(8),
    }
    values["mag8"] = clamp(round(values["level"] * 4 * rng.uniform(0.2, 3.0)), 0, (1 << 18) - 1)
    if rng.random() < 0.1:
        values["mag8"] = _edge_unsigned(rng, 18)
    entry = Entry(**{name: values[name] for name in ENTRY_FIELDS if name in values})
    ring, level_next = ring_decision(values["mag8"], values["level"], entry.rings,
                                     entry.ratio0, entry.ratio1)
    if rng.random() < 0.05:
        # fold the decided ring's error to -32768, whose magnitude needs 17 bits
        values["offset%d" % ring] = (values["theta"] * entry.points(ring) - 0x8000) & 0xFFFF
        entry = Entry(**{name: values[name] for name in ENTRY_FIELDS if name in values})
    points = entry.points(ring)
    e_c = folded_error(values["theta"], points, entry.offset(ring))
    phase_delta, freq_delta = carrier_correction(e_c, values["ckp"], values["cki"])
    values.update({
        "locked": int(values["lock_metric"] < values["lock_limit"]),
        "ring": ring,
        "level_next": level_next,
        "e_c": e_c,
        "lock_metric_next": (lock_update(values["lock_metric"], e_c, values["lock_shift"]) if points
                             else values["lock_metric"]),
        "phase_next": wrap(values["phase"] + phase_delta, 16),
        "freq_next": wrap(values["freq"] + freq_delta, 16),
    })
    return values


def _moments_case(rng):
    choice = rng.random()
    if choice < 0.1:
        mag = rng.randint(262079 - 64, (1 << 18) - 1)
    elif choice < 0.15:
        mag = rng.randrange(128)
    else:
        mag = rng.randrange(160000)
    u, s2, s4, s6 = moment_terms(mag)
    return {"mag": mag, "u": u, "s2": s2, "s4": s4, "s6": s6}


def _estimator_case(rng):
    from gen_cases import TABLE
    log2_len = rng.randint(4, 16)
    unlocked = int(rng.random() < 0.05)
    required = _edge_signed(rng, 16, spread=2000)
    choice = rng.random()
    if choice < 0.75:
        design = rng.choice(list(TABLE.values()))
        entry = design.entry()
        amplitude = rng.uniform(150, 2500)
        esno_db = rng.uniform(-3, 30)
        signal = amplitude ** 2
        noise = signal / 10 ** (esno_db / 10)
        ka, k6 = design.kurtosis(rng.uniform(-0.15, 0.0))
        count = 1 << log2_len
        jitter = 1 + rng.gauss(0, 0.3) / math.sqrt(count)
        moment2 = (signal + noise) * jitter
        moment4 = (ka * signal ** 2 + 4 * signal * noise + 2 * noise ** 2) * jitter ** 2
        moment6 = (k6 * signal ** 3 + 9 * ka * signal ** 2 * noise + 18 * signal * noise ** 2
                   + 6 * noise ** 3) * jitter ** 3
        m2 = min(round(count * moment2), (1 << 40) - 1)
        m4 = min(round(count * moment4 / 2 ** 16), (1 << 48) - 1)
        m6 = min(round(count * moment6 / 2 ** 40), (1 << 48) - 1)
        weight_a, weight_b, offset_c = entry.weight_a, entry.weight_b, entry.offset_c
    else:
        m2 = rng.choice((0, 1, rng.randrange(1 << 40), (1 << 40) - 1, 1 << rng.randrange(40)))
        m4 = rng.choice((0, rng.randrange(1 << 48), (1 << 48) - 1))
        m6 = rng.choice((0, rng.randrange(1 << 48), (1 << 48) - 1))
        weight_a = _edge_signed(rng, 16)
        weight_b = _edge_signed(rng, 16)
        offset_c = _edge_signed(rng, 16)
    esno, margin = estimate(m2, m4, m6, log2_len, unlocked, required, weight_a, weight_b, offset_c)
    return {"m2": m2, "m4": m4, "m6": m6, "log2_len": log2_len, "unlocked": unlocked,
            "required": required, "weight_a": weight_a, "weight_b": weight_b,
            "offset_c": offset_c, "esno": esno, "margin": margin}


CASE_MAKERS = {
    "farrow": _farrow_case,
    "nco": _nco_case,
    "gardner": _gardner_case,
    "derotator": _derotator_case,
    "cordic": _cordic_case,
    "carrier_loop": _carrier_loop_case,
    "moments": _moments_case,
    "estimator": _estimator_case,
}


def describe(stage):
    inputs, outputs = STAGES[stage]
    lines = ["# %s: one line per case, inputs then outputs, hex, two's complement at the field width" % stage]
    for direction, fields in (("in", inputs), ("out", outputs)):
        for name, width, signed in fields:
            lines.append("%-3s %-18s %2d %s" % (direction, name, width, "signed" if signed else "unsigned"))
    return "\n".join(lines)


def format_case(stage, values):
    inputs, outputs = STAGES[stage]
    fields = []
    for name, width, _signed in inputs + outputs:
        fields.append("%0*x" % ((width + 3) // 4, wrap(values[name], width)))
    return " ".join(fields)


def vectors(stage, count, seed):
    rng = random.Random("%s:%d" % (stage, seed))
    maker = CASE_MAKERS[stage]
    return [format_case(stage, maker(rng)) for _ in range(count)]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="esno_model.py")
    parser.add_argument("--describe", metavar="STAGE", choices=sorted(STAGES))
    commands = parser.add_subparsers(dest="command")
    vector_parser = commands.add_parser("vectors")
    vector_parser.add_argument("stage", choices=sorted(STAGES))
    vector_parser.add_argument("--count", type=int, default=1000)
    vector_parser.add_argument("--seed", type=int, default=1)
    vector_parser.add_argument("--describe", action="store_true")
    args = parser.parse_args(argv)

    if args.command is None:
        if args.describe is None:
            parser.error("give a command or --describe STAGE")
        print(describe(args.describe))
        return 0

    if args.describe:
        print(describe(args.stage))
        return 0
    sys.stdout.write("\n".join(vectors(args.stage, args.count, args.seed)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
