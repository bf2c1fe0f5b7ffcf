--- a/tests/unit/lane_context_tb.sv
+++ b/tests/unit/lane_context_tb.sv
@@ -10,8 +10,11 @@
     logic [15:0]   required;
     bit            restart;
     bit            relock;
+    bit            context_valid;
   } block_t;
 
+  typedef logic [31:0] words_t[$];
+
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
   logic        chan_valid = 1'b0;
@@ -80,7 +83,8 @@
 
   // Stream model of the block tracker
   bit            enabled        [64];
-  bit            context_seen   [64];
+  bit            context_valid  [64];
+  int            started_at     [64];
   bit            restart_pending[64];
   bit            relock_pending [64];
   int            relocks_on_enable;
@@ -98,6 +102,19 @@
   block_t        moment_blocks [$];
   logic [30:0]   glob_expected [$];
   constellation_t table_model [8];
+  int            enables_in_flight;
+
+  // Clear the context of every disabled carrier at a flags update. A carrier
+  // word that the full queue drops updates nothing, but the runs that overflow
+  // the queue leave no disabled carrier with a valid context, so every word
+  // counts here.
+  function automatic void update_flags();
+    foreach (context_valid[c]) begin
+      if (!enabled[c]) begin
+        context_valid[c] = 1'b0;
+      end
+    end
+  endfunction
 
   function automatic void model_word(logic [31:0] word);
     int carrier;
@@ -109,6 +126,10 @@
         4'd0: begin
           carrier                   = int'(word[26:21]);
           length                    = word[16:12] < 4 ? 5'd4 : word[16:12] > 16 ? 5'd16 : word[16:12];
+          update_flags();
+          if (word[20] && !enabled[carrier] && stream_cycle - started_at[carrier] < 16 + 12) begin
+            enables_in_flight++;
+          end
           if (word[19:17] != mode_of[carrier].constellation) begin
             relock_pending[carrier] = 1'b1;
           end else if (word[20] && !enabled[carrier]) begin
@@ -122,6 +143,7 @@
         end
         4'd1: begin
           carrier              = int'(word[26:21]);
+          update_flags();
           required_of[carrier] = word[15:0];
           accepted_config++;
         end
@@ -131,6 +153,10 @@
     end else if (word[30]) begin
       open_block = 1'b0;
       if (enabled[carrier] && stream_cycle - last_start >= 16) begin
+        update_flags();
+        block.context_valid      = context_valid[carrier];
+        context_valid[carrier]   = 1'b1;
+        started_at[carrier]      = stream_cycle;
         block.carrier   = carrier;
         block.mode      = mode_of[carrier];
         block.required  = required_of[carrier];
@@ -138,7 +164,6 @@
         block.relock    = relock_pending[carrier];
         restart_pending[carrier] = 1'b0;
         relock_pending[carrier]  = 1'b0;
-        context_seen[carrier]    = 1'b1;
         timing_blocks.push_back(block);
         carrier_blocks.push_back(block);
         moment_blocks.push_back(block);
@@ -229,10 +254,16 @@
     endcase
   endtask
 
-  // Bank model of each stage: owner and the state each evicted carrier left
+  // Bank model of each stage: owner and the state each evicted carrier left.
+  // A bank whose carrier has started again from the reset state in the other
+  // bank is stale: no block may take it, and its eviction leaves nothing that
+  // a later restore may read.
   int             timing_owner [2] = '{-1, -1};
   int             carrier_owner[2] = '{-1, -1};
   int             moment_owner [2] = '{-1, -1};
+  bit             timing_stale [2];
+  bit             carrier_stale[2];
+  bit             moment_stale [2];
   int             timing_live  = -1;
   int             carrier_live = -1;
   int             moment_live  = -1;
@@ -247,6 +278,8 @@
   int             relocks_loaded;
   int             relock_meets;
   int             relock_bank = -1;
+  int             fresh_starts;
+  int             stale_evictions;
 
   function automatic timing_state_t timing_reset();
     timing_state_t state;
