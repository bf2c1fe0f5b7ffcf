# Interpolator and timing loop study
import argparse
import cmath
import importlib
import math
import multiprocessing
import os
import random
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import accuracy
import esno_model as model
import gen_cases

NAMES = ("qpsk", "8psk", "16apsk", "32apsk")
RATES = (2.02, 2.05, 2.08)
MODES = ("open", "closed")
LOG2_LEN = accuracy.LOG2_LEN
WARMUP_RECORDS = accuracy.WARMUP_RECORDS
RECORDS = 4

# The loop counts as pulled in from the first symbol after which no strobe lies
# further than this from its symbol, in symbols. The settled figures start
# there or at the end of the acquisition record, whichever is later. The
# interpolant error and the readings cover every record after acquisition.
PULL_IN_BOUND = 0.1


# Interpolator under study

def load_interpolator(spec):
    """Return the function named MODULE:FUNCTION from the Python path, which holds the model's folder."""
    module_name, _, function_name = spec.partition(":")
    return getattr(importlib.import_module(module_name), function_name or "farrow")


class Recorder:
    """Stand in for the model's interpolator, and keep the mu of its last call."""

    def __init__(self, interpolator):
        self.interpolator = interpolator
        self.mu = None

    def __call__(self, a, b, c, d, mu):
        self.mu = mu
        return self.interpolator(a, b, c, d, mu)


# Lanes that keep each on-time interpolant with its strobe time

class StudyLane(model.Lane):
    def __init__(self, index, top):
        super().__init__(index, top)
        self.sample_count = {}
        self.current = 0
        self.on_time = []

    def process(self, t, state, block, x_i, x_q):
        self.current = self.sample_count.get(block.carrier, 0)
        self.sample_count[block.carrier] = self.current + 1
        super().process(t, state, block, x_i, x_q)

    def symbol(self, t, state, block, y_i, y_q):
        # b is the sample two before the current one, and the strobe lies mu after it
        self.on_time.append((self.current - 2 + self.top.recorder.mu / 4096, complex(y_i, y_q)))
        super().symbol(t, state, block, y_i, y_q)


class OpenLane(StudyLane):
    """The loop open: strobes and mu from the carrier's true timing, every half symbol."""

    def __init__(self, index, top):
        super().__init__(index, top)
        self.next_strobe = 0

    def strobe(self, index):
        sps, delay = self.top.timing
        position = (index / 2 - delay) * sps
        base = math.floor(position)
        mu = round((position - base) * 4096)
        if mu == 4096:
            base, mu = base + 1, 0
        return base, mu

    def process(self, t, state, block, x_i, x_q):
        n = self.sample_count.get(block.carrier, 0)
        self.sample_count[block.carrier] = n + 1
        self.current = n
        state.last_sample = t
        window_i = (state.h2i, state.h1i, state.h0i, x_i)
        window_q = (state.h2q, state.h1q, state.h0q, x_q)
        state.h2i, state.h2q = state.h1i, state.h1q
        state.h1i, state.h1q = state.h0i, state.h0q
        state.h0i, state.h0q = x_i, x_q

        # take every strobe that lies between b and c
        while True:
            base, mu = self.strobe(self.next_strobe)
            if base > n - 2:
                return
            index = self.next_strobe
            self.next_strobe += 1
            if base < n - 2 or base < 1:
                continue
            recorder = self.top.recorder
            y_i = recorder(*window_i, mu)
            y_q = recorder(*window_q, mu)
            if index % 2 == 0:
                self.symbol(t, state, block, y_i, y_q)


class StudyEsno(model.Esno):
    def __init__(self, lane_class, recorder, timing, lanes):
        self.lane_class = lane_class
        self.recorder = recorder
        self.timing = timing
        super().__init__(lanes)

    def reset_smp(self):
        self.lanes = [self.lane_class(k, self) for k in range(self.lane_count)]
        self.entries = [model.Entry() for _ in range(8)]


