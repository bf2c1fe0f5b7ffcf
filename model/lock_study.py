# Carrier loop and lock metric study
import argparse
import json
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import accuracy
import esno_model as model
import gen_cases

RECORD = 1 << accuracy.LOG2_LEN

# A record-wide coherence test at one false lock and one missed lock in a hundred records needs
# a coherent energy of about 14 times the noise's (threshold 2.15, missed-lock margin 2.33 sigma)
DETECTABLE = 14.0
MAX_POWER = 4

# Soft detector: weights in Q2.10, and 65536 / (2 pi 8191) in Q12 to bring the sine table to folded-error units
WEIGHT_BITS = 10
WEIGHT_MAX = (4 << WEIGHT_BITS) - 1
SINE_SCALE = round(65536 / (2 * math.pi * 8191) * 4096)


class Loop:
    """Carrier loop settings that the study varies beyond the mode word."""
    frac = 0
    extra_shift = 0
    errors = []
    extended = {}
    detector = "hard"
    power = 2
    test = "metric"
    threshold = 4.6
    open_loop = False
    radius = (0, 0, 0)
    sums = {}
    statistics = []


def ring_radii(design):
    """Each ring's radius over the mean magnitude of the constellation, in Q2.14 like the ratio fields."""
    points = design.symbols(design.set_beta)
    radii = []
    counts = []
    first_point = 0
    for _radius, count, _first in design.rings:
        radii.append(math.hypot(*points[first_point]))
        counts.append(count)
        first_point += count
    mean = sum(r * n for r, n in zip(radii, counts)) / sum(counts)
    return tuple(round(r / mean * 16384) for r in radii) + (0,) * (3 - len(radii))


