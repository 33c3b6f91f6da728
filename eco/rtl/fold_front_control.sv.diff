--- a/rtl/engine/fold_front_control.sv
+++ b/rtl/engine/fold_front_control.sv
@@ -23,6 +23,7 @@
   // wells
   input  logic        well_valid,
   input  logic [26:0] well_tag,
+  input  logic [7:0]  well_distance_limit,
   output logic        well_room,
 
   // pass buffer streams
@@ -70,6 +71,7 @@
   output logic        pass_well_end,
   output logic        pass_strand,
   output logic [11:0] pass_template_length,
+  output logic [7:0]  pass_distance_limit,
   input  logic        tpl_restart,
   output logic        row_valid,
   input  logic        row_ready,
@@ -250,6 +252,7 @@
   // --------------------------------------------------------------------------
 
   logic [26:0] tag_entry [2];
+  logic [7:0]  limit_entry [2];
   logic        tag_write;
   logic        tag_read;
   logic [1:0]  tag_count;
@@ -268,12 +271,18 @@
     );
 
     logic [26:0] value;
+    logic [7:0]  limit;
 
+    // The limit is read from the beat queue's latch, one edge after the
+    // ingress took it. The queue accepts no start of read until that take,
+    // so the next well's latch comes two edges later at the earliest.
     always_ff @(posedge tag_clock) begin
       value <= well_tag;
+      limit <= well_distance_limit;
     end
 
-    assign tag_entry[i] = value;
+    assign tag_entry[i]   = value;
+    assign limit_entry[i] = limit;
   end
 
   always_ff @(posedge clk) begin
@@ -302,6 +311,7 @@
   logic        awaiting_restart;
   logic [11:0] row_number;
   logic [26:0] tag;
+  logic [7:0]  distance_limit;
 
   logic        drain_take;
   logic        drain_end;
@@ -504,7 +514,8 @@
   );
 
   always_ff @(posedge well_clock) begin
-    tag <= tag_entry[tag_read];
+    tag            <= tag_entry[tag_read];
+    distance_limit <= limit_entry[tag_read];
   end
 
   always_ff @(posedge clk) begin
@@ -594,6 +605,7 @@
 
   assign pass_strand          = strand;
   assign pass_template_length = length;
+  assign pass_distance_limit  = distance_limit;
   assign stream_strand        = strand;
   assign stream_half          = half;
   assign store_half           = half;
