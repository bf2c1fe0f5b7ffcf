# Estimator accuracy table
import argparse
import collections
import functools
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import esno_model as model
import gen_cases

LOG2_LEN = 14
WARMUP_RECORDS = 1
RECORDS = 8
SPS_RANGE = (2.02, 2.08)
POINTS = {
    "qpsk": (0.0, 2.0, 3.0, 4.0, 6.0, 8.0, 10.0, 14.0, 18.0, 20.0, 22.0, 26.0),
    "8psk": (5.0, 7.0, 9.0, 10.0, 11.0, 12.0, 14.0, 16.0, 18.0, 20.0, 22.0, 26.0),
    "16apsk": (9.0, 11.0, 12.0, 13.0, 14.0, 16.0, 18.0, 20.0, 22.0, 24.0, 26.0, 28.0),
    "32apsk": (12.0, 14.0, 15.0, 16.0, 18.0, 20.0, 22.0, 24.0, 26.0, 28.0, 30.0),
}
COMPRESSIONS = {"16apsk": (0.05, 0.10), "32apsk": (0.025, 0.05)}
COMPRESSED_POINTS = {"16apsk": (9.0, 12.0, 13.0, 14.0, 16.0, 18.0, 20.0, 22.0, 24.0),
                     "32apsk": (12.0, 15.0, 16.0, 18.0, 20.0, 22.0, 24.0, 26.0)}
# Timing shifts of the host against the level rule
# The proportional gain is doubled for the acquisition record, so that the loop pulls in well inside it at
# either end of the range, and halved after it, which halves the variance of the timing jitter that the
# estimator reads as noise. The integral gain stays at the rule's for acquisition and is halved after it.
# A wider integral gain lets step walk to a false rate at low Es/No behind the matched filter.
HOST_STEPS = (-1, 0, 1, 1)
NOISE = "matched"

# Rows at each end of the pull-in range
EDGE_POINT = 20.0
EDGE_RATES = (2.02, 2.08)
UNLOCKED_OFFSET = 0.02
UNLOCKED_POINTS = {"qpsk": (4.0, 20.0), "8psk": (11.0, 20.0), "16apsk": (14.0, 20.0), "32apsk": (16.0, 20.0)}
# rms of signal and noise together, as an AGC ahead of the block holds it
AMPLITUDES = {"qpsk": 1000.0, "8psk": 1000.0, "16apsk": 900.0, "32apsk": 800.0}
EXACT_POINTS = (10.0, 20.0, 25.0, 30.0)
EXACT_CASES = 400

# Points drawn many times, each draw with its own rate, symbols, noise, offset and start
DRAW_POINTS = (("qpsk", 0.0), ("8psk", 5.0), ("16apsk", 9.0), ("32apsk", 12.0))
DRAWS = 12
DRAW_SEED = 600

# Operating range of each constellation, every record valid and the mean within 0.5 dB
TARGET_LOW = {"qpsk": 0.0, "8psk": 5.0, "16apsk": 9.0, "32apsk": 12.0}
TARGET_HIGH = 20.0
TARGET_ERROR = 0.5
PENDING_KEY = "accuracy"

# Lock bit sweep, 0.5 dB apart, from the low end of the operating range
SWEEP_STEP = 0.5
SWEEP_HIGH = {"qpsk": 8.0, "8psk": 16.0, "16apsk": 18.0, "32apsk": 20.0}


def design_for(name, beta):
    design = gen_cases.TABLE[name]
    if beta == 0:
        return design
    return gen_cases.Design(name, design.index, design.rings, set_beta=beta, lock_limit=design.lock_limit,
                            lock_shift=design.lock_shift, gains=(design.ckp, design.cki))


def timing_shifts(amplitude, step_p, step_i):
    """Timing shifts of the host, the level rule's moved by the given steps."""
    rule, _ = gen_cases.timing_gains(amplitude)
    return min(max(rule + step_p, 0), 7), min(max(rule + step_i, 0), 7)


