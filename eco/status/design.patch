--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "egc",
   "files": [
-    "build/eco_ports/src/rtl/egc_config_pkg.sv",
-    "build/eco_ports/src/rtl/egc.sv",
-    "build/eco_ports/src/rtl/egc_acc.sv",
-    "build/eco_ports/src/rtl/egc_bf16_round.sv",
-    "build/eco_ports/src/rtl/egc_cfg.sv",
-    "build/eco_ports/src/rtl/egc_clock_gate.sv",
-    "build/eco_ports/src/rtl/egc_egress.sv",
-    "build/eco_ports/src/rtl/egc_gather.sv",
-    "build/eco_ports/src/rtl/egc_ingress.sv",
-    "build/eco_ports/src/rtl/egc_lane_add.sv",
-    "build/eco_ports/src/rtl/egc_merge.sv",
-    "build/eco_ports/src/rtl/egc_park.sv",
-    "build/eco_ports/src/rtl/egc_pipe.sv",
-    "build/eco_ports/src/rtl/egc_regs.sv",
-    "build/eco_ports/src/rtl/egc_sort.sv",
-    "build/eco_ports/src/rtl/egc_sort_net4.sv",
-    "build/eco_ports/src/rtl/egc_sram_park.sv",
-    "build/eco_ports/src/rtl/egc_sram_runs.sv",
-    "build/eco_ports/src/rtl/egc_sync.sv"
+    "build/eco_status/src/rtl/egc_config_pkg.sv",
+    "build/eco_status/src/rtl/egc.sv",
+    "build/eco_status/src/rtl/egc_acc.sv",
+    "build/eco_status/src/rtl/egc_bf16_round.sv",
+    "build/eco_status/src/rtl/egc_cfg.sv",
+    "build/eco_status/src/rtl/egc_clock_gate.sv",
+    "build/eco_status/src/rtl/egc_egress.sv",
+    "build/eco_status/src/rtl/egc_gather.sv",
+    "build/eco_status/src/rtl/egc_ingress.sv",
+    "build/eco_status/src/rtl/egc_lane_add.sv",
+    "build/eco_status/src/rtl/egc_merge.sv",
+    "build/eco_status/src/rtl/egc_park.sv",
+    "build/eco_status/src/rtl/egc_pipe.sv",
+    "build/eco_status/src/rtl/egc_regs.sv",
+    "build/eco_status/src/rtl/egc_sort.sv",
+    "build/eco_status/src/rtl/egc_sort_net4.sv",
+    "build/eco_status/src/rtl/egc_sram_park.sv",
+    "build/eco_status/src/rtl/egc_sram_runs.sv",
+    "build/eco_status/src/rtl/egc_sync.sv"
   ],
   "inc": [],
   "clocks": [
@@ -50,29 +50,29 @@
     "top": "egc_tb",
     "files": [
       "models/*.sv",
-      "build/eco_ports/src/tb/egc_tb.sv"
+      "build/eco_status/src/tb/egc_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco_ports/src/tests/cases"
+      "build/eco_status/src/tests/cases"
     ],
     "plusargs": [
-      "+test=workload +cases=build/eco_ports/src/tests/cases",
-      "+test=distinct +cases=build/eco_ports/src/tests/cases",
-      "+test=pairs +cases=build/eco_ports/src/tests/cases",
-      "+test=short +cases=build/eco_ports/src/tests/cases",
-      "+test=flush +cases=build/eco_ports/src/tests/cases",
-      "+test=backpressure +cases=build/eco_ports/src/tests/cases",
-      "+test=fp +cases=build/eco_ports/src/tests/cases",
-      "+test=registers +cases=build/eco_ports/src/tests/cases",
-      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5 +cases=build/eco_ports/src/tests/cases",
-      "+test=reset_cfg +cases=build/eco_ports/src/tests/cases",
-      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11 +cases=build/eco_ports/src/tests/cases",
-      "+test=idle +cases=build/eco_ports/src/tests/cases"
+      "+test=workload +cases=build/eco_status/src/tests/cases",
+      "+test=distinct +cases=build/eco_status/src/tests/cases",
+      "+test=pairs +cases=build/eco_status/src/tests/cases",
+      "+test=short +cases=build/eco_status/src/tests/cases",
+      "+test=flush +cases=build/eco_status/src/tests/cases",
+      "+test=backpressure +cases=build/eco_status/src/tests/cases",
+      "+test=fp +cases=build/eco_status/src/tests/cases",
+      "+test=registers +cases=build/eco_status/src/tests/cases",
+      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5 +cases=build/eco_status/src/tests/cases",
+      "+test=reset_cfg +cases=build/eco_status/src/tests/cases",
+      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11 +cases=build/eco_status/src/tests/cases",
+      "+test=idle +cases=build/eco_status/src/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/eco_ports/src/model/egc_model.py",
+  "model": "build/eco_status/src/model/egc_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram7_64x256"
--- a/design_grade1200.json
+++ b/design_grade1200.json
@@ -1,25 +1,25 @@
 {
   "top": "egc",
   "files": [
-    "build/eco_ports/src/rtl/egc_config_pkg.sv",
-    "build/eco_ports/src/rtl/egc.sv",
-    "build/eco_ports/src/rtl/egc_acc.sv",
-    "build/eco_ports/src/rtl/egc_bf16_round.sv",
-    "build/eco_ports/src/rtl/egc_cfg.sv",
-    "build/eco_ports/src/rtl/egc_clock_gate.sv",
-    "build/eco_ports/src/rtl/egc_egress.sv",
-    "build/eco_ports/src/rtl/egc_gather.sv",
-    "build/eco_ports/src/rtl/egc_ingress.sv",
-    "build/eco_ports/src/rtl/egc_lane_add.sv",
-    "build/eco_ports/src/rtl/egc_merge.sv",
-    "build/eco_ports/src/rtl/egc_park.sv",
-    "build/eco_ports/src/rtl/egc_pipe.sv",
-    "build/eco_ports/src/rtl/egc_regs.sv",
-    "build/eco_ports/src/rtl/egc_sort.sv",
-    "build/eco_ports/src/rtl/egc_sort_net4.sv",
-    "build/eco_ports/src/rtl/egc_sram_park.sv",
-    "build/eco_ports/src/rtl/egc_sram_runs.sv",
-    "build/eco_ports/src/rtl/egc_sync.sv"
+    "build/eco_status/src/rtl/egc_config_pkg.sv",
+    "build/eco_status/src/rtl/egc.sv",
+    "build/eco_status/src/rtl/egc_acc.sv",
+    "build/eco_status/src/rtl/egc_bf16_round.sv",
+    "build/eco_status/src/rtl/egc_cfg.sv",
+    "build/eco_status/src/rtl/egc_clock_gate.sv",
+    "build/eco_status/src/rtl/egc_egress.sv",
+    "build/eco_status/src/rtl/egc_gather.sv",
+    "build/eco_status/src/rtl/egc_ingress.sv",
+    "build/eco_status/src/rtl/egc_lane_add.sv",
+    "build/eco_status/src/rtl/egc_merge.sv",
+    "build/eco_status/src/rtl/egc_park.sv",
+    "build/eco_status/src/rtl/egc_pipe.sv",
+    "build/eco_status/src/rtl/egc_regs.sv",
+    "build/eco_status/src/rtl/egc_sort.sv",
+    "build/eco_status/src/rtl/egc_sort_net4.sv",
+    "build/eco_status/src/rtl/egc_sram_park.sv",
+    "build/eco_status/src/rtl/egc_sram_runs.sv",
+    "build/eco_status/src/rtl/egc_sync.sv"
   ],
   "inc": [],
   "clocks": [
@@ -50,29 +50,29 @@
     "top": "egc_tb",
     "files": [
       "models/*.sv",
-      "build/eco_ports/src/tb/egc_tb.sv"
+      "build/eco_status/src/tb/egc_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco_ports/src/tests/cases"
+      "build/eco_status/src/tests/cases"
     ],
     "plusargs": [
-      "+test=workload +cases=build/eco_ports/src/tests/cases",
-      "+test=distinct +cases=build/eco_ports/src/tests/cases",
-      "+test=pairs +cases=build/eco_ports/src/tests/cases",
-      "+test=short +cases=build/eco_ports/src/tests/cases",
-      "+test=flush +cases=build/eco_ports/src/tests/cases",
-      "+test=backpressure +cases=build/eco_ports/src/tests/cases",
-      "+test=fp +cases=build/eco_ports/src/tests/cases",
-      "+test=registers +cases=build/eco_ports/src/tests/cases",
-      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5 +cases=build/eco_ports/src/tests/cases",
-      "+test=reset_cfg +cases=build/eco_ports/src/tests/cases",
-      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11 +cases=build/eco_ports/src/tests/cases",
-      "+test=idle +cases=build/eco_ports/src/tests/cases"
+      "+test=workload +cases=build/eco_status/src/tests/cases",
+      "+test=distinct +cases=build/eco_status/src/tests/cases",
+      "+test=pairs +cases=build/eco_status/src/tests/cases",
+      "+test=short +cases=build/eco_status/src/tests/cases",
+      "+test=flush +cases=build/eco_status/src/tests/cases",
+      "+test=backpressure +cases=build/eco_status/src/tests/cases",
+      "+test=fp +cases=build/eco_status/src/tests/cases",
+      "+test=registers +cases=build/eco_status/src/tests/cases",
+      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5 +cases=build/eco_status/src/tests/cases",
+      "+test=reset_cfg +cases=build/eco_status/src/tests/cases",
+      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11 +cases=build/eco_status/src/tests/cases",
+      "+test=idle +cases=build/eco_status/src/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/eco_ports/src/model/egc_model.py",
+  "model": "build/eco_status/src/model/egc_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram7_64x256"
