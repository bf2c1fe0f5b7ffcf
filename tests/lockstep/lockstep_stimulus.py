#!/usr/bin/env python3
# Lockstep stimulus
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import esno_model as model
import gen_cases as cases

LANES = 2
CARRIERS = 6
SMP_RESET_CYCLES = 8
HK_RESET_CYCLES = 4
SPACING = model.MIN_BLOCK_SPACING
LATENCY = model.LOOP_LATENCY
TAIL_CYCLES = 3000
HK_PERIOD_RATIO = 3.0
DESIGN_SETS = (cases.FAST, cases.TABLE)
SMP_RESETS = 3

# Relative weights of the lane actions. Malformed samples are rare, so that the
# saturating count of 255 is reached late in each reset period, if at all.
ACTIONS = {
    "block": 60.0, "short": 8.0, "long": 0.25, "early": 0.25, "stray": 0.25, "foreign": 0.25,
    "disabled": 2.0, "config": 7.0, "entry": 2.0, "pause": 0.2, "burst": 0.1, "request": 1.0, "idle": 18.0,
}


class Schedule:
    def __init__(self):
        self.words = {}
        self.smp_reset = set()

    def free(self, cycle, lane):
        return (cycle, lane) not in self.words and cycle not in self.smp_reset

    def put(self, cycle, lane, word):
        while not self.free(cycle, lane):
            cycle += 1
        self.words[(cycle, lane)] = word
        return cycle + 1