# One draw

def measure(case):
    name, sps, mode, seed, records, interpolator_spec, shift_offset = case
    recorder = Recorder(load_interpolator(interpolator_spec))
    model_farrow = model.farrow
    model.farrow = recorder
    try:
        return draw(name, sps, mode, seed, records, shift_offset, recorder, case)
    finally:
        model.farrow = model_farrow


def draw(name, sps, mode, seed, records, shift_offset, recorder, case):

    # draw the carrier as the accuracy table does, without noise
    design = gen_cases.TABLE[name]
    label = "timing-%s-%g-%d" % (name, sps, seed)
    stimulus = gen_cases.Stimulus(label, seed)
    rng = random.Random(label)
    delay = rng.random()
    cycle = gen_cases.start(stimulus, [design])
    words = stimulus.carrier(0, 1, design, esno=math.inf, amplitude=accuracy.AMPLITUDES[name],
                             log2_len=LOG2_LEN, sps=sps, delay=delay)

    # move both timing shifts away from the level rule
    if shift_offset:
        tkp, tki = gen_cases.timing_gains(accuracy.AMPLITUDES[name])
        tkp = model.clamp(tkp + shift_offset, 0, 7)
        tki = model.clamp(tki + shift_offset, 0, 7)
        words[0] = model.mode_word(1, True, design.index, LOG2_LEN, tkp, tki, design.ckp, design.cki)
    stimulus.words_at(cycle, 0, words)
    signal = stimulus.signals[(0, 1)]
    symbols = {}
    draw_symbol = signal._symbol

    def keep_symbol(k):
        value = draw_symbol(k)
        symbols[k] = value
        return value

    signal._symbol = keep_symbol
    count = (WARMUP_RECORDS + records) << LOG2_LEN
    # draw a few more blocks than the symbols need, for a loop that runs slow while it pulls in
    stimulus.blocks(cycle + 4, 0, [1] * (int(count * sps * 1.05 / 16) + 8))
    smp, _hk = stimulus.lines()

    # run the lane
    lane_class = OpenLane if mode == "open" else StudyLane
    top = StudyEsno(lane_class, recorder, (sps, delay), stimulus.lanes).run(smp)
    lane = top.lanes[0]

    # compare each on-time interpolant with its symbol
    first = WARMUP_RECORDS << LOG2_LEN
    last = (WARMUP_RECORDS + records) << LOG2_LEN
    timing_errors = []
    errors = []
    powers = []
    for position, value in lane.on_time[:last]:
        time = position / sps + delay
        k = round(time)
        timing_errors.append(time - k)
        ideal = symbols[k] * cmath.exp(2j * math.pi * (signal.offset * k + signal.phase))
        errors.append(abs(value - ideal) ** 2)
        powers.append(abs(ideal) ** 2)
    pull_in = 0
    for k, error in enumerate(timing_errors):
        if abs(error) > PULL_IN_BOUND:
            pull_in = k + 1
    settled = max(first, pull_in)

    readings = [model.swrap(result.esno, 16) / 256 if result.esno != model.NO_ESTIMATE else None
                for result in top.results[WARMUP_RECORDS:WARMUP_RECORDS + records]]
    return {
        "case": case,
        "error": sum(errors[first:]) / sum(powers[first:]),
        "settled_error": sum(errors[settled:]) / sum(powers[settled:]) if settled < len(errors) else math.nan,
        "readings": readings,
        "timing_mean": statistics.fmean(timing_errors[settled:]) if settled < len(errors) else math.nan,
        "timing_rms": math.sqrt(statistics.fmean(e * e for e in timing_errors[settled:]))
        if settled < len(errors) else math.nan,
        "pull_in": pull_in,
    }


# Table

def rate(sps):
    return ("%.4f" % sps).rstrip("0")


def decibels(ratio):
    return "%.1f" % (10 * math.log10(ratio)) if ratio > 0 else "exact"


