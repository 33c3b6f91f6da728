--- a/rtl/engine/fold_band.sv
+++ b/rtl/engine/fold_band.sv
@@ -15,6 +15,7 @@
   input  logic         pass_well_end,
   input  logic         pass_strand,
   input  logic [11:0]  pass_template_length,
+  input  logic [7:0]   pass_distance_limit,
 
   // template bases, 16 per group
   input  logic         tpl_valid,
@@ -40,6 +41,7 @@
   output logic         win_start_strand,
   output logic         win_start_pass_end,
   output logic [11:0]  win_template_length,
+  output logic [7:0]   win_distance_limit,
   output logic         win_final,
   output logic         win_drop,
   output logic [11:0]  win_call_top,
@@ -1035,8 +1037,35 @@
   // Window hand-over
   // ==========================================================================
 
+  // The control offers a well's end while it already folds the next well,
+  // so the limit is taken with the passes alone. It is taken one cycle
+  // after the pass, from a copy of the offer made in the pass's cycle, so
+  // that the late pass_valid reaches one flop and not the limit's enable.
+  // A pass leads to PRELOAD, and a window is offered no earlier than the
+  // OFFER state after it, so the walker never reads the limit in that
+  // cycle.
+  logic [7:0] distance_limit;
+  logic [7:0] offered_limit;
+  logic       take_limit;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      take_limit <= 1'b0;
+    end else begin
+      take_limit <= accept_pass;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    offered_limit <= pass_distance_limit;
+    if (take_limit) begin
+      distance_limit <= offered_limit;
+    end
+  end
+
   assign win_steps           = window_steps;
   assign win_template_length = template_length;
+  assign win_distance_limit  = distance_limit;
   assign win_start_score     = offer_pick ? (pick_late ? pick_late_score : pick_early_score)
                              : (window_steps == 9'd0) ? 9'd0 : end_score;
   assign win_call_count      = 9'(win_call_top - previous_call_top);
