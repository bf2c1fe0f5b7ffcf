--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -266,6 +266,9 @@ def timing_gains(amplitude):
 SMP_RESET_CYCLES = 8
 HK_RESET_CYCLES = 4
 
+# Report states that a run asks the bench to see, apart from the model's words
+STATES = ("none", "estimate", "locked", "unlocked")
+
 
 class Stimulus:
     def __init__(self, name, seed, lanes=model.LANES):
@@ -278,11 +281,18 @@ class Stimulus:
         self.hk_reset = set()
         self.hk_stall = set()
         self.signals = {}
+        self.states = []
         self.length = 0
         self.hk_length = 0
         self.reset_smp(0, SMP_RESET_CYCLES)
         self.reset_hk(0, HK_RESET_CYCLES)
 
+    def expect(self, packet, lane, carrier, state):
+        """State that the bench checks in a report half: none, estimate, locked or unlocked."""
+        if state not in STATES:
+            raise ValueError("%s: unknown state %s" % (self.name, state))
+        self.states.append((packet, model.CARRIERS_PER_LANE * lane + carrier, state))
+
     def put(self, cycle, lane, word):
         key = (cycle, lane)
         if key in self.words:
@@ -736,6 +746,10 @@ def run_rst_smp(stimulus):
     for lane in range(stimulus.lanes):
         end = stimulus.blocks(cycle, lane, [k % 3 for k in range(90)])
     quiet_request(stimulus, end)
+    for lane in range(stimulus.lanes):
+        for carrier in range(3, 6):
+            stimulus.expect(0, lane, carrier, "estimate")
+            stimulus.expect(1, lane, carrier, "none")
 
 
 def result_cycles(stimulus):
@@ -813,14 +827,21 @@ def run_levels(stimulus):
         for lane in range(stimulus.lanes):
             end = stimulus.blocks(cycle, lane, [k % 2 for k in range(560)])
         cycle = quiet_request(stimulus, end, lane=phase)
