diff -ru a/model/esno_model.py b/model/esno_model.py
--- a/model/esno_model.py
+++ b/model/esno_model.py
@@ -231,13 +231,13 @@
     lg_s = rhu(weight_a * lg(c4), 14) + rhu(weight_b * lg(c6), 14) + 16 * offset_c
     noise = m2n - power(lg_s)
     if noise <= 0:
-        noise = 1
+        return NO_ESTIMATE, NO_ESTIMATE
 
-    # Bit 0 of the margin carries the lock state, so the margin saturates at
-    # -32766 to keep 0x8000 for "no estimate".
+    # Bits 15:1 of the margin hold it rounded half-up to 1/128 dB and bit 0
+    # the lock state, so that no valid margin reads 0x8000.
     esno = clamp(rhu((lg_s - lg(noise)) * 12330, 22), -32767, 32767)
-    margin = clamp(esno - required, -32766, 32767)
-    return wrap(esno, 16), (wrap(margin, 16) & 0xFFFE) | int(not unlocked)
+    half = clamp((esno - required + 1) >> 1, -16383, 16383)
+    return wrap(esno, 16), wrap(2 * half + int(not unlocked), 16)
 
 
 def locked(margin):
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -870,7 +870,7 @@
     # mode words to carriers that hold their lock
     stimulus.mode_change = cycle
     stimulus.words_at(cycle, 0, [mode_again(stimulus, 0, 1, slow[0], 6)])
-    stimulus.words_at(cycle, 1, [mode_again(stimulus, 1, 1, APSK32, 6), mode_again(stimulus, 1, 2, slow[0], 6, False)])
+    stimulus.words_at(cycle, 1, [mode_again(stimulus, 1, 1, APSK32, 8), mode_again(stimulus, 1, 2, slow[0], 6, False)])
     cycle += 8
     for lane in range(stimulus.lanes):
         end = stimulus.blocks(cycle, lane, [k % 2 for k in range(120)])
diff -ru a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -20,7 +20,7 @@
     "carrier_loop": "03b7d319ceac9ba3",
     "cordic": "c3c46ff276fa779a",
     "derotator": "7af97c9b8b5f0ebe",
-    "estimator": "004e688774d0d906",
+    "estimator": "78b960c8b8388819",
     "farrow": "ca3f32bc5f4bc376",
     "gardner": "fdfe12f46b1cf06e",
     "moments": "6981500fd23ca56e",
@@ -114,16 +114,17 @@
                 esno, margin = model.estimate(m2, m4, m6, 16, False, 256, entry.weight_a,
                                               entry.weight_b, entry.offset_c)
                 self.assertLess(abs(model.swrap(esno, 16) / 256 - esno_db), 0.1, (design.name, esno_db))
-                self.assertEqual(model.swrap(margin, 16), (model.swrap(esno, 16) - 256) | 1)
+                self.assertEqual(model.swrap(margin, 16), 2 * ((model.swrap(esno, 16) - 255) >> 1) + 1)
 
     def test_no_estimate(self):
         no = (model.NO_ESTIMATE, model.NO_ESTIMATE)
         self.assertEqual(model.estimate(0, 5, 5, 4, False, 0, 8192, 0, 0), no)
         self.assertEqual(model.estimate(0, 5, 5, 4, True, 0, 8192, 0, 0), no)
         self.assertEqual(model.estimate(1 << 20, (1 << 48) - 1, 0, 4, False, 0, 8192, 0, 0), no)
+        self.assertEqual(model.estimate(1 << 30, 1 << 30, 1 << 30, 10, False, 0, 8192, 0, 16000), no)
 
     def test_lock_bit(self):
-        high = (1 << 30, 1 << 30, 1 << 30, 10)
+        high = (677614241045, 158250824100654, 321824740343217, 16)
         low = (677614241045, 197813530125818, 321824740343217, 16)
         esno, margin = model.estimate(*high, False, 0, 8192, 0, 0)
         self.assertEqual(model.estimate(*high, True, 0, 8192, 0, 0), (esno, margin & 0xFFFE))
