# Noise-only carriers and wrong entries
import argparse
import math
import multiprocessing
import os
import random
import statistics
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import accuracy
import esno_model as model
import gen_cases

NAMES = ("qpsk", "8psk", "16apsk", "32apsk")
WARMUP_RECORDS = 1

# Noise-only carriers: runs and records per run at each integration length.
# The case generator scales its noise to the symbols, so a noise-only carrier is
# one 100 dB under its noise. Its symbols of 0.01 LSB vanish in the rounding of
# the samples.
NOISE_ESNO = -100.0
NOISE_RUNS = {10: (16, 64), 14: (32, 8)}

# Carriers estimated under every entry
ENTRY_POINTS = (5.0, 10.0, 15.0)
ENTRY_LOG2_LEN = 14
ENTRY_RECORDS = 8


def draw(name, esno_db, log2_len, records, label, seed, noise_only=False):
    """Run one carrier through the model and return the moments of its records after the first."""
    design = gen_cases.TABLE[name]
    stimulus = gen_cases.Stimulus(label, seed)
    rng = random.Random("%s:%d:carrier" % (label, seed))
    cycle = gen_cases.start(stimulus, [design])
    sps = rng.uniform(*accuracy.SPS_RANGE)
    level = accuracy.AMPLITUDES[name]
    amplitude = level / math.sqrt(1 + 10 ** (-esno_db / 10))
    words = stimulus.carrier(0, 1, design, esno=esno_db, amplitude=amplitude, log2_len=log2_len,
                             sps=sps, delay=rng.random())

    # Give a noise-only carrier the timing gains of its input level.
    # The generator would take them from the symbols and set the widest loop.
    if noise_only:
        tkp, tki = gen_cases.timing_gains(level)
        words[0] = model.mode_word(1, True, design.index, log2_len, tkp, tki, design.ckp, design.cki)
    stimulus.words_at(cycle, 0, words)

    symbols = (WARMUP_RECORDS + records) << log2_len
    blocks = int(symbols * accuracy.SPS_RANGE[1] / 16) + 8
    stimulus.blocks(cycle + 4, 0, [1] * blocks)
    smp, _hk = stimulus.lines()
    top = model.Esno(stimulus.lanes).run(smp)
    taken = top.lanes[0].records[WARMUP_RECORDS:WARMUP_RECORDS + records]
    if len(taken) != records:
        raise RuntimeError("%s: %d of %d records" % (label, len(taken), records))
    return [(r.m2, r.m4, r.m6, r.log2_len) for r in taken]


def run_task(task):
    kind, name, esno_db, log2_len, records, index, seed = task
    label = "review-%s-%s-%g-%d-%d" % (kind, name, esno_db, log2_len, index)
    started = time.time()
    moments = draw(name, esno_db, log2_len, records, label, seed, noise_only=kind == "noise")
    return task, moments, time.time() - started


# The estimator is repeated here to show which of its terms were held, and every
# result is compared with the model's own.
def estimator_terms(moments, entry):
    """Es/No as the estimator gives it, with c4, c6 and the noise term N before they are held."""
    m2, m4, m6, log2_len = moments
    if m2 == 0:
        return model.NO_ESTIMATE, None, None, None
    b = model.msb(m2)
    m2n = model.shift(m2, 20 - b)
    m4n = model.usat(model.shift(m4, 36 + log2_len - 2 * b), 26)
    m6n = model.usat(model.shift(m6, 60 + 2 * log2_len - 3 * b), 29)
    p2 = model.rhu(m2n * m2n, 20)
    p3 = model.rhu(p2 * m2n, 20)
    r42 = model.rhu(m4n * m2n, 20)
    c4 = 2 * p2 - m4n
    c6 = m6n - 9 * r42 + 12 * p3
    if c4 <= 0:
        return model.NO_ESTIMATE, c4, c6, None
    lg_s = model.rhu(entry.weight_a * model.lg(c4), 14) + model.rhu(entry.weight_b * model.lg(max(c6, 1)), 14) \
        + 16 * entry.offset_c
    noise = m2n - model.power(lg_s)
    esno = model.clamp(model.rhu((lg_s - model.lg(max(noise, 1))) * 12330, 22), -32767, 32767)
    return model.wrap(esno, 16), c4, c6, noise


def estimate(moments, entry):
    """Es/No in dB (None for no estimate), c6 held and N held, checked against the model's estimator."""
    m2, m4, m6, log2_len = moments
    esno, _margin = model.estimate(m2, m4, m6, log2_len, False, 0, entry.weight_a, entry.weight_b,
                                   entry.offset_c)
    terms = estimator_terms(moments, entry)
    if terms[0] != esno:
        raise RuntimeError("estimator terms give %04x, the model %04x, for moments %s" % (terms[0], esno, moments))
    if esno == model.NO_ESTIMATE:
        return None, False, False
    return model.swrap(esno, 16) / 256, entry.weight_b != 0 and terms[2] <= 0, terms[3] <= 0


