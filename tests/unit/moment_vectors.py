#!/usr/bin/env python3
"""Stimulus and expected outputs for the moment stage testbench."""

import argparse
import random

ACCUMULATE_CYCLE = 6
MOMENT_SHIFT = 3


def rhu(value, shift):
    if shift == 0:
        return value
    return (value >> shift) + ((value >> (shift - 1)) & 1)


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def moments(mag):
    u = usat(rhu(mag, MOMENT_SHIFT), 12)
    s2 = u * u
    s4 = rhu(s2 * s2, 16)
    s6 = rhu(s4 * s2, 24)
    return s2, s4, s6


def empty_state():
    return {"m2": 0, "m4": 0, "m6": 0, "count": 0, "unlocked": 0}


def packed_state(state):
    word = state["m2"]
    word = (word << 48) | state["m4"]
    word = (word << 48) | state["m6"]
    word = (word << 17) | state["count"]
    return (word << 1) | state["unlocked"]


def packed_record(record):
    word = 0
    for value, bits in ((0, 3), (record["carrier"], 6), (record["constellation"], 3),
                        (record["log2_len"], 5), (record["unlocked"], 1), (record["required"], 16),
                        (record["m2"], 40), (record["m4"], 48), (record["m6"], 48)):
        word = (word << bits) | value
    return word


class MomentStage:
    """Cycle model of the moment stage."""

    def __init__(self):
        self.banks = [empty_state(), empty_state()]
        self.configs = [self.empty_config(), self.empty_config()]
        self.events = {}
        self.cycle = 0
        self.record = None

    @staticmethod
    def empty_config():
        return {"carrier": 0, "log2_len": 0, "constellation": 0, "required": 0}

    def step(self, inputs):
        t = self.cycle
        outputs = {
            "bank0": packed_state(self.banks[0]),
            "bank1": packed_state(self.banks[1]),
            "rec_valid": int(self.record is not None),
            "rec": packed_record(self.record) if self.record else 0,
        }
        self.record = None
        pending = self.events.pop(t, [])
        if inputs["mom_start"]:
            self.events.setdefault(t + ACCUMULATE_CYCLE, []).append(("switch", inputs["mom_tag"]))
        if inputs["mag_valid"]:
            self.events.setdefault(t + ACCUMULATE_CYCLE, []).append(
                ("symbol", inputs["mag_tag"], inputs["mag_locked"], inputs["mag"]))

        # Switch first, so that a symbol in the switch cycle sees the loaded bank
        for event in pending:
            if event[0] == "switch":
                tag = event[1]
                if inputs["load"]:
                    self.banks[tag] = dict(inputs["load_state"])
                self.configs[tag] = dict(inputs["load_config"])
        for event in pending:
            if event[0] == "symbol":
                _, tag, locked, mag = event
                bank = self.banks[tag]
                config = self.configs[tag]
                s2, s4, s6 = moments(mag)
                bank["m2"] = wrap(bank["m2"] + s2, 40)
                bank["m4"] = wrap(bank["m4"] + s4, 48)
                bank["m6"] = wrap(bank["m6"] + s6, 48)
                bank["count"] = wrap(bank["count"] + 1, 17)
                bank["unlocked"] = int(bank["unlocked"] or not locked)
                if bank["count"] == 1 << config["log2_len"]:
                    self.record = dict(bank, **config)
                    self.banks[tag] = empty_state()
        self.cycle += 1
        return outputs


def random_mag(rng):
    kind = rng.random()
    if kind < 0.1:
        return rng.choice([0, 3, 4, 4095 * 8 + 3, 4095 * 8 + 4, (1 << 18) - 1, 76313])
    if kind < 0.2:
        return rng.randrange(1 << 18)
    return rng.randrange(0, 1 << 15)


def random_state(rng, log2_len):
    return {
        "m2": rng.randrange(1 << 40),
        "m4": rng.randrange(1 << 48),
        "m6": rng.randrange(1 << 48),
        "count": rng.choice([rng.randrange(1 << log2_len), (1 << log2_len) - 1 - rng.randrange(4)]),
        "unlocked": rng.randrange(2),
    }


def blank_inputs():
    return {
        "mom_start": 0, "mom_tag": 0, "load": 0, "load_state": empty_state(),
        "load_config": MomentStage.empty_config(),
        "mag_valid": 0, "mag_tag": 0, "mag_locked": 0, "mag": 0,
    }


