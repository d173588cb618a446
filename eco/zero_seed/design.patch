--- a/designs/impairment_engine.json
+++ b/designs/impairment_engine.json
@@ -49,9 +49,9 @@
   "bench": {
     "top": "impairment_engine_tb",
     "files": [
-      "tb/impairment_engine_tb_pkg.sv",
-      "tb/impairment_engine_tb_checks.sv",
-      "tb/impairment_engine_tb.sv"
+      "bench/impairment_engine_tb_pkg.sv",
+      "bench/impairment_engine_tb_checks.sv",
+      "bench/impairment_engine_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -66,7 +66,8 @@
       "+test=reset_axi",
       "+test=arrival",
       "+test=aging",
-      "+test=axi_map"
+      "+test=axi_map",
+      "+test=seed_rule"
     ]
   },
   "spec": "doc/interface.rst",
