# Bench case generator
import collections
import copy
import math
import operator
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import esno_model as model


# Constellation designs
#
# Ring radii follow DVB-S2 at code rate 3/4. ka and k6 are the normalized fourth
# and sixth moments of the symbol magnitude. Amplitude compression is taken as a
# third-order AM/AM curve r (1 - beta r**2) on the unit-power constellation, which
# moves every ring's radius and so the ring ratios; kurtosis(beta) gives ka and k6
# of the compressed constellation.
#
# The estimator's weights follow from log2 S = A log2 c4 + B log2 c6 + C with
# c4 = (2 - ka) S**2 and c6 = q6 S**3, q6 = k6 - 9 ka + 12. A weight w between
# the two estimates gives A = w / 2 and B = (1 - w) / 3. For PSK w = 1. For APSK
# w makes d/dbeta [w log2(2 - ka) / 2 + (1 - w) log2(q6) / 3] vanish at the
# compression the table is set for, so that the two estimates' first-order errors
# cancel. B is rounded to an even count of LSBs and A taken as (1 - 3 B) / 2, so
# that 2 A + 3 B is exactly 1 and the estimate does not move with the level. C is
# then -(A log2(2 - ka) + B log2(q6)) with the rounded A and B. An entry may also
# be given a fixed weight. A PSK entry with w = 1/2 blends the two estimates, and
# because q6 = 4 for PSK its C is negative.
#
# Ring thresholds lie halfway between adjacent radii, over the mean magnitude
# that the level reference follows. Only the outer ring drives the carrier loop:
# the inner rings get POINTS 0 and OFFSET 0, so their folded error is 0. With
# every ring folded by its own count, 16APSK also settles about a twelfth of a
# turn from a true point, where the inner ring holds a third of a turn of error.
# The outer ring alone has no such point, and the magnitudes do not depend on
# which of its phases the loop takes. The gains put the mean proportional gain
# (POINTS times the share of outer-ring symbols, over 2**(ckp + 2)) near 1/32 and
# the integral gain near 2.5e-4 for every constellation, a damping of about 1.
# Narrower loops held worse in the lock study, because the integral shift ends
# at 15. LOCK_LIMIT lies below the lock metric of an unlocked
# carrier (16384, since symbols of unfolded rings leave the metric alone) and
# above that of a locked carrier at the lowest points of the accuracy table.

class Design:
    def __init__(self, name, index, rings, set_beta=0.0, lock_limit=0, gains=(5, 5), weight=None,
                 lock_shift=0):
        self.name = name
        self.index = index
        self.rings = rings
        self.set_beta = set_beta
        self.lock_limit = lock_limit
        self.lock_shift = lock_shift
        self.ckp, self.cki = gains
        self.weight = weight

    def renumbered(self, index):
        """Return the same design at another table index."""
        design = copy.copy(self)
        design.index = index
        return design

    def symbols(self, beta=0.0):
        points = []
        for radius, count, first in self.rings:
            for k in range(count):
                angle = 2 * math.pi * (first + k / count)
                points.append((radius * math.cos(angle), radius * math.sin(angle)))
        power = sum(i * i + q * q for i, q in points) / len(points)
        scale = 1 / math.sqrt(power)
        result = []
        for i, q in points:
            i, q = i * scale, q * scale
            radius = math.hypot(i, q)
            gain = 1 - beta * radius * radius
            result.append((i * gain, q * gain))
        return result

    def kurtosis(self, beta=0.0):
        points = self.symbols(beta)
        powers = [i * i + q * q for i, q in points]
        power = sum(powers) / len(powers)
        ka = sum(p * p for p in powers) / len(powers) / power ** 2
        k6 = sum(p ** 3 for p in powers) / len(powers) / power ** 3
        return ka, k6

    def weights(self):
        def terms(beta):
            ka, k6 = self.kurtosis(beta)
            return math.log2(2 - ka) / 2, math.log2(k6 - 9 * ka + 12) / 3

        if self.weight is not None:
            weight = self.weight
        elif len(self.rings) == 1:
            weight = 1.0
        else:
            delta = 1e-4
            high = terms(self.set_beta + delta)
            low = terms(self.set_beta - delta)
            slope4 = (high[0] - low[0]) / (2 * delta)
            slope6 = (high[1] - low[1]) / (2 * delta)
            weight = slope6 / (slope6 - slope4)
        term4, term6 = terms(self.set_beta)
        offset = -(weight * term4 + (1 - weight) * term6)
        return weight / 2, (1 - weight) / 3, offset

    def constants(self):
        _weight_a, weight_b, _offset_c = self.weights()
        ka, k6 = self.kurtosis(self.set_beta)
        b = 2 * round(weight_b * 8192)
        a = (16384 - 3 * b) // 2
        c = -(a * math.log2(2 - ka) + b * math.log2(k6 - 9 * ka + 12)) if b else 0.0
        return a, b, round(c)

    def entry(self):
        weight_a, weight_b, offset_c = self.constants()
        values = {"rings": len(self.rings), "lock_limit": self.lock_limit, "lock_shift": self.lock_shift,
                  "weight_a": weight_a, "weight_b": weight_b, "offset_c": offset_c}
        outer = len(self.rings) - 1
        for r, (radius, count, first) in enumerate(self.rings):
            if r == outer:
                values["points%d" % r] = count
                values["offset%d" % r] = round(first * count * 65536) & 0xFFFF

        # place the thresholds halfway between the compressed radii
        points = self.symbols(self.set_beta)
        radii = []
        counts = []
        first_point = 0
        for _radius, count, _first in self.rings:
            radii.append(math.hypot(*points[first_point]))
            counts.append(count)
            first_point += count
        mean = sum(r * n for r, n in zip(radii, counts)) / sum(counts)
        for r in range(len(radii) - 1):
            values["ratio%d" % r] = round((radii[r] + radii[r + 1]) / 2 / mean * 16384)
        return model.Entry(**values)


RINGS = {
    "qpsk": [(1.0, 4, 1 / 8)],
    "8psk": [(1.0, 8, 0.0)],
    "16apsk": [(1.0, 4, 1 / 8), (2.85, 12, 1 / 24)],
    "32apsk": [(1.0, 4, 1 / 8), (2.84, 12, 1 / 24), (5.27, 16, 0.0)],
}

# Entries for operation: the long lock average and narrow loops
TABLE = {
    "qpsk": Design("qpsk", 0, RINGS["qpsk"], lock_limit=15000, lock_shift=5, gains=(5, 6)),
    "8psk": Design("8psk", 1, RINGS["8psk"], lock_limit=15000, lock_shift=5, gains=(6, 7)),
    "16apsk": Design("16apsk", 2, RINGS["16apsk"], lock_limit=15000, lock_shift=5, gains=(6, 7)),
    "32apsk": Design("32apsk", 3, RINGS["32apsk"], lock_limit=15000, lock_shift=5, gains=(6, 7)),
}

# Entries for fast acquisition at high Es/No, which most testbench runs use: a lock
# average of 32 symbols, whose noise needs the lower limit, and wider loops
FAST = {
    "qpsk": Design("qpsk", 0, RINGS["qpsk"], lock_limit=12000, gains=(4, 4)),
    "8psk": Design("8psk", 1, RINGS["8psk"], lock_limit=12000, gains=(5, 5)),
    "16apsk": Design("16apsk", 2, RINGS["16apsk"], lock_limit=12000, gains=(6, 6)),
    "32apsk": Design("32apsk", 3, RINGS["32apsk"], lock_limit=12000, gains=(6, 6)),
}


# Carrier signals
#
# Symbols pass through a raised-cosine pulse (roll-off 0.25, truncated at six
# symbols each side) and are sampled at sps samples per symbol. The noise is
# added to the symbols before the pulse, so that it is Gaussian and white at the
# symbol instants, with the symbols' own band limit in between, and Es/No is
# exact there. The carrier offset is in turns per symbol.
#
# Noise "matched" is the noise that the channelizer's matched filter leaves:
# complex white Gaussian noise through the root raised cosine, so its spectrum is
# the raised cosine itself and wider in the roll-off band than the symbols' own.
# It is added after the carrier offset, at the filter's own frequency. The bench
# runs keep the noise ahead of the pulse, so that their cases stay as they are.

ROLLOFF = 0.25
PULSE_SPAN = 6
PULSE_PHASES = 512


def _raised_cosine(t):
    if abs(t) < 1e-12:
        return 1.0
    denominator = 1 - (2 * ROLLOFF * t) ** 2
    if abs(denominator) < 1e-9:
        return math.pi / 4 * math.sin(math.pi * t) / (math.pi * t)
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * ROLLOFF * t) / denominator


