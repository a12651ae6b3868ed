diff --git a/tb/uist_tmc_tb.sv b/tb/uist_tmc_tb.sv
index 6d80ebb..4ecdd80 100644
--- a/tb/uist_tmc_tb.sv
+++ b/tb/uist_tmc_tb.sv
@@ -189,8 +189,8 @@ module uist_tmc_tb;
     int index;
     logic [3:0] op;
 
-    stim_path = {"tests/cases/", case_name, ".stim"};
-    exp_path = {"tests/cases/", case_name, ".exp"};
+    stim_path = {"build/uist_tmc_eco1/source/tests/cases/", case_name, ".stim"};
+    exp_path = {"build/uist_tmc_eco1/source/tests/cases/", case_name, ".exp"};
     paths = '{stim_path, exp_path};
     foreach (paths[i]) begin
       handle = $fopen(paths[i], "r");
diff --git a/design.json b/design.json
index 6213fc9..13c6fc7 100644
--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "uist_tmc",
   "files": [
-    "rtl/tmc_cgate.sv",
-    "rtl/tmc_ctrl.sv",
-    "rtl/tmc_ingress.sv",
-    "rtl/tmc_power.sv",
-    "rtl/tmc_state.sv",
-    "rtl/tmc_index.sv",
-    "rtl/tmc_lut.sv",
-    "rtl/tmc_interp.sv",
-    "rtl/tmc_lane.sv",
-    "rtl/tmc_gain.sv",
-    "rtl/tmc_egress.sv",
-    "rtl/uist_tmc.sv"
+    "build/uist_tmc_eco1/source/rtl/tmc_cgate.sv",
+    "build/uist_tmc_eco1/source/rtl/tmc_ctrl.sv",
+    "build/uist_tmc_eco1/source/rtl/tmc_ingress.sv",
+    "build/uist_tmc_eco1/source/rtl/tmc_power.sv",
+    "build/uist_tmc_eco1/source/rtl/tmc_state.sv",
+    "build/uist_tmc_eco1/source/rtl/tmc_index.sv",
+    "build/uist_tmc_eco1/source/rtl/tmc_lut.sv",
+    "build/uist_tmc_eco1/source/rtl/tmc_interp.sv",
+    "build/uist_tmc_eco1/source/rtl/tmc_lane.sv",
+    "build/uist_tmc_eco1/source/rtl/tmc_gain.sv",
+    "build/uist_tmc_eco1/source/rtl/tmc_egress.sv",
+    "build/uist_tmc_eco1/source/rtl/uist_tmc.sv"
   ],
   "inc": [],
   "clocks": [{"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889}],
   "reset": {"port": "core_rst_n", "active": "low", "sync": true},
   "bench": {
     "top": "uist_tmc_tb",
-    "files": ["tb/uist_tmc_tb.sv"],
+    "files": ["build/uist_tmc_eco1/source/tb/uist_tmc_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/uist_tmc_eco1/source/tests/cases"],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
@@ -33,11 +33,13 @@
       "+test=edges",
       "+test=reset",
       "+test=inflight",
-      "+test=periodic"
+      "+test=periodic",
+      "+test=frequent_writes",
+      "+test=write_rule"
     ]
   },
-  "spec": "doc/specification.rst",
-  "model": "model/tmc_model.py",
+  "spec": "build/uist_tmc_eco1/source/doc/specification.rst",
+  "model": "build/uist_tmc_eco1/source/model/tmc_model.py",
   "macros": ["fakeram7_256x32"],
   "platform": "asap7",
   "flow": {"config": "flow/common.tcl", "sdc": ["constraints/uist_tmc_func.sdc"]},