# One carrier of the page, or one of many draws of a point when draw is set
Case = collections.namedtuple("Case", "name beta esno seed offset rate draw", defaults=(None, None, None))


def measure(case, noise=NOISE, steps=HOST_STEPS):
    case = Case(*case)
    name, beta, esno_db, seed, offset, rate, draw = case
    design = design_for(name, beta)
    label = "accuracy-%s-%g-%g" % (name, beta, esno_db)
    if offset is not None:
        label += "-offset"
    if draw is not None:
        label += "-draw%d" % draw
    stimulus = gen_cases.Stimulus(label, seed)
    rng = random.Random(label)
    cycle = gen_cases.start(stimulus, [design])
    sps = rng.uniform(*SPS_RANGE)
    if rate is not None:
        sps = rate
    amplitude = AMPLITUDES[name] / math.sqrt(1 + 10 ** (-esno_db / 10))
    words = stimulus.carrier(0, 1, design, esno=esno_db, amplitude=amplitude, log2_len=LOG2_LEN, beta=beta,
                             sps=sps, delay=rng.random(), offset=offset, noise=noise)
    tkp, tki = timing_shifts(amplitude, steps[0], steps[1])
    words[0] = model.mode_word(1, True, design.index, LOG2_LEN, tkp, tki, design.ckp, design.cki)
    stimulus.words_at(cycle, 0, words)

    # acquisition records, then the tracking gains after one free block slot
    # The slot lets the last corrections land, because a gain change with corrections in flight is not defined.
    blocks = int((WARMUP_RECORDS << LOG2_LEN) * sps / 16) + 8
    end = stimulus.blocks(cycle + 4, 0, [1] * blocks)
    tkp, tki = timing_shifts(amplitude, steps[2], steps[3])
    stimulus.words_at(end + 16, 0, [model.mode_word(1, True, design.index, LOG2_LEN, tkp, tki, design.ckp,
                                                    design.cki)])
    blocks = int(((RECORDS + 1) << LOG2_LEN) * SPS_RANGE[1] / 16) + 8
    stimulus.blocks(end + 48, 0, [1] * blocks)
    smp, _hk = stimulus.lines()
    top = model.Esno(stimulus.lanes).run(smp)
    results = top.results[WARMUP_RECORDS:WARMUP_RECORDS + RECORDS]
    values = [model.swrap(result.esno, 16) / 256 for result in results if result.esno != model.NO_ESTIMATE]
    locked = sum(1 for result in results if model.locked(result.margin))
    return case, sps, values, RECORDS, locked


def exact_errors(name, esno_db, rng):
    """Estimator error on moments without sampling noise, against the same formula in floating point."""
    design = gen_cases.TABLE[name]
    entry = design.entry()
    ka, k6 = design.kurtosis()
    errors = []
    for _ in range(EXACT_CASES):
        level = math.exp(rng.uniform(math.log(150), math.log(1300)))
        log2_len = rng.randint(8, 16)
        signal = level ** 2
        noise = signal / 10 ** ((esno_db + rng.uniform(-0.5, 0.5)) / 10)
        count = 1 << log2_len
        m2 = round(count * (signal + noise))
        m4 = round(count * (ka * signal ** 2 + 4 * signal * noise + 2 * noise ** 2) / 2 ** 16)
        m6 = round(count * (k6 * signal ** 3 + 9 * ka * signal ** 2 * noise + 18 * signal * noise ** 2
                            + 6 * noise ** 3) / 2 ** 40)
        moment2 = m2 / count
        moment4 = m4 * 2 ** 16 / count
        moment6 = m6 * 2 ** 40 / count
        c4 = 2 * moment2 ** 2 - moment4
        c6 = moment6 - 9 * moment4 * moment2 + 12 * moment2 ** 3
        lg_s = entry.weight_a * math.log2(c4) / 16384 + entry.offset_c / 16384
        if entry.weight_b:
            lg_s += entry.weight_b * math.log2(c6) / 16384
        reference = 10 * math.log10(2 ** lg_s / (moment2 - 2 ** lg_s))
        esno, _margin = model.estimate(m2, m4, m6, log2_len, False, 0, entry.weight_a, entry.weight_b,
                                       entry.offset_c)
        errors.append(model.swrap(esno, 16) / 256 - reference)
    return errors


