# Reference model self-tests
import filecmp
import hashlib
import itertools
import math
import os
import random
import sys
import tempfile
import unittest
from unittest import mock

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import esno_model as model  # noqa: E402
import farrow_design  # noqa: E402
import gen_cases  # noqa: E402

# Digests of `esno_model.py vectors STAGE --count 300 --seed 1`. A change here
# changes the arithmetic that the RTL is checked against.
VECTOR_DIGESTS = {
    "carrier_loop": "03b7d319ceac9ba3",
    "cordic": "c3c46ff276fa779a",
    "derotator": "7af97c9b8b5f0ebe",
    "estimator": "78b960c8b8388819",
    "farrow": "b84c918b653f8743",
    "gardner": "fdfe12f46b1cf06e",
    "moments": "6981500fd23ca56e",
    "nco": "0a2881f7c27a0361",
}


def vector_mismatches():
    mismatches = []
    for stage, digest in VECTOR_DIGESTS.items():
        text = "\n".join(model.vectors(stage, 300, 1))
        if hashlib.sha256(text.encode()).hexdigest()[:16] != digest:
            mismatches.append(stage)
    return mismatches


def farrow_overflows(widths):
    """Sums of the interpolator that leave their width, over every full-scale window and every mu.

    For a fixed mu each sum is linear in the window, up to its rounding, so its extremes lie at the sign
    patterns of -2048 and 2047. v2 and y are quadratic and cubic in mu, so their extremes can lie inside
    the range of mu, and every mu is taken, 0 and 4095 included."""
    overflows = []
    for window in itertools.product((-2048, 2047), repeat=4):
        for mu in range(4096):
            for name, value in model.farrow_terms(*window, mu).items():
                if not -(1 << (widths[name] - 1)) <= value < 1 << (widths[name] - 1):
                    overflows.append((name, window, mu, value))
    return overflows


def truncate(v, k):
    return v >> k


def lane_stream(words_by_cycle, length=None):
    length = length or max(words_by_cycle) + 1
    lines = []
    for cycle in range(length):
        word = words_by_cycle.get(cycle)
        lines.append((1, 1 if word is not None else 0, [word or 0, 0, 0, 0]))
    return lines


