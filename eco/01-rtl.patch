--- a/rtl/estimator.sv
+++ b/rtl/estimator.sv
@@ -22,7 +22,9 @@
   localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
   localparam int SLOT_BITS = $clog2(SLOTS);
 
+  // The lock state is the top bit, so that the other bits keep their places.
   typedef struct packed {
+    logic        unlocked;
     logic [8:0]  carrier;
     logic [15:0] required;
   } side_t;
@@ -125,7 +127,7 @@
     .m6n      (m6n_s4)
   );
 
-  // Park carrier and requirement until the record leaves. At most one
+  // Park carrier, lock state and requirement until the record leaves. At most one
   // record enters every other cycle, so DEPTH / 2 slots cover the pipeline.
   logic [SLOT_BITS-1:0] write_slot;
   logic [SLOT_BITS-1:0] read_slot;
@@ -158,6 +160,7 @@
     );
 
     always_ff @(posedge slot_clk) begin
+      held.unlocked <= selected.unlocked;
       held.carrier <= {selected.lane, selected.carrier};
       held.required <= selected.required;
     end
@@ -174,20 +177,23 @@
     end
   end
 
-  // Carry the constellation, the no-estimate flag and m2n down the pipeline
+  // Carry the constellation, the no-estimate flag and m2n down the pipeline.
+  // The lock state does not decide validity: the flag starts with an empty m2.
   logic [2:0]  constellation [1:15];
-  logic [DEPTH-1:1] no_estimate;
+  logic [DEPTH-1:5] no_estimate;
   logic [21:0] m2n_pipe [5:19];
   logic        c4_bad_s8;
+  logic        signal_large_s19;
+  logic signed [22:0] noise;
 
   always_ff @(posedge datapath_clk) begin
     constellation[1] <= selected.constellation;
     for (int stage = 2; stage <= 15; stage++) begin
       constellation[stage] <= constellation[stage-1];
     end
-    no_estimate <= {no_estimate[DEPTH-2:1], selected.unlocked};
-    no_estimate[5] <= no_estimate[4] || m2_zero_s4;
+    no_estimate <= {no_estimate[DEPTH-2:5], m2_zero_s4};
     no_estimate[9] <= no_estimate[8] || c4_bad_s8;
+    no_estimate[20] <= no_estimate[19] || signal_large_s19 || noise <= 0;
     m2n_pipe[5] <= m2n_s4;
     for (int stage = 6; stage <= 19; stage++) begin
       m2n_pipe[stage] <= m2n_pipe[stage-1];
@@ -371,7 +377,6 @@
   // Add the rounded step to EXP and shift it into S
   logic [21:0] exp_value;
   logic [22:0] scaled;
-  logic        signal_large_s19;
   logic [21:0] signal_s19;
   logic        signal_round_s19;
 
@@ -385,8 +390,8 @@
   end
 
   // Form N = m2n - S, at least 1. The round bit of S enters as the carry of
-  // the subtraction, so that S needs no adder of its own.
-  logic signed [22:0] noise;
+  // the subtraction, so that S needs no adder of its own. A record whose N
+  // comes out at or below zero gives no estimate.
   logic [21:0]        noise_s20;
 
   assign noise = signed'({1'b0, m2n_pipe[19]}) + signed'({1'b1, ~signal_s19}) + 23'(!signal_round_s19);
@@ -430,8 +435,16 @@
     end
   end
 
-  // Form the margin and the result
+  // Form the margin and the result. A valid margin holds the margin rounded
+  // half-up to 1/128 dB in bits 15:1 and the record's lock state in bit 0
+  // (1: every symbol locked). It saturates at 0x8002 and 0x7FFE before the
+  // lock bit goes in, so that no valid margin reads as 0x8000.
+  logic signed [17:0] margin_up;
+  logic signed [16:0] margin_half;
+
   assign margin = 17'(esno_s27) - 17'(signed'(parked.required));
+  assign margin_up = 18'(margin) + 18'sd1;
+  assign margin_half = margin_up[17:1];
 
   logic [8:0]  carrier_s28;
   logic [15:0] esno_s28;
@@ -444,12 +457,12 @@
       margin_s28 <= NO_ESTIMATE;
     end else begin
       esno_s28 <= esno_s27;
-      if (margin > 17'sd32767) begin
-        margin_s28 <= 16'h7FFF;
-      end else if (margin < -17'sd32767) begin
-        margin_s28 <= 16'h8001;
+      if (margin_half > 17'sd16383) begin
+        margin_s28 <= {15'h3FFF, !parked.unlocked};
+      end else if (margin_half < -17'sd16383) begin
+        margin_s28 <= {15'h4001, !parked.unlocked};
       end else begin
-        margin_s28 <= margin[15:0];
+        margin_s28 <= {margin_half[14:0], !parked.unlocked};
       end
     end
   end