def soft_weight(mag, level, radius):
    # Normalize the magnitude by the ring's share of the tracked level, so that the loop gain does
    # not follow the signal level. The division stands for a reciprocal of the level, which changes
    # by at most 1/64 a symbol and can be formed once a block.
    ring_level = model.rhu(level * radius, 14)
    if ring_level <= 0:
        return 0
    ratio = min(((model.rhu(mag, 2) << WEIGHT_BITS) + ring_level // 2) // ring_level, WEIGHT_MAX)
    weight = 1 << WEIGHT_BITS
    for _k in range(Loop.power):
        weight = model.rhu(weight * ratio, WEIGHT_BITS)
    return weight


def symbol(self, t, state, block, y_i, y_q):
    # Same as the model's symbol step, with fractional frequency bits and a longer integral shift
    pending = state.carrier_pending
    key = id(state)
    if key not in Loop.extended or Loop.extended[key] >> Loop.frac != state.freq:
        Loop.extended[key] = state.freq << Loop.frac
    while pending and pending[0][0] < t:
        _land, phase_delta, freq_delta, e_c = pending.pop(0)
        state.phase = (state.phase + phase_delta) & 0xFFFF
        Loop.extended[key] = (Loop.extended[key] + freq_delta) % (1 << (16 + Loop.frac))
        state.freq = Loop.extended[key] >> Loop.frac
        if e_c is not None:
            state.lock_metric = model.lock_update(state.lock_metric, e_c, block.entry.lock_shift)
    entry = block.entry
    locked = state.lock_metric < entry.lock_limit

    z_i, z_q = model.derotate(y_i, y_q, state.phase)
    state.phase = (state.phase + state.freq) & 0xFFFF
    mag8, mag, theta = model.cordic(z_i, z_q)
    level = state.level
    ring, state.level = model.ring_decision(mag8, level, entry.rings, entry.ratio0, entry.ratio1)
    points = entry.points(ring)
    e_c = model.folded_error(theta, points, entry.offset(ring))

    # Weight the sine and cosine of the folded angle by the normalized magnitude
    error = e_c
    sums = Loop.sums.setdefault(key, [0, 0, 0])
    if points and (Loop.detector == "soft" or Loop.test == "coherence"):
        weight = soft_weight(mag, level, Loop.radius[ring]) if Loop.detector == "soft" else 1 << WEIGHT_BITS
        index = model.wrap(model.rhu(e_c, 6), 10)
        sine, cosine = model.SIN[index], model.COS[index]
        if Loop.detector == "soft":
            error = model.rhu(model.rhu(sine * weight, WEIGHT_BITS) * SINE_SCALE, 12)
        sums[0] += model.rhu(weight * cosine, 13)
        sums[1] += model.rhu(weight * sine, 13)
        sums[2] += model.rhu(weight * weight, WEIGHT_BITS)

    phase_delta = model.rhu(error, block.ckp + 2)
    freq_delta = model.rhu(error, block.cki + 8 - Loop.frac + Loop.extra_shift)
    if Loop.open_loop:
        phase_delta = freq_delta = 0
    pending.append((t + model.LOOP_LATENCY - 1, phase_delta, freq_delta, e_c if points else None))
    Loop.errors.append(abs(e_c) if points else -1)

    _u, s2, s4, s6 = model.moment_terms(mag)
    state.m2 += s2
    state.m4 += s4
    state.m6 += s6
    state.count += 1
    if not locked:
        state.unlocked = True
    block.symbols += 1
    self.symbols += 1
    if state.count == 1 << block.log2_len:
        # Judge the record by its coherence when asked, instead of the lock metric of every symbol
        unlocked = state.unlocked
        if Loop.test == "coherence":
            energy = sums[0] * sums[0] + sums[1] * sums[1]
            scale = sums[2] << WEIGHT_BITS
            Loop.statistics.append((energy / scale if scale else 0.0, tuple(sums)))
            unlocked = not (scale and energy > Loop.threshold * scale)
        sums[0] = sums[1] = sums[2] = 0
        record = model.Record(cycle=t, lane=self.index, carrier=block.carrier,
                              constellation=block.constellation, log2_len=block.log2_len,
                              unlocked=unlocked, required=block.required,
                              m2=state.m2, m4=state.m4, m6=state.m6)
        state.m2 = state.m4 = state.m6 = 0
        state.count = 0
        state.unlocked = False
        self.records.append(record)
        self.top.record(record)


def coherence_bound(case):
    """Symbols that a blind coherence test needs at one point, with the carrier phase held exactly."""
    name, esno_db, samples, seed = case
    generator = random.Random(seed)
    points = [complex(i, q) for i, q in gen_cases.TABLE[name].symbols()]
    radii = sorted(set(round(abs(p), 9) for p in points))
    counts = [sum(1 for p in points if round(abs(p), 9) == r) for r in radii]
    phases = [next(math.atan2(p.imag, p.real) for p in points if round(abs(p), 9) == r) for r in radii]
    middles = [(radii[k] + radii[k + 1]) / 2 for k in range(len(radii) - 1)]
    deviation = math.sqrt(10 ** (-esno_db / 10) / 2)

    # Sum each ring's statistic |z|^k exp(j m (angle - ring phase)) for every power k up to MAX_POWER
    sums = [[[0.0, 0.0, 0.0] for _k in range(MAX_POWER + 1)] for _r in radii]
    members = [0] * len(radii)
    for _n in range(samples):
        z = points[generator.randrange(len(points))] + complex(generator.gauss(0, deviation),
                                                               generator.gauss(0, deviation))
        magnitude = abs(z)
        ring = sum(1 for m in middles if magnitude >= m)
        angle = counts[ring] * (math.atan2(z.imag, z.real) - phases[ring])
        members[ring] += 1
        weight = 1.0
        for k in range(MAX_POWER + 1):
            entry = sums[ring][k]
            entry[0] += weight * math.cos(angle)
            entry[1] += weight * math.sin(angle)
            entry[2] += weight * weight
            weight *= magnitude

    # Keep each ring's best power and add the rings' shares
    coherence = 0.0
    rings = []
    for ring, count in enumerate(counts):
        best = (0.0, 0)
        if members[ring]:
            for k, (c, s, w) in enumerate(sums[ring]):
                # Take out the noise's own share of the squared sum, so that the estimate is unbiased
                mean_square = (c * c + s * s - w) / (members[ring] * (members[ring] - 1))
                best = max(best, (mean_square * members[ring] / w, k))
        share = members[ring] / samples
        coherence += share * best[0]
        rings.append({"points": count, "share": round(share, 3), "power": best[1], "coherence": best[0]})
    return {"constellation": name, "esno": esno_db, "coherence": coherence,
            "record_snr": RECORD * coherence, "symbols_needed": math.ceil(DETECTABLE / coherence) if coherence > 0 else None,
            "rings": rings}


def detector_slope(case):
    """Slope of the soft detector and the damping that it gives the loop, with the carrier phase held exactly."""
    name, esno_db, samples, seed, power, gains, extra_shift = case
    generator = random.Random(seed)
    design = gen_cases.TABLE[name]
    entry = design.entry()
    points = [complex(i, q) for i, q in design.symbols()]
    radii = sorted(set(round(abs(p), 9) for p in points))
    mean = sum(abs(p) for p in points) / len(points)
    middles = [(radii[k] + radii[k + 1]) / 2 for k in range(len(radii) - 1)]
    deviation = math.sqrt(10 ** (-esno_db / 10) / 2)
    symbols = [points[generator.randrange(len(points))] + complex(generator.gauss(0, deviation),
                                                                  generator.gauss(0, deviation))
               for _n in range(samples)]
    level = sum(abs(z) for z in symbols) / samples

    # Average the derivative of w sin(M angle - offset), which is w cos of the same angle
    slope = square = 0.0
    folded = 0
    for z in symbols:
        magnitude = abs(z)
        ring = sum(1 for m in middles if magnitude >= m / mean * level)
        count = entry.points(ring)
        if not count:
            continue
        angle = count * math.atan2(z.imag, z.real) - 2 * math.pi * entry.offset(ring) / 65536
        weight = (magnitude / (level * radii[ring] / mean)) ** power
        slope += weight * math.cos(angle)
        square += (weight * math.sin(angle)) ** 2
        folded += 1
    slope /= folded
    mean_points = folded / samples * max(entry.points(r) for r in range(entry.rings))

    # Damping of the second-order loop with the detector's gain scaled by the slope
    ckp, cki = gains
    integral = cki + 8 + extra_shift
    damping = math.sqrt(slope * mean_points * 2 ** integral) / 2 ** (ckp + 3)
    nominal = math.sqrt(mean_points * 2 ** integral) / 2 ** (ckp + 3)
    return {"constellation": name, "esno": esno_db, "power": power, "gains": list(gains),
            "extra_shift": extra_shift, "slope": round(slope, 4), "mean_points": round(mean_points, 2),
            "noise": round(square / folded / slope ** 2, 1), "damping": round(damping, 2),
            "damping_noiseless": round(nominal, 2)}


def running_extremes(errors, shift):
    """Highest and lowest lock metric of each measured record, averaged with the given shift."""
    metric = model.LOCK_METRIC_RESET
    extremes = []
    for k in range(accuracy.WARMUP_RECORDS + accuracy.RECORDS):
        high, low = 0, 1 << 20
        for error in errors[k * RECORD:(k + 1) * RECORD]:
            if error >= 0:
                metric += model.rhu(error - metric, shift)
            high, low = max(high, metric), min(low, metric)
        extremes.append((high, low))
    return extremes[accuracy.WARMUP_RECORDS:]


def study(case):
    name, esno_db, gains, frac, extra_shift, offset, seed, options = case
    Loop.frac, Loop.extra_shift = frac, extra_shift
    Loop.detector, Loop.power, Loop.test, Loop.threshold, Loop.open_loop = options
    Loop.errors = []
    Loop.extended = {}
    Loop.sums = {}
    Loop.statistics = []
    model.Lane.symbol = symbol
    table = gen_cases.TABLE[name]
    design = gen_cases.Design(name, table.index, table.rings, lock_limit=table.lock_limit,
                              lock_shift=table.lock_shift, gains=tuple(gains))
    Loop.radius = ring_radii(design)
    accuracy.design_for = lambda _name, _beta: design
    _case, _sps, values, _count, locked = accuracy.measure((name, 0.0, esno_db, seed, offset))
    statistics = Loop.statistics[accuracy.WARMUP_RECORDS:accuracy.WARMUP_RECORDS + accuracy.RECORDS]

    means, cosines = [], []
    for k in range(accuracy.WARMUP_RECORDS, accuracy.WARMUP_RECORDS + accuracy.RECORDS):
        folded = [e for e in Loop.errors[k * RECORD:(k + 1) * RECORD] if e >= 0]
        means.append(round(sum(folded) / len(folded)))
        cosines.append(round(sum(math.cos(2 * math.pi * e / 65536) for e in folded) / len(folded), 4))
    extremes = running_extremes(Loop.errors, 10)
    return {"constellation": name, "esno": esno_db, "gains": list(gains), "frac": frac,
            "extra_shift": extra_shift, "offset": offset, "seed": seed, "detector": Loop.detector,
            "power": Loop.power, "test": Loop.test, "threshold": Loop.threshold, "open_loop": Loop.open_loop,
            "valid": locked, "record_estimate": values,
            "record_statistic": [round(s, 2) for s, _sums in statistics],
            "record_sums": [sums for _s, sums in statistics],
            "lock_ignored_db": round(sum(values) / len(values), 2),
            "record_mean": means, "record_cosine": cosines,
            "metric_high": [h for h, _l in extremes], "metric_low": [l for _h, l in extremes]}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="lock_study.py")
    parser.add_argument("--constellation", nargs="+", default=["qpsk"])
    parser.add_argument("--esno", type=float, nargs="+", default=[2.0])
    parser.add_argument("--gains", nargs="+", default=None, help="ckp,cki pairs; default: the operation entry's")
    parser.add_argument("--frac", type=int, default=0, help="fractional bits of the frequency word")
    parser.add_argument("--extra-shift", type=int, default=0, help="added to the integral shift cki + 8")
    parser.add_argument("--offset", type=float, default=None, help="carrier offset in turns per symbol")
    parser.add_argument("--seeds", type=int, nargs="+", default=[100])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bound", type=int, default=0, metavar="SAMPLES",
                        help="instead of the loop, the blind coherence bound from this many symbols a point")
    parser.add_argument("--slope", type=int, default=0, metavar="SAMPLES",
                        help="instead of the loop, the soft detector's slope from this many symbols a point "
                             "and the damping that it gives the loop at --gains and --extra-shift")
    parser.add_argument("--detector", choices=("hard", "soft"), default="hard",
                        help="folded phase error (hard) or its sine weighted by the normalized magnitude "
                             "to the power --power (soft)")
    parser.add_argument("--power", type=int, choices=(0, 1, 2), default=2,
                        help="power k of the soft detector's magnitude weight")
    parser.add_argument("--test", choices=("metric", "coherence"), default="metric",
                        help="record valid when the lock metric held for every symbol (metric), or when the "
                             "record's coherence (C**2 + S**2) / W of the detector's statistic exceeds "
                             "--threshold (coherence)")
    parser.add_argument("--threshold", type=float, default=4.6,
                        help="coherence threshold T; an incoherent record passes with probability exp(-T)")
    parser.add_argument("--open-loop", action="store_true",
                        help="drop every carrier loop correction, as a loop with both gains at zero")
    args = parser.parse_args(argv)

    if args.bound:
        cases = [(name, esno_db, args.bound, seed) for name in args.constellation
                 for esno_db in args.esno for seed in args.seeds]
        with multiprocessing.Pool(args.jobs) as pool:
            for result in pool.imap(coherence_bound, cases):
                print(json.dumps(result), flush=True)
        return 0

    if args.slope:
        cases = []
        for name in args.constellation:
            table = gen_cases.TABLE[name]
            pairs = [tuple(int(v) for v in g.split(",")) for g in args.gains] if args.gains else [(table.ckp, table.cki)]
            for esno_db in args.esno:
                for gains in pairs:
                    cases.append((name, esno_db, args.slope, args.seeds[0], args.power, gains, args.extra_shift))
        with multiprocessing.Pool(args.jobs) as pool:
            for result in pool.imap(detector_slope, cases):
                print(json.dumps(result), flush=True)
        return 0

    options = (args.detector, args.power, args.test, args.threshold, args.open_loop)
    cases = []
    for name in args.constellation:
        table = gen_cases.TABLE[name]
        pairs = [tuple(int(v) for v in g.split(",")) for g in args.gains] if args.gains else [(table.ckp, table.cki)]
        for esno_db in args.esno:
            for gains in pairs:
                for seed in args.seeds:
                    cases.append((name, esno_db, gains, args.frac, args.extra_shift, args.offset, seed, options))
    with multiprocessing.Pool(args.jobs) as pool:
        for result in pool.imap(study, cases):
            print(json.dumps(result), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