+    for lane in range(stimulus.lanes):
+        for carrier in (0, 1):
+            stimulus.expect(1, lane, carrier, "locked")
 
 
 def run_lock(stimulus):
     """Lock state with the long average (lock-rule review): a QPSK carrier at 5 dB
     and a 16APSK carrier at 16 dB that lock after acquisition, an 8PSK carrier far
-    beyond the pull-in range that never reads locked, an identical mode word and
-    a length change that keep a locked carrier's lock, and a constellation change
-    and a disable and enable that start it again."""
+    beyond the pull-in range that reads its estimate with the lock bit clear in
+    every record, an identical mode word and a length change that keep a locked
+    carrier's lock, and a constellation change and a disable and enable that
+    start it again. A QPSK carrier at 2 dB on lane 0 and one at 0 dB on lane 1,
+    far below the lock threshold, read an estimate in every record whatever
+    their lock state, and a silent carrier on lane 1 (every sample zero, so m2
+    is zero) reads "no estimate" although its records complete."""
     slow = [TABLE[name].renumbered(4 + k) for k, name in enumerate(("qpsk", "8psk", "16apsk", "32apsk"))]
     cycle = start(stimulus, DESIGNS + slow)
     plan = {0: [(0, slow[0], 5.0, 8, 0.0003), (1, slow[0], 20.0, 6, None), (2, slow[1], 20.0, 6, 0.02)],
@@ -832,10 +853,18 @@ def run_lock(stimulus):
             words += stimulus.carrier(lane, carrier, design, esno=esno, amplitude=amplitude,
                                       log2_len=log2_len, offset=offset, required=carrier * 100)
         end = stimulus.words_at(cycle, lane, words)
-    cycle = end + 8
-    order = [k % 3 for k in range(660)]
+
+    # carriers below the lock threshold and a silent one (its samples round to zero), drawn after the
+    # others so that theirs stay as they were
+    for lane, esno in ((0, 2.0), (1, 0.0)):
+        amplitude = 1000.0 / math.sqrt(1 + 10 ** (-esno / 10))
+        stimulus.words_at(end, lane, stimulus.carrier(lane, 3, slow[0], esno=esno, amplitude=amplitude,
+                                                      log2_len=8, required=300))
+    stimulus.words_at(end + 2, 1, stimulus.carrier(1, 4, slow[0], amplitude=0.1, log2_len=6, required=400))
+    cycle = end + 12
+    orders = {0: [k % 4 for k in range(880)], 1: [k % 5 for k in range(1100)]}
     for lane in range(stimulus.lanes):
-        end = stimulus.blocks(cycle, lane, order)
+        end = stimulus.blocks(cycle, lane, orders[lane])
     cycle = quiet_request(stimulus, end)
 
     # mode words to carriers that hold their lock
@@ -850,8 +879,17 @@ def run_lock(stimulus):
     stimulus.words_at(cycle, 1, [mode_again(stimulus, 1, 2, slow[0], 6)])
     cycle += 8
     for lane in range(stimulus.lanes):
-        end = stimulus.blocks(cycle, lane, order[:240])
+        end = stimulus.blocks(cycle, lane, orders[lane][:80 * len(set(orders[lane]))])
     quiet_request(stimulus, end, lane=1)
+    stimulus.expect(0, 0, 0, "locked")
+    stimulus.expect(0, 1, 0, "locked")
+    for packet in (0, 1):
+        stimulus.expect(packet, 0, 2, "unlocked")
+        stimulus.expect(packet, 0, 3, "estimate")
+        stimulus.expect(packet, 1, 3, "estimate")
+        stimulus.expect(packet, 1, 4, "none")
+    stimulus.expect(1, 0, 1, "locked")
+    stimulus.expect(1, 1, 1, "locked")
 
 
 def run_minlen(stimulus):
@@ -998,6 +1036,11 @@ def run_step(stimulus):
     for lane in range(stimulus.lanes):
         end = stimulus.blocks(cycle, lane, order)
     quiet_request(stimulus, end, lane=1)
+    for lane in range(stimulus.lanes):
+        stimulus.expect(0, lane, 0, "locked")
+        stimulus.expect(0, lane, 1, "locked")
+        stimulus.expect(1, lane, 0, "unlocked")
+        stimulus.expect(1, lane, 1, "locked")
 
 
 RUNS = {
@@ -1030,13 +1073,34 @@ def valid_carriers(packet, locked=False):
     return carriers
 
 
+def half_state(packet, carrier):
+    word = packet[3][carrier // 2]
+    half = (word >> 32) if carrier % 2 else word & 0xFFFFFFFF
+    if half == (model.NO_ESTIMATE << 16) | model.NO_ESTIMATE:
+        return "none"
+    return "locked" if model.locked(half & 0xFFFF) else "unlocked"
+
+
+def state_failures(expected, states):
+    """Hold the states that a run states to the model's packets."""
+    failures = []
+    for packet, carrier, state in states:
+        if packet >= len(expected) or any(entry[:2] != (1, 1) for entry in expected[:packet + 1]):
+            failures.append("packet %d is not the only one of its entry" % packet)
+            continue
+        found = half_state(expected[packet], carrier)
+        if found != state and not (state == "estimate" and found != "none"):
+            failures.append("packet %d carrier %d reads %s, not %s" % (packet, carrier, found, state))
+    return failures
+
+
 def check(name, top, expected, stimulus):
     """Raise when a run no longer covers what it was written for."""
     headers = [packet[2] for packet in expected]
     last = valid_carriers(expected[-1]) if expected else set()
     last_locked = valid_carriers(expected[-1], locked=True) if expected else set()
     malformed = sum(lane.malformed for lane in top.lanes)
-    failures = []
+    failures = state_failures(expected, stimulus.states)
     if name == "workload":
         if any(lane.accepted < 23000 or lane.malformed for lane in top.lanes):
             failures.append("a lane dropped samples or ran below one sample per cycle")
