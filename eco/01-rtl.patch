--- a/rtl/lane_input.sv
+++ b/rtl/lane_input.sv
@@ -242,6 +242,9 @@
         constellation[k] <= '0;
       end
     end else begin
+      // A disabled carrier loses its context at the next flags update, so
+      // that an enable starts its next block from the reset state
+      context_valid <= context_valid & enabled;
       if (accept_first) begin
         context_valid[carrier] <= 1'b1;
         restart[carrier]       <= 1'b0;
--- a/rtl/context_ctrl.sv
+++ b/rtl/context_ctrl.sv
@@ -203,9 +203,10 @@
     end
   end
 
-  // Choose the bank of a new block
-  assign live_match   = owner_valid[live_tag] & (owner_carrier[live_tag] == blk_carrier);
-  assign other_match  = owner_valid[~live_tag] & (owner_carrier[~live_tag] == blk_carrier);
+  // Choose the bank of a new block. A carrier whose context is not valid
+  // matches no bank, so that a bank that still holds it is not kept.
+  assign live_match   = blk_context_valid & owner_valid[live_tag] & (owner_carrier[live_tag] == blk_carrier);
+  assign other_match  = blk_context_valid & owner_valid[~live_tag] & (owner_carrier[~live_tag] == blk_carrier);
   assign chosen_tag   = live_match ? live_tag : ~live_tag;
   assign chosen_keep  = live_match | other_match;
   assign chosen_evict = ~chosen_keep & owner_valid[~live_tag];
@@ -263,8 +264,10 @@
     .required_value(queue_required_value)
   );
 
-  // Stage each timing word by the bypass order
-  assign timing_saved_hit = save_timing_valid & (save_timing_carrier == slot_carrier[restore_slot]);
+  // Stage each timing word by the bypass order. A save of a carrier whose
+  // context is not valid is not taken back.
+  assign timing_saved_hit = slot_context_valid[restore_slot] & save_timing_valid
+                          & (save_timing_carrier == slot_carrier[restore_slot]);
   assign timing_reset_bits = TIMING_RESET;
 
   always_comb begin
@@ -284,7 +287,8 @@
   end
 
   // Stage the carrier word by the same order
-  assign carrier_saved_hit = save_carrier_valid & (save_carrier_carrier == slot_carrier[restore_slot]);
+  assign carrier_saved_hit = slot_context_valid[restore_slot] & save_carrier_valid
+                           & (save_carrier_carrier == slot_carrier[restore_slot]);
 
   always_comb begin
     if (carrier_saved_hit) begin