def ratios(design, beta):
    points = design.symbols(beta)
    radii = sorted(set(round(math.hypot(i, q), 9) for i, q in points))
    return ", ".join("%.2f" % (radius / radii[0]) for radius in radii[1:])


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def draw_rows(measurements):
    points = {}
    for measurement in measurements:
        case = measurement[0]
        if case.draw is not None:
            points.setdefault((case.name, case.esno), []).append(measurement)
    rows = []
    for (name, esno_db), draws in points.items():
        figures = draw_statistics(draws)
        rows.append((name.upper(), "%.1f" % esno_db, "%d" % figures["draws"], "%.2f" % figures["lowest"],
                     "%.2f" % figures["highest"], "%.2f" % figures["deviation"],
                     "%d of %d" % (figures["within"], figures["draws"]),
                     "%d of %d" % (figures["locked"], figures["draws"])))
    header = ("constellation", "true Es/No (dB)", "draws", "lowest mean (dB)", "highest mean (dB)",
              "deviation (dB)", "within %.1f dB" % TARGET_ERROR, "lock bit set in 8 of 8")
    return table(header, rows)


def document(measurements, exact):
    rows = []
    unlocked_rows = []
    edge_rows = []
    for (name, beta, esno_db, _seed, offset, rate, draw), sps, values, count, locked in measurements:
        if draw is not None:
            continue
        design = gen_cases.TABLE[name]
        if values:
            mean = sum(values) / len(values)
            deviation = math.sqrt(sum((v - mean) ** 2 for v in values) / len(values))
            numbers = ("%.2f" % mean, "%.2f" % deviation)
        else:
            numbers = ("no estimate", "")
        label = name.upper() if beta == 0 else "%s, beta %.3f" % (name.upper(), beta)
        row = (label, ratios(design, beta) or "-", "%.3f" % sps, "%.1f" % esno_db) + numbers \
            + ("%d of %d" % (len(values), count), "%d of %d" % (locked, count))
        if offset is not None:
            unlocked_rows.append(row)
        elif rate is not None:
            edge_rows.append(row)
        else:
            rows.append(row)
    header = ("constellation", "ring ratios", "samples/symbol", "true Es/No (dB)", "mean (dB)",
              "deviation (dB)", "valid", "lock bit set")
    accuracy = table(header, rows)
    unlocked = table(header, unlocked_rows)
    edges = table(header, edge_rows)
    exact_rows = []
    for (name, esno_db), errors in exact:
        mean = sum(errors) / len(errors)
        rms = math.sqrt(sum(e * e for e in errors) / len(errors))
        exact_rows.append((name.upper(), "%.0f" % esno_db, "%+.3f" % mean if round(mean, 3) else "0.000", "%.3f" % rms,
                           "%.3f" % max(abs(e) for e in errors)))
    arithmetic = table(("constellation", "Es/No (dB)", "mean (dB)", "rms (dB)", "largest (dB)"), exact_rows)
    return TEXT % {"length": "{:,}".format(1 << LOG2_LEN), "records": RECORDS,
                   "low": SPS_RANGE[0], "high": SPS_RANGE[1], "cases": EXACT_CASES,
                   "table": accuracy, "unlocked": unlocked, "offset": UNLOCKED_OFFSET, "edges": edges,
                   "edge_point": EDGE_POINT, "edge_low": EDGE_RATES[0], "edge_high": EDGE_RATES[1],
                   "draws": draw_rows(measurements), "draw_count": DRAWS,
                   "arithmetic": arithmetic}