def noise_rows(results):
    rows = []
    for entry_name in NAMES:
        entry = gen_cases.TABLE[entry_name].entry()
        for log2_len in sorted(NOISE_RUNS):
            moments = [m for (kind, name, _esno, length, _records, _index, _seed), values in results
                       if kind == "noise" and name == entry_name and length == log2_len for m in values]
            estimates = [e for e in (estimate(m, entry) for m in moments) if e[0] is not None]
            values = [value for value, _c6_held, _held in estimates]
            unheld = [value for value, _c6_held, held in estimates if not held]
            c6_held = str(sum(1 for e in estimates if e[1])) if entry.weight_b else "-"
            rows.append((entry_name.upper(), "{:,}".format(1 << log2_len), str(len(moments)),
                         "%d (%.0f%%)" % (len(values), 100 * len(values) / len(moments)),
                         c6_held, str(sum(1 for e in estimates if e[2])),
                         "%.2f" % statistics.median(values) if values else "-",
                         "%.2f" % max(values) if values else "-",
                         "%.2f" % max(unheld) if unheld else "-"))
    return rows


def entry_rows(results):
    rows = []
    c6_counts = [0, 0]
    for carrier_name in NAMES:
        for esno_db in ENTRY_POINTS:
            moments = [m for (kind, name, esno, _length, _records, _index, _seed), values in results
                       if kind == "entry" and name == carrier_name and esno == esno_db for m in values]
            own = None
            for entry_name in NAMES:
                entry = gen_cases.TABLE[entry_name].entry()
                estimates = [estimate(m, entry) for m in moments]
                none = sum(1 for e in estimates if e[0] is None)
                held = [e[0] for e in estimates if e[0] is not None and e[2]]
                kept = [e[0] for e in estimates if e[0] is not None and not e[2]]
                c6_counts[0] += sum(1 for e in estimates if e[1])
                c6_counts[1] += len(estimates) - none
                mean = "%.2f" % (sum(kept) / len(kept)) if kept else "-"
                if entry_name == carrier_name:
                    own = mean
                    continue
                if not held:
                    reads = "-"
                elif round(min(held), 1) == round(max(held), 1):
                    reads = "%.1f" % min(held)
                else:
                    reads = "%.1f to %.1f" % (min(held), max(held))
                rows.append([carrier_name.upper(), "%g" % esno_db, None, entry_name.upper(), mean,
                             str(none), str(len(held)), reads])
            for row in rows[-3:]:
                row[2] = own
    return [tuple(row) for row in rows], c6_counts


def main(argv=None):
    parser = argparse.ArgumentParser(prog="review_cases.py")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    started = time.time()

    # Runs, longest first
    tasks = []
    for log2_len in sorted(NOISE_RUNS, reverse=True):
        runs, records = NOISE_RUNS[log2_len]
        for name in NAMES:
            for index in range(runs):
                tasks.append(("noise", name, NOISE_ESNO, log2_len, records, index, args.seed))
    for name in NAMES:
        for esno_db in ENTRY_POINTS:
            tasks.append(("entry", name, esno_db, ENTRY_LOG2_LEN, ENTRY_RECORDS, 0, args.seed))
    tasks.sort(key=lambda task: -((WARMUP_RECORDS + task[4]) << task[3]))

    # Draw the records
    results = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for task, moments, seconds in pool.imap_unordered(run_task, tasks):
            results[task] = moments
            kind, name, esno_db, log2_len, records, index, _seed = task
            point = "noise only" if kind == "noise" else "%g dB" % esno_db
            print("%3d of %d  %-6s %-10s %2d x %6s symbols, run %2d: %.0f s" % (
                len(results), len(tasks), name, point, records, "{:,}".format(1 << log2_len), index, seconds),
                flush=True)
    ordered = [(task, results[task]) for task in tasks]

    print()
    print("Noise-only carriers (Es/No of the records with c4 > 0)")
    print(accuracy.table(("entry", "symbols", "records", "c4 > 0", "c6 <= 0", "N <= 0", "median (dB)",
                          "largest (dB)", "largest, N > 0 (dB)"), noise_rows(ordered)))
    print()
    print("Carriers under another entry (%d records of %s symbols, mean over records with N > 0)"
          % (ENTRY_RECORDS, "{:,}".format(1 << ENTRY_LOG2_LEN)))
    rows, c6_counts = entry_rows(ordered)
    print(accuracy.table(("carrier", "Es/No (dB)", "own entry (dB)", "entry", "mean (dB)", "no estimate",
                          "N <= 0", "N <= 0 reads (dB)"), rows))
    print("c6 <= 0 held at 1 in %d of %d estimates, own entries included" % tuple(c6_counts))
    print()
    print("%d runs in %.0f s at %d jobs" % (len(tasks), time.time() - started, args.jobs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
