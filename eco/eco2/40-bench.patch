diff --git a/design.json b/design.json
index 13c6fc7..3edb580 100644
--- a/design.json
+++ b/design.json
@@ -27,15 +27,15 @@
       "+test=workload",
       "+test=stalls +seed=1",
       "+test=stalls +seed=2",
-      "+test=swap",
-      "+test=tdd",
-      "+test=config",
-      "+test=edges",
-      "+test=reset",
-      "+test=inflight",
+      "+test=swap,tdd",
+      "+test=config,edges",
+      "+test=reset,inflight",
       "+test=periodic",
       "+test=frequent_writes",
-      "+test=write_rule"
+      "+test=write_rule",
+      "+test=slot,slot_reset,slot_traffic",
+      "+test=slot,slot_reset,slot_traffic +stalls +seed=3",
+      "+test=slot,slot_reset,slot_traffic +stalls +seed=4"
     ]
   },
   "spec": "build/uist_tmc_eco1/source/doc/specification.rst",
diff --git a/tb/uist_tmc_tb.sv b/tb/uist_tmc_tb.sv
index 4ecdd80..07874e9 100644
--- a/tb/uist_tmc_tb.sv
+++ b/tb/uist_tmc_tb.sv
@@ -3,7 +3,9 @@
 // Self-checking bench of uist_tmc. It plays one case file's stimulus through a
 // valid/ready source, checks every output sample against the reference model's
 // expected list, and measures latency and throughput from the ports alone.
-// All random draws come from the one process that the +seed plusarg seeds.
+// A run may name several cases, each played from its own reset after the one
+// before has drained. All random draws come from the one process that the
+// +seed plusarg seeds.
 module uist_tmc_tb;
 
   localparam int CASE_WORDS = 1 << 20;
@@ -72,9 +74,13 @@ module uist_tmc_tb;
   int model_figure [4] = '{default: 0};
   bit model_figure_seen [4] = '{default: 1'b0};
   int stim_resets = 0;
+  int stim_words = 0;
+  int expected_words = 0;
 
   // run settings
   string test_name = "";
+  string case_names [$];
+  int case_index = 0;
   string case_name = "";
   real period_ns = 0.0;
   real high_ns = 0.0;
@@ -121,6 +127,7 @@ module uist_tmc_tb;
   int quiet_cycles = 0;
   int drain_left = 0;
   bit draining = 1'b0;
+  int case_first_cycle = 0;
 
   // throughput log, one entry per cycle
   bit clean_log [$];
@@ -170,8 +177,14 @@ module uist_tmc_tb;
     high_ns = $itor(period_ps / 2) / 1000.0;
     low_ns = $itor(period_ps - period_ps / 2) / 1000.0;
 
-    stalls = (test_name == "stalls");
-    case_name = stalls ? "traffic" : test_name;
+    // +test=stalls is the traffic case under stalls; +stalls stalls any list of cases
+    stalls = (test_name == "stalls") || $test$plusargs("stalls");
+    if (test_name == "stalls") begin
+      case_names.push_back("traffic");
+    end else begin
+      split_cases(test_name);
+      if (failed) return;
+    end
     if (!$value$plusargs("seed=%d", seed) && stalls) begin
       fail("a stalls run needs +seed");
       return;
@@ -181,6 +194,23 @@ module uist_tmc_tb;
     void'($urandom(seed));
   endtask
 
+  // comma-separated case names
+  task automatic split_cases(input string list);
+    int start;
+
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        if (i == start) begin
+          fail($sformatf("empty case name in +test=%s", list));
+          return;
+        end
+        case_names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endtask
+
   task automatic load_cases();
     string stim_path;
     string exp_path;
@@ -189,8 +219,17 @@ module uist_tmc_tb;
     int index;
     logic [3:0] op;
 