TEXT = """.. Generated by model/accuracy.py. Do not edit.

Estimator accuracy
==================

Each row is one carrier drawn through the whole reference model: the
raised-cosine signal at a rate between %(low).2f and %(high).2f samples per symbol
(listed), with a carrier offset and a random start phase and timing, the
timing and carrier loops from their reset state, the moments and the
estimator with the constellation table of the case generator. The noise is
the one that the channelizer's matched filter leaves, complex white Gaussian
noise through the root raised cosine of roll-off 0.25, scaled to the true
Es/No at the symbol instants. Signal and noise together have a fixed level
at the input (1,000 LSB rms for PSK, 900 for 16APSK and 800 for 32APSK), as
an AGC ahead of the block would hold them.
The carrier fills consecutive blocks of one lane, and its timing shifts
follow its signal level. The first integration of %(length)s symbols is left
for acquisition, the next %(records)d are estimated, and the mean and standard
deviation of the valid ones are given. "Valid" counts the integrations that
gave an estimate, whatever their lock state. "Lock bit set" counts those
whose margin has bit 0 set, because every symbol of the integration was
taken locked.

Compression is the AM/AM curve r (1 - beta r**2) applied to the unit-power
constellation, which reduces the ring ratios listed. The rows with
compression use a table entry set for that compression. PSK constellations
have one ring, so compression only scales them and is not listed.

You can regenerate this page with ``python3 model/accuracy.py --jobs 3``.
It takes about eight minutes.

%(table)s

Ends of the pull-in range
-------------------------

These rows hold every constellation and compression of the page at
%(edge_point).0f dB and at %(edge_low).2f and %(edge_high).2f samples per symbol, the ends of the timing
loop's pull-in range. They count toward the operating range like the rows
above.

%(edges)s

Many draws
----------

Each row below gives %(draw_count)d draws of one point, each with its own rate,
symbols, noise, carrier offset and start, and the spread of the mean of the
%(records)d records from draw to draw. Every draw counts toward the operating
range like a row above.

%(draws)s

Unlocked carriers
-----------------

These carriers are offset by %(offset)g turn per symbol, beyond the range that the
carrier loop pulls in from within a record. Every record must read its
estimate with the lock bit clear. Over many records the loop's frequency
word can still walk onto the offset, and the carrier is then locked in
truth. The QPSK carrier at 4 dB did so in its last record, which stays
listed as open.

%(unlocked)s

Arithmetic
----------

The table below gives the error of the fixed-point estimator alone, on
moments without sampling noise at random levels (150 to 1,300 LSB of ``u``)
and integration lengths (256 to 65,536 symbols), against the same formula in
floating point with the same table constants. Each row takes %(cases)d cases
within 0.5 dB of the Es/No given.

%(arithmetic)s

Limits
------

The moments use the symbol magnitudes only, so the estimate does not depend
on the carrier loop, and it stays close to the true Es/No where the loop
does not hold. The carrier loop sets only the lock bit, which reads set only
if ``lock_metric`` stayed below ``LOCK_LIMIT`` for every symbol of the
record. Below the lowest row with the bit set in every record the loop no
longer holds the carrier's phase, and its folded error cannot be told from
that of an unlocked carrier.

The timing loop does matter. A record taken while it is still pulling in
reads low, because the timing error adds intersymbol interference that the
estimator counts as noise. Each case therefore follows the host's timing
gains of the specification (section "Timing loop gains"): the proportional
shift one step below the level rule and the integral shift at it for the
first record, which pulls the loop in within it at either end of the range,
and after it both shifts one step above the rule, written in a free block
slot.

At high Es/No the timing recovery, not the arithmetic, sets the floor. The
fitted interpolator alone leaves -40.6, -41.2 and -41.8 dB of the signal as
error at 2.02, 2.05 and 2.08 samples per symbol, against -32.0 to -33.0 dB
for the cubic Lagrange interpolator of release 1.1. With the loop closed at
the level rule's gains, a noise-free QPSK carrier reads 37.0 to 37.7 dB, its
strobe moving by 6e-3 of a symbol rms, and APSK carriers leave about
-32.5 dB of error with 14e-3 of a symbol rms. Halving the proportional gain
after the first record takes the APSK jitter to 7.9e-3 of a symbol rms and
the APSK readings at 20 dB up by 0.07 to 0.17 dB. The run record "Timing
recovery of release 1.2" gives the runs that made these figures.

For APSK the symbol mix of a finite integration also moves the fourth and
sixth moments, which the estimator reads as noise. A floating-point
estimator on the drawn symbols, with no timing error at all, spreads by
0.35 dB (16APSK) and 0.64 dB (32APSK) from record to record at 20 dB, which
is 0.12 and 0.23 dB for the mean of 8 records (same run record). A row at
20 dB can therefore miss by chance on another draw of its symbols and noise. The spread of
APSK estimates grows quickly above about 22 dB, and falls with longer
integrations.

A table entry cancels the first-order effect of compression at the
compression it was set for. A 16APSK entry set for no compression reads
0.4 dB high at 20 dB on a carrier with beta 0.10, and a 32APSK entry reads
about 0.6 dB high at 20 dB on a carrier 0.025 in beta from its own setting,
so 32APSK needs an entry close to the carrier's compression.
"""


