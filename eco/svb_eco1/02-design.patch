--- a/design.json
+++ b/design.json
@@ -8,7 +8,7 @@
     "rtl/svb_tile_slices.sv",
     "rtl/svb_tile_tree.sv",
     "rtl/svb_tile.sv",
-    "rtl/svb_accept.sv",
+    "build/svb_eco1/src/rtl/svb_accept.sv",
     "rtl/svb_apb.sv",
     "rtl/svb_apb_event.sv",
     "rtl/svb_bank.sv",
@@ -49,18 +49,21 @@
   "bench": {
     "top": "svb_tb",
     "files": [
-      "tb/svb_tb_stall.sv",
-      "tb/svb_tb_source.sv",
-      "tb/svb_tb_sink.sv",
-      "tb/svb_tb_apb.sv",
-      "tb/svb_tb.sv"
+      "build/svb_eco1/src/tb/svb_tb_stall.sv",
+      "build/svb_eco1/src/tb/svb_tb_source.sv",
+      "build/svb_eco1/src/tb/svb_tb_sink.sv",
+      "build/svb_eco1/src/tb/svb_tb_apb.sv",
+      "build/svb_eco1/src/tb/svb_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/svb_eco1/src/tests/cases"
     ],
     "seconds": 2,
     "timescale": "1ns/1ps",
+    "defines": {
+      "SVB_CASES": "\"build/svb_eco1/src/tests/cases\""
+    },
     "plusargs": [
       "+test=workload",
       "+test=edges",
@@ -77,7 +80,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/svb_model.py",
+  "model": "build/svb_eco1/src/model/svb_model.py",
   "macros": [
     "fakeram7_256x256",
     "svb_tile"