@@ -274,14 +307,15 @@
         check(dut.timing_tkp == block.mode.tkp && dut.timing_tki == block.mode.tki,
               $sformatf("timing gains of carrier %0d: %0d %0d, expected %0d %0d", block.carrier,
                         dut.timing_tkp, dut.timing_tki, block.mode.tkp, block.mode.tki));
-        if (timing_owner[0] == block.carrier || timing_owner[1] == block.carrier) begin
-          check(timing_owner[tag] == block.carrier && !dut.timing_load,
+        if (block.context_valid && ((timing_owner[0] == block.carrier && !timing_stale[0])
+                                    || (timing_owner[1] == block.carrier && !timing_stale[1]))) begin
+          check(timing_owner[tag] == block.carrier && !timing_stale[tag] && !dut.timing_load,
                 $sformatf("timing bank kept for carrier %0d", block.carrier));
           keeps++;
         end else begin
           check(tag != timing_live && dut.timing_load,
                 $sformatf("timing bank loaded for carrier %0d", block.carrier));
-          if (timing_saved.exists(block.carrier)) begin
+          if (block.context_valid && timing_saved.exists(block.carrier)) begin
             check(dut.timing_load_state == timing_saved[block.carrier],
                   $sformatf("timing state restored for carrier %0d", block.carrier));
             loads_from_save++;
@@ -290,10 +324,22 @@
                   $sformatf("timing reset state for carrier %0d", block.carrier));
           end
           if (timing_owner[tag] >= 0) begin
-            timing_saved[timing_owner[tag]] = tag ? dut.timing_bank1 : dut.timing_bank0;
+            if (timing_stale[tag]) begin
+              stale_evictions++;
+            end else begin
+              timing_saved[timing_owner[tag]] = tag ? dut.timing_bank1 : dut.timing_bank0;
+            end
             evictions++;
           end
+          if (!block.context_valid) begin
+            timing_saved.delete(block.carrier);
+            if (timing_owner[1 - tag] == block.carrier) begin
+              timing_stale[1 - tag] = 1'b1;
+            end
+            fresh_starts++;
+          end
           timing_owner[tag] = block.carrier;
+          timing_stale[tag] = 1'b0;
         end
         timing_live = tag;
       end
@@ -327,8 +373,9 @@
         if (block.relock) begin
           relock_bank = tag;
         end
-        if (carrier_owner[0] == block.carrier || carrier_owner[1] == block.carrier) begin
-          check(carrier_owner[tag] == block.carrier && !dut.carrier_load,
+        if (block.context_valid && ((carrier_owner[0] == block.carrier && !carrier_stale[0])
+                                    || (carrier_owner[1] == block.carrier && !carrier_stale[1]))) begin
+          check(carrier_owner[tag] == block.carrier && !carrier_stale[tag] && !dut.carrier_load,
                 $sformatf("carrier bank kept for carrier %0d", block.carrier));
           if (block.relock) begin
             relocks_kept++;
@@ -342,17 +389,24 @@
           end
           check(tag != carrier_live && dut.carrier_load,
                 $sformatf("carrier bank loaded for carrier %0d", block.carrier));
-          if (carrier_saved.exists(block.carrier)) begin
+          if (block.context_valid && carrier_saved.exists(block.carrier)) begin
             check(dut.carrier_load_state == carrier_saved[block.carrier],
                   $sformatf("carrier state restored for carrier %0d", block.carrier));
           end else begin
             check(dut.carrier_load_state == carrier_reset(),
                   $sformatf("carrier reset state for carrier %0d", block.carrier));
           end
-          if (carrier_owner[tag] >= 0) begin
+          if (carrier_owner[tag] >= 0 && !carrier_stale[tag]) begin
             carrier_saved[carrier_owner[tag]] = tag ? dut.carrier_bank1 : dut.carrier_bank0;
           end
+          if (!block.context_valid) begin
+            carrier_saved.delete(block.carrier);
+            if (carrier_owner[1 - tag] == block.carrier) begin
+              carrier_stale[1 - tag] = 1'b1;
+            end
+          end
           carrier_owner[tag] = block.carrier;
+          carrier_stale[tag] = 1'b0;
         end
         carrier_live = tag;
       end
@@ -381,8 +435,10 @@
               && dut.moment_constellation == block.mode.constellation
               && dut.moment_required == block.required,
               $sformatf("moment configuration of carrier %0d", block.carrier));