def target_misses(measurements):
    """Rows of the operating range that miss the target, and unlocked rows that miss theirs."""
    misses = []
    faults = []
    for (name, beta, esno_db, _seed, offset, rate, draw), _sps, values, count, locked in measurements:
        label = "%s beta %.3f at %.1f dB" % (name, beta, esno_db)
        if rate is not None:
            label += ", %.2f samples per symbol" % rate
        if draw is not None:
            label += ", draw %d" % draw
        mean = sum(values) / len(values) if values else None
        if offset is not None:
            label += ", %g turn per symbol off" % offset
            if len(values) < count:
                faults.append("%s: %d of %d records valid" % (label, len(values), count))
            elif abs(mean - esno_db) > TARGET_ERROR:
                faults.append("%s: mean %.4f dB" % (label, mean))
            if locked:
                faults.append("%s: %d records read locked" % (label, locked))
            continue
        if not TARGET_LOW[name] <= esno_db <= TARGET_HIGH:
            continue
        if len(values) < count:
            misses.append("%s: %d of %d records valid" % (label, len(values), count))
        elif abs(mean - esno_db) > TARGET_ERROR:
            misses.append("%s: mean %.4f dB" % (label, mean))
    return misses, faults


def pending_reason(path):
    """Return the reason of the pending row of the accuracy target, or None."""
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0] == PENDING_KEY:
                return fields[1] if len(fields) > 1 else ""
    return None


def check(measurements, page, committed, pending):
    """Hold the committed page to the model, and every row to its target. A miss passes only where the
    pending row names its row."""
    failed = 0
    reason = pending_reason(pending)
    with open(committed) as handle:
        if handle.read() != page:
            print("FAIL  %s differs from the page that the model gives; regenerate it" % committed)
            failed += 1
        else:
            print("PASS  %s equals the page that the model gives" % committed)
    misses, faults = target_misses(measurements)
    listed = 0
    for text in ["unlocked carrier %s" % fault for fault in faults] + list(misses):
        row = text.split(":")[0]
        if reason is not None and row in reason:
            print("OPEN  %s; listed under '%s' in %s" % (text, PENDING_KEY, pending))
            listed += 1
        else:
            print("FAIL  %s" % text)
            failed += 1
    if not faults:
        print("PASS  every unlocked carrier reads its estimate within %.1f dB with the lock bit clear" % TARGET_ERROR)
    if not misses:
        print("PASS  every row of the operating range is valid and within %.1f dB" % TARGET_ERROR)
    if reason is not None and not listed:
        print("FAIL  %s still lists '%s', under which nothing fails" % (pending, PENDING_KEY))
        failed += 1
    print("%d failed, %d open" % (failed, listed))
    return 1 if failed else 0