PULSE = [[_raised_cosine(phase / PULSE_PHASES + PULSE_SPAN - 1 - tap) for tap in range(2 * PULSE_SPAN)]
         for phase in range(PULSE_PHASES + 1)]
NOISE_SPAN = 8
NOISE_KINDS = ("symbols", "matched")


def _root_raised_cosine(t):
    if abs(t) < 1e-12:
        return 1 - ROLLOFF + 4 * ROLLOFF / math.pi
    if abs(abs(4 * ROLLOFF * t) - 1) < 1e-9:
        angle = math.pi / (4 * ROLLOFF)
        return ROLLOFF / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(angle) + (1 - 2 / math.pi) * math.cos(angle))
    numerator = math.sin(math.pi * t * (1 - ROLLOFF)) + 4 * ROLLOFF * t * math.cos(math.pi * t * (1 + ROLLOFF))
    return numerator / (math.pi * t * (1 - (4 * ROLLOFF * t) ** 2))


class MatchedNoise:
    """Noise at the matched filter's output, one value a sample at sps samples per symbol."""

    def __init__(self, seed, sigma, sps):
        self.rng = random.Random(seed)
        self.sigma = sigma
        reach = int(NOISE_SPAN * sps)
        taps = [_root_raised_cosine(k / sps) for k in range(-reach, reach + 1)]

        # scale the truncated pulse to unit energy, so that the variance is exact at every sample
        energy = math.sqrt(sum(tap * tap for tap in taps))
        self.taps = [tap / energy for tap in taps]
        self.window = collections.deque((self._white() for _ in taps), maxlen=len(taps))

    def _white(self):
        return complex(self.rng.gauss(0, self.sigma), self.rng.gauss(0, self.sigma))

    def next(self):
        self.window.append(self._white())
        return sum(map(operator.mul, self.taps, self.window))


class CarrierSignal:
    def __init__(self, design, seed, esno_db=20.0, amplitude=500.0, sps=2.05, offset=0.0,
                 phase=0.0, beta=0.0, delay=0.0, noise="symbols"):
        self.design = design
        self.rng = random.Random(seed)
        self.points = [complex(i, q) * amplitude for i, q in design.symbols(beta)]
        self.signal_power = sum(abs(p) ** 2 for p in self.points) / len(self.points)
        self.noise_sigma = math.sqrt(self.signal_power / 10 ** (esno_db / 10) / 2)
        if noise not in NOISE_KINDS:
            raise ValueError("unknown noise %s" % noise)
        self.matched = None
        if noise == "matched":
            self.matched = MatchedNoise("%d:matched" % seed, self.noise_sigma, sps)
        self.esno_db = esno_db
        self.amplitude = amplitude
        self.sps = sps
        self.offset = offset
        self.phase = phase
        self.time = delay
        self.symbols = []
        self.first_symbol = -PULSE_SPAN
        self.index = 0
        self.step = None

    def step_offset(self, sample, offset):
        """Change the carrier offset at a later sample, keeping the phase continuous."""
        self.step = (sample, offset)

    def _symbol(self, k):
        while k - self.first_symbol >= len(self.symbols):
            point = self.rng.choice(self.points)
            if self.matched is not None:
                self.symbols.append(point)
                continue
            noise = complex(self.rng.gauss(0, self.noise_sigma), self.rng.gauss(0, self.noise_sigma))
            self.symbols.append(point + noise)
        return self.symbols[k - self.first_symbol]

    def samples(self, count):
        result = []
        for _ in range(count):
            t = self.index / self.sps + self.time
            if self.step is not None and self.index == self.step[0]:
                self.phase += (self.offset - self.step[1]) * t
                self.offset = self.step[1]
            base = math.floor(t)
            fraction = round((t - base) * PULSE_PHASES)
            taps = PULSE[fraction]
            value = 0j
            first = base - PULSE_SPAN + 1
            for tap in range(2 * PULSE_SPAN):
                value += taps[tap] * self._symbol(first + tap)
            angle = 2 * math.pi * (self.offset * t + self.phase)
            value *= complex(math.cos(angle), math.sin(angle))
            if self.matched is not None:
                value += self.matched.next()
            i = max(-2048, min(2047, round(value.real)))
            q = max(-2048, min(2047, round(value.imag)))
            result.append((i, q))
            self.index += 1
        if len(self.symbols) > 4 * PULSE_SPAN:
            drop = len(self.symbols) - 4 * PULSE_SPAN
            base = math.floor(self.index / self.sps + self.time) - PULSE_SPAN - 2
            drop = min(drop, base - self.first_symbol)
            if drop > 0:
                del self.symbols[:drop]
                self.first_symbol += drop
        return result


# Stimulus
#
# The timing loop's gains scale with the carrier's power, so each carrier's
# shifts follow its level, tkp = tki = round(2 log2(amplitude / 200)). That keeps
# the proportional gain near 0.0125 and the integral gain near 1e-4 per symbol at
# any level. Most bench carriers get only a few hundred symbols, so they run
# within 0.005 samples per symbol of the step's reset value (2.050), and start
# near the timing loop's reset phase.

def timing_gains(amplitude):
    shift = min(max(round(2 * math.log2(amplitude / 200)), 0), 7)
    return shift, shift


SMP_RESET_CYCLES = 8
HK_RESET_CYCLES = 4

# Report states that a run asks the bench to see, apart from the model's words
STATES = ("none", "estimate", "locked", "unlocked")


