--- a/model/esno_model.py
+++ b/model/esno_model.py
@@ -428,6 +428,8 @@
         self.top = top
         self.configs = [CarrierConfig() for _ in range(CARRIERS_PER_LANE)]
         self.states = [None] * CARRIERS_PER_LANE
+        self.enabled = 0
+        self.context_valid = 0
         self.open_block = None
         self.last_start = None
         self.malformed = 0
@@ -449,13 +451,16 @@
         op = (data >> 27) & 15
         if op <= 1:
             self.queued += 1
+            self.update_flags()
         if op == 0:
-            config = self.configs[(data >> 21) & 63]
+            carrier = (data >> 21) & 63
+            config = self.configs[carrier]
             enabled = bool((data >> 20) & 1)
             constellation = (data >> 17) & 7
             if constellation != config.constellation or (enabled and not config.enabled):
                 config.relock = True
             config.enabled = enabled
+            self.enabled = (self.enabled & ~(1 << carrier)) | (int(enabled) << carrier)
             config.constellation = constellation
             config.log2_len = clamp((data >> 12) & 31, 4, 16)
             config.tkp = (data >> 9) & 7
@@ -494,6 +499,10 @@
         self.accepted += 1
         self.process(cycle, self.states[carrier], self.open_block, swrap(data >> 12, 12), swrap(data, 12))
 
+    def update_flags(self):
+        # Clear the context of every disabled carrier, with the enables from before the word
+        self.context_valid &= self.enabled
+
     def count_malformed(self):
         if self.malformed < 255:
             self.malformed += 1
@@ -507,8 +516,14 @@
                                "overflow the configuration queue" % (self.index, self.queued, self.last_start))
         self.queued = 0
         config = self.configs[carrier]
+        self.update_flags()
+        context_valid = (self.context_valid >> carrier) & 1
+        self.context_valid |= 1 << carrier
+
+        # A carrier without a valid context starts from the reset state. Corrections
+        # of its last block still in flight land in that block's bank and are lost.
         state = self.states[carrier]
-        if state is None:
+        if not context_valid:
             state = CarrierState()
             self.states[carrier] = state
         previous = state.block
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -250,6 +250,83 @@
         self.assertEqual(state.eta, model.wrap(model.usat(eta + 1000, 16) - state.step, 16))
 
 
+
+class ContextFlags(unittest.TestCase):
+    TIMING_AND_CARRIER = ("h0i", "h0q", "h1i", "h1q", "h2i", "h2q", "eta", "step", "half", "on_i", "on_q",
+                          "mid_i", "mid_q", "phase", "freq", "level", "lock_metric")
+
+    def block(self, start, carrier, seed, count=16, offset=0):
+        rng = random.Random(seed)
+        return {start + offset + k: model.sample_word(k == 0, carrier, rng.randint(-900, 900), rng.randint(-900, 900))
+                for k in range(count)}
+
+    def run_lane(self, words):
+        return model.Esno().run(lane_stream(words, max(words) + 40)).lanes[0]
+
+    def state(self, lane, carrier):
+        return {name: getattr(lane.states[carrier], name) for name in self.TIMING_AND_CARRIER}
+
+    def history(self, extra):
+        """Carrier 3 with two blocks, then the words of extra and a block at 100."""
+        words = {0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7), 1: model.mode_word(4, True, 0, 4, 0, 2, 6, 7)}
+        words.update(self.block(10, 3, 1))
+        words.update(self.block(30, 3, 2))
+        words.update(extra)
+        words.update(self.block(100, 3, 3))
+        return self.run_lane(words)
+
+    def fresh(self):
+        words = {0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7)}
+        words.update(self.block(100, 3, 3))
+        return self.run_lane(words)
+
+    def test_enable_from_disabled_starts_from_reset(self):
+        lane = self.history({60: model.mode_word(3, False, 0, 4, 0, 2, 6, 7),
+                             61: model.mode_word(3, True, 0, 4, 0, 2, 6, 7)})
+        self.assertEqual(self.state(lane, 3), self.state(self.fresh(), 3))
+
+    def test_mode_word_that_keeps_the_enable_keeps_the_state(self):
+        kept = self.history({60: model.mode_word(3, True, 0, 4, 0, 2, 6, 7)})
+        plain = self.history({})
+        self.assertEqual(self.state(kept, 3), self.state(plain, 3))
+        self.assertNotEqual(self.state(kept, 3), self.state(self.fresh(), 3))
+
+    def test_flag_clears_at_the_first_update_after_the_disable(self):
+        words = {0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7), 1: model.mode_word(4, True, 0, 4, 0, 2, 6, 7)}
+        words.update(self.block(10, 3, 1))
+        words[40] = model.mode_word(3, False, 0, 4, 0, 2, 6, 7)
+        self.assertEqual(self.run_lane(words).context_valid, 1 << 3)
+        words.update(self.block(50, 4, 2))
+        self.assertEqual(self.run_lane(words).context_valid, 1 << 4)
+
+    def test_enable_while_the_block_is_in_flight(self):
+        # the block at 10 takes its last two samples after the words, and its
+        # corrections land up to cycle 38, inside the next block
+        words = self.block(10, 3, 1, count=14)
+        words.update({26: model.sample_word(False, 3, 700, -300), 27: model.sample_word(False, 3, -500, 800)})
+        words.update({0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7),
+                      24: model.mode_word(3, False, 0, 4, 0, 2, 6, 7),
+                      25: model.mode_word(3, True, 0, 4, 3, 3, 6, 7)})
+        words.update(self.block(28, 3, 3))
+        lane = self.run_lane(words)
+        self.assertEqual(lane.accepted, 32)
+        fresh = self.block(28, 3, 3)
+        fresh[0] = model.mode_word(3, True, 0, 4, 3, 3, 6, 7)
+        self.assertEqual(self.state(lane, 3), self.state(self.run_lane(fresh), 3))
+
+    def test_gain_change_in_flight_stays_undefined(self):
+        words = self.block(10, 3, 1)
+        words.update({0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7), 26: model.mode_word(3, True, 0, 4, 3, 3, 6, 7)})
+        words.update(self.block(28, 3, 3))
+        with self.assertRaises(model.ModelError):
+            self.run_lane(words)
+
+    def test_reset_clears_every_flag(self):
+        words = {0: model.mode_word(3, True, 0, 4, 0, 2, 6, 7)}
+        words.update(self.block(10, 3, 1))
+        lines = lane_stream(words, 40) + [(0, 0, [0] * 4)] * 4
+        self.assertEqual(model.Esno().run(lines).lanes[0].context_valid, 0)
+
 class Reports(unittest.TestCase):
     def run_requests(self, request_cycles, results=()):
         top = model.Esno()
