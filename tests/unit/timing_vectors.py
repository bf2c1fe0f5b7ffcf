# Timing stage vectors
import argparse
import cmath
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import esno_model as model  # noqa: E402

STATE_FIELDS = (
    ("hist0", 24), ("hist1", 24), ("hist2", 24), ("eta", 16), ("step", 17), ("half", 1),
    ("prev_on_i", 14), ("prev_on_q", 14), ("prev_mid_i", 14), ("prev_mid_q", 14),
)
STATE_BITS = sum(width for _name, width in STATE_FIELDS)
STIMULUS_BITS = 4 + 24 + 1 + STATE_BITS + 6
EXPECTED_BITS = 2 * STATE_BITS + 2 + 28 + 2 + 13
STEP_ENDS = (model.STEP_MIN, model.STEP_MIN + 1, 0x0FFFF, model.STEP_MAX)
EDGE_WIDTH = 16
ON_TIME_OFFSET = 8
CORRECTION_OFFSET = 11


def reset_state():
    state = {name: 0 for name, _width in STATE_FIELDS}
    state["step"] = model.STEP_RESET
    return state


def pack(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | model.wrap(value, width)
    return word


def pack_state(state):
    return pack([(state[name], width) for name, width in STATE_FIELDS])


def component(word, high):
    return model.swrap(word >> 12, 12) if high else model.swrap(word, 12)


class TimingReference:
    """Cycle model of the stage: sample at cycle 0, interpolant at 8, correction at 11."""

    def __init__(self):
        self.banks = [reset_state(), reset_state()]
        self.gains = [(0, 0), (0, 0)]
        self.interpolants = {}
        self.corrections = {}
        self.block_starts = {}
        self.events = {"step clamps": 0, "phase saturations": 0, "error saturations": 0, "mu saturations": 0,
                       "eta ends at step 0x0E000": 0, "eta ends at step 0x10000": 0}

    def cycle(self, now, stimulus):
        if stimulus["reset"]:
            self.__init__()
            return {"banks": [dict(self.banks[0]), dict(self.banks[1])], "sym": None, "blk": None, "nco": None}
        outputs = {"banks": [dict(self.banks[0]), dict(self.banks[1])], "sym": None, "blk": None,
                   "nco": (0, 0)}
        base = [dict(self.banks[0]), dict(self.banks[1])]
        gains = list(self.gains)
        valid = stimulus["valid"]
        tag = stimulus["tag"]
        switch = valid and stimulus["first"]

        # apply the switch
        if switch:
            if stimulus["load"]:
                base[tag] = dict(stimulus["load_state"])
            gains[tag] = (stimulus["tkp"], stimulus["tki"])
        following = [dict(base[0]), dict(base[1])]

        # sample at its cycle 0
        if valid:
            current = base[tag]
            strobe, mu, eta_next = model.nco(current["eta"], current["step"])
            following[tag]["eta"] = eta_next
            following[tag]["hist2"] = current["hist1"]
            following[tag]["hist1"] = current["hist0"]
            following[tag]["hist0"] = (model.wrap(stimulus["i"], 12) << 12) | model.wrap(stimulus["q"], 12)
            following[tag]["half"] = current["half"] ^ int(strobe)
            outputs["nco"] = (int(strobe), mu if strobe else 0)
            if strobe and mu == 4095:
                self.events["mu saturations"] += 1
            if strobe and current["step"] in (model.STEP_MIN, model.STEP_MAX):
                if current["eta"] < EDGE_WIDTH or current["eta"] >= current["step"] - EDGE_WIDTH:
                    self.events["eta ends at step 0x%05X" % current["step"]] += 1
            if strobe:
                window = (current["hist2"], current["hist1"], current["hist0"],
                          (model.wrap(stimulus["i"], 12) << 12) | model.wrap(stimulus["q"], 12))
                y_i = model.farrow(*[component(word, True) for word in window], mu)
                y_q = model.farrow(*[component(word, False) for word in window], mu)
                kind = "mid" if current["half"] else "on"
                self.interpolants[now + ON_TIME_OFFSET] = (kind, tag, y_i, y_q, gains[tag])
        if switch:
            self.block_starts[now + ON_TIME_OFFSET] = tag
        outputs["blk"] = self.block_starts.pop(now, None)

        # interpolant at cycle 8
        if now in self.interpolants:
            kind, bank, y_i, y_q, sample_gains = self.interpolants.pop(now)
            held = self.banks[bank]
            if kind == "on":
                e_t = model.gardner(held["prev_on_i"], held["prev_on_q"], held["prev_mid_i"],
                                    held["prev_mid_q"], y_i, y_q)
                self.corrections[now + CORRECTION_OFFSET - ON_TIME_OFFSET] = (bank, e_t, sample_gains)
                if abs(e_t) >= 32767:
                    self.events["error saturations"] += 1
                following[bank]["prev_on_i"] = y_i
                following[bank]["prev_on_q"] = y_q
                outputs["sym"] = (bank, y_i, y_q)
            else:
                following[bank]["prev_mid_i"] = y_i
                following[bank]["prev_mid_q"] = y_q

        # correction at cycle 11
        if now in self.corrections:
            bank, e_t, (tkp, tki) = self.corrections.pop(now)
            eta, step = model.timing_update(following[bank]["eta"], base[bank]["step"], e_t, tkp, tki)
            eta_delta, step_delta = model.timing_correction(e_t, tkp, tki)
            if eta != following[bank]["eta"] + eta_delta:
                self.events["phase saturations"] += 1
            if step != base[bank]["step"] - step_delta:
                self.events["step clamps"] += 1
            following[bank]["eta"] = eta
            following[bank]["step"] = step

        self.banks = following
        self.gains = gains
        return outputs


def carrier_signal(rng, count, amplitude, noise):
    """QPSK with raised-cosine pulses at about 2.04 samples a symbol, with timing and phase offsets."""
    samples_per_symbol = 2 * 65536 / model.STEP_RESET * rng.uniform(0.995, 1.005)
    offset = rng.uniform(0, samples_per_symbol)
    rotation = cmath.exp(2j * math.pi * rng.random())
    symbols = [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(int(count / samples_per_symbol) + 16)]
    samples = []
    for n in range(count):
        position = (n + offset) / samples_per_symbol
        centre = int(position)
        value = 0j
        for k in range(centre - 5, centre + 6):
            if 0 <= k < len(symbols):
                t = position - k
                value += symbols[k] * raised_cosine(t, 0.35)
        value = value * rotation * amplitude + complex(rng.gauss(0, noise), rng.gauss(0, noise))
        samples.append((model.clamp(round(value.real), -2048, 2047), model.clamp(round(value.imag), -2048, 2047)))
    return samples


def raised_cosine(t, rolloff):
    if abs(t) < 1e-9:
        return 1.0
    if abs(abs(2 * rolloff * t) - 1) < 1e-9:
        return math.pi / 4 * math.sin(math.pi * t) / (math.pi * t)
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * rolloff * t) / (1 - (2 * rolloff * t) ** 2)