def sweep_cases():
    """Points of the lock bit sweep. A point that is also a row of the page takes that row's seed."""
    cases = []
    for name, high in SWEEP_HIGH.items():
        steps = int(round((high - TARGET_LOW[name]) / SWEEP_STEP))
        for k in range(steps + 1):
            esno_db = TARGET_LOW[name] + k * SWEEP_STEP
            if esno_db in POINTS[name]:
                seed = 100 + POINTS[name].index(esno_db)
            else:
                seed = 400 + k
            cases.append((name, 0.0, esno_db, seed, None, None))
    return cases


def sweep_report(measurements):
    """Give the lowest point with the lock bit set in every record, and the point from which all are."""
    lines = []
    for name in SWEEP_HIGH:
        points = [(case[2], locked, count) for case, _sps, _values, count, locked in measurements
                  if case[0] == name]
        every = [esno_db for esno_db, locked, count in points if locked == count]
        held = None
        for esno_db, locked, count in reversed(points):
            if locked < count:
                break
            held = esno_db
        lowest = "%.1f dB" % every[0] if every else "none"
        steady = "%.1f dB" % held if held is not None else "none"
        lines.append("%-7s lowest %s, every point from %s up to %.1f dB" % (name, lowest, steady,
                                                                          SWEEP_HIGH[name]))
    return lines


def parse_point(text):
    """NAME:ESNO or NAME:ESNO:BETA, as in qpsk:0 or 32apsk:20:0.025."""
    fields = text.split(":")
    if fields[0] not in POINTS or len(fields) not in (2, 3):
        raise argparse.ArgumentTypeError("point %s is not NAME:ESNO[:BETA]" % text)
    return fields[0], float(fields[1]), float(fields[2]) if len(fields) == 3 else 0.0


def draw_statistics(results):
    """Means of the draws of one point, and how many keep every record valid, within the target and locked."""
    means = []
    within = every_valid = every_locked = 0
    for case, _sps, values, count, locked in results:
        mean = sum(values) / len(values) if values else float("nan")
        means.append(mean)
        every_valid += len(values) == count
        within += len(values) == count and abs(mean - case.esno) <= TARGET_ERROR
        every_locked += locked == count
    average = sum(means) / len(means)
    deviation = math.sqrt(sum((m - average) ** 2 for m in means) / len(means))
    return {"draws": len(results), "lowest": min(means), "highest": max(means), "mean": average,
            "deviation": deviation, "within": within, "valid": every_valid, "locked": every_locked}