@@ -1089,6 +1153,15 @@ def check(name, top, expected, stimulus):
             failures.append("the 16APSK carrier at 16 dB did not lock")
         if any(validity(0, 2)):
             failures.append("the carrier beyond the pull-in range read locked")
+        for carrier in (2, 3, model.CARRIERS_PER_LANE + 3):
+            records = [result for result in top.results if result.carrier == carrier]
+            if len(records) < 3 or any(result.esno == model.NO_ESTIMATE for result in records):
+                failures.append("carrier %d has a record without an estimate" % carrier)
+            if carrier != 2 and all(model.locked(result.margin) for result in records):
+                failures.append("carrier %d below the lock threshold reads locked in every record" % carrier)
+        silent = [result for result in top.results if result.carrier == model.CARRIERS_PER_LANE + 4]
+        if len(silent) < 3 or any(result.esno != model.NO_ESTIMATE for result in silent):
+            failures.append("the silent carrier has no record or one with an estimate")
         kept = validity(0, 1, stimulus.mode_change)
         if not kept or not all(kept[:3]):
             failures.append("a mode word without a constellation change lost the lock")
@@ -1143,13 +1216,16 @@ def summary(name, smp, top, expected):
             % (name, len(smp), results, valid, locked, packets or "none"))
 
 
-def write_case(directory, name, smp, hk, expected):
+def write_case(directory, name, smp, hk, expected, states):
     with open(os.path.join(directory, name + ".smp"), "w") as handle:
         handle.write(model.format_smp(smp))
     with open(os.path.join(directory, name + ".hk"), "w") as handle:
         handle.write(model.format_hk(hk))
     with open(os.path.join(directory, name + ".exp"), "w") as handle:
         handle.write(model.format_expected(expected))
+    with open(os.path.join(directory, name + ".state"), "w") as handle:
+        handle.write("# packet carrier state\n")
+        handle.write("".join("%d %d %s\n" % entry for entry in states))
 
 
 def main(argv=None):
@@ -1168,12 +1244,12 @@ def main(argv=None):
     for name in names:
         stimulus, smp, hk, top, expected = build(name, args.seed, args.lanes)
         check(name, top, expected, stimulus)
-        write_case(args.out, name, smp, hk, expected)
+        write_case(args.out, name, smp, hk, expected, stimulus.states)
         total += len(smp)
         print(summary(name, smp, top, expected), flush=True)
     print("%d smp cycles in %d runs" % (total, len(names)))
     with open(os.path.join(args.out, "GENERATED"), "w") as handle:
-        handle.write("The .smp, .hk and .exp files here are generated by\n"
+        handle.write("The .smp, .hk, .exp and .state files here are generated by\n"
                      "    python3 model/gen_cases.py --seed %d --lanes %d\n"
                      "from the repository root. Do not edit them by hand.\n" % (args.seed, args.lanes))
     return 0
--- a/tb/esno_tb.sv
+++ b/tb/esno_tb.sv
@@ -1,6 +1,11 @@
 // Arzamas-ESNO top-level testbench
 module esno_tb;
 
+  // Folder of the case files, from where the simulator starts
+`ifndef CASES_DIR
+`define CASES_DIR "tests/cases"
+`endif
+
   // Fix the time precision here, because the half period of clk_smp (3.333 ns)
   // would otherwise be rounded to whatever precision the compile order or the
   // simulator's default gives this module.
@@ -92,6 +97,20 @@ module esno_tb;
   bit [MAX_REPEAT:0] next_state[];
   bit                candidate[];
 
+  // Report half states stated by the run, apart from the model's words:
+  // packet number, carrier and one of the states below
+  localparam int STATE_NONE = 0;
+  localparam int STATE_ESTIMATE = 1;
+  localparam int STATE_LOCKED = 2;
+  localparam int STATE_UNLOCKED = 3;
+
+  int          state_packet[$];
+  int          state_carrier[$];
+  int          state_kind[$];
+  int          states_checked = 0;
+  bit          states_ready = 0;
+  logic [63:0] packet_word [PACKET_WORDS];
+
   // Report stream monitor
   longint      hk_edge = 0;
   bit          hk_reset_seen = 0;
@@ -110,6 +129,11 @@ module esno_tb;
     finishing = 1;
     if (errors == 0 && test_name == "workload")
       report_throughput();
+    if (errors == 0 && states_checked != state_packet.size()) begin
+      errors++;
+      $display("[%0.1f ns] ERROR %0d of %0d stated report states were checked", $realtime, states_checked,
+               state_packet.size());
+    end
     $display("[%0.1f ns] %s: %0d packets received, %0d errors", $realtime, test_name,
              packets_received, errors);
     // End a failed run with $fatal, so that the exit status also reports it
@@ -305,9 +329,9 @@ module esno_tb;
   initial begin : smp_driver
     bit got_line;
     wait (settings_ready);
-    smp_file = $fopen({"tests/cases/", test_name, ".smp"}, "r");
+    smp_file = $fopen({`CASES_DIR, "/", test_name, ".smp"}, "r");
     if (smp_file == 0)
