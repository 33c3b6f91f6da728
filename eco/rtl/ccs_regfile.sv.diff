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
 
@@ -203,14 +211,31 @@
   // samples rst_n low, because the counters clear only after the reset has
   // passed its two register stages. The registered copy keeps the pin off
   // the read data path.
-  always_ff @(posedge aclk) begin
+  //
+  // The distance limit reads back in bits 31:16 of ENGINE_CFG, whose read
+  // value above has those bits at zero. It is ORed in at the registers'
+  // inputs, after the read multiplexer, so that the late change adds one
+  // gate ahead of each of the sixteen registers and leaves the
+  // multiplexer's logic as it was. The select is kept as a wire of its own,
+  // which the netlist patch reads.
+  logic [31:0] read_next;
+  (* keep *) logic distance_limit_read;
+
+  always_comb begin
+    read_next = s_axil_rdata;
     if (read_take) begin
       if (!core_rst_n & (counter_selected | (read_word == STATUS_WORD))) begin
-        s_axil_rdata <= 32'b0;
+        read_next = 32'b0;
       end else begin
-        s_axil_rdata <= read_value;
+        read_next = read_value;
       end
     end
   end
 
+  assign distance_limit_read = read_take & (read_word == ENGINE_CFG_WORD);
+
+  always_ff @(posedge aclk) begin
+    s_axil_rdata <= {read_next[31:16] | ({16{distance_limit_read}} & cfg_distance_limit), read_next[15:0]};
+  end
+
 endmodule