def run_draws(args):
    """Draw each point many times, at a rate drawn from the range, and report the spread of the means."""
    steps = tuple(int(v) for v in args.steps.split(","))
    cases = [Case(name, beta, esno_db, DRAW_SEED, None, None, draw)
             for name, esno_db, beta in args.point for draw in range(args.first_draw, args.first_draw + args.draws)]
    print("draws: %d of each point, noise %s, host steps %s against the level rule" % (args.draws, args.noise,
                                                                                       args.steps), flush=True)
    results = {}
    work = functools.partial(measure, noise=args.noise, steps=steps)
    with multiprocessing.Pool(args.jobs) as pool:
        for case, sps, values, count, locked in pool.imap(work, cases):
            results.setdefault((case.name, case.esno, case.beta), []).append((case, sps, values, count, locked))
            mean = sum(values) / len(values) if values else float("nan")
            print("%-7s beta %.3f %5.1f dB draw %3d at %.4f samples/symbol: mean %+.2f dB, records %s, "
                  "%d valid, lock bit set in %d" % (case.name, case.beta, case.esno, case.draw, sps, mean - case.esno,
                                                     " ".join("%.2f" % v for v in values), len(values), locked),
                  flush=True)
    for (name, esno_db, beta), draws in results.items():
        figures = draw_statistics(draws)
        print("%-7s beta %.3f %5.1f dB over %d draws: mean %.2f to %.2f dB, average %.2f dB, deviation %.2f dB, "
              "within %.1f dB in %d, every record valid in %d, lock bit set in every record in %d"
              % (name, beta, esno_db, figures["draws"], figures["lowest"], figures["highest"], figures["mean"],
                 figures["deviation"], TARGET_ERROR, figures["within"], figures["valid"], figures["locked"]))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="accuracy.py")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "doc", "accuracy.rst"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--check", action="store_true",
                        help="compare the page with --out instead of writing it, and check the operating range")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "..", "signoff", "pending"))
    parser.add_argument("--lock-sweep", action="store_true",
                        help="give the lowest Es/No with the lock bit set in every record, and write no page")
    parser.add_argument("--draws", type=int, default=0,
                        help="draw each --point this many times and report the spread, and write no page")
    parser.add_argument("--first-draw", type=int, default=0, help="number of the first draw")
    parser.add_argument("--point", type=parse_point, nargs="+", default=[], help="NAME:ESNO[:BETA] for --draws")
    parser.add_argument("--noise", choices=gen_cases.NOISE_KINDS, default=NOISE,
                        help="noise as the matched filter leaves it, or added to the symbols ahead of the pulse")
    parser.add_argument("--steps", default=",".join("%d" % step for step in HOST_STEPS),
                        help="host timing shifts against the level rule: tkp,tki of the first record, then tkp,tki")
    args = parser.parse_args(argv)

    # Many draws of a few points
    if args.draws:
        return run_draws(args)

    # Lock bit sweep
    if args.lock_sweep:
        measurements = []
        with multiprocessing.Pool(args.jobs) as pool:
            for case, sps, values, count, locked in pool.imap(measure, sweep_cases()):
                measurements.append((case, sps, values, count, locked))
                print("%-7s %5.1f dB: lock bit set in %d of %d records, %d valid" % (case[0], case[2], locked,
                                                                                   count, len(values)),
                      flush=True)
        for line in sweep_report(measurements):
            print(line)
        return 0

    # Arithmetic on exact moments
    rng = random.Random(1)
    exact = []
    for name in POINTS:
        for esno_db in EXACT_POINTS:
            errors = exact_errors(name, esno_db, rng)
            exact.append(((name, esno_db), errors))
            print("%-7s %4.1f dB exact moments: largest error %.3f dB" % (name, esno_db,
                                                                          max(abs(e) for e in errors)),
                  flush=True)

    # Whole-model cases
    cases = []
    for name, points in POINTS.items():
        for k, esno_db in enumerate(points):
            cases.append((name, 0.0, esno_db, 100 + k, None, None))
        for beta in COMPRESSIONS.get(name, ()):
            for k, esno_db in enumerate(COMPRESSED_POINTS[name]):
                cases.append((name, beta, esno_db, 200 + k, None, None))
    for name, points in UNLOCKED_POINTS.items():
        for k, esno_db in enumerate(points):
            cases.append((name, 0.0, esno_db, 300 + k, UNLOCKED_OFFSET, None))
    for name in POINTS:
        for beta in (0.0,) + COMPRESSIONS.get(name, ()):
            for k, rate in enumerate(EDGE_RATES):
                cases.append((name, beta, EDGE_POINT, 500 + k, None, rate))
    for name, esno_db in DRAW_POINTS:
        for draw in range(DRAWS):
            cases.append(Case(name, 0.0, esno_db, DRAW_SEED, None, None, draw))
    measurements = []
    with multiprocessing.Pool(args.jobs) as pool:
        for case, sps, values, count, locked in pool.imap(measure, cases):
            measurements.append((case, sps, values, count, locked))
            mean = sum(values) / len(values) if values else float("nan")
            label = "" if case.draw is None else " draw %d" % case.draw
            print("%-7s beta %.3f %5.1f dB%s at %.3f samples/symbol: %d of %d valid, mean %.2f dB, lock bit set in %d"
                  % (case.name, case.beta, case.esno, label, sps, len(values), count, mean, locked), flush=True)
    page = document(measurements, exact)
    if args.check:
        return check(measurements, page, args.out, args.pending)
    with open(args.out, "w") as handle:
        handle.write(page)
    print("wrote %s" % os.path.relpath(args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