class Stimulus:
    def __init__(self, name, seed, lanes=model.LANES):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random("%s:%d" % (name, seed))
        self.seed = seed
        self.words = {}
        self.smp_reset = set()
        self.hk_reset = set()
        self.hk_stall = set()
        self.signals = {}
        self.states = []
        self.length = 0
        self.hk_length = 0
        self.reset_smp(0, SMP_RESET_CYCLES)
        self.reset_hk(0, HK_RESET_CYCLES)

    def expect(self, packet, lane, carrier, state):
        """State that the bench checks in a report half: none, estimate, locked or unlocked."""
        if state not in STATES:
            raise ValueError("%s: unknown state %s" % (self.name, state))
        self.states.append((packet, model.CARRIERS_PER_LANE * lane + carrier, state))

    def put(self, cycle, lane, word):
        key = (cycle, lane)
        if key in self.words:
            raise ValueError("%s: lane %d slot %d used twice" % (self.name, lane, cycle))
        self.words[key] = word
        self.length = max(self.length, cycle + 1)

    def free(self, cycle, lane):
        return (cycle, lane) not in self.words

    def reset_smp(self, start, count):
        self.smp_reset.update(range(start, start + count))
        self.length = max(self.length, start + count)

    def reset_hk(self, start, count):
        self.hk_reset.update(range(start, start + count))
        self.hk_length = max(self.hk_length, start + count)

    def stall_hk(self, start, count):
        self.hk_stall.update(range(start, start + count))
        self.hk_length = max(self.hk_length, start + count)

    def words_at(self, cycle, lane, words):
        for word in words:
            self.put(cycle, lane, word)
            cycle += 1
        return cycle

    def request(self, cycle, lane=0):
        self.put(cycle, lane, model.request_word())

    # Carriers

    def carrier(self, lane, carrier, design, esno=20.0, amplitude=900.0, log2_len=10,
                required=0, beta=0.0, sps=None, offset=None, delay=None, enable=True, gains=None,
                noise="symbols"):
        rng = self.rng
        if sps is None:
            centre = 2 * 65536 / model.STEP_RESET
            sps = rng.uniform(centre - 0.005, centre + 0.005)
        if offset is None:
            limit = 0.002 if len(design.rings) == 1 else 0.0003
            offset = rng.uniform(-limit, limit)

        phase = rng.random()
        # start near the timing loop's reset phase (first on-time strobe two samples back)
        if delay is None:
            delay = (2.0 / sps + rng.uniform(-0.1, 0.1)) % 1.0
        signal = CarrierSignal(design, rng.randrange(1 << 30), esno_db=esno, amplitude=amplitude,
                               sps=sps, offset=offset, phase=phase, beta=beta, delay=delay, noise=noise)
        self.signals[(lane, carrier)] = signal
        tkp, tki = timing_gains(amplitude)
        ckp, cki = gains or (design.ckp, design.cki)
        return [model.mode_word(carrier, enable, design.index, log2_len, tkp, tki, ckp, cki),
                model.requirement_word(carrier, required)]

    def block(self, cycle, lane, carrier, samples=16, first=True, gaps=()):
        signal = self.signals[(lane, carrier)]
        for k, (i, q) in enumerate(signal.samples(samples)):
            while cycle in gaps or not self.free(cycle, lane):
                cycle += 1
            self.put(cycle, lane, model.sample_word(first and k == 0, carrier, i, q))
            cycle += 1
        return cycle

    def blocks(self, cycle, lane, carriers, spacing=16):
        for carrier in carriers:
            self.block(cycle, lane, carrier)
            cycle += spacing
        return cycle

    def lines(self):
        smp = []
        for cycle in range(self.length):
            valid = 0
            data = []
            for lane in range(self.lanes):
                word = self.words.get((cycle, lane))
                if word is not None:
                    valid |= 1 << lane
                data.append(word or 0)
            smp.append((0 if cycle in self.smp_reset else 1, valid, data))
        hk_length = max(self.hk_length, (self.length + 2) // 3)
        hk = [(0 if j in self.hk_reset else 1, 0 if j in self.hk_stall else 1) for j in range(hk_length)]
        return smp, hk


def entry_words(designs):
    words = []
    for design in designs:
        for field, value in design.entry().words():
            words.append(model.entry_word(design.index, field, value))
    return words


def spread(stimulus, cycle, words, lanes=None):
    """Place words on every lane in turn from cycle on, and return the next free cycle."""
    lanes = list(range(stimulus.lanes)) if lanes is None else lanes
    for k, word in enumerate(words):
        stimulus.put(cycle + k // len(lanes), lanes[k % len(lanes)], word)
    return cycle + (len(words) + len(lanes) - 1) // len(lanes)


# Runs
#
# Each run returns its stimulus. Traffic pauses before every request, so that
# every record completes at least REQUEST_GAP cycles before it, and resumes only
# after the packet has been sent (PACKET_WAIT, at rpt_ready high).

REQUEST_GAP = 160
PACKET_WAIT = 700
QPSK, PSK8, APSK16, APSK32 = FAST["qpsk"], FAST["8psk"], FAST["16apsk"], FAST["32apsk"]
DESIGNS = [QPSK, PSK8, APSK16, APSK32]
OPERATING_POINTS = {
    "qpsk": ((10.0, 20.0), (900.0, 1100.0)),
    "8psk": ((16.0, 22.0), (900.0, 1100.0)),
    "16apsk": ((21.0, 26.0), (800.0, 1000.0)),
    "32apsk": ((23.0, 28.0), (750.0, 900.0)),
}


def typical(stimulus, lane, carrier, design, **options):
    esno_range, amplitude_range = OPERATING_POINTS[design.name]
    options.setdefault("esno", round(stimulus.rng.uniform(*esno_range), 1))
    options.setdefault("amplitude", stimulus.rng.uniform(*amplitude_range))
    return stimulus.carrier(lane, carrier, design, **options)


def mode_again(stimulus, lane, carrier, design, log2_len, enable=True):
    """Return a carrier mode word for a carrier that already has its signal."""
    tkp, tki = timing_gains(stimulus.signals[(lane, carrier)].amplitude)
    return model.mode_word(carrier, enable, design.index, log2_len, tkp, tki, design.ckp, design.cki)


def start(stimulus, designs=DESIGNS):
    """Load the constellation table from every lane, and return the next free cycle."""
    return spread(stimulus, SMP_RESET_CYCLES + model.LANE_RELEASE_CYCLES, entry_words(designs))


def quiet_request(stimulus, cycle, lane=0):
    """Request a packet after a traffic pause that starts at cycle."""
    stimulus.request(cycle + REQUEST_GAP, lane)
    return cycle + REQUEST_GAP + PACKET_WAIT


def run_workload(stimulus):
    """Throughput and power activity: every lane at one sample per cycle, a carrier
    switch every block, all 64 carriers of each lane enabled at the shortest
    integration (log2 length 0 to 4, clamped to 4 as the interface's carrier
    words require), and a report at the end."""
    cycle = start(stimulus)
    mix = [QPSK, QPSK, QPSK, QPSK, PSK8, PSK8, APSK16, APSK32]
    traffic = cycle + 2 * model.CARRIERS_PER_LANE
    for lane in range(stimulus.lanes):
        words = []
        for carrier in range(model.CARRIERS_PER_LANE):
            words += typical(stimulus, lane, carrier, mix[carrier % len(mix)],
                             log2_len=carrier % 5, required=carrier * 64 - 1024)
        stimulus.words_at(cycle, lane, words)
    blocks = (24000 - traffic) // 16
    for lane in range(stimulus.lanes):
        order = [(lane * 16 + k) % model.CARRIERS_PER_LANE for k in range(blocks)]
        end = stimulus.blocks(traffic, lane, order)
    quiet_request(stimulus, end)


def run_blocks(stimulus):
    """Banks and bypass at full rate (design review, case 1): A B C on lane 0 and
    A B A on lane 1, then A A on lane 0 and a random mix of three carriers on
    lane 1. Last, 32 carriers on each lane take the two banks in turn at the
    shortest integration, every other one against an entry whose lock limit
    lies inside the range of their lock metric, so that the validity of each
    record follows the lock metric and the limit that its bank carries."""
    cycle = start(stimulus)
    phases = [{0: [1, 2, 3], 1: [4, 5]}, {0: [6], 1: [7, 8, 9]}]
    base = cycle
    for lane in range(stimulus.lanes):
        words = []
        for carrier in phases[0][lane] + phases[1][lane]:
            words += typical(stimulus, lane, carrier, stimulus.rng.choice([QPSK, PSK8]),
                             log2_len=6, required=100 * carrier)
        cycle = max(cycle, stimulus.words_at(base, lane, words))
    for phase, patterns in enumerate(phases):
        end = cycle
        for lane, carriers in patterns.items():
            if len(carriers) == 3 and phase == 1:
                order = [stimulus.rng.choice(carriers) for _ in range(180)]
            else:
                order = [carriers[k % len(carriers)] for k in range(180)]
            end = max(end, stimulus.blocks(cycle, lane, order))
        cycle = quiet_request(stimulus, end, lane=phase)

    # both lanes: 32 QPSK carriers, every other one against a lock limit near
    # their lock metric. A locked QPSK carrier at 15 dB holds its lock metric
    # near 4,900 with excursions past 6,000, so about a third of its 16-symbol
    # records are valid. The carriers alternate banks, so each bank holds one
    # limit and a symbol judged by the other bank's limit shows.
    tight = Design("qpsk-tight", 4, QPSK.rings, lock_limit=6000, gains=(QPSK.ckp, QPSK.cki))
    cycle = spread(stimulus, cycle, entry_words([tight]))
    carriers = list(range(20, 52))
    for lane in range(stimulus.lanes):
        words = []
        for carrier in carriers:
            words += stimulus.carrier(lane, carrier, tight if carrier % 2 == 0 else QPSK, esno=15.0, log2_len=4,
                                      amplitude=stimulus.rng.uniform(900.0, 1100.0),
                                      required=-50 * carrier)
        end = stimulus.words_at(cycle, lane, words)
    cycle = end

    # let every loop lock, then report after every second record of each carrier
    order = [carriers[k % len(carriers)] for k in range(512)]
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, order)
    cycle = end
    for part in range(4):
        for lane in range(stimulus.lanes):
            end = stimulus.blocks(cycle, lane, order[:128])
        cycle = quiet_request(stimulus, end, lane=part % stimulus.lanes)


def run_config(stimulus):
    """Configuration in stream order (design review, cases 2 and 3; interface,
    meeting requests): a burst of 64 mode and 64 requirement words on every lane
    right before traffic, requirement words one cycle before and one cycle after
    block starts, a carrier that fills consecutive blocks, mode words one cycle
    before and after a block start and in mid-integration, which restart the
    integration at the next block, one of them with a narrower timing gain, and a
    carrier disabled and enabled again.
    Then, on both lanes, carrier words crowd the samples of back-to-back blocks:
    runs of words right after a first sample, while the restore reads and save
    writes hold the moment SRAM, and
    right before the next first sample, so that several words wait in the
    queue at once and a block start finds its own carrier's words there. Each
    crowded group follows five blocks without a gap, so that the first idle
    input slot falls inside a block. Then a short part holds 7 words in the
    queue, the most that whole blocks can. Last, carriers that fill consecutive
    blocks change constellation (16APSK to QPSK and back) with a mode word from
    three cycles before the next block to inside it, so that a block starts
    while the last symbols of the previous block are in the carrier stage."""
    cycle = start(stimulus)

    # burst on every lane, then traffic at once
    for lane in range(stimulus.lanes):
        words = []
        for carrier in range(model.CARRIERS_PER_LANE):
            words += typical(stimulus, lane, carrier, [QPSK, PSK8][carrier % 2],
                             log2_len=6, required=-carrier)
        end = stimulus.words_at(cycle, lane, words)
    cycle = end
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, [k % 4 for k in range(128)])
    cycle = quiet_request(stimulus, end)

    # lane 0: carrier 10 fills consecutive blocks, a new requirement before each block,
    # then mode words one cycle before carrier 13's block and one cycle after carrier 14's
    stimulus.words_at(cycle, 0, typical(stimulus, 0, 10, QPSK, log2_len=5, esno=18.0)
                      + typical(stimulus, 0, 13, PSK8, log2_len=6, esno=20.0)
                      + typical(stimulus, 0, 14, PSK8, log2_len=6, esno=20.0))
    # lane 1: requirement words one cycle before carrier 11's blocks and one cycle after
    # carrier 12's, then carrier 15 disabled just before its block and carrier 16
    # restarted in mid-integration
    stimulus.words_at(cycle, 1, typical(stimulus, 1, 11, QPSK, log2_len=5, esno=18.0)
                      + typical(stimulus, 1, 12, QPSK, log2_len=5, esno=18.0)
                      + typical(stimulus, 1, 15, QPSK, log2_len=5, esno=16.0)
                      + typical(stimulus, 1, 16, QPSK, log2_len=7, esno=16.0))
    cycle += 16
    for n in range(192):
        start_cycle = cycle + 18 * n
        k = n % 96
        if n < 96:
            stimulus.put(start_cycle - 1, 0, model.requirement_word(10, 7 * k - 300))
            stimulus.block(start_cycle, 0, 10)

            carrier = 11 + k % 2
            if carrier == 11:
                stimulus.put(start_cycle - 1, 1, model.requirement_word(11, 5 * k))
                stimulus.block(start_cycle, 1, 11)
            else:
                stimulus.block(start_cycle, 1, 12, gaps=(start_cycle + 1,))
                stimulus.put(start_cycle + 1, 1, model.requirement_word(12, -5 * k))
        else:
            carrier = 13 + k % 2
            if k % 12 == 4:
                word = mode_again(stimulus, 0, carrier, PSK8, 5 + (k // 12) % 2)
                # narrow carrier 13's proportional gain every other time, as the host does after acquisition
                if carrier == 13 and (k // 12) % 2:
                    tkp, tki = timing_gains(stimulus.signals[(0, 13)].amplitude)
                    word = model.mode_word(13, True, PSK8.index, 6, min(tkp + 1, 7), tki, PSK8.ckp, PSK8.cki)
                if carrier == 13:
                    stimulus.put(start_cycle - 1, 0, word)
                    stimulus.block(start_cycle, 0, 13)
                else:
                    stimulus.block(start_cycle, 0, 14, gaps=(start_cycle + 1,))
                    stimulus.put(start_cycle + 1, 0, word)
            else:
                stimulus.block(start_cycle, 0, carrier)

            carrier = 15 + k % 2
            if carrier == 15 and k in (40, 42):
                stimulus.put(start_cycle - 1, 1, mode_again(stimulus, 1, 15, QPSK, 5, enable=(k == 42)))
            if carrier == 16 and k in (31, 71):
                stimulus.put(start_cycle + 5, 1, mode_again(stimulus, 1, 16, QPSK, 7))
                stimulus.block(start_cycle, 1, 16, gaps=(start_cycle + 5,))
            else:
                stimulus.block(start_cycle, 1, carrier)
        if n in (95, 191):
            cycle = quiet_request(stimulus, start_cycle + 20, lane=n // 96) - 18 * (n + 1)
    cycle += 18 * 192

    # both lanes: six carriers at the shortest integration for the crowded blocks
    rng = stimulus.rng
    crowd = list(range(20, 26))
    for lane in range(stimulus.lanes):
        words = []
        for carrier in crowd:
            words += typical(stimulus, lane, carrier, [QPSK, PSK8][carrier % 2], log2_len=4,
                             required=rng.randrange(-2048, 2048))
        end = stimulus.words_at(cycle, lane, words)
    cycle = end

    def crowd_word(lane, carriers):
        carrier = rng.choice(carriers)
        if rng.random() < 0.25:
            return mode_again(stimulus, lane, carrier, [QPSK, PSK8][carrier % 2], rng.choice((4, 5)))
        return model.requirement_word(carrier, rng.randrange(-2048, 2048))

    for part in range(3):
        end = cycle
        for lane in range(stimulus.lanes):
            order = [rng.choice(crowd) for _ in range(97)]
            at = cycle
            for n in range(96):
                carrier, following = order[n], order[n + 1]
                if n % 8 < 5:
                    at = stimulus.block(at, lane, carrier)
                    continue
                targets = [carrier, following, rng.choice(crowd)]
                early = [crowd_word(lane, targets) for _ in range(rng.randrange(2, 8))]
                late = [crowd_word(lane, targets) for _ in range(rng.randrange(0, 4))]

                # disable a carrier that is not due and enable it again in the same block
                if n % 16 == 7:
                    idle = rng.choice([c for c in crowd if c not in (carrier, following)])
                    design = [QPSK, PSK8][idle % 2]
                    early.append(mode_again(stimulus, lane, idle, design, 4, enable=False))
                    late.append(mode_again(stimulus, lane, idle, design, 4))

                stimulus.words_at(at + 1, lane, early)
                at = stimulus.block(at, lane, carrier)
                at = stimulus.words_at(at, lane, late)
            end = max(end, at)
        cycle = quiet_request(stimulus, end, lane=part % stimulus.lanes)

    # both lanes: the deepest queue that whole blocks reach. Three carriers take
    # turns, so that every block evicts, with 3 words before each first sample,
    # 9 after it and 3 idle cycles, so that 7 words wait while the restore reads
    # and then the urgent save writes hold the moment SRAM. Requirement words
    # alone leave the integrations running, so that the margins show the words.
    def requirement(carriers):
        return model.requirement_word(rng.choice(carriers), rng.randrange(-2048, 2048))

    end = cycle
    for lane in range(stimulus.lanes):
        at = cycle
        for n in range(24):
            carrier = crowd[n % 3]
            targets = [carrier, crowd[(n + 1) % 3]]
            at = stimulus.words_at(at, lane, [requirement(targets) for _ in range(3)])
            stimulus.words_at(at + 1, lane, [requirement(targets) for _ in range(9)])
            at = stimulus.block(at, lane, carrier) + 3
        end = max(end, at)
    cycle = quiet_request(stimulus, end, lane=1)

    # both lanes: constellation changes between consecutive blocks of a carrier.
    # A negative position puts the mode word that many cycles before the next
    # block, a positive one that far inside it, where it applies to the block after.
    tkp, tki = timing_gains(800.0)
    positions = (-1, -3, -2, 1, 2, 4, 8, 12, 15)
    changing = (1,) + tuple(range(30, 38))

    def change(lane, carrier, design, at, position):
        """Place a block, the mode word and the old constellation's last block,
        and return the first block start of the new constellation."""
        word = model.mode_word(carrier, True, design.index, 4, tkp, tki, 5, 6)
        at = stimulus.block(at, lane, carrier)
        if position < 0:
            stimulus.put(at, lane, word)
            return at - position
        stimulus.put(at + position, lane, word)
        return stimulus.block(at, lane, carrier)

    stimulus.changed = [(lane, carrier) for lane in range(stimulus.lanes) for carrier in changing]
    stimulus.change_start = cycle
    end = cycle
    for lane in range(stimulus.lanes):
        words = []
        for carrier in changing:
            words += stimulus.carrier(lane, carrier, APSK16, amplitude=800.0, log2_len=4, gains=(5, 6))
        at = stimulus.words_at(cycle, lane, words)
        for n, carrier in enumerate(changing):
            at = stimulus.blocks(at, lane, [carrier] * 3)
            at = change(lane, carrier, QPSK, at, positions[n])
            at = stimulus.blocks(at, lane, [carrier] * 3)
            at = change(lane, carrier, APSK16, at, positions[(n + 4 + lane) % len(positions)])
            at = stimulus.blocks(at, lane, [carrier] * 3)
        end = max(end, at)
    quiet_request(stimulus, end)


def run_requests(stimulus):
    """Report requests (design review, case 4; interface, report requests): two in
    adjacent cycles on one lane (one packet), two 40 cycles apart on two lanes
    (one or two packets), every lane in one cycle (one packet), two requests
    during a packet (exactly one more), and packets sent against a receiver that
    stalls."""
    cycle = start(stimulus)
    base = cycle
    for lane in range(stimulus.lanes):
        words = []
        for carrier in range(4):
            words += typical(stimulus, lane, carrier, QPSK, log2_len=5, required=lane * 256)
        cycle = max(cycle, stimulus.words_at(base, lane, words))

    def traffic(cycle, count=60):
        end = cycle
        for lane in range(stimulus.lanes):
            end = max(end, stimulus.blocks(cycle, lane, [k % 4 for k in range(count)]))
        return end

    # adjacent cycles on one lane (one packet), then 40 cycles apart on two lanes
    end = traffic(cycle)
    stimulus.request(end + REQUEST_GAP, 0)
    stimulus.request(end + REQUEST_GAP + 1, 0)
    end = traffic(end + REQUEST_GAP + 2 * PACKET_WAIT)
    stimulus.request(end + REQUEST_GAP, 1)
    stimulus.request(end + REQUEST_GAP + 40, 0)

    # all lanes in one cycle
    end = traffic(end + REQUEST_GAP + 2 * PACKET_WAIT)
    for lane in range(stimulus.lanes):
        stimulus.request(end + REQUEST_GAP, lane)

    # during a packet, twice, against a stalling receiver
    end = traffic(end + REQUEST_GAP + PACKET_WAIT)
    first = end + REQUEST_GAP
    stimulus.request(first, 1)
    stimulus.request(first + 250, 0)
    stimulus.request(first + 280, 1)
    for j in range(first // 3, first // 3 + 600, 5):
        stimulus.stall_hk(j, 2)
    traffic(first + 4 * PACKET_WAIT, count=20)


def run_rst_smp(stimulus):
    """Sample-domain reset alone in mid-traffic with results in flight (design
    review, case 5; interface, resets). Words sent during the reset and its
    release, requests among them, are ignored, the first cycle that the lanes
    accept after it carries a word on every lane, the counts restart from zero, and every carrier reads "no estimate"
    until it has a new result."""
    cycle = start(stimulus)
    base = cycle
    carriers = {}
    for lane in range(stimulus.lanes):
        words = []
        for carrier in range(6):
            design = [QPSK, PSK8][carrier % 2]
            carriers[(lane, carrier)] = design
            words += typical(stimulus, lane, carrier, design, log2_len=4, required=carrier * 10)
        cycle = max(cycle, stimulus.words_at(base, lane, words))

    # traffic, a malformed sample, a packet
    end = cycle
    for lane in range(stimulus.lanes):
        end = max(end, stimulus.blocks(cycle, lane, [k % 6 for k in range(120)]))
    stimulus.put(end + 2, 1, model.sample_word(False, 0, 5, 5))
    cycle = quiet_request(stimulus, end + 2)

    # traffic cut by the reset, with words sent while it is asserted
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, [k % 6 for k in range(30)])
    reset_at = end - 9
    stimulus.reset_smp(reset_at, 12)
    stimulus.put(reset_at + 10, 0, model.request_word())
    stimulus.put(reset_at + 11, 1, model.mode_word(40, True, QPSK.index, 4, 4, 4, QPSK.ckp, QPSK.cki))
    stimulus.put(reset_at + 11 + model.LANE_RELEASE_CYCLES, 1, model.request_word())

    # the first cycle that the lanes accept after the reset carries a word on every lane
    cycle = spread(stimulus, reset_at + 12 + model.LANE_RELEASE_CYCLES, entry_words(DESIGNS))
    for lane in range(stimulus.lanes):
        words = []
        for carrier in range(3):
            words += typical(stimulus, lane, carrier, carriers[(lane, carrier)], log2_len=4,
                             required=-carrier * 10)
        end = stimulus.words_at(cycle, lane, words)
    cycle = end
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, [k % 3 for k in range(90)])
    quiet_request(stimulus, end)
    for lane in range(stimulus.lanes):
        for carrier in range(3, 6):
            stimulus.expect(0, lane, carrier, "estimate")
            stimulus.expect(1, lane, carrier, "none")


def result_cycles(stimulus):
    smp, _hk = stimulus.lines()
    return sorted(result.cycle for result in model.Esno(stimulus.lanes).run(smp).results)


def clear_edge(cycles, earliest, gap):
    """Find the first smp cycle from earliest on that no result completes within gap before."""
    edge = earliest
    while any(edge - gap <= c <= edge + 8 for c in cycles):
        edge += 3
    return edge


def run_rst_hk(stimulus):
    """Housekeeping reset alone in mid-traffic (design review, cases 5 and 6;
    interface, resets). The lanes keep running, results produced during the reset
    are dropped and counted, the receiver is ready in the first cycle after it,
    and every carrier reads "no estimate" until it has a new result. The edges
    are placed as close to result completions as the report model's latency range
    allows, so that the FIFO has been written before the reset."""
    cycle = start(stimulus)
    base = cycle
    for lane in range(stimulus.lanes):
        words = []
        for carrier in range(4):
            words += typical(stimulus, lane, carrier, [QPSK, PSK8][carrier % 2],
                             log2_len=4 if lane == 0 else 6, required=carrier * 32)
        cycle = max(cycle, stimulus.words_at(base, lane, words))

    # traffic, a packet
    end = cycle
    for lane in range(stimulus.lanes):
        end = max(end, stimulus.blocks(cycle, lane, [k % 4 for k in range(100)]))
    cycle = quiet_request(stimulus, end)

    # long traffic with the reset inside it, at longer integrations
    for lane in range(stimulus.lanes):
        for carrier in range(4):
            design = [QPSK, PSK8][carrier % 2]
            stimulus.put(cycle + carrier, lane, mode_again(stimulus, lane, carrier, design, 7 + lane % 2))
    cycle += 8
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, [k % 4 for k in range(400)])
    cycles = result_cycles(stimulus)
    low, high = model.RESULT_LATENCY
    gap = high + 2 * model.HK_EDGE
    assert_at = clear_edge(cycles, cycle + 1600, gap)
    release_at = clear_edge(cycles, assert_at + 900, gap)
    if release_at > end - 1000:
        raise ValueError("rst_hk: no room for the reset in the traffic")
    start_hk = (assert_at + 2) // 3
    stimulus.reset_hk(start_hk, (release_at + 2) // 3 - start_hk)
    quiet_request(stimulus, end)


def run_levels(stimulus):
    """Carriers at different levels on one lane (design review, case 7): two
    16APSK carriers 6 dB apart on lane 0 and two 32APSK carriers 6 dB apart on
    lane 1, each with its own timing shifts, all four locking. The two APSK
    entries trade table indices here."""
    apsk16, apsk32 = APSK16.renumbered(APSK32.index), APSK32.renumbered(APSK16.index)
    cycle = start(stimulus, [QPSK, PSK8, apsk16, apsk32])
    plan = {0: (apsk16, 24.0, 1000.0), 1: (apsk32, 26.0, 800.0)}
    for lane, (design, esno, amplitude) in plan.items():
        words = []
        for carrier, level in ((0, amplitude), (1, amplitude / 2)):
            words += typical(stimulus, lane, carrier, design, esno=esno, amplitude=level, log2_len=10,
                             sps=stimulus.rng.uniform(2.039, 2.043),
                             offset=stimulus.rng.uniform(-0.0003, 0.0003))
        stimulus.words_at(cycle, lane, words)
    cycle += 8
    for phase in range(2):
        for lane in range(stimulus.lanes):
            end = stimulus.blocks(cycle, lane, [k % 2 for k in range(560)])
        cycle = quiet_request(stimulus, end, lane=phase)
    for lane in range(stimulus.lanes):
        for carrier in (0, 1):
            stimulus.expect(1, lane, carrier, "locked")


def run_lock(stimulus):
    """Lock state with the long average (lock-rule review): a QPSK carrier at 5 dB
    and a 16APSK carrier at 16 dB that lock after acquisition, an 8PSK carrier far
    beyond the pull-in range that reads its estimate with the lock bit clear in
    every record, an identical mode word and a length change that keep a locked
    carrier's lock, and a constellation change and a disable and enable that
    start it again. A QPSK carrier at 2 dB on lane 0 and one at 0 dB on lane 1,
    far below the lock threshold, read an estimate in every record whatever
    their lock state, and a silent carrier on lane 1 (every sample zero, so m2
    is zero) reads "no estimate" although its records complete."""
    slow = [TABLE[name].renumbered(4 + k) for k, name in enumerate(("qpsk", "8psk", "16apsk", "32apsk"))]
    cycle = start(stimulus, DESIGNS + slow)
    plan = {0: [(0, slow[0], 5.0, 8, 0.0003), (1, slow[0], 20.0, 6, None), (2, slow[1], 20.0, 6, 0.02)],
            1: [(0, slow[2], 16.0, 8, 0.0002), (1, slow[3], 20.0, 6, 0.0001), (2, slow[0], 20.0, 6, None)]}
    for lane, carriers in plan.items():
        words = []
        for carrier, design, esno, log2_len, offset in carriers:
            amplitude = 1000.0 / math.sqrt(1 + 10 ** (-esno / 10))
            words += stimulus.carrier(lane, carrier, design, esno=esno, amplitude=amplitude,
                                      log2_len=log2_len, offset=offset, required=carrier * 100)
        end = stimulus.words_at(cycle, lane, words)

    # carriers below the lock threshold and a silent one (its samples round to zero), drawn after the
    # others so that theirs stay as they were
    for lane, esno in ((0, 2.0), (1, 0.0)):
        amplitude = 1000.0 / math.sqrt(1 + 10 ** (-esno / 10))
        stimulus.words_at(end, lane, stimulus.carrier(lane, 3, slow[0], esno=esno, amplitude=amplitude,
                                                      log2_len=8, required=300))
    stimulus.words_at(end + 2, 1, stimulus.carrier(1, 4, slow[0], amplitude=0.1, log2_len=6, required=400))
    cycle = end + 12
    orders = {0: [k % 4 for k in range(880)], 1: [k % 5 for k in range(1100)]}
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, orders[lane])
    cycle = quiet_request(stimulus, end)

    # mode words to carriers that hold their lock
    stimulus.mode_change = cycle
    stimulus.words_at(cycle, 0, [mode_again(stimulus, 0, 1, slow[0], 6)])
    stimulus.words_at(cycle, 1, [mode_again(stimulus, 1, 1, APSK32, 8), mode_again(stimulus, 1, 2, slow[0], 6, False)])
    cycle += 8
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, [k % 2 for k in range(120)])
    cycle = end
    stimulus.words_at(cycle, 0, [mode_again(stimulus, 0, 1, slow[0], 7)])
    stimulus.words_at(cycle, 1, [mode_again(stimulus, 1, 2, slow[0], 6)])
    cycle += 8
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, orders[lane][:80 * len(set(orders[lane]))])
    quiet_request(stimulus, end, lane=1)
    stimulus.expect(0, 0, 0, "locked")
    stimulus.expect(0, 1, 0, "locked")
    for packet in (0, 1):
        stimulus.expect(packet, 0, 2, "unlocked")
        stimulus.expect(packet, 0, 3, "estimate")
        stimulus.expect(packet, 1, 3, "estimate")
        stimulus.expect(packet, 1, 4, "none")
    stimulus.expect(1, 0, 1, "locked")
    stimulus.expect(1, 1, 1, "locked")


