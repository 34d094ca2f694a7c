--- a/tb/svb_tb.sv
+++ b/tb/svb_tb.sv
@@ -1,5 +1,10 @@
 // rhubarb-svb top-level testbench
 
+// Read the cases from tests/cases unless SVB_CASES names another folder
+`ifndef SVB_CASES
+`define SVB_CASES "tests/cases"
+`endif
+
 module svb_tb;
 
     timeunit 1ns;
@@ -800,20 +805,22 @@
 
     task automatic load_cases();
         string files [6] = '{"script", "passes", "weights", "loads", "results", "records"};
+        string folder = {`SVB_CASES, "/", test, "/"};
+        $display("cases from %s", folder);
         foreach (files[index]) begin
-            string path = {"tests/cases/", test, "/", files[index], ".hex"};
+            string path = {folder, files[index], ".hex"};
             int descriptor = $fopen(path, "r");
             if (descriptor == 0) begin
                 fail($sformatf("cannot open %s", path));
             end
             $fclose(descriptor);
         end
-        $readmemh({"tests/cases/", test, "/script.hex"}, script_words);
-        $readmemh({"tests/cases/", test, "/passes.hex"}, pass_words);
-        $readmemh({"tests/cases/", test, "/weights.hex"}, weight_beats);
-        $readmemh({"tests/cases/", test, "/loads.hex"}, load_beats);
-        $readmemh({"tests/cases/", test, "/results.hex"}, result_beats);
-        $readmemh({"tests/cases/", test, "/records.hex"}, records);
+        $readmemh({folder, "script.hex"}, script_words);
+        $readmemh({folder, "passes.hex"}, pass_words);
+        $readmemh({folder, "weights.hex"}, weight_beats);
+        $readmemh({folder, "loads.hex"}, load_beats);
+        $readmemh({folder, "results.hex"}, result_beats);
+        $readmemh({folder, "records.hex"}, records);
     endtask
 
     initial begin : interpreter
