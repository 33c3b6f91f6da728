# ============================================================================
# case_folder.patch: testbench reads its case from the +cases folder
# ============================================================================

--- a/tb/ccs_tb.sv
+++ b/tb/ccs_tb.sv
@@ -248,6 +248,7 @@
   // ==========================================================================
 
   initial begin : load_stimulus
+    string        folder;
     string        path;
     int           file;
     int           scanned;
@@ -255,7 +256,9 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
-    path = {"tests/cases/", test_name, "/stim.hex"};
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
+    path = {folder, "/", test_name, "/stim.hex"};
     file = $fopen(path, "r");
     if (test_name == "" || file == 0) begin
       $display("ERROR cannot open %s (select the case with +test=NAME)", path);
--- a/tb/ccs_tb_stream.sv
+++ b/tb/ccs_tb_stream.sv
@@ -110,6 +110,7 @@
 
   initial begin
     string        name;
+    string        folder;
     string        path;
     int           file;
     int           scanned;
@@ -130,7 +131,9 @@
 
     if (!$value$plusargs("test=%s", name))
       name = "";
-    path = {"tests/cases/", name, "/expect.hex"};
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
+    path = {folder, "/", name, "/expect.hex"};
     file = $fopen(path, "r");
     if (name == "" || file == 0)
       load_fault($sformatf("cannot open %s", path));
