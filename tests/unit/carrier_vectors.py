#!/usr/bin/env python3
"""Stimulus and expected outputs for the carrier stage testbench."""

import argparse
import math
import random

ATAN = [round(2**16 * math.atan(2**-i) / (2 * math.pi)) for i in range(12)]
SIN = [round(8191 * math.sin(2 * math.pi * k / 1024)) for k in range(1024)]
COS = [round(8191 * math.cos(2 * math.pi * k / 1024)) for k in range(1024)]

LOCK_METRIC_RESET = 0x4000
SPACING = 16
MAG_CYCLE = 10
LEVEL_CYCLE = 8
FOLD_CYCLE = 10
CORRECTION_CYCLE = 11


def rhu(value, shift):
    if shift == 0:
        return value
    return (value >> shift) + ((value >> (shift - 1)) & 1)


def lock_shift(field):
    return 5 + min(field, 5)


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def swrap(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def derotate(y_i, y_q, phase):
    k = wrap(rhu(phase, 6), 10)
    z_i = rhu(y_i * COS[k] + y_q * SIN[k], 13)
    z_q = rhu(y_q * COS[k] - y_i * SIN[k], 13)
    return z_i, z_q


def cordic(z_i, z_q):
    x, y, theta = 4 * z_i, 4 * z_q, 0
    if x < 0:
        x, y, theta = -x, -y, 0x8000
    mag8 = None
    for i in range(12):
        if y >= 0:
            x, y, theta = x + rhu(y, i), y - rhu(x, i), theta + ATAN[i]
        else:
            x, y, theta = x - rhu(y, i), y + rhu(x, i), theta - ATAN[i]
        theta = wrap(theta, 16)
        if i == 7:
            mag8 = x
    return mag8, x, theta


class Table:
    """A constellation entry, packed as esno_pkg::constellation_t."""

    FIELDS = [("rings", 2), ("points0", 5), ("points1", 5), ("points2", 5),
              ("offset0", 16), ("offset1", 16), ("offset2", 16),
              ("ratio0", 16), ("ratio1", 16), ("lock_limit", 16),
              ("lock_shift", 3), ("weight_a", 16), ("weight_b", 16), ("offset_c", 16)]

    def __init__(self, **values):
        for name, _ in self.FIELDS:
            setattr(self, name, values.get(name, 0))

    def packed(self):
        word = 0
        for name, bits in self.FIELDS:
            word = (word << bits) | wrap(getattr(self, name), bits)
        return word

    def points(self, ring):
        return [self.points0, self.points1, self.points2][ring]

    def offset(self, ring):
        return [self.offset0, self.offset1, self.offset2][ring]

    def staged(self):
        """Return the fields that the ring decision and the fold take."""
        return (self.rings, self.ratio0, self.ratio1, self.points0, self.points1, self.points2,
                self.offset0, self.offset1, self.offset2)


def packed_state(state):
    return (state["phase"] << 48) | (state["freq"] << 32) | (state["level"] << 16) | state["lock_metric"]


class Bank:
    def __init__(self):
        self.state = {"phase": 0, "freq": 0, "level": 0, "lock_metric": LOCK_METRIC_RESET}
        self.ckp = 0
        self.cki = 0
        self.table = Table()


class CarrierStage:
    """Cycle model of the carrier stage."""

    def __init__(self):
        self.banks = [Bank(), Bank()]
        self.events = {}
        self.cycle = 0
        self.epochs = [0, 0]
        self.relocked = [-1, -1]
        self.last_symbol = [None, None]
        self.last_born = [None, None]
        self.coverage = {"uncounted": 0, "relock_meet": 0, "after_relock": 0,
                         "relock_opening": 0, "lock_flip": 0, "shift_5": 0, "shift_10": 0,
                         "shift_clamped": 0}
        self.coverage.update({f"in_flight_{gap}": 0 for gap in range(1, FOLD_CYCLE)})

    def schedule(self, cycle, event):
        self.events.setdefault(cycle, []).append(event)

    def step(self, inputs):
        """Run one cycle; return the outputs seen in it."""
        t = self.cycle
        banks = self.banks
        outputs = {
            "bank0": packed_state(banks[0].state),
            "bank1": packed_state(banks[1].state),
            "mag_valid": 0, "mag_tag": 0, "mag_locked": 0, "mag": 0,
            "mom_start": 0, "mom_tag": 0,
        }
        pending = self.events.pop(t, [])
        for event in pending:
            if event[0] == "mag":
                _, tag, locked, mag = event
                outputs.update(mag_valid=1, mag_tag=tag, mag_locked=locked, mag=mag)
            elif event[0] == "start":
                outputs.update(mom_start=1, mom_tag=event[1])

        # Read every value at the start of the cycle
        next_states = [dict(bank.state) for bank in banks]
        start = inputs["blk_start"]
        tag = inputs["blk_tag"]
        relock = start and inputs["load_relock"]
        if start and inputs["load"]:
            next_states[tag] = dict(inputs["load_state"])
        if start:
            self.count_in_flight(tag, inputs["load_table"])

        if inputs["sym_valid"]:
            sym_tag = inputs["sym_tag"]
            opens = start and tag == sym_tag
            state = inputs["load_state"] if (opens and inputs["load"]) else banks[sym_tag].state
            table = inputs["load_table"] if opens else banks[sym_tag].table
            limit = table.lock_limit
            metric = LOCK_METRIC_RESET if (opens and relock) else state["lock_metric"]
            locked = int(metric < limit)
            self.count_flip(sym_tag, opens and (inputs["load"] or relock), limit, locked)
            if opens and relock and locked != int(state["lock_metric"] < limit):
                self.coverage["relock_opening"] += 1
            z_i, z_q = derotate(inputs["sym_i"], inputs["sym_q"], state["phase"])
            mag8, mag, theta = cordic(z_i, z_q)
            next_states[sym_tag]["phase"] = wrap(next_states[sym_tag]["phase"] + state["freq"], 16)
            self.schedule(t + MAG_CYCLE, ("mag", sym_tag, locked, mag))
            self.schedule(t + LEVEL_CYCLE, ("level", sym_tag, mag8, theta, t, table))
            self.last_born[sym_tag] = t

        # Decide and fold each symbol with its own block's entry
        for event in pending:
            if event[0] == "level":
                _, sym_tag, mag8, theta, born, table = event
                bank = banks[sym_tag]
                level = bank.state["level"]
                m = rhu(mag8, 2)
                thr0 = rhu(level * table.ratio0, 14)
                thr1 = rhu(level * table.ratio1, 14)
                ring = 0
                if table.rings >= 2 and m >= thr0:
                    ring = 1
                if table.rings >= 3 and m >= thr1:
                    ring = 2
                next_states[sym_tag]["level"] = level + rhu(m - level, 6)
                self.schedule(t + FOLD_CYCLE - LEVEL_CYCLE, ("fold", sym_tag, ring, theta, born, table))
            elif event[0] == "fold":
                _, sym_tag, ring, theta, born, table = event
                points = table.points(ring)
                error = swrap(theta * points - table.offset(ring), 16)
                bank = banks[sym_tag]
                corrections = (rhu(error, bank.ckp + 2), rhu(error, bank.cki + 8))
                self.schedule(t + CORRECTION_CYCLE - FOLD_CYCLE,
                              ("correct", sym_tag, error, points != 0, corrections, born))
            elif event[0] == "correct":
                _, sym_tag, error, counts, (phase_delta, freq_delta), born = event
                bank = banks[sym_tag]
                state = next_states[sym_tag]
                state["phase"] = wrap(state["phase"] + phase_delta, 16)
                state["freq"] = wrap(state["freq"] + freq_delta, 16)
                metric = state["lock_metric"]
                moved = metric + rhu(abs(error) - metric, lock_shift(bank.table.lock_shift))

                # Leave the metric to the relock when both meet in the switch cycle
                if relock and tag == sym_tag:
                    if counts and moved != metric:
                        self.coverage["relock_meet"] += 1
                elif counts:
                    state["lock_metric"] = moved
                    if moved != metric:
                        self.count_shift(bank.table.lock_shift)
                        if born < self.relocked[sym_tag]:
                            self.coverage["after_relock"] += 1
                elif moved != metric:
                    self.coverage["uncounted"] += 1

        if relock:
            next_states[tag]["lock_metric"] = LOCK_METRIC_RESET
            self.relocked[tag] = t
        if start and (inputs["load"] or relock):
            self.epochs[tag] += 1

        if start:
            banks[tag].ckp = inputs["load_ckp"]
            banks[tag].cki = inputs["load_cki"]
            banks[tag].table = inputs["load_table"]
            self.schedule(t + MAG_CYCLE, ("start", tag))

        for bank, state in zip(banks, next_states):
            bank.state = state
        self.cycle += 1
        return outputs

    def count_in_flight(self, tag, table):
        """Count a new entry for a bank whose last symbol has not reached the fold."""
        born = self.last_born[tag]
        gap = self.cycle - born if born is not None else None
        if gap is not None and 0 < gap < FOLD_CYCLE and table.staged() != self.banks[tag].table.staged():
            self.coverage[f"in_flight_{gap}"] += 1

    def count_shift(self, field):
        if field == 0:
            self.coverage["shift_5"] += 1
        elif field == 5:
            self.coverage["shift_10"] += 1
        elif field > 5:
            self.coverage["shift_clamped"] += 1

    def count_flip(self, tag, fresh, limit, locked):
        """Count a lock flag that differs from the bank's last symbol under the same limit."""
        epoch = self.epochs[tag] + (1 if fresh else 0)
        last = self.last_symbol[tag]
        if last is not None and last == (epoch, limit, 1 - locked):
            self.coverage["lock_flip"] += 1
        self.last_symbol[tag] = (epoch, limit, locked)


def random_table(rng, near_limit=False):
    rings = rng.choice([1, 2, 3, 3, 0])
    if near_limit:
        lock_limit = LOCK_METRIC_RESET + rng.choice([0, 1, rng.randrange(-40, 41)])
    else:
        lock_limit = rng.choice([rng.randrange(1 << 16), 0, 0xFFFF, 3000, LOCK_METRIC_RESET])
    return Table(
        rings=rings,
        points0=rng.choice([4, 8, 12, 1, 0, 0, rng.randrange(32)]),
        points1=rng.choice([12, 16, 0, rng.randrange(32)]),
        points2=rng.choice([16, 20, 0, rng.randrange(32)]),
        offset0=rng.randrange(1 << 16),
        offset1=rng.randrange(1 << 16),
        offset2=rng.randrange(1 << 16),
        ratio0=rng.choice([rng.randrange(14000, 30000), rng.randrange(1 << 16)]),
        ratio1=rng.choice([rng.randrange(30000, 50000), rng.randrange(1 << 16)]),
        lock_limit=lock_limit,
        lock_shift=rng.choice([0, 0, 5, rng.randrange(8)]),
        weight_a=rng.randrange(1 << 16),
        weight_b=rng.randrange(1 << 16),
        offset_c=rng.randrange(1 << 16),
    )


def random_state(rng, limit=None):
    if limit is None or rng.random() < 0.3:
        metric = rng.randrange(1 << 16)
    else:
        metric = wrap(limit + rng.randrange(-40, 41), 16)
    return {
        "phase": rng.randrange(1 << 16),
        "freq": rng.choice([rng.randrange(1 << 16), rng.randrange(-300, 300) & 0xFFFF]),
        "level": rng.choice([rng.randrange(1 << 16), rng.randrange(2000, 12000)]),
        "lock_metric": metric,
    }


def random_symbol(rng, carrier):
    """An APSK-like point of the carrier, or an edge value."""
    kind = rng.random()
    if kind < 0.1:
        return rng.choice([-8192, 8191, 0, -1]), rng.choice([-8192, 8191, 0, 1])
    if kind < 0.25:
        return rng.randrange(-8192, 8192), rng.randrange(-8192, 8192)
    radius = carrier["amplitude"] * rng.choice([1.0, 2.6, 4.1])
    angle = 2 * math.pi * (rng.randrange(16) / 16 + carrier["rotation"]) + rng.gauss(0, 0.05)
    carrier["rotation"] += carrier["drift"]
    y_i = max(-8192, min(8191, round(radius * math.cos(angle) + rng.gauss(0, 40))))
    y_q = max(-8192, min(8191, round(radius * math.sin(angle) + rng.gauss(0, 40))))
    return y_i, y_q


def blank_inputs():
    return {
        "blk_start": 0, "blk_tag": 0, "load": 0, "load_relock": 0,
        "load_state": {"phase": 0, "freq": 0, "level": 0, "lock_metric": 0},
        "load_ckp": 0, "load_cki": 0, "load_table": Table(),
        "sym_valid": 0, "sym_tag": 0, "sym_i": 0, "sym_q": 0,
    }


def build(blocks, seed):
    """Run the context control of two banks over a random block sequence."""
    rng = random.Random(seed)
    carriers = {}
    # Odd carriers keep their lock limit near its reset value, so that the flag flips
    for name in range(5):
        near_limit = name % 2 == 1
        carriers[name] = {
            "amplitude": rng.choice([300, 700, 1500]),
            "rotation": rng.random(),
            "drift": rng.uniform(-0.002, 0.002),
            "near_limit": near_limit,
            "table": random_table(rng, near_limit),
            "ckp": rng.randrange(8),
            "cki": rng.randrange(8),
            "saved": None,
        }
    stage = CarrierStage()
    resident = [None, None]
    live = 0
    cycles = []
    coverage = {"load": 0, "keep": 0, "keep_other": 0, "empty": 0, "opening_symbol": 0,
                "symbols": 0, "meet": 0, "relock_keep": 0, "relock_load": 0}
    correction_cycles = set()
    previous = None

    def pick_bank(carrier):
        if resident[live] == carrier:
            coverage["keep"] += 1
            return live, 0
        if resident[1 - live] == carrier:
            coverage["keep_other"] += 1
            return 1 - live, 0
        coverage["load"] += 1
        return 1 - live, 1

    def pick_relock(tag, load):
        # Relock now and then, and often where a correction lands in the switch cycle
        landing = (len(cycles), tag) in correction_cycles
        relock = int(rng.random() < (0.6 if landing and not load else 0.12))
        if relock:
            coverage["relock_load" if load else "relock_keep"] += 1
        return relock

    def run_block(carrier, tag, load, relock, spacing, symbol_slots):
        nonlocal live
        config = carriers[carrier]
        for offset in range(spacing):
            inputs = blank_inputs()
            if offset == 0:
                evicted = resident[tag]
                if load and evicted is not None:
                    carriers[evicted]["saved"] = dict(stage.banks[tag].state)
                saved = config["saved"]
                if load:
                    if saved is None:
                        limit = config["table"].lock_limit if config["near_limit"] else None
                        saved = random_state(rng, limit) if rng.random() < 0.7 else \
                            {"phase": 0, "freq": 0, "level": 0, "lock_metric": LOCK_METRIC_RESET}
                    inputs["load_state"] = dict(saved)
                else:
                    inputs["load_state"] = random_state(rng)
                inputs.update(blk_start=1, blk_tag=tag, load=load, load_relock=relock,
                              load_ckp=config["ckp"], load_cki=config["cki"],
                              load_table=config["table"])
                resident[tag] = carrier
                live = tag
            if offset in symbol_slots:
                y_i, y_q = random_symbol(rng, config)
                inputs.update(sym_valid=1, sym_tag=tag, sym_i=y_i, sym_q=y_q)
                coverage["symbols"] += 1
                if offset == 0:
                    coverage["opening_symbol"] += 1
                cycle = len(cycles)
                if (cycle, tag) in correction_cycles:
                    coverage["meet"] += 1
                correction_cycles.add((cycle + CORRECTION_CYCLE, tag))
            outputs = stage.step(inputs)
            cycles.append((inputs, outputs))

    for block in range(blocks):
        # Pick the carrier: mostly two alternating, sometimes repeated or a third
        choice = rng.random()
        if choice < 0.55 and previous is not None:
            carrier = 1 - previous if previous in (0, 1) else 0
        elif choice < 0.75 and previous is not None:
            carrier = previous
        else:
            carrier = rng.randrange(5)
        previous = carrier

        tag, load = pick_bank(carrier)
        config = carriers[carrier]
        if rng.random() < 0.1:
            config["table"] = random_table(rng, config["near_limit"])
            config["ckp"] = rng.randrange(8)
            config["cki"] = rng.randrange(8)
        relock = pick_relock(tag, load)

        spacing = rng.choice([16, 16, 16, 17, 20, 30])
        symbol_slots = set()
        if rng.random() < 0.12:
            coverage["empty"] += 1
        else:
            first = rng.choice([0, 0, 1, 2, 3])
            slot = first
            while slot < 16:
                symbol_slots.add(slot)
                slot += rng.choice([2, 2, 2, 1, 3])
        run_block(carrier, tag, load, relock, spacing, symbol_slots)

    # Give a carrier that keeps its bank a new entry, with the last symbol of
    # its previous block 1 to 12 cycles before the switch
    for gap in range(1, 13):
        carrier = gap % 5
        config = carriers[carrier]
        tag, load = pick_bank(carrier)
        run_block(carrier, tag, load, pick_relock(tag, load), SPACING,
                  set(range(SPACING - gap, -1, -2)))
        config["table"] = random_table(rng, config["near_limit"])
        tag, load = pick_bank(carrier)
        run_block(carrier, tag, load, pick_relock(tag, load), SPACING,
                  set(range(rng.choice([0, 1]), SPACING, 2)))

    # Drain the pipeline
    for _ in range(16):
        inputs = blank_inputs()
        cycles.append((inputs, stage.step(inputs)))
    coverage.update(stage.coverage)
    return cycles, coverage


def stimulus_line(inputs):
    return " ".join([
        f"{inputs['blk_start']:x}", f"{inputs['blk_tag']:x}", f"{inputs['load']:x}",
        f"{inputs['load_relock']:x}",
        f"{packed_state(inputs['load_state']):016x}",
        f"{inputs['load_ckp']:x}", f"{inputs['load_cki']:x}",
        f"{inputs['load_table'].packed():041x}",
        f"{inputs['sym_valid']:x}", f"{inputs['sym_tag']:x}",
        f"{wrap(inputs['sym_i'], 14):04x}", f"{wrap(inputs['sym_q'], 14):04x}",
    ])


def expected_line(outputs):
    return " ".join([
        f"{outputs['bank0']:016x}", f"{outputs['bank1']:016x}",
        f"{outputs['mag_valid']:x}", f"{outputs['mag_tag']:x}", f"{outputs['mag_locked']:x}",
        f"{outputs['mag']:05x}", f"{outputs['mom_start']:x}", f"{outputs['mom_tag']:x}",
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    cycles, coverage = build(args.blocks, args.seed)
    with open(args.stimulus, "w") as stimulus, open(args.expected, "w") as expected:
        for inputs, outputs in cycles:
            stimulus.write(stimulus_line(inputs) + "\n")
            expected.write(expected_line(outputs) + "\n")
    print(f"carrier vectors: {len(cycles)} cycles, seed {args.seed}")
    for name, count in coverage.items():
        print(f"  {name:16s} {count}")
    for name in ("load", "keep", "keep_other", "empty", "opening_symbol", "meet", "relock_keep",
                 "relock_load", "relock_meet", "after_relock", "relock_opening", "uncounted",
                 "lock_flip", "shift_5", "shift_10", "shift_clamped") + \
            tuple(f"in_flight_{gap}" for gap in range(1, FOLD_CYCLE)):
        if coverage[name] == 0:
            raise SystemExit(f"carrier vectors: no case of {name}, pick another seed")


if __name__ == "__main__":
    main()
