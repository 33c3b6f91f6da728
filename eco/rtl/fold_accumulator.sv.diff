--- a/rtl/engine/fold_accumulator.sv
+++ b/rtl/engine/fold_accumulator.sv
@@ -18,6 +18,7 @@
   input  logic [9:0]   upd_distance,
   input  logic [7:0]   upd_passes,
   input  logic         upd_drop,
+  input  logic [7:0]   upd_distance_limit,
 
   // initial records
   input  logic         init_valid,
@@ -97,8 +98,26 @@
   item_t      head;
   logic       head_valid;
 
+  // segment limit gate
+  logic upd_accept;
+  logic upd_update;
+  logic segment_over;
+  logic segment_dropped;
+
+  assign upd_accept   = upd_valid & upd_ready;
+  assign upd_update   = (upd_kind != KIND_WINDOW) & (upd_kind != KIND_WELL);
+  assign segment_over = (upd_distance_limit != 8'd0) & (upd_distance > {2'd0, upd_distance_limit});
+
+  // Every segment's updates follow its own segment item, which sets the
+  // flag first, so the flag needs no reset.
+  always_ff @(posedge clk) begin
+    if (upd_accept & (upd_kind == KIND_WINDOW)) begin
+      segment_dropped <= segment_over;
+    end
+  end
+
   assign upd_ready  = queue_count != 2'd2;
-  assign queue_push = upd_valid & upd_ready;
+  assign queue_push = upd_accept & !(upd_update & segment_dropped);
   assign head       = queue_first;
   assign head_valid = queue_count != 2'd0;
 