def build(blocks, seed):
    rng = random.Random(seed)
    carriers = {}
    for name in range(5):
        carriers[name] = {
            "config": {"carrier": rng.randrange(64), "log2_len": rng.choice([4, 4, 5, 6, 16]),
                       "constellation": rng.randrange(8), "required": rng.randrange(1 << 16)},
            "saved": None,
            "locked_rate": rng.choice([1.0, 1.0, 0.97]),
        }
    stage = MomentStage()
    resident = [None, None]
    live = 0
    previous = None
    timeline = {}
    coverage = {"load": 0, "keep": 0, "keep_other": 0, "empty": 0, "records": 0,
                "record_at_switch": 0, "symbols": 0}
    cycle = 0

    for block in range(blocks):
        choice = rng.random()
        if choice < 0.55 and previous is not None:
            carrier = 1 - previous if previous in (0, 1) else 0
        elif choice < 0.75 and previous is not None:
            carrier = previous
        else:
            carrier = rng.randrange(5)
        previous = carrier
        if resident[live] == carrier:
            tag, load = live, 0
            coverage["keep"] += 1
        elif resident[1 - live] == carrier:
            tag, load = 1 - live, 0
            coverage["keep_other"] += 1
        else:
            tag, load = 1 - live, 1
            coverage["load"] += 1
        resident_before = resident[tag]
        resident[tag] = carrier
        live = tag
        config = carriers[carrier]["config"]

        spacing = rng.choice([16, 16, 16, 17, 20, 30])
        start = cycle
        timeline.setdefault(start, {})["start"] = (tag,)
        switch = timeline.setdefault(start + ACCUMULATE_CYCLE, {})
        switch["switch"] = (tag, load, carrier, resident_before)
        if rng.random() < 0.12:
            coverage["empty"] += 1
        else:
            slot = rng.choice([0, 0, 1, 2, 3])
            while slot < 16:
                locked = int(rng.random() < carriers[carrier]["locked_rate"])
                timeline.setdefault(start + slot, {})["symbol"] = (tag, locked, random_mag(rng))
                coverage["symbols"] += 1
                slot += rng.choice([2, 2, 2, 1, 3])
        cycle += spacing

    cycles = []
    for t in range(cycle + 16):
        inputs = blank_inputs()
        entry = timeline.get(t, {})
        if "start" in entry:
            inputs.update(mom_start=1, mom_tag=entry["start"][0])
        if "switch" in entry:
            tag, load, carrier, evicted = entry["switch"]
            if load and evicted is not None:
                carriers[evicted]["saved"] = dict(stage.banks[tag])
            if load:
                saved = carriers[carrier]["saved"]
                if saved is None:
                    saved = random_state(rng, carriers[carrier]["config"]["log2_len"]) \
                        if rng.random() < 0.7 else empty_state()
                if rng.random() < 0.1:
                    saved = empty_state()
                inputs["load_state"] = dict(saved)
            else:
                inputs["load_state"] = random_state(rng, 4)
            # Change the configuration only when the integration restarts
            if rng.random() < 0.1:
                carriers[carrier]["config"]["required"] = rng.randrange(1 << 16)
            inputs.update(load=load, load_config=dict(carriers[carrier]["config"]))
        if "symbol" in entry:
            tag, locked, mag = entry["symbol"]
            inputs.update(mag_valid=1, mag_tag=tag, mag_locked=locked, mag=mag)
        outputs = stage.step(inputs)
        if outputs["rec_valid"]:
            coverage["records"] += 1
            if "switch" in timeline.get(t - 1, {}):
                coverage["record_at_switch"] += 1
        cycles.append((inputs, outputs))
    return cycles, coverage


def stimulus_line(inputs):
    config = inputs["load_config"]
    return " ".join([
        f"{inputs['mom_start']:x}", f"{inputs['mom_tag']:x}", f"{inputs['load']:x}",
        f"{packed_state(inputs['load_state']):039x}",
        f"{config['carrier']:02x}", f"{config['log2_len']:02x}", f"{config['constellation']:x}",
        f"{config['required']:04x}",
        f"{inputs['mag_valid']:x}", f"{inputs['mag_tag']:x}", f"{inputs['mag_locked']:x}",
        f"{inputs['mag']:05x}",
    ])


def expected_line(outputs):
    return " ".join([
        f"{outputs['bank0']:039x}", f"{outputs['bank1']:039x}",
        f"{outputs['rec_valid']:x}", f"{outputs['rec']:043x}",
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    cycles, coverage = build(args.blocks, args.seed)
    with open(args.stimulus, "w") as stimulus, open(args.expected, "w") as expected:
        for inputs, outputs in cycles:
            stimulus.write(stimulus_line(inputs) + "\n")
            expected.write(expected_line(outputs) + "\n")
    print(f"moment vectors: {len(cycles)} cycles, seed {args.seed}")
    for name, count in coverage.items():
        print(f"  {name:16s} {count}")
    for name in ("load", "keep", "keep_other", "empty", "records"):
        if coverage[name] == 0:
            raise SystemExit(f"moment vectors: no case of {name}, pick another seed")


if __name__ == "__main__":
    main()