def summarize(results, rates):
    """Merge the draws of one point: figures over every draw, pull-in as median and longest."""
    rows = []
    points = {}
    for result in results:
        name, sps, mode = result["case"][:3]
        points.setdefault((name, sps, mode), []).append(result)
    for name in NAMES:
        for sps in rates:
            for mode in MODES:
                draws = points.get((name, sps, mode))
                if not draws:
                    continue
                readings = [value for draw in draws for value in draw["readings"]]
                valid = [value for value in readings if value is not None]
                row = [name.upper(), rate(sps), mode, decibels(statistics.fmean(draw["error"] for draw in draws))]
                if valid:
                    row += ["%.2f" % statistics.fmean(valid), "%.2f" % min(valid)]
                else:
                    row += ["no estimate", ""]
                row.append("%d of %d" % (len(valid), len(readings)))
                if mode == "closed":
                    settled = [draw for draw in draws if not math.isnan(draw["timing_mean"])]
                    pull_ins = sorted(draw["pull_in"] for draw in draws)
                    row.append("{:,}".format(pull_ins[len(pull_ins) // 2]))
                    row.append("{:,}".format(pull_ins[-1]))
                    if settled:
                        row.append(decibels(statistics.fmean(draw["settled_error"] for draw in settled)))
                        row.append("%+.2f" % (1000 * statistics.fmean(draw["timing_mean"] for draw in settled)))
                        row.append("%.2f" % (1000 * math.sqrt(statistics.fmean(draw["timing_rms"] ** 2
                                                                                for draw in settled))))
                    else:
                        row += ["not pulled in", "", ""]
                else:
                    row += [""] * 5
                rows.append(row)
    header = ("constellation", "samples/symbol", "loop", "error (dB)", "Es/No (dB)", "lowest (dB)", "valid",
              "pull-in median", "pull-in longest", "settled error (dB)", "timing mean (1e-3)",
              "timing rms (1e-3)")
    return accuracy.table(header, rows)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="timing_study.py")
    parser.add_argument("--interpolator", default="esno_model:farrow",
                        help="MODULE:FUNCTION taking (a, b, c, d, mu) as the model's farrow does")
    parser.add_argument("--names", nargs="+", choices=NAMES, default=list(NAMES))
    parser.add_argument("--rates", nargs="+", type=float, default=list(RATES))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--records", type=int, default=RECORDS)
    parser.add_argument("--shift-offset", type=int, default=0,
                        help="added to both timing shifts of the level rule; -1 doubles both gains")
    parser.add_argument("--seeds", type=int, default=1, help="draws of each point")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)

    rates = sorted(set(args.rates))
    cases = [(name, sps, mode, seed, args.records, args.interpolator, args.shift_offset)
             for name in args.names for sps in rates for mode in args.modes
             for seed in range(1, args.seeds + 1)]
    print("timing_study: %d draws of %d records after %d of acquisition, interpolator %s, timing shifts %+d "
          "from the level rule" % (len(cases), args.records, WARMUP_RECORDS, args.interpolator, args.shift_offset),
          flush=True)

    # draw every case
    results = []
    with multiprocessing.Pool(args.jobs) as pool:
        for result in pool.imap_unordered(measure, cases):
            results.append(result)
            name, sps, mode, seed = result["case"][:4]
            readings = ", ".join("%.2f" % value if value is not None else "none" for value in result["readings"])
            print("%-7s %s %-6s seed %d: error %s dB, Es/No %s, pulled in at %d, then error %s dB, "
                  "timing mean %+.5f rms %.5f" % (name, rate(sps), mode, seed, decibels(result["error"]), readings,
                                                  result["pull_in"], decibels(result["settled_error"]),
                                                  result["timing_mean"], result["timing_rms"]), flush=True)

    print()
    print(summarize(results, rates))
    return 0


if __name__ == "__main__":
    sys.exit(main())