-      fatal($sformatf("cannot open tests/cases/%s.smp", test_name));
+      fatal($sformatf("cannot open %s/%s.smp", `CASES_DIR, test_name));
     read_smp_line(got_line);
     if (!got_line)
       fatal($sformatf("%s.smp holds no line", test_name));
@@ -359,9 +383,9 @@ module esno_tb;
   initial begin : hk_driver
     bit got_line;
     wait (settings_ready);
-    hk_file = $fopen({"tests/cases/", test_name, ".hk"}, "r");
+    hk_file = $fopen({`CASES_DIR, "/", test_name, ".hk"}, "r");
     if (hk_file == 0)
-      fatal($sformatf("cannot open tests/cases/%s.hk", test_name));
+      fatal($sformatf("cannot open %s/%s.hk", `CASES_DIR, test_name));
     apply_hk_line(got_line);
     if (!got_line)
       fatal($sformatf("%s.hk holds no line", test_name));
@@ -392,9 +416,9 @@ module esno_tb;
     int max_queue[$];
     logic [63:0] word_queue[$];
     wait (settings_ready);
-    file = $fopen({"tests/cases/", test_name, ".exp"}, "r");
+    file = $fopen({`CASES_DIR, "/", test_name, ".exp"}, "r");
     if (file == 0)
