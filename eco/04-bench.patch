--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1011,13 +1011,47 @@
     quiet_request(stimulus, end)
 
 
+def drift_to_clamp(stimulus, cycle, carrier, limit):
+    """Send noise blocks of carrier on every lane from cycle on until the model's step of
+    that carrier stands at its clamp, and return the cycle after each lane's last block."""
+    smp, _hk = stimulus.lines()
+    top = model.Esno(stimulus.lanes).run(smp)
+    ends = {}
+    for lane in range(stimulus.lanes):
+        at = cycle
+        state = None
+        while state is None or state.step != model.STEP_MIN:
+            if at - cycle >= limit:
+                raise ValueError("%s: step of lane %d did not reach its clamp" % (stimulus.name, lane))
+            end = stimulus.block(at, lane, carrier)
+            for word_cycle in range(at, end):
+                top.cycle = word_cycle
+                top.lanes[lane].word(word_cycle, stimulus.words[(word_cycle, lane)])
+            state = top.lanes[lane].states[carrier]
+            at += 16
+        ends[lane] = at
+    return ends
+
+
 def run_step(stimulus):
     """Loss of lock on a frequency step: on each lane two carriers lock and fill
     alternate blocks, and one of them steps its carrier offset in the middle of
     a block inside a record, far beyond the pull-in range (0.04 turns per
     symbol for QPSK on lane 0, -0.03 for 8PSK on lane 1). The packet before the
     step shows all four estimates, and in the packet after it the stepped
-    carriers read "no estimate" while the others keep theirs."""
+    carriers read "no estimate" while the others keep theirs.
+
+    Then a carrier slot restarted by the host (design review, finding 35). On
+    each lane carrier 2 runs on noise alone under the widest timing gains until
+    its step stands at the clamp (0x0E000). A QPSK carrier then appears in the
+    slot, at 2.02 samples per symbol on lane 0 and 2.08 on lane 1, with a mode
+    word that sets its acquisition gains and leaves the slot enabled, so the
+    drifted state stays and the next packet reads the carrier far below its
+    Es/No. The host then disables and enables the slot in consecutive mode
+    words and enables carrier 3 beside it, a fresh slot that takes the same
+    samples. Both start from the reset state, so they pull in within the same
+    records and the last packet reads them alike. A housekeeping reset falls
+    between the restart and the last packet."""
     cycle = start(stimulus)
     plan = {0: (QPSK, 18.0, 0.04), 1: (PSK8, 20.0, -0.03)}
     for lane, (design, esno, _offset) in plan.items():
@@ -1040,13 +1074,58 @@
         stimulus.step_cycles[lane] = cycle + 4 * 16 + 8
     for lane in range(stimulus.lanes):
         end = stimulus.blocks(cycle, lane, order)
-    quiet_request(stimulus, end, lane=1)
+    cycle = quiet_request(stimulus, end, lane=1)
     for lane in range(stimulus.lanes):
         stimulus.expect(0, lane, 0, "locked")
         stimulus.expect(0, lane, 1, "locked")
         stimulus.expect(1, lane, 0, "unlocked")
         stimulus.expect(1, lane, 1, "locked")
 
+    # Noise alone at 1,400 LSB rms. Its symbols of 0.014 LSB set both timing shifts to 0, and at
+    # this level step reaches the clamp within a few thousand symbols, where 200 LSB rms takes
+    # well over 100,000.
+    rates = {0: 2.02, 1: 2.08}
+    for lane in range(stimulus.lanes):
+        stimulus.words_at(cycle, lane, stimulus.carrier(lane, 2, QPSK, esno=-100.0, amplitude=1400.0 * 1e-5,
+                                                        sps=2.05, log2_len=8, required=500))
+    ends = drift_to_clamp(stimulus, cycle + 4, 2, 16 * 1000)
+    stimulus.drift_cycles = ends
+
+    # the carrier appears, and acquisition gains leave the drifted state in place
+    gains = [shift - 1 for shift in timing_gains(1000.0)]
+    mode = model.mode_word(2, True, QPSK.index, 8, gains[0], gains[1], QPSK.ckp, QPSK.cki)
+    appear = max(ends.values()) + model.LOOP_LATENCY
+    for lane in range(stimulus.lanes):
+        stimulus.carrier(lane, 2, QPSK, esno=20.0, amplitude=1000.0, sps=rates[lane], log2_len=8)
+        stimulus.put(appear, lane, mode)
+        end = stimulus.blocks(appear + 1, lane, [2] * 240)
+    stimulus.appear_cycle = appear
+    cycle = quiet_request(stimulus, end)
+
+    # disable and enable the slot, and enable a fresh slot on the same samples
+    stimulus.restart_cycle = cycle
+    for lane in range(stimulus.lanes):
+        stimulus.signals[(lane, 3)] = copy.deepcopy(stimulus.signals[(lane, 2)])
+        stimulus.words_at(cycle, lane, [mode & ~(1 << 20), mode, mode & ~(63 << 21) | (3 << 21),
+                                        model.requirement_word(3, 500)])
+    cycle += 8
+    for lane in range(stimulus.lanes):
+        end = stimulus.blocks(cycle, lane, [2, 3] * 720)
+
+    # housekeeping reset in the pull-in, clear of every result
+    cycles = result_cycles(stimulus)
+    gap = model.RESULT_LATENCY[1] + 2 * model.HK_EDGE
+    assert_at = clear_edge(cycles, cycle + 4000, gap)
+    release_at = clear_edge(cycles, assert_at + 600, gap)
+    start_hk = (assert_at + 2) // 3
+    stimulus.reset_hk(start_hk, (release_at + 2) // 3 - start_hk)
+    quiet_request(stimulus, end)
+    for lane in range(stimulus.lanes):
+        stimulus.expect(2, lane, 2, "estimate")
+        stimulus.expect(2, lane, 3, "none")
+        stimulus.expect(3, lane, 2, "locked")
+        stimulus.expect(3, lane, 3, "locked")
+
 
 RUNS = {
     "workload": run_workload,
@@ -1189,8 +1268,37 @@
             if not inside or step - inside[-1] < 16:
                 failures.append("lane %d: the step is not inside a record" % lane)
         first = valid_carriers(expected[0], locked=True) if expected else set()
-        if first != {(0, 0), (0, 1), (1, 0), (1, 1)} or last != first or last_locked != {(0, 1), (1, 1)}:
+        second = valid_carriers(expected[1]) if len(expected) > 1 else set()
+        second_locked = valid_carriers(expected[1], locked=True) if len(expected) > 1 else set()
+        if first != {(0, 0), (0, 1), (1, 0), (1, 1)} or second != first or second_locked != {(0, 1), (1, 1)}:
             failures.append("packet estimates or lock states changed")
+
+        # The restarted slot reads like the fresh one from the restart on,
+        # and far below its Es/No before it.
+        def estimates(lane, carrier, low, high):
+            return [(result.record, model.swrap(result.esno, 16) / 256) for result in top.results
+                    if result.record.lane == lane and result.record.carrier == carrier and low < result.cycle < high]
+
+        for lane in range(top.lane_count):
+            drifted = estimates(lane, 2, stimulus.appear_cycle, stimulus.restart_cycle)
+            if len(drifted) < 6 or any(value > 14.0 for _record, value in drifted):
+                failures.append("lane %d: the drifted slot pulled in without a restart" % lane)
+            restarted = estimates(lane, 2, stimulus.restart_cycle, top.end_cycle)
+            fresh = estimates(lane, 3, stimulus.restart_cycle, top.end_cycle)
+            moments = [[(r.m2, r.m4, r.m6, r.unlocked) for r, _value in records] for records in (restarted, fresh)]
+            if len(restarted) < 12 or moments[0] != moments[1]:
+                failures.append("lane %d: the restarted slot does not read as a fresh one" % lane)
+            if any(abs(value - 20.0) > 1.0 for _record, value in restarted[-4:]):
+                failures.append("lane %d: the restarted slot did not pull in" % lane)
+        words = expected[-1][3] if expected else []
+        for lane in range(top.lane_count):
+            word = words[(model.CARRIERS_PER_LANE * lane + 2) // 2] if words else 0
+            if word & 0xFFFFFFFF != word >> 32 or word & 0xFFFF == model.NO_ESTIMATE:
+                failures.append("lane %d: the last packet reads the two slots apart" % lane)
+        if len(expected) != 4:
+            failures.append("packet count changed")
+        elif not (headers[-1] >> 24) & 0xFFFF:
+            failures.append("no result dropped during the housekeeping reset")
     elif name == "compress":
         if {lane for lane, _c in last_locked} != {0, 1}:
             failures.append("no locked 16APSK or 32APSK estimate")