def random_state(rng):
    state = {}
    for name, width in STATE_FIELDS:
        if name.startswith("prev"):
            state[name] = rng.choice((8191, -8192, rng.randint(-8192, 8191), rng.randint(-3000, 3000)))
        else:
            state[name] = rng.randrange(1 << width)
    if rng.random() < 0.7:
        state["step"] = rng.randint(model.STEP_MIN, model.STEP_MAX)
    if rng.random() < 0.1:
        state["eta"] = rng.randint(0xFFF8, 0xFFFF)
        state["step"] = model.STEP_MAX

    # put the NCO at the ends of the step range, with eta near 0 or just below step
    if rng.random() < 0.4:
        state["step"] = rng.choice(STEP_ENDS)
        edge = rng.randrange(EDGE_WIDTH)
        state["eta"] = min(rng.choice((edge, state["step"] - 1 - edge, rng.randrange(state["step"]))), 0xFFFF)
    return state


def block_plan(scenario, blocks, rng):
    """Carrier of each block: one carrier, two alternating, three rotating over two banks, or four at random."""
    if scenario == "single":
        return [0] * blocks
    if scenario == "alternating":
        return [index % 2 for index in range(blocks)]
    if scenario == "rotating":
        plan = []
        for _ in range(blocks):
            plan.append(rng.choice((0, 1, 2)) if rng.random() < 0.4 else len(plan) % 3)
        return plan
    if scenario in ("edges", "resets"):
        return [rng.randrange(4) for _ in range(blocks)]
    raise ValueError(scenario)


