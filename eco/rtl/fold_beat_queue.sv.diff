--- a/rtl/engine/fold_beat_queue.sv
+++ b/rtl/engine/fold_beat_queue.sv
@@ -17,6 +17,7 @@
   input  logic [95:0] cfg_adapter,
   input  logic [5:0]  cfg_adapter_len,
   input  logic [3:0]  cfg_adapter_limit,
+  input  logic [15:0] cfg_distance_limit,
 
   output logic        head_valid,
   input  logic        head_pop,
@@ -27,6 +28,7 @@
   output logic [95:0] pending_adapter,
   output logic [5:0]  pending_length,
   output logic [3:0]  pending_limit,
+  output logic [7:0]  pending_distance_limit,
 
   output logic [1:0]  calls_accepted,
   output logic        busy
@@ -175,6 +177,12 @@
     pending_limit   <= cfg_adapter_limit;
   end
 
+  // A segment never scores more than 256, so a limit of 256 or more drops
+  // nothing and is kept as zero. Eight bits then hold every limit exactly.
+  always_ff @(posedge latch_clock) begin
+    pending_distance_limit <= (cfg_distance_limit[15:8] != 8'd0) ? 8'd0 : cfg_distance_limit[7:0];
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       pending_valid <= 1'b0;