-        if (moment_owner[0] == block.carrier || moment_owner[1] == block.carrier) begin
-          check(moment_owner[tag] == block.carrier, $sformatf("moment bank kept for carrier %0d", block.carrier));
+        if (block.context_valid && ((moment_owner[0] == block.carrier && !moment_stale[0])
+                                    || (moment_owner[1] == block.carrier && !moment_stale[1]))) begin
+          check(moment_owner[tag] == block.carrier && !moment_stale[tag],
+                $sformatf("moment bank kept for carrier %0d", block.carrier));
           if (block.restart) begin
             check(dut.moment_load && dut.moment_load_state == '0,
                   $sformatf("moment restart in the kept bank of carrier %0d", block.carrier));
@@ -396,16 +452,24 @@
           if (block.restart) begin
             check(dut.moment_load_state == '0, $sformatf("moment restart of carrier %0d", block.carrier));
             restarts++;
-          end else if (moment_saved.exists(block.carrier)) begin
+          end else if (block.context_valid && moment_saved.exists(block.carrier)) begin
             check(dut.moment_load_state == moment_saved[block.carrier],
                   $sformatf("moment state restored for carrier %0d", block.carrier));
           end else begin
             check(dut.moment_load_state == '0, $sformatf("moment reset state for carrier %0d", block.carrier));
           end
-          if (moment_owner[tag] >= 0) begin
+          if (moment_owner[tag] >= 0 && !moment_stale[tag]) begin
             moment_saved[moment_owner[tag]] = tag ? dut.moment_bank1 : dut.moment_bank0;
           end
+          if (!block.context_valid) begin
+            check(block.restart, $sformatf("restart with the reset state of carrier %0d", block.carrier));
+            moment_saved.delete(block.carrier);
+            if (moment_owner[1 - tag] == block.carrier) begin
+              moment_stale[1 - tag] = 1'b1;
+            end
+          end
           moment_owner[tag] = block.carrier;
+          moment_stale[tag] = 1'b0;
         end
         moment_live = tag;
       end
@@ -446,6 +510,60 @@
     end
   end
 
+  // Where each enable from disabled, and each mode word that keeps the
+  // enable, meets its carrier's context in the context control
+  int enables;
+  int enables_at_timing_capture;
+  int enables_at_carrier_capture;
+  int enables_at_moment_capture;
+  int enables_at_save_write;
+  int enables_at_restore;
+  int enables_in_live_bank;
+  int enables_in_other_bank;
+  int enables_in_save_buffer;
+  int keeps_at_save;
+  int keeps_at_restore;
+
+  always @(posedge clk) begin
+    int  c;
+    bit  at_capture;
+    bit  at_write;
+    bit  at_restore;
+    bit  in_save_buffer;
+    if (rst_n && dut.u_input.carrier_word && dut.u_input.cfg_ready && dut.u_input.cfg_mode
+        && dut.u_input.word[20]) begin
+      c = int'(dut.u_input.cfg_carrier);
+      at_capture = (dut.u_context.timing_capture && int'(dut.u_context.timing_evicted) == c)
+                   || (dut.u_context.carrier_capture && int'(dut.u_context.carrier_evicted) == c)
+                   || (dut.u_context.moment_capture && int'(dut.u_context.moment_evicted) == c);
+      at_write = (dut.u_context.write_timing && int'(dut.u_context.save_timing_carrier) == c)
+                 || (dut.u_context.write_carrier && int'(dut.u_context.save_carrier_carrier) == c)
+                 || (dut.u_context.write_moment && int'(dut.u_context.save_moment_carrier) == c);
+      at_restore = (dut.u_context.blk_start && int'(dut.u_context.blk_carrier) == c)
+                   || ((|dut.u_context.phase[6:1])
+                       && int'(dut.u_context.slot_carrier[dut.u_context.restore_slot]) == c);
+      in_save_buffer = (dut.u_context.save_timing_valid && int'(dut.u_context.save_timing_carrier) == c)
+                       || (dut.u_context.save_carrier_valid && int'(dut.u_context.save_carrier_carrier) == c)
+                       || (dut.u_context.save_moment_valid && int'(dut.u_context.save_moment_carrier) == c);
+      if (!dut.u_input.enabled[c]) begin
+        enables++;
+        enables_at_timing_capture  += int'(dut.u_context.timing_capture && int'(dut.u_context.timing_evicted) == c);
+        enables_at_carrier_capture += int'(dut.u_context.carrier_capture && int'(dut.u_context.carrier_evicted) == c);
+        enables_at_moment_capture  += int'(dut.u_context.moment_capture && int'(dut.u_context.moment_evicted) == c);
+        enables_at_save_write      += int'(at_write);
+        enables_at_restore         += int'(at_restore);
+        enables_in_save_buffer     += int'(in_save_buffer);
+        enables_in_live_bank       += int'(dut.u_context.owner_valid[dut.u_context.live_tag]
+                                           && int'(dut.u_context.owner_carrier[dut.u_context.live_tag]) == c);
+        enables_in_other_bank      += int'(dut.u_context.owner_valid[!dut.u_context.live_tag]
+                                           && int'(dut.u_context.owner_carrier[!dut.u_context.live_tag]) == c);
+      end else begin
+        keeps_at_save    += int'(at_capture || at_write);
+        keeps_at_restore += int'(at_restore);
+      end
+    end
+  end
+
   // Global words leave in stream order, records carry the lane
   always @(posedge clk) begin
     if (rst_n && glob_valid) begin
@@ -641,6 +759,223 @@
     end
   endtask
 
+  // Send a block with words ahead of one of its samples, or after the block
+  // and a number of idle cycles when the position is 16 or more
+  task automatic block_with_words(int carrier, int position, words_t words);
+    for (int k = 0; k < 16; k++) begin
+      if (k == position) begin
+        foreach (words[w]) begin
+          send(words[w]);
+        end
+      end
+      send(sample_word(carrier, k == 0));
+    end
+    if (position >= 16) begin
+      idle(position - 16);
+      foreach (words[w]) begin
+        send(words[w]);
+      end
+    end
+  endtask
+
+  function automatic logic [31:0] present_mode(int carrier, bit enable, int tkp = -1);
+    carrier_mode_t mode;
+    mode = mode_of[carrier];
+    return mode_word(carrier, enable, mode.constellation, mode.log2_len, tkp < 0 ? mode.tkp : tkp,
+                     mode.tki, mode.ckp, mode.cki);
+  endfunction
+
+  // Disable and enable in consecutive words, with the next gains
+  function automatic words_t restart_words(int carrier);
+    return '{present_mode(carrier, 1'b0), present_mode(carrier, 1'b1, (mode_of[carrier].tkp + 1) % 8)};
+  endfunction
+
+  // Carrier A's own block is in flight when it is disabled and enabled again:
+  // the words go between its samples or after them while its corrections land,
+  // and its next block follows at once in the other bank
+  task automatic run_enable_in_flight();
+    $display("lane_context: enable from disabled while the carrier's own block is in flight");
+    for (int position = 1; position < 16 + 12; position++) begin
+      block_with_words(30, position, restart_words(30));
+      block_at_spacing(30, 16);
+      block_at_spacing(30, 16);
+      block_at_spacing(31, 16);
+      block_at_spacing(32, 16);
+      block_at_spacing(30, 16);
+    end
+  endtask
+
+  // Disable and enable before the carrier's next block, with its state in the
+  // live bank, the other bank, the save buffer, or the SRAM alone
+  task automatic run_restart_held();
+    words_t words;
+    $display("lane_context: disable and enable in consecutive words, state in a bank, the save buffer or the SRAM");
+    for (int others = 0; others < 4; others++) begin
+      block_at_spacing(33, 16);
+      for (int k = 0; k < others; k++) begin
+        block_at_spacing(34 + k, 16);
+      end
+      words = restart_words(33);
+      foreach (words[w]) begin
+        send(words[w]);
+      end
+      block_at_spacing(33, 16);
+      block_at_spacing(34, 16);
+      block_at_spacing(35, 16);
+      block_at_spacing(33, 16);
+    end
+  endtask
+
+  // The words of A land at every offset from the start of the block that
+  // evicts A, through its three captures and its save writes. With keep set,
+  // one mode word that leaves A enabled takes the place of the two.
+  task automatic run_words_at_save(bit keep);
+    words_t words;
+    string       what;
+    what = keep ? "gain change" : "disable and enable";
+    $display("lane_context: %s at each cycle of the carrier's eviction and save", what);
+    for (int offset = 1; offset < 48; offset++) begin
+      block_at_spacing(36, 16);
+      block_at_spacing(37, 16);
+      if (keep) begin
+        words = '{present_mode(36, 1'b1, (mode_of[36].tkp + 1) % 8)};
+      end else begin
+        words = restart_words(36);
+      end
+      block_with_words(38, offset, words);
+      idle(offset < 16 ? 0 : 2);
+      block_at_spacing(36, 16);
+      block_at_spacing(37, 16);
+      block_at_spacing(38, 16);
+      block_at_spacing(36, 16);
+    end
+  endtask
+
+  // The words of A land inside A's own block during its restore, with A's
+  // state in the live bank, the other bank, the save buffer or the SRAM
+  task automatic run_words_at_restore(bit keep);
+    words_t words;
+    string       what;
+    what = keep ? "gain change" : "disable and enable";
+    $display("lane_context: %s during the carrier's own restore", what);
+    for (int held = 0; held < 4; held++) begin
+      for (int position = 1; position < 9; position++) begin
+        block_at_spacing(39, 16);
+        case (held)
+          1: block_at_spacing(37, 16);
+          2: begin
+            block_at_spacing(37, 16);
+            send_block(38, 16);
+          end
+          3: begin
+            block_at_spacing(37, 16);
+            block_at_spacing(38, 16);
+            block_at_spacing(37, 16);
+          end
+          default: ;
+        endcase
+        if (keep) begin
+          words = '{present_mode(39, 1'b1, (mode_of[39].tkp + 1) % 8)};
+        end else begin
+          words = restart_words(39);
+        end
+        block_with_words(39, position, words);
+        block_at_spacing(39, 16);
+        block_at_spacing(37, 16);
+        block_at_spacing(38, 16);
+        block_at_spacing(39, 16);
+      end
+    end
+  endtask
+
+  // Reset the lane in mid-traffic. Blocks in flight, queued carrier words and
+  // save writes still waiting are lost, and the models start again as after
+  // power-up, with the SRAM contents left as they were.
+  int resets_in_traffic;
+  int lost_context_saves;
+  int lost_moment_saves;
+  int lost_configs;
+
+  task automatic reset_lane(int cycles);
+    rst_n <= 1'b0;
+    idle(1);
+    check(4 * evictions - context_saves - lost_context_saves <= 4
+          && 3 * evictions - moment_saves - lost_moment_saves <= 3,
+          "at most one eviction's save writes waiting at the reset");
+    lost_context_saves = 4 * evictions - context_saves;
+    lost_moment_saves  = 3 * evictions - moment_saves;
+    lost_configs       = accepted_config - config_writes - int'(dropped_config_count);
+    check(lost_configs <= 8, "at most a queue of carrier words lost at the reset");
+    resets_in_traffic++;
+    idle(cycles - 1);
+    foreach (enabled[c]) begin
+      enabled[c]         = 1'b0;
+      context_valid[c]   = 1'b0;
+      restart_pending[c] = 1'b0;
+      relock_pending[c]  = 1'b0;
+      mode_of[c]         = '0;
+      required_of[c]     = '0;
+      started_at[c]      = -1000;
+    end
+    foreach (table_model[e]) begin
+      table_model[e] = '0;
+    end
+    last_start = -1000;
+    open_block = 1'b0;
+    malformed_expected = 0;
+    timing_blocks.delete();
+    carrier_blocks.delete();
+    moment_blocks.delete();
+    glob_expected.delete();
+    timing_owner  = '{-1, -1};
+    carrier_owner = '{-1, -1};
+    moment_owner  = '{-1, -1};
+    timing_stale  = '{1'b0, 1'b0};
+    carrier_stale = '{1'b0, 1'b0};
+    moment_stale  = '{1'b0, 1'b0};
+    timing_live   = -1;
+    carrier_live  = -1;
+    moment_live   = -1;
+    timing_saved.delete();
+    carrier_saved.delete();
+    moment_saved.delete();
+    relock_bank = -1;
+    rst_n <= 1'b1;
+    idle(2);
+  endtask
+
+  task automatic setup_lane();
+    for (int e = 0; e < 8; e++) begin
+      for (int f = 0; f < 10; f++) begin
+        write_table(e, f, e * 1000 + f * 17 + 3);
+      end
+      write_table(e, 13, e);
+    end
+    configure(0, 10);
+    configure(30, 10);
+    idle(20);
+  endtask
+
+  // A sample-domain reset between a disable and its enable, with blocks of
+  // the carrier and of others in flight. Every carrier starts again from the
+  // reset state, whatever its banks, save buffer and SRAM words held.
+  task automatic run_reset_in_restart();
+    $display("lane_context: sample-domain reset between a disable and its enable, blocks in flight");
+    for (int at = 0; at < 3; at++) begin
+      block_at_spacing(30, 16);
+      block_at_spacing(31, 16);
+      block_at_spacing(32, 16);
+      send(present_mode(30, 1'b0));
+      send_block(31, 16);
+      send_block(32, 4 + 6 * at);
+      idle(4);
+      reset_lane(8);
+      setup_lane();
+      send(present_mode(30, 1'b1));
+      run_sequence("carriers after the reset", '{30, 31, 32, 30, 31, 32, 30}, 16);
+    end
+  endtask
+
   // Watchdog
   initial begin
     #3000000;
@@ -664,14 +999,10 @@
     foreach (table_model[e]) begin
       table_model[e] = '0;
     end
-    for (int e = 0; e < 8; e++) begin
-      for (int f = 0; f < 10; f++) begin
-        write_table(e, f, e * 1000 + f * 17 + 3);
-      end
-      write_table(e, 13, e);
+    foreach (started_at[c]) begin
+      started_at[c] = -1000;
     end
-    configure(0, 10);
-    idle(20);
+    setup_lane();
 
     run_sequence("A B C at full rate", '{0, 1, 2, 0, 1, 2, 3, 4, 5}, 16);
     run_sequence("A B A", '{0, 1, 0, 1, 0, 2, 0}, 16);
@@ -688,9 +1019,17 @@
     run_config_burst();
     run_config_backlog();
     run_malformed();
+    run_enable_in_flight();
+    run_restart_held();
+    run_words_at_save(1'b0);
+    run_words_at_save(1'b1);
+    run_words_at_restore(1'b0);
+    run_words_at_restore(1'b1);
     run_random(400);
     idle(100);
     check(dropped_config_count == 0, "no configuration word dropped within the queue's rate");
+    run_reset_in_restart();
+    idle(100);
     run_config_overflow();
 
     $display("lane_context: draining");
@@ -700,19 +1039,39 @@
     check(int'(malformed_count) == (malformed_expected > 255 ? 255 : malformed_expected),
           $sformatf("malformed count %0d, expected %0d", malformed_count, malformed_expected));
     check(dropped_config_count > 0, "configuration words dropped at a full queue");
-    check(config_writes + int'(dropped_config_count) == accepted_config,
-          $sformatf("configuration writes %0d and drops %0d, expected %0d in all",
-                    config_writes, dropped_config_count, accepted_config));
-    check(context_saves == 4 * evictions,
-          $sformatf("context save writes %0d for %0d evictions", context_saves, evictions));
-    check(moment_saves == 3 * evictions,
-          $sformatf("moment save writes %0d for %0d evictions", moment_saves, evictions));
+    check(config_writes + int'(dropped_config_count) + lost_configs == accepted_config,
+          $sformatf("configuration writes %0d, drops %0d and %0d lost at resets, expected %0d in all",
+                    config_writes, dropped_config_count, lost_configs, accepted_config));
+    check(context_saves + lost_context_saves == 4 * evictions,
+          $sformatf("context save writes %0d and %0d lost at resets for %0d evictions", context_saves,
+                    lost_context_saves, evictions));
+    check(moment_saves + lost_moment_saves == 3 * evictions,
+          $sformatf("moment save writes %0d and %0d lost at resets for %0d evictions", moment_saves,
+                    lost_moment_saves, evictions));
+    check(fresh_starts > 0 && stale_evictions > 0 && enables_in_flight > 0,
+          "blocks from the reset state, stale banks evicted, enables while the own block is in flight");
+    check(enables_at_timing_capture > 0 && enables_at_carrier_capture > 0 && enables_at_moment_capture > 0
+          && enables_at_save_write > 0 && enables_at_restore > 0,
+          "enables at each capture, at a save write and at a restore of their carrier");
+    check(enables_in_live_bank > 0 && enables_in_other_bank > 0 && enables_in_save_buffer > 0,
+          "enables with the carrier in either bank and in the save buffer");
+    check(keeps_at_save > 0 && keeps_at_restore > 0, "gain changes at a save and at a restore of their carrier");
+    check(resets_in_traffic > 0, "sample-domain resets in mid-traffic");
     check(relocks_kept > 0 && relocks_loaded > 0 && relocks_on_enable > 0, "relocks in kept and loaded banks and on enable");
     check(relock_meets > 0, "a correction in the switch cycle of a relocking kept bank");
     $display("lane_context: %0d blocks, %0d evictions, %0d loads from saved state, %0d kept, %0d restarts",
              blocks_started, evictions, loads_from_save, keeps, restarts);
     $display("lane_context: %0d relocks in a kept bank, %0d of them with a correction, %0d in a loaded bank, %0d on enable",
              relocks_kept, relock_meets, relocks_loaded, relocks_on_enable);
+    $display("lane_context: %0d blocks from the reset state, %0d stale banks evicted, %0d enables while the own block was in flight",
+             fresh_starts, stale_evictions, enables_in_flight);
+    $display("lane_context: %0d enables: %0d at a timing, %0d at a carrier and %0d at a moment capture, %0d at a save write, %0d at a restore",
+             enables, enables_at_timing_capture, enables_at_carrier_capture, enables_at_moment_capture,
+             enables_at_save_write, enables_at_restore);
+    $display("lane_context: enables with the carrier in the live bank %0d, the other bank %0d, the save buffer %0d",
+             enables_in_live_bank, enables_in_other_bank, enables_in_save_buffer);
+    $display("lane_context: gain changes at a save %0d, at a restore %0d; %0d resets in traffic",
+             keeps_at_save, keeps_at_restore, resets_in_traffic);
     $display("lane_context: %0d passed, %0d failed", passed, failed);
     if (failed == 0) begin
       $display("BENCH PASS");