def build(scenario, blocks, seed):
    rng = random.Random("%s:%d" % (scenario, seed))
    plan = block_plan(scenario, blocks, rng)
    carriers = sorted(set(plan))
    streams = {carrier: carrier_signal(rng, 16 * blocks + 16, rng.uniform(300, 1900), rng.uniform(0, 60))
                for carrier in carriers}
    positions = {carrier: 0 for carrier in carriers}
    carrier_gains = {carrier: (rng.randrange(8), rng.randrange(8)) for carrier in carriers}
    saved = {}
    holder = [None, None]
    live = 1
    idle = {"reset": 0, "valid": 0, "first": 0, "tag": 0, "i": 0, "q": 0, "load": 0,
            "load_state": reset_state(), "tkp": 0, "tki": 0}
    reference = TimingReference()
    cycles = []
    last_start = -100

    def run(stimulus):
        now = len(cycles)
        outputs = reference.cycle(now, stimulus)
        cycles.append((stimulus, outputs))
        return outputs

    for carrier in plan:
        # wait for the block spacing, with an occasional longer gap
        while len(cycles) - last_start < model.MIN_BLOCK_SPACING or rng.random() < 0.15:
            run(dict(idle, first=rng.randrange(2), tag=rng.randrange(2), load=rng.randrange(2),
                     load_state=random_state(rng)))

        # choose the bank the way the context control does
        previous = live
        if holder[live] == carrier:
            tag, load = live, 0
        elif holder[1 - live] == carrier:
            tag, load = 1 - live, 0
        else:
            tag, load = 1 - live, 1
            if holder[tag] is not None:
                saved[holder[tag]] = dict(reference.banks[tag])
        if scenario == "edges":
            load_state = random_state(rng)
            if tag != previous and rng.random() < 0.7:
                load = 1
        else:
            load_state = saved.get(carrier, reset_state())
        if rng.random() < 0.1:
            carrier_gains[carrier] = (rng.randrange(8), rng.randrange(8))
        holder[tag] = carrier
        live = tag
        last_start = len(cycles)

        # send the block, sometimes short, with gaps
        length = 16 if rng.random() < 0.85 else rng.randint(1, 15)
        reset_at = rng.randrange(1, 20) if scenario == "resets" and rng.random() < 0.3 else None
        for index in range(length):
            while index and rng.random() < 0.12:
                run(dict(idle, tag=rng.randrange(2)))

            # reset in mid-block, and start the next block in the first cycle after it
            if index == reset_at:
                for _ in range(rng.randint(1, 3)):
                    run(dict(idle, reset=1, valid=1, first=rng.randrange(2), tag=rng.randrange(2)))
                saved = {}
                holder = [None, None]
                live = 1
                last_start = -100
                break
            i, q = streams[carrier][positions[carrier]]
            positions[carrier] += 1
            tkp, tki = carrier_gains[carrier]
            run({"reset": 0, "valid": 1, "first": int(index == 0), "tag": tag, "i": i, "q": q,
                 "load": load if index == 0 else rng.randrange(2),
                 "load_state": load_state if index == 0 else random_state(rng),
                 "tkp": tkp if index == 0 else rng.randrange(8),
                 "tki": tki if index == 0 else rng.randrange(8)})

    # drain the pipeline, then collect each carrier's last state
    for _ in range(16):
        run(idle)
    final = dict(saved)
    for tag in (0, 1):
        if holder[tag] is not None:
            final[holder[tag]] = dict(reference.banks[tag])
    return cycles, reference.events, plan, final


class SymbolTap(model.Lane):
    """The model's sample path, with its symbols kept instead of passed on."""

    def __init__(self):
        self.symbols = []

    def symbol(self, t, state, block, y_i, y_q):
        self.symbols.append((t, y_i, y_q))


class BlockGains:
    def __init__(self, tkp, tki):
        self.tkp = tkp
        self.tki = tki


def check_model(cycles, plan, final):
    """Replay the samples through the model's lane and compare symbols and carrier states."""
    tap = SymbolTap()
    states = {}
    expected_symbols = []
    blocks = iter(plan)
    carrier = block = None
    for now, (stimulus, outputs) in enumerate(cycles):
        if outputs["sym"]:
            expected_symbols.append((now - ON_TIME_OFFSET, outputs["sym"][1], outputs["sym"][2]))
        if stimulus["reset"]:
            states = {}
            tap.symbols = [symbol for symbol in tap.symbols if symbol[0] < now - ON_TIME_OFFSET]
            continue
        if not stimulus["valid"]:
            continue
        if stimulus["first"]:
            carrier = next(blocks)
            block = BlockGains(stimulus["tkp"], stimulus["tki"])
            states.setdefault(carrier, model.CarrierState())
        tap.process(now, states[carrier], block, stimulus["i"], stimulus["q"])
    if tap.symbols != expected_symbols:
        first = next(index for index, pair in enumerate(zip(tap.symbols, expected_symbols)) if pair[0] != pair[1])
        raise SystemExit("timing vectors: FAIL, symbol %d is %s in the model and %s here"
                         % (first, tap.symbols[first], expected_symbols[first]))
    for carrier, state in states.items():
        for _land, eta_delta, step_delta in state.timing_pending:
            state.eta = model.usat(state.eta + eta_delta, 16)
            state.step = model.clamp(state.step - step_delta, model.STEP_MIN, model.STEP_MAX)
        history = [(model.wrap(i, 12) << 12) | model.wrap(q, 12)
                   for i, q in ((state.h0i, state.h0q), (state.h1i, state.h1q), (state.h2i, state.h2q))]
        seen = {"hist0": history[0], "hist1": history[1], "hist2": history[2], "eta": state.eta,
                "step": state.step, "half": state.half, "prev_on_i": state.on_i, "prev_on_q": state.on_q,
                "prev_mid_i": state.mid_i, "prev_mid_q": state.mid_q}
        if seen != final[carrier]:
            raise SystemExit("timing vectors: FAIL, carrier %d ends as %s in the model and %s here"
                             % (carrier, seen, final[carrier]))
    return len(expected_symbols), len(states)