-    stim_path = {"build/uist_tmc_eco1/source/tests/cases/", case_name, ".stim"};
-    exp_path = {"build/uist_tmc_eco1/source/tests/cases/", case_name, ".exp"};
+    // Words of the case before are cleared, so that a four-state run fails on a
+    // file without an end op rather than read on into them.
+    for (int i = 0; i < stim_words; i++) stim[i] = 'x;
+    for (int i = 0; i < expected_words; i++) expected[i] = 'x;
+    expected_samples.delete();
+    segment_start.delete();
+    model_figure = '{default: 0};
+    model_figure_seen = '{default: 1'b0};
+
+    stim_path = {"build/uist_tmc_compact_eco2/source/tests/cases/", case_name, ".stim"};
+    exp_path = {"build/uist_tmc_compact_eco2/source/tests/cases/", case_name, ".exp"};
     paths = '{stim_path, exp_path};
     foreach (paths[i]) begin
       handle = $fopen(paths[i], "r");
@@ -230,6 +269,7 @@ module uist_tmc_tb;
       end
       index++;
     end
+    stim_words = index + 1;
 
     // expected samples split into segments at the reset markers
     segment_start.push_back(0);
@@ -264,6 +304,7 @@ module uist_tmc_tb;
       endcase
       index++;
     end
+    expected_words = index + 1;
     segment_start.push_back(expected_samples.size());
 
     if (segment_start.size() - 2 != stim_resets) begin
@@ -584,7 +625,7 @@ module uist_tmc_tb;
     best_start = 0;
     best_length = 0;
     run_start = -1;
-    for (int i = 0; i <= clean_log.size(); i++) begin
+    for (int i = case_first_cycle; i <= clean_log.size(); i++) begin
       if (i < clean_log.size() && clean_log[i]) begin
         if (run_start < 0) run_start = i;
       end else if (run_start >= 0) begin
@@ -616,7 +657,8 @@ module uist_tmc_tb;
                      outputs, best_length));
   endtask
 
-  task automatic finish_run();
+  // Checks of a case once its outputs have drained
+  task automatic finish_case();
     string position [4] = '{"00", "01", "10", "11"};
 
     if (!latency_seen) begin
@@ -632,12 +674,40 @@ module uist_tmc_tb;
       fail("a mark op with no transfer after it");
       return;
     end
-    if (test_name == "workload") report_throughput();
+    if (case_name == "workload") report_throughput();
     if (failed) return;
     for (int i = 0; i < 4; i++) begin
       if (model_figure_seen[i])
         $display("FIGURE read_rate_permille_%s %0d", position[i], model_figure[i]);
     end
+  endtask
+
+  // The next case of the list starts from a reset of its own, as a run does.
+  task automatic next_case();
+    case_index++;
+    case_name = case_names[case_index];
+    load_cases();
+    stim_index = 0;
+    beat_index = 0;
+    op_left = 0;
+    op_started = 1'b0;
+    presenting = 1'b0;
+    tx_on_settle = 0;
+    init_reset_left = RESET_CYCLES;
+    reset_stall = 1'b0;
+    reset_stage_check = 1'b0;
+    source_done = 1'b0;
+    sink_waiting = 1'b0;
+    packet_edge_index = -1;
+    segment = 0;
+    sample_pointer = 0;
+    segment_switch_pending = 1'b0;
+    quiet_cycles = 0;
+    draining = 1'b0;
+    case_first_cycle = cycle;
+  endtask
+
+  task automatic finish_run();
     $display("FIGURE cycles %0d", cycle);
     $display("BENCH PASS");
     $finish;
@@ -645,7 +715,10 @@ module uist_tmc_tb;
 
   initial begin : run
     read_settings();
-    if (!failed) load_cases();
+    if (!failed) begin
+      case_name = case_names[0];
+      load_cases();
+    end
     if (!failed) begin
       clock_enable = 1'b1;
       while (!failed) begin
@@ -657,11 +730,17 @@ module uist_tmc_tb;
           drain_left = DRAIN_CYCLES;
         end
         if (draining) begin
-          if (drain_left == 0) begin
-            finish_run();
-            break;
+          if (drain_left > 0) begin
+            drain_left--;
+          end else begin
+            finish_case();
+            if (failed) break;
+            if (case_index + 1 == case_names.size()) begin
+              finish_run();
+              break;
+            end
+            next_case();
           end
-          drain_left--;
         end
       end
     end
