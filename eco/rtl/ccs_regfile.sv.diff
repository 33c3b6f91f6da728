--- a/rtl/top/ccs_regfile.sv
+++ b/rtl/top/ccs_regfile.sv
@@ -33,7 +33,8 @@
 
   output logic [95:0] cfg_adapter,
   output logic [5:0]  cfg_adapter_len,
-  output logic [3:0]  cfg_adapter_limit
+  output logic [3:0]  cfg_adapter_limit,
+  output logic [15:0] cfg_distance_limit
 );
 
   // --------------------------------------------------------------------------
@@ -132,9 +133,10 @@
 
   always_ff @(posedge aclk) begin
     if (!s_axil_aresetn) begin
-      cfg_adapter       <= 96'b0;
-      cfg_adapter_len   <= 6'b0;
-      cfg_adapter_limit <= 4'b0;
+      cfg_adapter        <= 96'b0;
+      cfg_adapter_len    <= 6'b0;
+      cfg_adapter_limit  <= 4'b0;
+      cfg_distance_limit <= 16'b0;
     end else if (write_now) begin
       for (int b = 0; b < 4; b++) begin
         if (write_strobe[b] & (write_word == ADAPTER0_WORD)) begin
@@ -153,6 +155,12 @@
       if (write_strobe[1] & (write_word == ENGINE_CFG_WORD)) begin
         cfg_adapter_limit <= write_data[11:8];
       end
+      if (write_strobe[2] & (write_word == ENGINE_CFG_WORD)) begin
+        cfg_distance_limit[7:0] <= write_data[23:16];
+      end
+      if (write_strobe[3] & (write_word == ENGINE_CFG_WORD)) begin
+        cfg_distance_limit[15:8] <= write_data[31:24];
+      end
     end
   end
 
@@ -191,7 +199,7 @@
     case (read_word)
       ID_WORD:         read_value = ID_VALUE;
       STATUS_WORD:     read_value = status;
-      ENGINE_CFG_WORD: read_value = {20'b0, cfg_adapter_limit, 2'b0, cfg_adapter_len};
+      ENGINE_CFG_WORD: read_value = {cfg_distance_limit, 4'b0, cfg_adapter_limit, 2'b0, cfg_adapter_len};
       ADAPTER0_WORD:   read_value = cfg_adapter[31:0];
       ADAPTER1_WORD:   read_value = cfg_adapter[63:32];
       ADAPTER2_WORD:   read_value = cfg_adapter[95:64];