def farrow_extremes():
    """Full-scale windows of the interpolator: every sign pattern of I against every one of Q at mu 0 and
    4095, and each pattern at the mu where one of its sums is largest, since v2 and y peak inside the
    range of mu."""
    patterns = list(itertools.product((-2048, 2047), repeat=4))
    cases = [(pattern_i, pattern_q, mu) for pattern_i in patterns for pattern_q in patterns for mu in (0, 4095)]
    for index, pattern in enumerate(patterns):
        terms = [model.farrow_terms(*pattern, mu) for mu in range(4096)]
        for name in ("v3", "v2", "y"):
            mu = max(range(4096), key=lambda m: abs(terms[m][name]))
            cases.append((pattern, patterns[len(patterns) - 1 - index], mu))
    lines = []
    for pattern_i, pattern_q, mu in cases:
        values = {"mu": mu}
        for name, value_i, value_q in zip("abcd", pattern_i, pattern_q):
            values[name + "_i"] = value_i
            values[name + "_q"] = value_q
        values["y_i"] = model.farrow(*pattern_i, mu)
        values["y_q"] = model.farrow(*pattern_q, mu)
        lines.append(model.format_case("farrow", values))
    return lines


def stimulus_word(stimulus):
    return pack([(stimulus["reset"], 1), (stimulus["valid"], 1), (stimulus["first"], 1), (stimulus["tag"], 1),
                 (stimulus["i"], 12), (stimulus["q"], 12), (stimulus["load"], 1),
                 (pack_state(stimulus["load_state"]), STATE_BITS),
                 (stimulus["tkp"], 3), (stimulus["tki"], 3)])


def expected_word(outputs):
    sym = outputs["sym"]
    blk = outputs["blk"]
    strobe, mu = outputs["nco"] or (0, 0)
    return pack([(pack_state(outputs["banks"][0]), STATE_BITS), (pack_state(outputs["banks"][1]), STATE_BITS),
                 (int(sym is not None), 1), (sym[0] if sym else 0, 1),
                 (sym[1] if sym else 0, 14), (sym[2] if sym else 0, 14),
                 (int(blk is not None), 1), (blk if blk is not None else 0, 1),
                 (strobe, 1), (mu, 12)])


def main():
    parser = argparse.ArgumentParser(description="timing stage stimulus and expected outputs")
    parser.add_argument("scenario", choices=("single", "alternating", "rotating", "edges", "resets", "farrow"),
                        help="a stage scenario, or farrow for the interpolator's full-scale cases")
    parser.add_argument("--blocks", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for stimulus.hex and expected.hex")
    parser.add_argument("--check-model", action="store_true",
                        help="replay the samples through the model's lane (not for edges, whose loads are random)")
    args = parser.parse_args()

    if args.scenario == "farrow":
        lines = farrow_extremes()
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "farrow.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(args.out, "cases.txt"), "w") as handle:
            handle.write("%d\n" % len(lines))
        print("timing vectors: farrow, %d full-scale cases" % len(lines))
        return 0
    if args.check_model and args.scenario == "edges":
        parser.error("--check-model needs the carriers' own states, which edges replaces by random loads")
    cycles, events, plan, final = build(args.scenario, args.blocks, args.seed)
    if args.check_model:
        symbols, carriers = check_model(cycles, plan, final)
        print("timing vectors: the model's lane agrees on %d symbols and %d carrier states" % (symbols, carriers))
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for stimulus, _outputs in cycles:
            handle.write("%0*x\n" % ((STIMULUS_BITS + 3) // 4, stimulus_word(stimulus)))
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for _stimulus, outputs in cycles:
            handle.write("%0*x\n" % ((EXPECTED_BITS + 3) // 4, expected_word(outputs)))
    with open(os.path.join(args.out, "cycles.txt"), "w") as handle:
        handle.write("%d\n" % len(cycles))
    symbols = sum(1 for _stimulus, outputs in cycles if outputs["sym"])
    for step in (model.STEP_MIN, model.STEP_MAX):
        if args.scenario == "edges" and not events["eta ends at step 0x%05X" % step]:
            raise SystemExit("timing vectors: FAIL, no strobe at step 0x%05X with eta near 0 or step" % step)
    print("timing vectors: %s seed %d, %d blocks, %d cycles, %d symbols, %s"
          % (args.scenario, args.seed, args.blocks, len(cycles), symbols,
             ", ".join("%d %s" % (count, name) for name, count in events.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
