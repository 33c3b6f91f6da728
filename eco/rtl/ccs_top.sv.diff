--- a/rtl/top/ccs_top.sv
+++ b/rtl/top/ccs_top.sv
@@ -143,6 +143,7 @@
   logic [95:0]     cfg_adapter;
   logic [5:0]      cfg_adapter_len;
   logic [3:0]      cfg_adapter_limit;
+  logic [15:0]     cfg_distance_limit;
   logic [3:0]      evt_busy;
   logic [3:0][1:0] evt_calls;
   logic [3:0]      evt_pass;
@@ -180,7 +181,8 @@
     .counter_clear     (counter_clear),
     .cfg_adapter       (cfg_adapter),
     .cfg_adapter_len   (cfg_adapter_len),
-    .cfg_adapter_limit (cfg_adapter_limit)
+    .cfg_adapter_limit (cfg_adapter_limit),
+    .cfg_distance_limit (cfg_distance_limit)
   );
 
   ccs_counters u_counters (
@@ -240,7 +242,7 @@
     .cfg_adapter       (cfg_adapter),
     .cfg_adapter_len   (cfg_adapter_len),
     .cfg_adapter_limit (cfg_adapter_limit),
-    .cfg_spare         (16'b0),
+    .cfg_spare         (cfg_distance_limit),
     .evt_busy          (evt_busy[0]),
     .evt_calls         (evt_calls[0]),
     .evt_pass          (evt_pass[0]),
@@ -263,7 +265,7 @@
     .cfg_adapter       (cfg_adapter),
     .cfg_adapter_len   (cfg_adapter_len),
     .cfg_adapter_limit (cfg_adapter_limit),
-    .cfg_spare         (16'b0),
+    .cfg_spare         (cfg_distance_limit),
     .evt_busy          (evt_busy[1]),
     .evt_calls         (evt_calls[1]),
     .evt_pass          (evt_pass[1]),
@@ -286,7 +288,7 @@
     .cfg_adapter       (cfg_adapter),
     .cfg_adapter_len   (cfg_adapter_len),
     .cfg_adapter_limit (cfg_adapter_limit),
-    .cfg_spare         (16'b0),
+    .cfg_spare         (cfg_distance_limit),
     .evt_busy          (evt_busy[2]),
     .evt_calls         (evt_calls[2]),
     .evt_pass          (evt_pass[2]),
@@ -309,7 +311,7 @@
     .cfg_adapter       (cfg_adapter),
     .cfg_adapter_len   (cfg_adapter_len),
     .cfg_adapter_limit (cfg_adapter_limit),
-    .cfg_spare         (16'b0),
+    .cfg_spare         (cfg_distance_limit),
     .evt_busy          (evt_busy[3]),
     .evt_calls         (evt_calls[3]),
     .evt_pass          (evt_pass[3]),