class Arithmetic(unittest.TestCase):
    def test_rhu_rounds_half_up(self):
        cases = [(5, 1, 3), (-5, 1, -2), (-3, 1, -1), (6, 2, 2), (-6, 2, -1), (-7, 2, -2), (7, 0, 7)]
        for v, k, expected in cases:
            self.assertEqual(model.rhu(v, k), expected, (v, k))
        for v in range(-300, 300):
            for k in range(1, 6):
                self.assertEqual(model.rhu(v, k), math.floor(v / 2 ** k + 0.5))

    def test_ranges(self):
        self.assertEqual(model.sat(9000, 14), 8191)
        self.assertEqual(model.sat(-9000, 14), -8192)
        self.assertEqual(model.usat(-1, 12), 0)
        self.assertEqual(model.usat(4096, 12), 4095)
        self.assertEqual(model.swrap(0x8000, 16), -32768)
        self.assertEqual(model.wrap(-1, 16), 0xFFFF)

    def test_tables(self):
        for k in range(1024):
            self.assertEqual(model.COS[k], round(8191 * math.cos(2 * math.pi * k / 1024)))
            self.assertEqual(model.SIN[k], round(8191 * math.sin(2 * math.pi * k / 1024)))
        self.assertEqual(model.ATAN[:4], [8192, 4836, 2555, 1297])
        self.assertEqual((model.LOG[0], model.LOG[255], model.LOG[256]), (0, 261405, 1 << 18))
        self.assertEqual((model.EXP[0], model.EXP[255], model.EXP[256]), (1 << 20, 2091481, 1 << 21))

    def test_farrow_against_its_matrix(self):
        u, v = model.FARROW_U / 2 ** 15, model.FARROW_V / 2 ** 15
        w = (model.FARROW_X + model.FARROW_Y) / 2 ** 15
        z = -model.FARROW_X / 2 ** 15
        exact = farrow_design.matrix_interpolator(farrow_design.structured(u, v, w, z))
        rng = random.Random(5)
        for _ in range(3000):
            window = [rng.randint(-2048, 2047) for _ in range(4)]
            mu = rng.choice((0, 4095, rng.randrange(4096)))
            self.assertLessEqual(abs(model.farrow(*window, mu) - exact(*window, mu)), 3.0, (window, mu))
        self.assertEqual(model.farrow(-2048, 2047, -2048, 2047, 0), 2047)
        self.assertEqual(model.farrow(2047, -2048, 2047, -2048, 0), -2048)

    def test_farrow_widths_at_full_scale(self):
        self.assertEqual(farrow_overflows(model.FARROW_WIDTHS), [])

    def test_farrow_width_check_fails_on_a_narrow_sum(self):
        narrow = dict(model.FARROW_WIDTHS, c2=13)
        self.assertIn("c2", {name for name, _window, _mu, _value in farrow_overflows(narrow)})

    def test_farrow_constants_come_from_the_design(self):
        fitted = farrow_design.fit(farrow_design.Signal())
        _key, h, g, _rounded, bounds = farrow_design.round_constants(fitted)
        self.assertEqual(h["form"], "u (d - a) + v (b - c)")
        self.assertEqual(g["form"], "x (a + d - b - c) + y (a + d)")
        constants = [integer * 2 ** (15 - length) for length, integer in h["constants"] + g["constants"]]
        self.assertEqual(constants, [model.FARROW_U, model.FARROW_V, model.FARROW_X, model.FARROW_Y])
        self.assertLessEqual(max(bounds), farrow_design.BUDGET)

    def test_mu_against_eta_over_step(self):
        for step in (model.STEP_MIN, 0x0E001, 0x0F615, model.STEP_RESET, 0x0FFFF, model.STEP_MAX):
            bound = 4096 * (1 - step / 65536) ** 2 + 0.5
            for eta in list(range(0, 40)) + list(range(1, step, 613)) + list(range(step - 40, step)):
                strobe, mu, eta_next = model.nco(eta, step)
                self.assertTrue(strobe)
                self.assertEqual(eta_next, (eta - step) % 65536)
                self.assertLessEqual(abs(mu - min(4095, 4096 * eta / step)), bound, (eta, step))
                if step == model.STEP_MAX:
                    self.assertEqual(mu, min(4095, model.rhu(eta, 4)))
            self.assertFalse(model.nco(step, step)[0])
        self.assertEqual(model.nco(0xFFFF, model.STEP_MIN)[1], 4095)

    def test_cordic_against_float(self):
        for k in range(360):
            angle = 2 * math.pi * k / 360
            z_i, z_q = round(9000 * math.cos(angle)), round(9000 * math.sin(angle))
            _mag8, mag, theta = model.cordic(z_i, z_q)
            expected = 4 * 9000 * math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(12))
            self.assertLess(abs(mag - expected), 8)
            error = (theta - angle / (2 * math.pi) * 65536 + 32768) % 65536 - 32768
            self.assertLess(abs(error), 12)

    def test_moment_terms(self):
        self.assertEqual(model.moment_terms(0), (0, 0, 0, 0))
        u, s2, s4, s6 = model.moment_terms((1 << 18) - 1)
        self.assertEqual((u, s2), (4095, 4095 * 4095))
        self.assertLess(s4, 1 << 32)
        self.assertLess(s6, 1 << 32)

    def test_estimator_on_exact_moments(self):
        for design in gen_cases.TABLE.values():
            entry = design.entry()
            ka, k6 = design.kurtosis()
            for esno_db in (4.0, 8.0, 11.0):
                signal = 2000.0 ** 2
                noise = signal / 10 ** (esno_db / 10)
                count = 1 << 16
                m2 = round(count * (signal + noise))
                m4 = round(count * (ka * signal ** 2 + 4 * signal * noise + 2 * noise ** 2) / 2 ** 16)
                m6 = round(count * (k6 * signal ** 3 + 9 * ka * signal ** 2 * noise
                                    + 18 * signal * noise ** 2 + 6 * noise ** 3) / 2 ** 40)
                esno, margin = model.estimate(m2, m4, m6, 16, False, 256, entry.weight_a,
                                              entry.weight_b, entry.offset_c)
                self.assertLess(abs(model.swrap(esno, 16) / 256 - esno_db), 0.1, (design.name, esno_db))
                self.assertEqual(model.swrap(margin, 16), 2 * ((model.swrap(esno, 16) - 255) >> 1) + 1)

    def test_no_estimate(self):
        no = (model.NO_ESTIMATE, model.NO_ESTIMATE)
        self.assertEqual(model.estimate(0, 5, 5, 4, False, 0, 8192, 0, 0), no)
        self.assertEqual(model.estimate(0, 5, 5, 4, True, 0, 8192, 0, 0), no)
        self.assertEqual(model.estimate(1 << 20, (1 << 48) - 1, 0, 4, False, 0, 8192, 0, 0), no)
        self.assertEqual(model.estimate(1 << 30, 1 << 30, 1 << 30, 10, False, 0, 8192, 0, 16000), no)

    def test_lock_bit(self):
        high = (677614241045, 158250824100654, 321824740343217, 16)
        low = (677614241045, 197813530125818, 321824740343217, 16)
        esno, margin = model.estimate(*high, False, 0, 8192, 0, 0)
        self.assertEqual(model.estimate(*high, True, 0, 8192, 0, 0), (esno, margin & 0xFFFE))
        self.assertTrue(model.locked(margin))
        self.assertFalse(model.locked(margin & 0xFFFE))
        self.assertFalse(model.locked(model.NO_ESTIMATE))
        self.assertEqual(model.estimate(*low, False, 0, 8192, 0, 0), (0xFE00, 0xFE01))
        for unlocked in (False, True):
            self.assertEqual(model.estimate(*low, unlocked, 32767, 8192, 0, 0)[1], 0x8002 | (not unlocked))
            self.assertEqual(model.estimate(*high, unlocked, -32768, 8192, 0, 0)[1], 0x7FFE | (not unlocked))


