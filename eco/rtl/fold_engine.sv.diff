--- a/rtl/engine/fold_engine.sv
+++ b/rtl/engine/fold_engine.sv
@@ -20,10 +20,8 @@
   input  logic [95:0]  cfg_adapter,
   input  logic [5:0]   cfg_adapter_len,
   input  logic [3:0]   cfg_adapter_limit,
-  // reserved for the window edit-distance limit, tied low at the top
-  /* verilator lint_off UNUSEDSIGNAL */
+  // segment edit-distance limit, 0 for none
   input  logic [15:0]  cfg_spare,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   output logic         evt_busy,
   output logic [1:0]   evt_calls,
@@ -57,6 +55,7 @@
   logic         pass_well_end;
   logic         pass_strand;
   logic [11:0]  pass_template_length;
+  logic [7:0]   pass_distance_limit;
   logic         tpl_valid;
   logic         tpl_ready;
   logic [31:0]  tpl_bases;
@@ -99,11 +98,13 @@
     .cfg_adapter          (cfg_adapter),
     .cfg_adapter_len      (cfg_adapter_len),
     .cfg_adapter_limit    (cfg_adapter_limit),
+    .cfg_distance_limit   (cfg_spare),
     .pass_valid           (pass_valid),
     .pass_ready           (pass_ready),
     .pass_well_end        (pass_well_end),
     .pass_strand          (pass_strand),
     .pass_template_length (pass_template_length),
+    .pass_distance_limit  (pass_distance_limit),
     .tpl_valid            (tpl_valid),
     .tpl_ready            (tpl_ready),
     .tpl_bases            (tpl_bases),
@@ -149,6 +150,7 @@
   logic         win_start_strand;
   logic         win_start_pass_end;
   logic [11:0]  win_template_length;
+  logic [7:0]   win_distance_limit;
   logic         win_final;
   logic         win_drop;
   logic [11:0]  win_call_top;
@@ -170,6 +172,7 @@
     .pass_well_end        (pass_well_end),
     .pass_strand          (pass_strand),
     .pass_template_length (pass_template_length),
+    .pass_distance_limit  (pass_distance_limit),
     .tpl_valid            (tpl_valid),
     .tpl_ready            (tpl_ready),
     .tpl_bases            (tpl_bases),
@@ -189,6 +192,7 @@
     .win_start_strand     (win_start_strand),
     .win_start_pass_end   (win_start_pass_end),
     .win_template_length  (win_template_length),
+    .win_distance_limit   (win_distance_limit),
     .win_final            (win_final),
     .win_drop             (win_drop),
     .win_call_top         (win_call_top),
@@ -210,6 +214,7 @@
   logic [6:0]   upd_pulse;
   logic [7:0]   upd_ipd;
   logic [9:0]   upd_distance;
+  logic [7:0]   upd_distance_limit;
   logic [7:0]   upd_passes;
   logic         upd_drop;
   logic         pass_done;
@@ -228,6 +233,7 @@
     .win_start_strand    (win_start_strand),
     .win_start_pass_end  (win_start_pass_end),
     .win_template_length (win_template_length),
+    .win_distance_limit  (win_distance_limit),
     .win_final           (win_final),
     .win_drop            (win_drop),
     .win_call_top        (win_call_top),
@@ -253,6 +259,7 @@
     .upd_pulse           (upd_pulse),
     .upd_ipd             (upd_ipd),
     .upd_distance        (upd_distance),
+    .upd_distance_limit  (upd_distance_limit),
     .upd_passes          (upd_passes),
     .upd_drop            (upd_drop),
     .evt_pass            (pass_done),
@@ -299,6 +306,7 @@
     .upd_pulse         (upd_pulse),
     .upd_ipd           (upd_ipd),
     .upd_distance      (upd_distance),
+    .upd_distance_limit (upd_distance_limit),
     .upd_passes        (upd_passes),
     .upd_drop          (upd_drop),
     .init_valid        (init_valid),
