--- a/rtl/engine/fold_walker.sv
+++ b/rtl/engine/fold_walker.sv
@@ -19,6 +19,7 @@
   input  logic         win_start_strand,
   input  logic         win_start_pass_end,
   input  logic [11:0]  win_template_length,
+  input  logic [7:0]   win_distance_limit,
   input  logic         win_final,
   input  logic         win_drop,
   input  logic [11:0]  win_call_top,
@@ -50,6 +51,7 @@
   output logic [6:0]   upd_pulse,
   output logic [7:0]   upd_ipd,
   output logic [9:0]   upd_distance,
+  output logic [7:0]   upd_distance_limit,
   output logic [7:0]   upd_passes,
   output logic         upd_drop,
 
@@ -81,6 +83,7 @@
   logic         opening_word;
   logic [8:0]   start_score;
   logic [11:0]  template_length;
+  logic [7:0]   distance_limit;
   logic [255:0] shift_bits;
   logic [255:0] end_bits;
   logic [7:0]   passes;
@@ -401,6 +404,7 @@
         start_score       <= win_start_score;
         opening_word      <= 1'b0;
         template_length   <= win_template_length;
+        distance_limit    <= win_distance_limit;
         path_step         <= $signed({1'b0, win_start_step});
         path_select       <= W'(1) << win_start_cell;
         path_column       <= win_start_column;
@@ -495,6 +499,8 @@
     end
   end
 
+  assign upd_distance_limit = distance_limit;
+
   assign busy = active | upd_valid | call_range_valid | (call_count != 3'd0);
 
 endmodule