class Vectors(unittest.TestCase):
    def test_digests(self):
        self.assertEqual(vector_mismatches(), [])

    def test_truncation_is_caught(self):
        with mock.patch.object(model, "rhu", truncate):
            mismatches = vector_mismatches()
        self.assertIn("farrow", mismatches)
        self.assertIn("estimator", mismatches)

    def test_line_format(self):
        for stage, (inputs, outputs) in model.STAGES.items():
            line = model.vectors(stage, 1, 7)[0].split()
            self.assertEqual([len(f) for f in line], [(w + 3) // 4 for _n, w, _s in inputs + outputs])


class Lane(unittest.TestCase):
    def configured(self, extra):
        words = {0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7),
                 1: model.mode_word(4, True, 0, 4, 0, 2, 6, 7)}
        words.update(extra)
        return model.Esno().run(lane_stream(words, max(words) + 40)).lanes[0]

    def block(self, start, carrier, count=16):
        return {start + k: model.sample_word(k == 0, carrier, 100, -100) for k in range(count)}

    def test_long_block_and_foreign_samples(self):
        words = self.block(10, 3, 18)
        words[30] = model.sample_word(False, 4, 1, 1)
        words[31] = model.sample_word(False, 9, 1, 1)
        lane = self.configured(words)
        self.assertEqual((lane.accepted, lane.malformed), (16, 3))

    def test_early_first_sample_closes_the_block(self):
        words = self.block(10, 3, 8)
        words.update(self.block(20, 4, 6))
        words[26] = model.sample_word(False, 3, 1, 1)
        words.update(self.block(36, 4))
        lane = self.configured(words)
        self.assertEqual(lane.blocks, 2)
        self.assertEqual(lane.malformed, 7)

    def test_gaps_and_disabled_carriers(self):
        words = {10 + 2 * k: model.sample_word(k == 0, 3, 5, 5) for k in range(16)}
        words.update(self.block(60, 9))
        lane = self.configured(words)
        self.assertEqual((lane.accepted, lane.malformed), (16, 0))

    def test_loop_latency(self):
        state = model.CarrierState()
        block = model.Block(0, 0, model.CarrierConfig(), model.Entry())
        lane = model.Esno().lanes[0]
        state.timing_pending.append((20, 1000, 0))
        lane.process(20, state, block, 0, 0)
        self.assertEqual(state.timing_pending[0], (20, 1000, 0))
        eta = state.eta
        lane.process(21, state, block, 0, 0)
        self.assertEqual(state.eta, model.wrap(model.usat(eta + 1000, 16) - state.step, 16))



class ContextFlags(unittest.TestCase):
    TIMING_AND_CARRIER = ("h0i", "h0q", "h1i", "h1q", "h2i", "h2q", "eta", "step", "half", "on_i", "on_q",
                          "mid_i", "mid_q", "phase", "freq", "level", "lock_metric")

    def block(self, start, carrier, seed, count=16, offset=0):
        rng = random.Random(seed)
        return {start + offset + k: model.sample_word(k == 0, carrier, rng.randint(-900, 900), rng.randint(-900, 900))
                for k in range(count)}

    def run_lane(self, words):
        return model.Esno().run(lane_stream(words, max(words) + 40)).lanes[0]

    def state(self, lane, carrier):
        return {name: getattr(lane.states[carrier], name) for name in self.TIMING_AND_CARRIER}

    def history(self, extra):
        """Carrier 3 with two blocks, then the words of extra and a block at 100."""
        words = {0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7), 1: model.mode_word(4, True, 0, 4, 0, 2, 6, 7)}
        words.update(self.block(10, 3, 1))
        words.update(self.block(30, 3, 2))
        words.update(extra)
        words.update(self.block(100, 3, 3))
        return self.run_lane(words)

    def fresh(self):
        words = {0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7)}
        words.update(self.block(100, 3, 3))
        return self.run_lane(words)

    def test_enable_from_disabled_starts_from_reset(self):
        lane = self.history({60: model.mode_word(3, False, 0, 4, 0, 2, 6, 7),
                             61: model.mode_word(3, True, 0, 4, 0, 2, 6, 7)})
        self.assertEqual(self.state(lane, 3), self.state(self.fresh(), 3))

    def test_mode_word_that_keeps_the_enable_keeps_the_state(self):
        kept = self.history({60: model.mode_word(3, True, 0, 4, 0, 2, 6, 7)})
        plain = self.history({})
        self.assertEqual(self.state(kept, 3), self.state(plain, 3))
        self.assertNotEqual(self.state(kept, 3), self.state(self.fresh(), 3))

    def test_flag_clears_at_the_first_update_after_the_disable(self):
        words = {0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7), 1: model.mode_word(4, True, 0, 4, 0, 2, 6, 7)}
        words.update(self.block(10, 3, 1))
        words[40] = model.mode_word(3, False, 0, 4, 0, 2, 6, 7)
        self.assertEqual(self.run_lane(words).context_valid, 1 << 3)
        words.update(self.block(50, 4, 2))
        self.assertEqual(self.run_lane(words).context_valid, 1 << 4)

    def test_enable_while_the_block_is_in_flight(self):
        # the block at 10 takes its last two samples after the words, and its
        # corrections land up to cycle 38, inside the next block
        words = self.block(10, 3, 1, count=14)
        words.update({26: model.sample_word(False, 3, 700, -300), 27: model.sample_word(False, 3, -500, 800)})
        words.update({0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7),
                      24: model.mode_word(3, False, 0, 4, 0, 2, 6, 7),
                      25: model.mode_word(3, True, 0, 4, 3, 3, 6, 7)})
        words.update(self.block(28, 3, 3))
        lane = self.run_lane(words)
        self.assertEqual(lane.accepted, 32)
        fresh = self.block(28, 3, 3)
        fresh[0] = model.mode_word(3, True, 0, 4, 3, 3, 6, 7)
        self.assertEqual(self.state(lane, 3), self.state(self.run_lane(fresh), 3))

    def test_gain_change_in_flight_stays_undefined(self):
        words = self.block(10, 3, 1)
        words.update({0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7), 26: model.mode_word(3, True, 0, 4, 3, 3, 6, 7)})
        words.update(self.block(28, 3, 3))
        with self.assertRaises(model.ModelError):
            self.run_lane(words)

    def test_constellation_change_in_flight(self):
        # entry 2 folds both rings with a short lock average, entry 0 one ring with a long one
        first = model.Entry(rings=2, points0=3, points1=12, offset1=2731, ratio0=16384, lock_limit=12000)
        second = model.Entry(rings=1, points0=4, offset0=8192, lock_limit=15000, lock_shift=5)
        words = {}
        for k, (field, value) in enumerate(first.words() + second.words()):
            words[k] = model.entry_word(2 if k < 14 else 0, field, value)
        words[30] = model.mode_word(3, True, 2, 4, 4, 4, 5, 6)

        # block at 40, the new mode word right after it and the next block at once
        words.update(self.block(40, 3, 1))
        words[56] = model.mode_word(3, True, 0, 4, 4, 4, 5, 6)
        words.update(self.block(57, 3, 2))
        start = 57

        top = model.Esno()
        folds = []
        updates = []
        fold = model.folded_error
        update = model.lock_update

        def record_fold(theta, points, offset):
            folds.append((top.cycle, points, offset))
            return fold(theta, points, offset)

        def record_update(metric, e_c, field):
            updates.append((top.cycle, field))
            return update(metric, e_c, field)

        with mock.patch.object(model, "folded_error", record_fold), \
                mock.patch.object(model, "lock_update", record_update):
            top.run(lane_stream(words, max(words) + 40))

        # every symbol takes its own block's entry
        self.assertEqual(top.lanes[0].accepted, 32)
        self.assertTrue({(p, o) for c, p, o in folds if c < start} <= {(3, 0), (12, 2731)})
        self.assertEqual({(p, o) for c, p, o in folds if c >= start}, {(4, 8192)})

        # corrections of the first block that land after the switch take the new lock shift
        late = [field for cycle, field in updates if start < cycle <= start + model.LOOP_LATENCY - 1]
        self.assertTrue(late)
        self.assertEqual(set(field for cycle, field in updates if cycle > start), {5})
        self.assertEqual(set(field for cycle, field in updates if cycle <= start), {0})

    def test_reset_clears_every_flag(self):
        words = {0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7)}
        words.update(self.block(10, 3, 1))
        lines = lane_stream(words, 40) + [(0, 0, [0] * 4)] * 4
        self.assertEqual(model.Esno().run(lines).lanes[0].context_valid, 0)