-      fatal($sformatf("cannot open tests/cases/%s.exp", test_name));
+      fatal($sformatf("cannot open %s/%s.exp", `CASES_DIR, test_name));
     forever begin
       code = $fscanf(file, " %s", token);
       if (code != 1)
@@ -439,6 +463,80 @@ module esno_tb;
     expected_ready = 1;
   end
 
+  // Read the stated report states
+  initial begin : read_states
+    int    file;
+    int    packet;
+    int    carrier;
+    string kind;
+    string line;
+    wait (settings_ready);
+    file = $fopen({`CASES_DIR, "/", test_name, ".state"}, "r");
+    if (file == 0)
+      fatal($sformatf("cannot open %s/%s.state", `CASES_DIR, test_name));
+    while ($fgets(line, file) != 0) begin
+      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
+        continue;
+      if ($sscanf(line, "%d %d %s", packet, carrier, kind) != 3 || packet < 0 || carrier < 0
+          || carrier >= 2 * REPORT_WORDS)
+        fatal($sformatf("%s.state: bad line %s", test_name, line));
+      state_packet.push_back(packet);
+      state_carrier.push_back(carrier);
+      case (kind)
+        "none": state_kind.push_back(STATE_NONE);
+        "estimate": state_kind.push_back(STATE_ESTIMATE);
+        "locked": state_kind.push_back(STATE_LOCKED);
+        "unlocked": state_kind.push_back(STATE_UNLOCKED);
+        default: fatal($sformatf("%s.state: unknown state %s", test_name, kind));
+      endcase
+    end
+    $fclose(file);
+    $display("[%0.1f ns] %s.state holds %0d report states", $realtime, test_name, state_packet.size());
+    states_ready = 1;
+  end
+
+  // Check the stated report states of one packet. Bit 0 of a valid margin is
+  // the lock state, and "no estimate" reads 0x8000 in both fields.
+  task automatic check_states(input int packet);
+    int checked;
+    checked = 0;
+    for (int k = 0; k < state_packet.size(); k++) begin
+      logic [31:0] half;
+      logic [15:0] esno;
+      logic [15:0] margin;
+      bit          present;
+      bit          right;
+      if (state_packet[k] != packet)
+        continue;
+      half = packet_word[1 + state_carrier[k] / 2][32 * (state_carrier[k] % 2) +: 32];
+      esno = half[31:16];
+      margin = half[15:0];
+      present = (esno !== 16'h8000) && (margin !== 16'h8000);
+      case (state_kind[k])
+        STATE_NONE: right = (esno === 16'h8000) && (margin === 16'h8000);
+        STATE_ESTIMATE: right = present;
+        STATE_LOCKED: right = present && margin[0] === 1'b1;
+        default: right = present && margin[0] === 1'b0;
+      endcase
+      if (!right)
+        fail($sformatf("packet %0d carrier %0d: esno %04h margin %04h is not %s", packet, state_carrier[k],
+                       esno, margin, state_name(state_kind[k])));
+      states_checked++;
+      checked++;
+    end
+    if (checked > 0)
+      $display("[%0.1f ns] packet %0d: %0d report states checked", $realtime, packet, checked);
+  endtask
+
+  function automatic string state_name(input int kind);
+    case (kind)
+      STATE_NONE: return "no estimate";
+      STATE_ESTIMATE: return "an estimate";
+      STATE_LOCKED: return "an estimate with the lock bit set";
+      default: return "an estimate with the lock bit clear";
+    endcase
+  endfunction
+
   // Entry g has had at least its minimum count
   function automatic bit entry_complete(input int g);
     for (int c = group_min[g]; c <= group_max[g]; c++)
@@ -554,6 +652,7 @@ module esno_tb;
                       expected_word[primary * PACKET_WORDS + word_index], word));
       return;
     end
+    packet_word[word_index] = word;
     word_index++;
     if (word_index == PACKET_WORDS) begin
       int matched;
@@ -565,6 +664,7 @@ module esno_tb;
       end
       $display("[%0.1f ns] packet %0d received, sequence %0d, equals entry %0d of %s.exp",
                $realtime, packets_received, sequence_number, matched, test_name);
+      check_states(packets_received);
       packets_received++;
       sequence_number++;
       in_packet = 0;
@@ -701,7 +801,7 @@ module esno_tb;
   initial begin : run_control
     real files_done_ns;
     real idle_ns;
-    wait (settings_ready && expected_ready);
+    wait (settings_ready && expected_ready && states_ready);
     wait (smp_done && hk_done);
     files_done_ns = $realtime;
     $display("[%0.1f ns] stimulus done, %0d packets received, waiting for the rest", $realtime,
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -232,7 +232,7 @@ class Cases(unittest.TestCase):
         with tempfile.TemporaryDirectory() as scratch:
             gen_cases.main(["--out", scratch])
             for name in names:
-                for suffix in (".smp", ".hk", ".exp"):
+                for suffix in (".smp", ".hk", ".exp", ".state"):
                     path = os.path.join(directory, name + suffix)
                     self.assertTrue(os.path.exists(path), path)
                     self.assertTrue(filecmp.cmp(path, os.path.join(scratch, name + suffix), shallow=False),
--- a/tests/unit/estimator_run.sh
+++ b/tests/unit/estimator_run.sh
@@ -31,10 +31,20 @@ if [ "$fields" != "m2 m4 m6 log2_len unlocked required weight_a weight_b offset_
   exit 1
 fi
 
-# Generate the vectors, and a copy with one expected value wrong
+# Generate the vectors, a copy with one expected value wrong, and one with
+# the lock bit of a valid margin inverted
 echo "estimator_run: $count vectors, seed $seed"
 python3 "$root/model/esno_model.py" vectors estimator --count "$count" --seed "$seed" > "$build/vectors.txt"
 awk 'NR == 100 { $10 = ($10 == "0000") ? "0001" : "0000" } { print }' "$build/vectors.txt" > "$build/wrong.txt"
+awk 'BEGIN { digits = "0123456789abcdef" }
+     !done && NR >= 100 && $11 != "8000" {
+       last = substr($11, 4, 1)
+       value = index(digits, last) - 1
+       flipped = (value % 2 == 0) ? value + 1 : value - 1
+       $11 = substr($11, 1, 3) substr(digits, flipped + 1, 1)
+       done = 1
+     }
+     { print }' "$build/vectors.txt" > "$build/wrong_lock.txt"
 
 # Build and run in Verilator
 echo "estimator_run: building with Verilator"
@@ -50,6 +60,12 @@ if "$build/verilator/Vestimator_tb" +vectors="$build/wrong.txt" > "$build/wrong.
   exit 1
 fi
 grep "failed" "$build/wrong.log"
+echo "estimator_run: running with one lock bit inverted"
+if "$build/verilator/Vestimator_tb" +vectors="$build/wrong_lock.txt" > "$build/wrong_lock.log" 2>&1; then
+  echo "estimator_run: the bench passed a wrong lock bit"
+  exit 1
+fi
+grep "failed" "$build/wrong_lock.log"
 
 # Run in the project simulator when the tools set it up
 if [ -n "${SIMULATOR_COMMAND:-}" ]; then
--- a/tests/unit/estimator_tb.sv
+++ b/tests/unit/estimator_tb.sv
@@ -96,6 +96,12 @@ module estimator_tb;
   int          errors;
   int          passed;
 
+  // Margin encodings seen: lock bit set and clear, and each clamp
+  int          seen_locked;
+  int          seen_unlocked;
+  int          seen_low_clamp;
+  int          seen_high_clamp;
+
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       rec[lane] = '0;
@@ -164,6 +170,16 @@ module estimator_tb;
           errors++;
         end else begin
           passed++;
+          if (result.margin !== 16'h8000) begin
+            if (result.margin[0])
+              seen_locked++;
+            else
+              seen_unlocked++;
+            if (result.margin[15:1] == 15'h4001)
+              seen_low_clamp++;
+            if (result.margin[15:1] == 15'h3FFF)
+              seen_high_clamp++;
+          end
         end
       end
     end
@@ -198,6 +214,10 @@ module estimator_tb;
     grants = 0;
     errors = 0;
     passed = 0;
+    seen_locked = 0;
+    seen_unlocked = 0;
+    seen_low_clamp = 0;
+    seen_high_clamp = 0;
     granted_last = 1'b0;
     load_percent = 20;
     for (int lane = 0; lane < LANES; lane++) begin
@@ -215,6 +235,12 @@ module estimator_tb;
       $error("estimator_tb: %0d results missing", expected.size());
       errors++;
     end
+    $display("estimator_tb: margins with the lock bit set %0d, clear %0d, clamped low %0d, high %0d",
+             seen_locked, seen_unlocked, seen_low_clamp, seen_high_clamp);
+    if (seen_locked == 0 || seen_unlocked == 0 || seen_low_clamp == 0 || seen_high_clamp == 0) begin
+      $error("estimator_tb: the vectors miss a margin encoding");
+      errors++;
+    end
     $display("estimator_tb: %0d passed, %0d failed", passed, errors);
     if (errors != 0) begin
       $fatal(1, "estimator_tb: FAIL");