def run_minlen(stimulus):
    """Record queue and estimator rate (design review, case 8): every carrier of
    every lane at the shortest integration, so that every lane completes a record
    in nearly every block and all lanes together. The entry used takes every
    symbol after the first correction as locked, so that the second record of
    every carrier gives a result and a lost record shows as "no estimate". It
    sits at index 1 and blends the fourth- and sixth-moment estimates, which
    gives it a negative C."""
    counting = Design("count", 1, QPSK.rings, lock_limit=0xFFFF, gains=(QPSK.ckp, QPSK.cki), weight=0.5)
    cycle = start(stimulus, [QPSK, counting, APSK16, APSK32])
    for lane in range(stimulus.lanes):
        words = []
        for carrier in range(model.CARRIERS_PER_LANE):
            words += typical(stimulus, lane, carrier, QPSK, log2_len=carrier % 5)
            words[-2] = (words[-2] & ~(7 << 17)) | (counting.index << 17)
        end = stimulus.words_at(cycle, lane, words)
    cycle = end
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, [k % model.CARRIERS_PER_LANE for k in range(5 * 64)])
    quiet_request(stimulus, end)


def run_malformed(stimulus):
    """Block acceptance rules 1 to 4 and the interface's malformed input table:
    short and long blocks, a carrier change inside a block, first samples too
    early, valid gaps, stray samples, samples of a disabled carrier and a
    configuration word inside a block, with the counts read back below and at
    saturation."""
    cycle = start(stimulus)
    for lane in range(stimulus.lanes):
        words = []
        for carrier in range(4):
            words += typical(stimulus, lane, carrier, QPSK, log2_len=5)
        words += typical(stimulus, lane, 9, QPSK, log2_len=5, enable=False)
        end = stimulus.words_at(cycle, lane, words)
    cycle = end

    def sample(cycle, lane, carrier, first=False):
        i, q = stimulus.signals[(lane, carrier)].samples(1)[0]
        stimulus.put(cycle, lane, model.sample_word(first, carrier, i, q))

    for repeat in range(2):
        # lane 0: short blocks, then a long block
        at = cycle
        for k in range(12):
            stimulus.block(at, 0, k % 4, samples=5 + k % 7)
            at += 16
        at = stimulus.block(at, 0, 1, samples=20)
        at = stimulus.block(at, 0, 2) + 16

        # lane 0: first samples too early, each closing the open block
        for k in range(8):
            stimulus.block(at, 0, 0, samples=10)
            at = stimulus.block(at + 10, 0, 1 + k % 3, samples=4) + 16

        # lane 1: a foreign carrier inside a block, stray samples, a disabled carrier
        at = cycle
        for k in range(10):
            stimulus.block(at, 1, k % 4)
            at += 16
            sample(at, 1, (k + 1) % 4)
            at += 1
        for k in range(6):
            sample(at + k, 1, 9, first=(k == 0))
        at += 16
        at = stimulus.block(at, 1, 9) + 16

        # lane 1: valid gaps and a configuration word inside a block
        for k in range(10):
            gaps = tuple(at + g for g in range(3, 40, 7))
            at = stimulus.block(at, 1, k % 4, gaps=gaps)
            stimulus.put(at, 1, model.requirement_word(k % 4, 17 * k))
            at += 1 + 16
        end = max(c for c, _lane in stimulus.words) + 1
        cycle = quiet_request(stimulus, end, lane=repeat)

        # enough stray samples to saturate the counts
        if repeat == 0:
            for k in range(300):
                sample(cycle + k, 0, 1)
                if k < 20:
                    sample(cycle + k, 1, 2)
            cycle += 400


