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
@@ -67,7 +67,8 @@
       "+test=arrival",
       "+test=aging",
       "+test=axi_map",
-      "+test=idle_wrap"
+      "+test=idle_wrap",
+      "+test=seed_rule"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/lane_pair.json
+++ b/designs/lane_pair.json
@@ -37,9 +37,9 @@
       "rtl/verdict_fifo.sv",
       "rtl/statistics.sv",
       "rtl/counter_bank.sv",
-      "tb/impairment_engine_tb_pkg.sv",
-      "tb/impairment_engine_tb_checks.sv",
-      "tb/impairment_engine_tb.sv"
+      "bench/impairment_engine_tb_pkg.sv",
+      "bench/impairment_engine_tb_checks.sv",
+      "bench/impairment_engine_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -55,7 +55,8 @@
       "+test=arrival",
       "+test=aging",
       "+test=axi_map",
-      "+test=idle_wrap"
+      "+test=idle_wrap",
+      "+test=seed_rule"
     ],
     "instance": "dut.u_lane_pair_0"
   },
--- a/designs/statistics.json
+++ b/designs/statistics.json
@@ -37,9 +37,9 @@
       "rtl/bus_station.sv",
       "rtl/sram_256x34.sv",
       "rtl/sram_128x64.sv",
-      "tb/impairment_engine_tb_pkg.sv",
-      "tb/impairment_engine_tb_checks.sv",
-      "tb/impairment_engine_tb.sv"
+      "bench/impairment_engine_tb_pkg.sv",
+      "bench/impairment_engine_tb_checks.sv",
+      "bench/impairment_engine_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -55,7 +55,8 @@
       "+test=arrival",
       "+test=aging",
       "+test=axi_map",
-      "+test=idle_wrap"
+      "+test=idle_wrap",
+      "+test=seed_rule"
     ],
     "instance": "dut.u_statistics"
   },
