--- a/rtl/engine/fold_front.sv
+++ b/rtl/engine/fold_front.sv
@@ -15,6 +15,7 @@
   input  logic [95:0]  cfg_adapter,
   input  logic [5:0]   cfg_adapter_len,
   input  logic [3:0]   cfg_adapter_limit,
+  input  logic [15:0]  cfg_distance_limit,
 
   // band
   output logic         pass_valid,
@@ -22,6 +23,7 @@
   output logic         pass_well_end,
   output logic         pass_strand,
   output logic [11:0]  pass_template_length,
+  output logic [7:0]   pass_distance_limit,
   output logic         tpl_valid,
   input  logic         tpl_ready,
   output logic [31:0]  tpl_bases,
@@ -71,6 +73,7 @@
   logic [95:0] pending_adapter;
   logic [5:0]  pending_length;
   logic [3:0]  pending_limit;
+  logic [7:0]  pending_distance_limit;
   logic        queue_busy;
 
   fold_beat_queue u_beat_queue (
@@ -84,6 +87,7 @@
     .cfg_adapter       (cfg_adapter),
     .cfg_adapter_len   (cfg_adapter_len),
     .cfg_adapter_limit (cfg_adapter_limit),
+    .cfg_distance_limit (cfg_distance_limit),
     .head_valid        (head_valid),
     .head_pop          (head_pop),
     .head_data         (head_data),
@@ -92,6 +96,7 @@
     .pending_adapter   (pending_adapter),
     .pending_length    (pending_length),
     .pending_limit     (pending_limit),
+    .pending_distance_limit (pending_distance_limit),
     .calls_accepted    (evt_calls),
     .busy              (queue_busy)
   );
@@ -351,6 +356,7 @@
     .event_room           (event_room),
     .well_valid           (well_valid),
     .well_tag             (well_tag),
+    .well_distance_limit  (pending_distance_limit),
     .well_room            (well_room),
     .drain_start          (drain_start),
     .drain_start_addr     (drain_start_addr),
@@ -389,6 +395,7 @@
     .pass_well_end        (pass_well_end),
     .pass_strand          (pass_strand),
     .pass_template_length (pass_template_length),
+    .pass_distance_limit  (pass_distance_limit),
     .tpl_restart          (tpl_restart),
     .row_valid            (row_valid),
     .row_ready            (row_ready),