def run_compress(stimulus):
    """Estimator under amplitude compression: two
    16APSK carriers on lane 0 and two 32APSK carriers on lane 1, one of each
    with a table entry set for its compression in entries 5 to 7, filling
    every other block. The 16APSK entry sits at index 6, whose A has bit 9
    clear, because every other run that uses index 6 loads an A with that
    bit set."""
    compressed = [Design("16apsk-0.05", 6, APSK16.rings, set_beta=0.05, lock_limit=APSK16.lock_limit,
                         gains=(APSK16.ckp, APSK16.cki)),
                  Design("32apsk-0.025", 5, APSK32.rings, set_beta=0.025, lock_limit=APSK32.lock_limit,
                         gains=(APSK32.ckp, APSK32.cki)),
                  Design("32apsk-0.05", 7, APSK32.rings, set_beta=0.05, lock_limit=APSK32.lock_limit,
                         gains=(APSK32.ckp, APSK32.cki))]
    cycle = start(stimulus, DESIGNS + compressed)
    plan = {0: [(APSK16, 22.0, 0.10), (compressed[0], 22.0, 0.05)],
            1: [(compressed[1], 24.0, 0.025), (compressed[2], 24.0, 0.05)]}
    for lane, carriers in plan.items():
        words = []
        for carrier, (design, esno, beta) in enumerate(carriers):
            words += stimulus.carrier(lane, carrier, design, esno=esno, beta=beta, log2_len=11,
                                      amplitude=stimulus.rng.uniform(750.0, 900.0),
                                      required=int(esno * 256))
        stimulus.words_at(cycle, lane, words)
    cycle += 4
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, [k % 2 for k in range(1480)])
    quiet_request(stimulus, end)