class Reports(unittest.TestCase):
    def run_requests(self, request_cycles, results=()):
        top = model.Esno()
        top.run([(0, 0, [0] * 4)] * 4 + [(1, 0, [0] * 4)] * 3000)
        top.requests = [(cycle, lane, 1, 0) for cycle, lane in request_cycles]
        for cycle, carrier in results:
            top.results.append(model.Result(cycle, carrier, 0x0100, 0x0100, None))
        return model.expected_packets(top, [(1, 1)] * 1200)

    def test_merging(self):
        self.assertEqual([(p[0], p[1]) for p in self.run_requests([(100, 0), (100, 3)])], [(1, 1)])
        self.assertEqual([(p[0], p[1]) for p in self.run_requests([(100, 0), (116, 0)])], [(1, 1)])
        self.assertEqual([(p[0], p[1]) for p in self.run_requests([(100, 0), (140, 0)])], [(1, 2)])
        packets = self.run_requests([(100, 0), (260, 1), (290, 0)])
        self.assertEqual([(p[0], p[1]) for p in packets], [(1, 1), (1, 1)])

    def test_request_margin(self):
        packets = self.run_requests([(400, 0)], results=[(200, 5)])
        self.assertEqual(packets[0][3][2] & 0xFFFFFFFF00000000, 0x0100010000000000)
        with self.assertRaises(model.ModelError):
            self.run_requests([(400, 0)], results=[(300, 5)])


class Cases(unittest.TestCase):
    def test_coverage_check_fails_on_another_run(self):
        stimulus, _smp, _hk, top, expected = gen_cases.build("malformed", 1)
        gen_cases.check("malformed", top, expected, stimulus)
        with self.assertRaises(AssertionError):
            gen_cases.check("minlen", top, expected, stimulus)

    def test_cases_are_current(self):
        directory = os.path.join(ROOT, "tests", "cases")
        names = sorted(gen_cases.RUNS)
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.main(["--out", scratch])
            for name in names:
                for suffix in (".smp", ".hk", ".exp", ".state"):
                    path = os.path.join(directory, name + suffix)
                    self.assertTrue(os.path.exists(path), path)
                    self.assertTrue(filecmp.cmp(path, os.path.join(scratch, name + suffix), shallow=False),
                                    "%s is not what the generator writes" % path)


if __name__ == "__main__":
    unittest.main(verbosity=2)