class LaneStream:
    def __init__(self, schedule, lane, rng):
        self.schedule = schedule
        self.lane = lane
        self.rng = rng
        self.carriers = rng.sample(range(model.CARRIERS_PER_LANE), CARRIERS)
        self.spare = [c for c in range(model.CARRIERS_PER_LANE) if c not in self.carriers]
        self.signals = {}
        self.designs = {}
        self.modes = {}
        self.last_sample = {}
        for carrier in self.carriers:
            design = rng.choice(cases.DESIGNS)
            esno_range, amplitude_range = cases.OPERATING_POINTS[design.name]
            amplitude = rng.uniform(*amplitude_range)
            sps = rng.uniform(2.045, 2.055)
            limit = 0.002 if len(design.rings) == 1 else 0.0003
            self.signals[carrier] = cases.CarrierSignal(
                design, rng.randrange(1 << 30), esno_db=rng.uniform(*esno_range), amplitude=amplitude,
                sps=sps, offset=rng.uniform(-limit, limit), phase=rng.random(),
                delay=(2.0 / sps + rng.uniform(-0.1, 0.1)) % 1.0)
            self.designs[carrier] = design
        self.history = []
        self.cursor = 0
        self.last_start = -SPACING

    # Configuration words

    def mode_word(self, carrier, enable=True, settle=True):
        rng = self.rng
        design = self.designs[carrier]
        tkp, tki = cases.timing_gains(self.signals[carrier].amplitude)
        constellation = design.index if rng.random() < 0.75 else rng.randrange(4)
        log2_len = rng.choice((4, 4, 5, 6)) if rng.random() < 0.95 else rng.randrange(4)
        shifts = (tkp + rng.choice((-1, 0, 0, 1)), tki, design.ckp + rng.choice((-1, 0, 1)), design.cki)
        shifts = tuple(min(max(value, 0), 7) for value in shifts)

        # Keep the shifts while a correction of this carrier may still be in flight
        previous = self.modes.get(carrier)
        recent = self.last_sample.get(carrier, -100) > self.cursor - LATENCY - 2
        if previous is not None and (recent or not settle):
            shifts = previous[2:]
        self.modes[carrier] = (enable, constellation) + shifts
        return model.mode_word(carrier, enable, constellation, log2_len, *shifts)

    def requirement_word(self, carrier):
        return model.requirement_word(carrier, self.rng.randrange(-20 * 256, 30 * 256))

    def entry_word(self):
        rng = self.rng
        design = rng.choice(cases.DESIGNS)
        entry = DESIGN_SETS[rng.randrange(2)][design.name].entry()
        field, value = rng.choice(entry.words())
        if rng.random() < 0.2 and field in (9, 10, 11, 12):
            value = rng.randrange(1 << 16)
        return model.entry_word(design.index, field, value)

    def config_word(self):
        rng = self.rng
        choice = rng.random()
        carrier = rng.choice(self.carriers)
        if choice < 0.45:
            return self.mode_word(carrier)
        if choice < 0.8:
            return self.requirement_word(carrier)
        if choice < 0.95:
            return self.entry_word()
        return (1 << 31) | (rng.randrange(4, 16) << 27) | rng.randrange(1 << 27)

    def put(self, word):
        self.cursor = self.schedule.put(self.cursor, self.lane, word)
        return self.cursor - 1

    # Samples

    def sample(self, carrier, first):
        i, q = self.signals[carrier].samples(1)[0] if carrier in self.signals else (
            self.rng.randrange(-2048, 2048), self.rng.randrange(-2048, 2048))
        cycle = self.put(model.sample_word(first, carrier, i, q))
        self.last_sample[carrier] = cycle
        return cycle

    def block(self, carrier, samples=16, early=False, foreign=None, inserts=0, gaps=0):
        rng = self.rng
        if not early:
            self.cursor = max(self.cursor, self.last_start + SPACING)
        before = inserts if rng.random() < 0.5 else 0
        for _ in range(before):
            self.put(self.config_word())
        start = self.sample(carrier, True)
        if not early:
            self.last_start = start
        positions = {rng.randrange(1, 16) for _ in range(inserts - before)}
        pauses = {rng.randrange(1, 16) for _ in range(gaps)}
        for k in range(1, samples):
            if k in positions:
                self.put(self.config_word())
            if k in pauses:
                self.cursor += rng.randint(1, 4)
            self.sample(foreign if foreign is not None and k == samples // 2 else carrier, False)
        self.history.append(carrier)

    def next_carrier(self):
        rng = self.rng
        history = self.history
        pattern = rng.random()
        if len(history) >= 2 and pattern < 0.2:
            return history[-2]
        if history and pattern < 0.35:
            return history[-1]
        if len(history) >= 3 and pattern < 0.45:
            return history[-3]
        return rng.choice(self.carriers)

    # Setup after a reset

    def enable_all(self):
        for carrier in self.carriers:
            self.modes.pop(carrier, None)
            self.put(self.mode_word(carrier))
            self.put(self.requirement_word(carrier))

    # Traffic until the end cycle

    def traffic(self, end):
        rng = self.rng
        actions = list(ACTIONS)
        weights = [ACTIONS[name] for name in actions]
        while self.cursor < end - 40:
            action = rng.choices(actions, weights)[0]
            if action == "block":
                self.block(self.next_carrier(), inserts=int(rng.random() < 0.15) + int(rng.random() < 0.03),
                           gaps=int(rng.random() < 0.1))
            elif action == "short":
                self.block(self.next_carrier(), samples=1 if rng.random() < 0.4 else rng.randint(2, 15))
            elif action == "long":
                self.block(self.next_carrier(), samples=rng.randint(17, 19))
            elif action == "early":
                self.cursor = max(self.cursor, self.last_start + rng.randint(1, SPACING - 1))
                self.block(self.next_carrier(), samples=rng.randint(1, 4), early=True)
            elif action == "stray":
                self.sample(rng.choice(self.carriers), False)
            elif action == "foreign":
                others = [c for c in self.carriers if c != self.history[-1]] if self.history else self.carriers
                self.block(self.next_carrier(), foreign=rng.choice(others))
            elif action == "disabled":
                self.block(rng.choice(self.spare), samples=rng.randint(1, 16))
            elif action == "config":
                # Carrier words next to a block start
                for _ in range(rng.randint(1, 3)):
                    self.put(self.config_word())
                if rng.random() < 0.5:
                    self.block(self.next_carrier())
            elif action == "entry":
                # Global entries just before or after a block start
                if rng.random() < 0.5:
                    self.put(self.entry_word())
                    self.block(self.next_carrier())
                else:
                    self.block(self.next_carrier(), samples=rng.randint(1, 3))
                    self.put(self.entry_word())
            elif action == "pause":
                # Disable a carrier for a while
                carrier = rng.choice(self.carriers)
                self.put(self.mode_word(carrier, enable=False))
                self.cursor += rng.randint(20, 200)
                self.put(self.mode_word(carrier))
            elif action == "burst":
                # One-sample blocks with full configuration bursts overflow the queue
                for _ in range(rng.randint(2, 6)):
                    self.block(self.next_carrier(), samples=1)
                    for _ in range(15):
                        self.put(self.requirement_word(rng.choice(self.carriers)))
            elif action == "request":
                self.put(model.request_word())
                if rng.random() < 0.3:
                    self.cursor += rng.randint(0, 20)
                    self.put(model.request_word())
            else:
                self.cursor += rng.randint(1, 40) if rng.random() < 0.9 else rng.randint(40, 400)


def hk_lines(rng, count, resets):
    lines = []
    ready_rate = 1.0
    segment = 0
    for cycle in range(count):
        if segment == 0:
            segment = rng.randint(20, 3000)
            ready_rate = rng.choice((1.0, 1.0, 0.9, 0.5, 0.2, 0.0))
        segment -= 1
        reset = cycle < HK_RESET_CYCLES or any(start <= cycle < start + length for start, length in resets)
        lines.append((0 if reset else 1, int(rng.random() < ready_rate)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--smp", required=True)
    parser.add_argument("--hk", required=True)
    args = parser.parse_args()
    rng = random.Random("lockstep:%d" % args.seed)
    length = args.cycles
    schedule = Schedule()
    streams = [LaneStream(schedule, lane, random.Random(rng.randrange(1 << 30))) for lane in range(LANES)]

    # Place sample-domain resets in mid-traffic after the first
    period = (length - TAIL_CYCLES) // (SMP_RESETS + 1)
    middles = [k * period + rng.randrange(-period // 4, period // 4) for k in range(1, SMP_RESETS + 1)]
    bounds = [0] + middles + [length - TAIL_CYCLES]
    for start, end in zip(bounds[:-1], bounds[1:]):
        schedule.smp_reset.update(range(start, start + SMP_RESET_CYCLES))
        release = start + SMP_RESET_CYCLES

        # Offer words in the ignored cycles right after the release
        if start > 0:
            for lane, stream in enumerate(streams):
                stream.cursor = release
                for _ in range(model.LANE_RELEASE_CYCLES + 1):
                    stream.put(rng.choice((model.request_word(), stream.config_word(),
                                           model.sample_word(True, stream.carriers[0], 100, -100))))
        else:
            for stream in streams:
                stream.cursor = release + model.LANE_RELEASE_CYCLES
        for stream in streams:
            stream.last_start = -SPACING
            stream.history = []

        # Load every table entry from both lanes
        cycle = max(stream.cursor for stream in streams)
        table = cases.entry_words(list(DESIGN_SETS[rng.randrange(2)].values()))
        for k, word in enumerate(table):
            schedule.put(cycle + k // LANES, k % LANES, word)
        for stream in streams:
            stream.cursor = cycle + (len(table) + 1) // LANES
            stream.enable_all()
            stream.traffic(end)

    # Write the sample-domain lines
    counts = {"first": 0, "sample": 0, "mode": 0, "requirement": 0, "entry": 0, "request": 0, "other": 0}
    for word in schedule.words.values():
        if not word >> 31:
            counts["first" if word >> 30 & 1 else "sample"] += 1
        else:
            counts[("mode", "requirement", "entry", "request")[word >> 27 & 15] if word >> 27 & 15 < 4
                   else "other"] += 1
    with open(args.smp, "w") as handle:
        for cycle in range(length):
            valid = 0
            data = []
            for lane in range(LANES):
                word = schedule.words.get((cycle, lane))
                if word is not None:
                    valid |= 1 << lane
                data.append(word or 0)
            reset = 0 if cycle in schedule.smp_reset else 1
            handle.write("%d %x %s\n" % (reset, valid, " ".join("%08x" % word for word in data)))

    # Write the housekeeping lines, with two resets of their own
    hk_count = int(math.ceil(length / HK_PERIOD_RATIO)) + 16
    resets = [(rng.randrange(hk_count // 8, hk_count - 2000), rng.randint(1, 8)) for _ in range(2)]
    with open(args.hk, "w") as handle:
        for reset, ready in hk_lines(rng, hk_count, resets):
            handle.write("%d %d\n" % (reset, ready))
    print("lockstep_stimulus: seed %d, %d cycles, %d first samples, %d other samples, %d mode words, "
          "%d requirement words, %d entry words, %d requests, %d other operations"
          % (args.seed, length, counts["first"], counts["sample"], counts["mode"], counts["requirement"],
             counts["entry"], counts["request"], counts["other"]))
    print("lockstep_stimulus: sample-domain resets at cycles %s, housekeeping resets at hk cycles %s"
          % (", ".join(str(start) for start in middles), " and ".join(str(start) for start, _ in resets)))


if __name__ == "__main__":
    main()