def drift_to_clamp(stimulus, cycle, carrier, limit):
    """Send noise blocks of carrier on every lane from cycle on until the model's step of
    that carrier stands at its clamp, and return the cycle after each lane's last block."""
    smp, _hk = stimulus.lines()
    top = model.Esno(stimulus.lanes).run(smp)
    ends = {}
    for lane in range(stimulus.lanes):
        at = cycle
        state = None
        while state is None or state.step != model.STEP_MIN:
            if at - cycle >= limit:
                raise ValueError("%s: step of lane %d did not reach its clamp" % (stimulus.name, lane))
            end = stimulus.block(at, lane, carrier)
            for word_cycle in range(at, end):
                top.cycle = word_cycle
                top.lanes[lane].word(word_cycle, stimulus.words[(word_cycle, lane)])
            state = top.lanes[lane].states[carrier]
            at += 16
        ends[lane] = at
    return ends


def run_step(stimulus):
    """Loss of lock on a frequency step: on each lane two carriers lock and fill
    alternate blocks, and one of them steps its carrier offset in the middle of
    a block inside a record, far beyond the pull-in range (0.04 turns per
    symbol for QPSK on lane 0, -0.03 for 8PSK on lane 1). The packet before the
    step shows all four estimates, and in the packet after it the stepped
    carriers read "no estimate" while the others keep theirs.

    Then a carrier slot restarted by the host (design review, finding 35). On
    each lane carrier 2 runs on noise alone under the widest timing gains until
    its step stands at the clamp (0x0E000). A QPSK carrier then appears in the
    slot, at 2.02 samples per symbol on lane 0 and 2.08 on lane 1, with a mode
    word that sets its acquisition gains and leaves the slot enabled, so the
    drifted state stays and the next packet reads the carrier far below its
    Es/No. The host then disables and enables the slot in consecutive mode
    words and enables carrier 3 beside it, a fresh slot that takes the same
    samples. Both start from the reset state, so they pull in within the same
    records and the last packet reads them alike. A housekeeping reset falls
    between the restart and the last packet."""
    cycle = start(stimulus)
    plan = {0: (QPSK, 18.0, 0.04), 1: (PSK8, 20.0, -0.03)}
    for lane, (design, esno, _offset) in plan.items():
        words = []
        for carrier in (0, 1):
            words += stimulus.carrier(lane, carrier, design, esno=esno, log2_len=4, amplitude=1000.0,
                                      required=200 * carrier - 100)
        stimulus.words_at(cycle, lane, words)
    cycle += 8
    order = [k % 2 for k in range(120)]
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, order)
    cycle = quiet_request(stimulus, end)

    # step carrier 0 at the ninth sample of its third block from here
    stimulus.step_cycles = {}
    for lane, (_design, _esno, offset) in plan.items():
        signal = stimulus.signals[(lane, 0)]
        signal.step_offset(signal.index + 2 * 16 + 8, offset)
        stimulus.step_cycles[lane] = cycle + 4 * 16 + 8
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, order)
    cycle = quiet_request(stimulus, end, lane=1)
    for lane in range(stimulus.lanes):
        stimulus.expect(0, lane, 0, "locked")
        stimulus.expect(0, lane, 1, "locked")
        stimulus.expect(1, lane, 0, "unlocked")
        stimulus.expect(1, lane, 1, "locked")

    # Noise alone at 1,400 LSB rms. Its symbols of 0.014 LSB set both timing shifts to 0, and at
    # this level step reaches the clamp within a few thousand symbols, where 200 LSB rms takes
    # well over 100,000.
    rates = {0: 2.02, 1: 2.08}
    for lane in range(stimulus.lanes):
        stimulus.words_at(cycle, lane, stimulus.carrier(lane, 2, QPSK, esno=-100.0, amplitude=1400.0 * 1e-5,
                                                        sps=2.05, log2_len=8, required=500))
    ends = drift_to_clamp(stimulus, cycle + 4, 2, 16 * 1000)
    stimulus.drift_cycles = ends

    # the carrier appears, and acquisition gains leave the drifted state in place
    gains = [shift - 1 for shift in timing_gains(1000.0)]
    mode = model.mode_word(2, True, QPSK.index, 8, gains[0], gains[1], QPSK.ckp, QPSK.cki)
    appear = max(ends.values()) + model.LOOP_LATENCY
    for lane in range(stimulus.lanes):
        stimulus.carrier(lane, 2, QPSK, esno=20.0, amplitude=1000.0, sps=rates[lane], log2_len=8)
        stimulus.put(appear, lane, mode)
        end = stimulus.blocks(appear + 1, lane, [2] * 240)
    stimulus.appear_cycle = appear
    cycle = quiet_request(stimulus, end)

    # disable and enable the slot, and enable a fresh slot on the same samples
    stimulus.restart_cycle = cycle
    for lane in range(stimulus.lanes):
        stimulus.signals[(lane, 3)] = copy.deepcopy(stimulus.signals[(lane, 2)])
        stimulus.words_at(cycle, lane, [mode & ~(1 << 20), mode, mode & ~(63 << 21) | (3 << 21),
                                        model.requirement_word(3, 500)])
    cycle += 8
    for lane in range(stimulus.lanes):
        end = stimulus.blocks(cycle, lane, [2, 3] * 720)

    # housekeeping reset in the pull-in, clear of every result
    cycles = result_cycles(stimulus)
    gap = model.RESULT_LATENCY[1] + 2 * model.HK_EDGE
    assert_at = clear_edge(cycles, cycle + 4000, gap)
    release_at = clear_edge(cycles, assert_at + 600, gap)
    start_hk = (assert_at + 2) // 3
    stimulus.reset_hk(start_hk, (release_at + 2) // 3 - start_hk)
    quiet_request(stimulus, end)
    for lane in range(stimulus.lanes):
        stimulus.expect(2, lane, 2, "estimate")
        stimulus.expect(2, lane, 3, "none")
        stimulus.expect(3, lane, 2, "locked")
        stimulus.expect(3, lane, 3, "locked")


RUNS = {
    "workload": run_workload,
    "blocks": run_blocks,
    "config": run_config,
    "requests": run_requests,
    "rst_smp": run_rst_smp,
    "rst_hk": run_rst_hk,
    "levels": run_levels,
    "minlen": run_minlen,
    "malformed": run_malformed,
    "compress": run_compress,
    "lock": run_lock,
    "step": run_step,
}


# Coverage checks

def valid_carriers(packet, locked=False):
    carriers = set()
    for w, word in enumerate(packet[3]):
        for half, carrier in ((word & 0xFFFFFFFF, 2 * w), (word >> 32, 2 * w + 1)):
            if half == (model.NO_ESTIMATE << 16) | model.NO_ESTIMATE:
                continue
            if locked and not model.locked(half & 0xFFFF):
                continue
            carriers.add((carrier // model.CARRIERS_PER_LANE, carrier % model.CARRIERS_PER_LANE))
    return carriers


def half_state(packet, carrier):
    word = packet[3][carrier // 2]
    half = (word >> 32) if carrier % 2 else word & 0xFFFFFFFF
    if half == (model.NO_ESTIMATE << 16) | model.NO_ESTIMATE:
        return "none"
    return "locked" if model.locked(half & 0xFFFF) else "unlocked"


def state_failures(expected, states):
    """Hold the states that a run states to the model's packets."""
    failures = []
    for packet, carrier, state in states:
        if packet >= len(expected) or any(entry[:2] != (1, 1) for entry in expected[:packet + 1]):
            failures.append("packet %d is not the only one of its entry" % packet)
            continue
        found = half_state(expected[packet], carrier)
        if found != state and not (state == "estimate" and found != "none"):
            failures.append("packet %d carrier %d reads %s, not %s" % (packet, carrier, found, state))
    return failures


def check(name, top, expected, stimulus):
    """Raise when a run no longer covers what it was written for."""
    headers = [packet[2] for packet in expected]
    last = valid_carriers(expected[-1]) if expected else set()
    last_locked = valid_carriers(expected[-1], locked=True) if expected else set()
    malformed = sum(lane.malformed for lane in top.lanes)
    failures = state_failures(expected, stimulus.states)
    if name == "workload":
        if any(lane.accepted < 23000 or lane.malformed for lane in top.lanes):
            failures.append("a lane dropped samples or ran below one sample per cycle")
        if len({result.carrier for result in top.results}) != model.CARRIERS_PER_LANE * top.lane_count:
            failures.append("a carrier gave no result")
    elif name in ("blocks", "config", "levels"):
        if malformed:
            failures.append("malformed samples")
        locked = {result.carrier for result in top.results if model.locked(result.margin)}
        if name == "levels" and not {0, 1, 64, 65} <= locked:
            failures.append("an APSK carrier did not lock")
        if name == "blocks" and {lane for lane, _carrier in last_locked} != set(range(top.lane_count)):
            failures.append("a lane has no locked result")
        if name == "config" and {lane for lane, carrier in last_locked if carrier >= 20} != set(range(top.lane_count)):
            failures.append("no crowded carrier has a locked result")
        if name == "config":
            for lane, carrier in stimulus.changed:
                if sum(1 for result in top.results if result.record.lane == lane
                       and result.record.carrier == carrier and result.cycle > stimulus.change_start) < 3:
                    failures.append("lane %d carrier %d gave fewer than three records" % (lane, carrier))
        if name == "blocks":
            for lane in range(top.lane_count):
                tight = [model.locked(result.margin) for result in top.results
                         if result.record.constellation == 4 and result.record.lane == lane]
                if not any(tight) or all(tight):
                    failures.append("the lock limit does not split the records of lane %d" % lane)
    elif name == "requests":
        if [(p[0], p[1]) for p in expected] != [(1, 1), (1, 2), (1, 1), (1, 1), (1, 1)]:
            failures.append("packet pattern changed")
    elif name == "rst_smp":
        before = valid_carriers(expected[0])
        if not any(carrier >= 3 for _lane, carrier in before) or any(carrier >= 3 for _lane, carrier in last):
            failures.append("no carrier lost its result to the reset")
        if [header & 0xFF for header in headers] != [1, 0]:
            failures.append("malformed count not cleared by the reset")
    elif name == "rst_hk":
        if not (headers[-1] >> 24) & 0xFFFF:
            failures.append("no result dropped during the reset")
    elif name == "minlen":
        if len(last) != model.CARRIERS_PER_LANE * top.lane_count:
            failures.append("a carrier has no result")
        if top.entries[1].offset_c >= 0:
            failures.append("entry 1 has no negative C")
    elif name == "malformed":
        if [header & 0xFF for header in headers] != [46, 255]:
            failures.append("malformed counts changed")
    elif name == "lock":
        def validity(lane, carrier, after=0):
            return [model.locked(result.margin) for result in top.results
                    if result.record.lane == lane and result.record.carrier == carrier and result.cycle > after]
        low = validity(0, 0)
        if not low or low[0] or not low[-1]:
            failures.append("the QPSK carrier at 5 dB did not lock after acquisition")
        if not validity(1, 0) or not validity(1, 0)[-1]:
            failures.append("the 16APSK carrier at 16 dB did not lock")
        if any(validity(0, 2)):
            failures.append("the carrier beyond the pull-in range read locked")
        for carrier in (2, 3, model.CARRIERS_PER_LANE + 3):
            records = [result for result in top.results if result.carrier == carrier]
            if len(records) < 3 or any(result.esno == model.NO_ESTIMATE for result in records):
                failures.append("carrier %d has a record without an estimate" % carrier)
            if carrier != 2 and all(model.locked(result.margin) for result in records):
                failures.append("carrier %d below the lock threshold reads locked in every record" % carrier)
        silent = [result for result in top.results if result.carrier == model.CARRIERS_PER_LANE + 4]
        if len(silent) < 3 or any(result.esno != model.NO_ESTIMATE for result in silent):
            failures.append("the silent carrier has no record or one with an estimate")
        kept = validity(0, 1, stimulus.mode_change)
        if not kept or not all(kept[:3]):
            failures.append("a mode word without a constellation change lost the lock")
        changed = validity(1, 1, stimulus.mode_change)
        if not changed or changed[0] or not changed[-1]:
            failures.append("the constellation change did not start the lock again")
    elif name == "step":
        # The lock metric averages about 32 symbols, so it takes up to three
        # records of 16 symbols (192 cycles here) to rise past the limit.
        for lane, step in stimulus.step_cycles.items():
            records = [(result.record.cycle, model.locked(result.margin)) for result in top.results
                       if result.record.lane == lane and result.record.carrier == 0]
            before = [valid for cycle, valid in records if cycle < step]
            after = [valid for cycle, valid in records if cycle > step + 192]
            if not before or not all(before[-3:]):
                failures.append("lane %d: the carrier was not locked before its step" % lane)
            if len(after) < 10 or any(after):
                failures.append("lane %d: a record after the step reads locked" % lane)
            inside = [cycle for cycle, _valid in records if cycle < step]
            if not inside or step - inside[-1] < 16:
                failures.append("lane %d: the step is not inside a record" % lane)
        first = valid_carriers(expected[0], locked=True) if expected else set()
        second = valid_carriers(expected[1]) if len(expected) > 1 else set()
        second_locked = valid_carriers(expected[1], locked=True) if len(expected) > 1 else set()
        if first != {(0, 0), (0, 1), (1, 0), (1, 1)} or second != first or second_locked != {(0, 1), (1, 1)}:
            failures.append("packet estimates or lock states changed")

        # The restarted slot reads like the fresh one from the restart on,
        # and far below its Es/No before it.
        def estimates(lane, carrier, low, high):
            return [(result.record, model.swrap(result.esno, 16) / 256) for result in top.results
                    if result.record.lane == lane and result.record.carrier == carrier and low < result.cycle < high]

        for lane in range(top.lane_count):
            drifted = estimates(lane, 2, stimulus.appear_cycle, stimulus.restart_cycle)
            if len(drifted) < 6 or any(value > 14.0 for _record, value in drifted):
                failures.append("lane %d: the drifted slot pulled in without a restart" % lane)
            restarted = estimates(lane, 2, stimulus.restart_cycle, top.end_cycle)
            fresh = estimates(lane, 3, stimulus.restart_cycle, top.end_cycle)
            moments = [[(r.m2, r.m4, r.m6, r.unlocked) for r, _value in records] for records in (restarted, fresh)]
            if len(restarted) < 12 or moments[0] != moments[1]:
                failures.append("lane %d: the restarted slot does not read as a fresh one" % lane)
            if any(abs(value - 20.0) > 1.0 for _record, value in restarted[-4:]):
                failures.append("lane %d: the restarted slot did not pull in" % lane)
        words = expected[-1][3] if expected else []
        for lane in range(top.lane_count):
            word = words[(model.CARRIERS_PER_LANE * lane + 2) // 2] if words else 0
            if word & 0xFFFFFFFF != word >> 32 or word & 0xFFFF == model.NO_ESTIMATE:
                failures.append("lane %d: the last packet reads the two slots apart" % lane)
        if len(expected) != 4:
            failures.append("packet count changed")
        elif not (headers[-1] >> 24) & 0xFFFF:
            failures.append("no result dropped during the housekeeping reset")
    elif name == "compress":
        if {lane for lane, _c in last_locked} != {0, 1}:
            failures.append("no locked 16APSK or 32APSK estimate")
        if top.entries[6].weight_a & (1 << 9):
            failures.append("entry 6 has an A with bit 9 set")
    if failures:
        raise AssertionError("%s: %s" % (name, ", ".join(failures)))


# Case files

def build(name, seed, lanes=model.LANES):
    stimulus = Stimulus(name, seed, lanes)
    RUNS[name](stimulus)
    smp, hk = stimulus.lines()
    top, expected = model.simulate(smp, hk, stimulus.lanes)
    return stimulus, smp, hk, top, expected


def summary(name, smp, top, expected):
    records = sum(len(lane.records) for lane in top.lanes)
    results = len(top.results)
    valid = sum(1 for result in top.results if result.esno != model.NO_ESTIMATE)
    locked = sum(1 for result in top.results if model.locked(result.margin))
    packets = "+".join("%d" % minimum if minimum == maximum else "%d..%d" % (minimum, maximum)
                       for minimum, maximum, _header, _words, _packet in expected)
    return ("%-10s %6d cycles, %5d results (%5d valid, %5d locked), packets %s"
            % (name, len(smp), results, valid, locked, packets or "none"))


def write_case(directory, name, smp, hk, expected, states):
    with open(os.path.join(directory, name + ".smp"), "w") as handle:
        handle.write(model.format_smp(smp))
    with open(os.path.join(directory, name + ".hk"), "w") as handle:
        handle.write(model.format_hk(hk))
    with open(os.path.join(directory, name + ".exp"), "w") as handle:
        handle.write(model.format_expected(expected))
    with open(os.path.join(directory, name + ".state"), "w") as handle:
        handle.write("# packet carrier state\n")
        handle.write("".join("%d %d %s\n" % entry for entry in states))


def main(argv=None):
    import argparse
    parser = argparse.ArgumentParser(prog="gen_cases.py")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=model.LANES)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", choices=[[]] + sorted(RUNS), default=[])
    args = parser.parse_args(argv)

    names = args.runs or list(RUNS)
    os.makedirs(args.out, exist_ok=True)
    total = 0
    for name in names:
        stimulus, smp, hk, top, expected = build(name, args.seed, args.lanes)
        check(name, top, expected, stimulus)
        write_case(args.out, name, smp, hk, expected, stimulus.states)
        total += len(smp)
        print(summary(name, smp, top, expected), flush=True)
    print("%d smp cycles in %d runs" % (total, len(names)))
    with open(os.path.join(args.out, "GENERATED"), "w") as handle:
        handle.write("The .smp, .hk, .exp and .state files here are generated by\n"
                     "    python3 model/gen_cases.py --seed %d --lanes %d\n"
                     "from the repository root. Do not edit them by hand.\n" % (args.seed, args.lanes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
