diff --git a/rtl/tmc_index.sv b/rtl/tmc_index.sv
index 7123f04..3cade61 100644
--- a/rtl/tmc_index.sv
+++ b/rtl/tmc_index.sv
@@ -28,6 +28,10 @@ module tmc_index (
 
     logic        s6_clk;
     logic        s7_clk;
+    logic        gclk_therm_scale_a;
+    logic        gclk_therm_scale_b;
+    logic        gclk_trap_scale_a;
+    logic        gclk_trap_scale_b;
     logic [15:0] therm_scale_a;
     logic [15:0] therm_scale_b;
     logic [15:0] trap_scale_a;
@@ -68,26 +72,51 @@ module tmc_index (
     );
 
     // S5 scale registers: a packet writes the set that is shadow for it
-    always_ff @(posedge s6_clk) begin
-        if (rst) begin
-            therm_scale_a <= 16'd0;
-            therm_scale_b <= 16'd0;
-            trap_scale_a <= 16'd0;
-            trap_scale_b <= 16'd0;
-        end else if (s5_pkt) begin
-            if (s5_addr == ADDR_THERM_SCALE && s5_set) begin
-                therm_scale_a <= s5_data;
-            end
-            if (s5_addr == ADDR_THERM_SCALE && !s5_set) begin
-                therm_scale_b <= s5_data;
-            end
-            if (s5_addr == ADDR_TRAP_SCALE && s5_set) begin
-                trap_scale_a <= s5_data;
-            end
-            if (s5_addr == ADDR_TRAP_SCALE && !s5_set) begin
-                trap_scale_b <= s5_data;
-            end
-        end
+    // Each register changes only on its packet or a reset, so it has a clock
+    // gate whose enable is that load condition and-ed with the pipe enable, as
+    // s6_clk would have clocked it.
+    tmc_cgate u_gate_therm_scale_a (
+        .clk     (clk),
+        .en      (pipe_en & (rst | (s5_pkt & (s5_addr == ADDR_THERM_SCALE) & s5_set))),
+        .test_en (scan_en),
+        .gclk    (gclk_therm_scale_a)
+    );
+
+    always_ff @(posedge gclk_therm_scale_a) begin
+        therm_scale_a <= rst ? 16'd0 : s5_data;
+    end
+
+    tmc_cgate u_gate_therm_scale_b (
+        .clk     (clk),
+        .en      (pipe_en & (rst | (s5_pkt & (s5_addr == ADDR_THERM_SCALE) & !s5_set))),
+        .test_en (scan_en),
+        .gclk    (gclk_therm_scale_b)
+    );
+
+    always_ff @(posedge gclk_therm_scale_b) begin
+        therm_scale_b <= rst ? 16'd0 : s5_data;
+    end
+
+    tmc_cgate u_gate_trap_scale_a (
+        .clk     (clk),
+        .en      (pipe_en & (rst | (s5_pkt & (s5_addr == ADDR_TRAP_SCALE) & s5_set))),
+        .test_en (scan_en),
+        .gclk    (gclk_trap_scale_a)
+    );
+
+    always_ff @(posedge gclk_trap_scale_a) begin
+        trap_scale_a <= rst ? 16'd0 : s5_data;
+    end
+
+    tmc_cgate u_gate_trap_scale_b (
+        .clk     (clk),
+        .en      (pipe_en & (rst | (s5_pkt & (s5_addr == ADDR_TRAP_SCALE) & !s5_set))),
+        .test_en (scan_en),
+        .gclk    (gclk_trap_scale_b)
+    );
+
+    always_ff @(posedge gclk_trap_scale_b) begin
+        trap_scale_b <= rst ? 16'd0 : s5_data;
     end
 
     // S5 indices before scaling
diff --git a/rtl/tmc_lane.sv b/rtl/tmc_lane.sv
index 709e5cd..c41fb23 100644
--- a/rtl/tmc_lane.sv
+++ b/rtl/tmc_lane.sv
@@ -286,18 +286,40 @@ module tmc_lane #(
         logic signed [17:0] s5_h1 [2];
 
         // C5 at S3
-        always_ff @(posedge gclk_s4) begin
-            if (rst) begin
-                c5_re <= '{16'sd0, 16'sd0};
-                c5_im <= '{16'sd0, 16'sd0};
-            end else if (s3_pkt) begin
-                if (s3_addr == ADDR_C5_RE) begin
-                    c5_re[!s3_set] <= s3_data;
-                end
-                if (s3_addr == ADDR_C5_IM) begin
-                    c5_im[!s3_set] <= s3_data;
-                end
+        // Each register of each set changes only on its packet or a reset, so
+        // it has a clock gate whose enable is that load condition and-ed with
+        // the pipe enable, as the stage clock would have clocked it; the
+        // packet writes the set opposite to its own set bit.
+        for (genvar k = 0; k < 2; k++) begin : gen_c5
+            logic               gclk_re;
+            logic               gclk_im;
+            logic signed [15:0] value_re;
+            logic signed [15:0] value_im;
+
+            tmc_cgate u_gate_re (
+                .clk     (clk),
+                .en      (pipe_en & (rst | (s3_pkt & (s3_addr == ADDR_C5_RE) & (s3_set != 1'(k))))),
+                .test_en (scan_en),
+                .gclk    (gclk_re)
+            );
+
+            tmc_cgate u_gate_im (
+                .clk     (clk),
+                .en      (pipe_en & (rst | (s3_pkt & (s3_addr == ADDR_C5_IM) & (s3_set != 1'(k))))),
+                .test_en (scan_en),
+                .gclk    (gclk_im)
+            );
+
+            always_ff @(posedge gclk_re) begin
+                value_re <= rst ? 16'sd0 : s3_data;
+            end
+
+            always_ff @(posedge gclk_im) begin
+                value_im <= rst ? 16'sd0 : s3_data;
             end
+
+            assign c5_re[k] = value_re;
+            assign c5_im[k] = value_im;
         end
 
         // S3: C5 * u partial products
@@ -316,18 +338,40 @@ module tmc_lane #(
         end
 
         // C3 at S4
-        always_ff @(posedge gclk_s5) begin
-            if (rst) begin
-                c3_re <= '{16'sd0, 16'sd0};
-                c3_im <= '{16'sd0, 16'sd0};
-            end else if (s4_pkt) begin
-                if (s4_addr == ADDR_C3_RE) begin
-                    c3_re[!s4_set] <= s4_data;
-                end
-                if (s4_addr == ADDR_C3_IM) begin
-                    c3_im[!s4_set] <= s4_data;
-                end
+        // Each register of each set changes only on its packet or a reset, so
+        // it has a clock gate whose enable is that load condition and-ed with
+        // the pipe enable, as the stage clock would have clocked it; the
+        // packet writes the set opposite to its own set bit.
+        for (genvar k = 0; k < 2; k++) begin : gen_c3
+            logic               gclk_re;
+            logic               gclk_im;
+            logic signed [15:0] value_re;
+            logic signed [15:0] value_im;
+
+            tmc_cgate u_gate_re (
+                .clk     (clk),
+                .en      (pipe_en & (rst | (s4_pkt & (s4_addr == ADDR_C3_RE) & (s4_set != 1'(k))))),
+                .test_en (scan_en),
+                .gclk    (gclk_re)
+            );
+
+            tmc_cgate u_gate_im (
+                .clk     (clk),
+                .en      (pipe_en & (rst | (s4_pkt & (s4_addr == ADDR_C3_IM) & (s4_set != 1'(k))))),
+                .test_en (scan_en),
+                .gclk    (gclk_im)
+            );
+
+            always_ff @(posedge gclk_re) begin
+                value_re <= rst ? 16'sd0 : s4_data;
+            end
+
+            always_ff @(posedge gclk_im) begin
+                value_im <= rst ? 16'sd0 : s4_data;
             end
+
+            assign c3_re[k] = value_re;
+            assign c3_im[k] = value_im;
         end
 
         // S4: h1 = ((C5 * u) >> 14) + C3
@@ -350,18 +394,40 @@ module tmc_lane #(
         logic signed [15:0] c3_im [2];
 
         // C3 at S5
-        always_ff @(posedge gclk_s6) begin
-            if (rst) begin
-                c3_re <= '{16'sd0, 16'sd0};
-                c3_im <= '{16'sd0, 16'sd0};
-            end else if (s5_pkt) begin
-                if (s5_addr == ADDR_C3_RE) begin
-                    c3_re[!s5_set] <= s5_data;
-                end
-                if (s5_addr == ADDR_C3_IM) begin
-                    c3_im[!s5_set] <= s5_data;
-                end
+        // Each register of each set changes only on its packet or a reset, so
+        // it has a clock gate whose enable is that load condition and-ed with
+        // the pipe enable, as the stage clock would have clocked it; the
+        // packet writes the set opposite to its own set bit.
+        for (genvar k = 0; k < 2; k++) begin : gen_c3
+            logic               gclk_re;
+            logic               gclk_im;
+            logic signed [15:0] value_re;
+            logic signed [15:0] value_im;
+
+            tmc_cgate u_gate_re (
+                .clk     (clk),
+                .en      (pipe_en & (rst | (s5_pkt & (s5_addr == ADDR_C3_RE) & (s5_set != 1'(k))))),
+                .test_en (scan_en),
+                .gclk    (gclk_re)
+            );
+
+            tmc_cgate u_gate_im (
+                .clk     (clk),
+                .en      (pipe_en & (rst | (s5_pkt & (s5_addr == ADDR_C3_IM) & (s5_set != 1'(k))))),
+                .test_en (scan_en),
+                .gclk    (gclk_im)
+            );
+
+            always_ff @(posedge gclk_re) begin
+                value_re <= rst ? 16'sd0 : s5_data;
+            end
+
+            always_ff @(posedge gclk_im) begin
+                value_im <= rst ? 16'sd0 : s5_data;
             end
+
+            assign c3_re[k] = value_re;
+            assign c3_im[k] = value_im;
         end
 
         assign s5_multiplicand[0] = 18'(c3_re[s5_set]);
@@ -382,18 +448,40 @@ module tmc_lane #(
     end
 
     // C1 at S6
-    always_ff @(posedge gclk_s7) begin
-        if (rst) begin
-            c1_re <= '{C1_RE_RESET, C1_RE_RESET};
-            c1_im <= '{16'sd0, 16'sd0};
-        end else if (s6_pkt) begin
-            if (s6_addr == ADDR_C1_RE) begin
-                c1_re[!s6_set] <= s6_data;
-            end
-            if (s6_addr == ADDR_C1_IM) begin
-                c1_im[!s6_set] <= s6_data;
-            end
+    // Each register of each set changes only on its packet or a reset, so
+    // it has a clock gate whose enable is that load condition and-ed with
+    // the pipe enable, as the stage clock would have clocked it; the
+    // packet writes the set opposite to its own set bit.
+    for (genvar k = 0; k < 2; k++) begin : gen_c1
+        logic               gclk_re;
+        logic               gclk_im;
+        logic signed [15:0] value_re;
+        logic signed [15:0] value_im;
+
+        tmc_cgate u_gate_re (
+            .clk     (clk),
+            .en      (pipe_en & (rst | (s6_pkt & (s6_addr == ADDR_C1_RE) & (s6_set != 1'(k))))),
+            .test_en (scan_en),
+            .gclk    (gclk_re)
+        );
+
+        tmc_cgate u_gate_im (
+            .clk     (clk),
+            .en      (pipe_en & (rst | (s6_pkt & (s6_addr == ADDR_C1_IM) & (s6_set != 1'(k))))),
+            .test_en (scan_en),
+            .gclk    (gclk_im)
+        );
+
+        always_ff @(posedge gclk_re) begin
+            value_re <= rst ? C1_RE_RESET : s6_data;
+        end
+
+        always_ff @(posedge gclk_im) begin
+            value_im <= rst ? 16'sd0 : s6_data;
         end
+
+        assign c1_re[k] = value_re;
+        assign c1_im[k] = value_im;
     end
 
     // S6: h = ((h1 * u) >> 14) + C1
@@ -414,18 +502,40 @@ module tmc_lane #(
     end
 
     // B1 at S7
-    always_ff @(posedge gclk_s8) begin
-        if (rst) begin
-            b1_re <= '{16'sd0, 16'sd0};
-            b1_im <= '{16'sd0, 16'sd0};
-        end else if (s7_pkt) begin
-            if (s7_addr == ADDR_B1_RE) begin
-                b1_re[!s7_set] <= s7_data;
-            end
-            if (s7_addr == ADDR_B1_IM) begin
-                b1_im[!s7_set] <= s7_data;
-            end
+    // Each register of each set changes only on its packet or a reset, so
+    // it has a clock gate whose enable is that load condition and-ed with
+    // the pipe enable, as the stage clock would have clocked it; the
+    // packet writes the set opposite to its own set bit.
+    for (genvar k = 0; k < 2; k++) begin : gen_b1
+        logic               gclk_re;
+        logic               gclk_im;
+        logic signed [15:0] value_re;
+        logic signed [15:0] value_im;
+
+        tmc_cgate u_gate_re (
+            .clk     (clk),
+            .en      (pipe_en & (rst | (s7_pkt & (s7_addr == ADDR_B1_RE) & (s7_set != 1'(k))))),
+            .test_en (scan_en),
+            .gclk    (gclk_re)
+        );
+
+        tmc_cgate u_gate_im (
+            .clk     (clk),
+            .en      (pipe_en & (rst | (s7_pkt & (s7_addr == ADDR_B1_IM) & (s7_set != 1'(k))))),
+            .test_en (scan_en),
+            .gclk    (gclk_im)
+        );
+
+        always_ff @(posedge gclk_re) begin
+            value_re <= rst ? 16'sd0 : s7_data;
         end
+
+        always_ff @(posedge gclk_im) begin
+            value_im <= rst ? 16'sd0 : s7_data;
+        end
+
+        assign b1_re[k] = value_re;
+        assign b1_im[k] = value_im;
     end
 
     // S7: h * x and B1 * x1 partial products
diff --git a/rtl/tmc_lut.sv b/rtl/tmc_lut.sv
index f8b3ac5..0db1587 100644
--- a/rtl/tmc_lut.sv
+++ b/rtl/tmc_lut.sv
@@ -39,6 +39,8 @@ module tmc_lut (
 
     logic        gclk_s8;
     logic        gclk_s9;
+    logic        gclk_tbl;
+    logic [3:0]  gclk_record;
 
     logic [9:0]  tbl_ptr;
     logic [15:0] tbl_i;
@@ -99,8 +101,8 @@ module tmc_lut (
     logic [1:0]  s8_pos_11;
 
     // Stage clocks
-    // gclk_s8 also clocks the state read at S7: records, held words and the
-    // table registers.
+    // gclk_s8 also clocks the record valid bits read at S7; the records, held
+    // words and table registers have gates of their own.
     tmc_cgate u_gate_s8 (
         .clk     (clk),
         .en      (pipe_en),
@@ -167,11 +169,21 @@ module tmc_lut (
     end
 
     // Table registers
-    always_ff @(posedge gclk_s8) begin
+    // They change only on a packet or a reset, so their gate takes that load
+    // condition and-ed with the pipe enable, as gclk_s8 would have clocked
+    // them.
+    tmc_cgate u_gate_tbl (
+        .clk     (clk),
+        .en      (pipe_en & (rst | s7_pkt)),
+        .test_en (scan_en),
+        .gclk    (gclk_tbl)
+    );
+
+    always_ff @(posedge gclk_tbl) begin
         if (rst) begin
             tbl_ptr <= 10'd0;
             tbl_i <= 16'd0;
-        end else if (s7_pkt) begin
+        end else begin
             if (s7_addr == ADDR_TBL_PTR) begin
                 tbl_ptr <= s7_data[9:0];
             end
@@ -222,23 +234,55 @@ module tmc_lut (
 
     // Record fields and held words
     // On a miss held1 takes what the macro of rec0 still shows, because that
-    // macro is not clocked again while rec0 is valid.
-    always_ff @(posedge gclk_s8) begin
-        for (int p = 0; p < POSITIONS; p++) begin
-            if (miss[p]) begin
-                rec0_set[p] <= s7_set;
-                rec0_entry[p] <= entry[p];
-                rec1_set[p] <= rec0_set[p];
-                rec1_entry[p] <= rec0_entry[p];
-                rec2_set[p] <= rec1_set[p];
-                rec2_entry[p] <= rec1_entry[p];
-                rec3_set[p] <= rec2_set[p];
-                rec3_entry[p] <= rec2_entry[p];
-                held1[p] <= rd_rec0[p];
-                held2[p] <= held1[p];
-                held3[p] <= held2[p];
-            end
+    // macro is not clocked again while rec0 is valid. A position's fields and
+    // held words change only on its miss, so each position has a clock gate
+    // of its own whose enable is that miss and-ed with the pipe enable, the
+    // load condition under gclk_s8.
+    for (genvar p = 0; p < POSITIONS; p++) begin : gen_record
+        logic        set0;
+        logic        set1;
+        logic        set2;
+        logic        set3;
+        logic [7:0]  entry0;
+        logic [7:0]  entry1;
+        logic [7:0]  entry2;
+        logic [7:0]  entry3;
+        logic [31:0] word1;
+        logic [31:0] word2;
+        logic [31:0] word3;
+
+        tmc_cgate u_gate_record (
+            .clk     (clk),
+            .en      (pipe_en & miss[p]),
+            .test_en (scan_en),
+            .gclk    (gclk_record[p])
+        );
+
+        always_ff @(posedge gclk_record[p]) begin
+            set0 <= s7_set;
+            entry0 <= entry[p];
+            set1 <= set0;
+            entry1 <= entry0;
+            set2 <= set1;
+            entry2 <= entry1;
+            set3 <= set2;
+            entry3 <= entry2;
+            word1 <= rd_rec0[p];
+            word2 <= word1;
+            word3 <= word2;
         end
+
+        assign rec0_set[p] = set0;
+        assign rec0_entry[p] = entry0;
+        assign rec1_set[p] = set1;
+        assign rec1_entry[p] = entry1;
+        assign rec2_set[p] = set2;
+        assign rec2_entry[p] = entry2;
+        assign rec3_set[p] = set3;
+        assign rec3_entry[p] = entry3;
+        assign held1[p] = word1;
+        assign held2[p] = word2;
+        assign held3[p] = word3;
     end
 
     // S8 selects
diff --git a/rtl/tmc_state.sv b/rtl/tmc_state.sv
index aded321..42ee3c0 100644
--- a/rtl/tmc_state.sv
+++ b/rtl/tmc_state.sv
@@ -55,6 +55,7 @@ module tmc_state (
 
     logic                     s4_clk;
     logic                     s5_clk;
+    logic                     config_clk;
     logic [1:0]               ctrl;
     logic [4:0]               fast_shift;
     logic [4:0]               slow_shift;
@@ -109,14 +110,24 @@ module tmc_state (
     );
 
     // S3 configuration registers
-    always_ff @(posedge s4_clk) begin
+    // They change only on a packet or a reset, so their gate takes that load
+    // condition and-ed with the pipe enable, as s4_clk would have clocked
+    // them.
+    tmc_cgate u_cgate_config (
+        .clk     (clk),
+        .en      (pipe_en & (rst | s3_pkt)),
+        .test_en (scan_en),
+        .gclk    (config_clk)
+    );
+
+    always_ff @(posedge config_clk) begin
         if (rst) begin
             ctrl <= 2'd0;
             fast_shift <= 5'd10;
             slow_shift <= 5'd20;
             attack_shift <= 4'd4;
             release_shift <= 5'd16;
-        end else if (s3_pkt) begin
+        end else begin
             if (s3_addr == ADDR_CTRL) begin
                 ctrl <= s3_data[1:0];
             end
