diff --git a/rtl/tmc_lut.sv b/rtl/tmc_lut.sv
index 0db1587..59e6ee5 100644
--- a/rtl/tmc_lut.sv
+++ b/rtl/tmc_lut.sv
@@ -6,6 +6,11 @@
 // records of that position that belong to the written set. At S8 each position
 // takes its macro's rd_out or one of its three held words, and the four words
 // are put into corner order W00, W01, W10, W11.
+// Every table word carries two even-parity bits, {p_i, p_q, I, Q} on the
+// 256x34 macros: a write stores the parity of each 16-bit half, the held
+// words keep the bits of the word they hold, and at S8 each position checks
+// the word that it gives the beat, after the set and held-word selects. A
+// sample that reads a word failing either check leaves S8 with s9_perr set.
 module tmc_lut (
     input  logic        clk,
     input  logic        rst,
@@ -17,6 +22,7 @@ module tmc_lut (
     input  logic        s7_set,
     input  logic [7:0]  s7_addr,
     input  logic [15:0] s7_data,
+    input  logic        s7_data_par,
     // The fractions s7_idx_t[7:0] and s7_idx_c[7:0] ride past this unit to
     // the interpolator.
     /* verilator lint_off UNUSEDSIGNAL */
@@ -26,7 +32,8 @@ module tmc_lut (
     output logic [31:0] s9_w00,
     output logic [31:0] s9_w01,
     output logic [31:0] s9_w10,
-    output logic [31:0] s9_w11
+    output logic [31:0] s9_w11,
+    output logic        s9_perr
 );
 
     localparam logic [7:0] ADDR_TBL_PTR = 8'h20;
@@ -44,6 +51,7 @@ module tmc_lut (
 
     logic [9:0]  tbl_ptr;
     logic [15:0] tbl_i;
+    logic        tbl_i_par;
 
     logic [3:0]  rec0_valid;
     logic [3:0]  rec0_set;
@@ -57,9 +65,9 @@ module tmc_lut (
     logic [3:0]  rec3_valid;
     logic [3:0]  rec3_set;
     logic [7:0]  rec3_entry [POSITIONS];
-    logic [31:0] held1 [POSITIONS];
-    logic [31:0] held2 [POSITIONS];
-    logic [31:0] held3 [POSITIONS];
+    logic [33:0] held1 [POSITIONS];
+    logic [33:0] held2 [POSITIONS];
+    logic [33:0] held3 [POSITIONS];
 
     logic [4:0]  row;
     logic [4:0]  col;
@@ -79,22 +87,24 @@ module tmc_lut (
     logic [3:0]  ram_we_a;
     logic [3:0]  ram_we_b;
     logic [7:0]  ram_addr [POSITIONS];
-    logic [31:0] ram_wd;
+    logic [33:0] ram_wd;
     logic        ram_ce;
-    logic [31:0] rd_a [POSITIONS];
-    logic [31:0] rd_b [POSITIONS];
-    logic [31:0] rd_rec0 [POSITIONS];
+    logic [33:0] rd_a [POSITIONS];
+    logic [33:0] rd_b [POSITIONS];
+    logic [33:0] rd_rec0 [POSITIONS];
     logic [3:0]  ram_gclk_a;
     logic [3:0]  ram_gclk_b;
 
     logic [3:0]  s8_held1;
     logic [3:0]  s8_held2;
     logic [3:0]  s8_held3;
-    logic [31:0] s8_held_word [POSITIONS];
+    logic [33:0] s8_held_word [POSITIONS];
+    logic        s8_read;
     logic        s8_set;
     logic        s8_row_odd;
     logic        s8_col_odd;
-    logic [31:0] s8_word [POSITIONS];
+    logic [33:0] s8_word [POSITIONS];
+    logic [3:0]  s8_word_bad;
     logic [1:0]  s8_pos_00;
     logic [1:0]  s8_pos_01;
     logic [1:0]  s8_pos_10;
@@ -157,7 +167,7 @@ module tmc_lut (
     always_comb begin
         macro_on = adv && !rst && !scan_en;
         ram_ce = !scan_en;
-        ram_wd = {tbl_i, s7_data};
+        ram_wd = {tbl_i_par, s7_data_par, tbl_i, s7_data};
         for (int p = 0; p < POSITIONS; p++) begin
             ram_en_a[p] = macro_on && ((miss[p] && !s7_set) || (write_position[p] && s7_set));
             ram_en_b[p] = macro_on && ((miss[p] && s7_set) || (write_position[p] && !s7_set));
@@ -183,12 +193,14 @@ module tmc_lut (
         if (rst) begin
             tbl_ptr <= 10'd0;
             tbl_i <= 16'd0;
+            tbl_i_par <= 1'b0;
         end else begin
             if (s7_addr == ADDR_TBL_PTR) begin
                 tbl_ptr <= s7_data[9:0];
             end
             if (s7_addr == ADDR_TBL_I) begin
                 tbl_i <= s7_data;
+                tbl_i_par <= s7_data_par;
             end
             if (s7_addr == ADDR_TBL_Q) begin
                 tbl_ptr <= tbl_ptr + 10'd1;
@@ -247,9 +259,9 @@ module tmc_lut (
         logic [7:0]  entry1;
         logic [7:0]  entry2;
         logic [7:0]  entry3;
-        logic [31:0] word1;
-        logic [31:0] word2;
-        logic [31:0] word3;
+        logic [33:0] word1;
+        logic [33:0] word2;
+        logic [33:0] word3;
 
         tmc_cgate u_gate_record (
             .clk     (clk),
@@ -288,6 +300,14 @@ module tmc_lut (
     // S8 selects
     // Held words change only on a miss, so a hit finds its word unchanged at
     // S8. Valid records of a position never share an entry: one hit at most.
+    always_ff @(posedge gclk_s8) begin
+        if (rst) begin
+            s8_read <= 1'b0;
+        end else begin
+            s8_read <= s7_read;
+        end
+    end
+
     always_ff @(posedge gclk_s8) begin
         for (int p = 0; p < POSITIONS; p++) begin
             s8_held1[p] <= hit1[p];
@@ -321,6 +341,23 @@ module tmc_lut (
         end
     end
 
+    // Parity check
+    // Each half with its parity bit is even in a good word. Every sample uses
+    // all four positions, so the check needs no corner order.
+    always_comb begin
+        for (int p = 0; p < POSITIONS; p++) begin
+            s8_word_bad[p] = (^{s8_word[p][33], s8_word[p][31:16]}) | (^{s8_word[p][32], s8_word[p][15:0]});
+        end
+    end
+
+    always_ff @(posedge gclk_s9) begin
+        if (rst) begin
+            s9_perr <= 1'b0;
+        end else begin
+            s9_perr <= s8_read && (s8_word_bad != 4'd0);
+        end
+    end
+
     // Corner order
     always_comb begin
         s8_pos_00 = {s8_row_odd, s8_col_odd};
@@ -330,10 +367,10 @@ module tmc_lut (
     end
 
     always_ff @(posedge gclk_s9) begin
-        s9_w00 <= s8_word[s8_pos_00];
-        s9_w01 <= s8_word[s8_pos_01];
-        s9_w10 <= s8_word[s8_pos_10];
-        s9_w11 <= s8_word[s8_pos_11];
+        s9_w00 <= s8_word[s8_pos_00][31:0];
+        s9_w01 <= s8_word[s8_pos_01][31:0];
+        s9_w10 <= s8_word[s8_pos_10][31:0];
+        s9_w11 <= s8_word[s8_pos_11][31:0];
     end
 
     // Macro clocks
@@ -395,7 +432,7 @@ module tmc_lut (
     );
 
     // Table macros
-    fakeram7_256x32 u_ram_a00 (
+    fakeram7_256x34 u_ram_a00 (
         .rd_out  (rd_a[0]),
         .addr_in (ram_addr[0]),
         .we_in   (ram_we_a[0]),
@@ -404,7 +441,7 @@ module tmc_lut (
         .ce_in   (ram_ce)
     );
 
-    fakeram7_256x32 u_ram_a01 (
+    fakeram7_256x34 u_ram_a01 (
         .rd_out  (rd_a[1]),
         .addr_in (ram_addr[1]),
         .we_in   (ram_we_a[1]),
@@ -413,7 +450,7 @@ module tmc_lut (
         .ce_in   (ram_ce)
     );
 
-    fakeram7_256x32 u_ram_a10 (
+    fakeram7_256x34 u_ram_a10 (
         .rd_out  (rd_a[2]),
         .addr_in (ram_addr[2]),
         .we_in   (ram_we_a[2]),
@@ -422,7 +459,7 @@ module tmc_lut (
         .ce_in   (ram_ce)
     );
 
-    fakeram7_256x32 u_ram_a11 (
+    fakeram7_256x34 u_ram_a11 (
         .rd_out  (rd_a[3]),
         .addr_in (ram_addr[3]),
         .we_in   (ram_we_a[3]),
@@ -431,7 +468,7 @@ module tmc_lut (
         .ce_in   (ram_ce)
     );
 
-    fakeram7_256x32 u_ram_b00 (
+    fakeram7_256x34 u_ram_b00 (
         .rd_out  (rd_b[0]),
         .addr_in (ram_addr[0]),
         .we_in   (ram_we_b[0]),
@@ -440,7 +477,7 @@ module tmc_lut (
         .ce_in   (ram_ce)
     );
 
-    fakeram7_256x32 u_ram_b01 (
+    fakeram7_256x34 u_ram_b01 (
         .rd_out  (rd_b[1]),
         .addr_in (ram_addr[1]),
         .we_in   (ram_we_b[1]),
@@ -449,7 +486,7 @@ module tmc_lut (
         .ce_in   (ram_ce)
     );
 
-    fakeram7_256x32 u_ram_b10 (
+    fakeram7_256x34 u_ram_b10 (
         .rd_out  (rd_b[2]),
         .addr_in (ram_addr[2]),
         .we_in   (ram_we_b[2]),
@@ -458,7 +495,7 @@ module tmc_lut (
         .ce_in   (ram_ce)
     );
 
-    fakeram7_256x32 u_ram_b11 (
+    fakeram7_256x34 u_ram_b11 (
         .rd_out  (rd_b[3]),
         .addr_in (ram_addr[3]),
         .we_in   (ram_we_b[3]),
diff --git a/rtl/uist_tmc.sv b/rtl/uist_tmc.sv
index da129d1..378df93 100644
--- a/rtl/uist_tmc.sv
+++ b/rtl/uist_tmc.sv
@@ -2,7 +2,9 @@
 // beat's control fields (kind, set bit, tx_on, the sample word, packet address
 // and data, LUT enable and fractions) from stage to stage in registers that,
 // like every sample-path register, are clocked through a clock gate opened by
-// pipe_en.
+// pipe_en. A sample that reads a table word failing its parity check gets
+// unity gain, and sets table_error, which a TBL_ERR_CLR packet clears in
+// stream order.
 module uist_tmc #(
     parameter int HORNER_STAGES = 2
 ) (
@@ -16,6 +18,7 @@ module uist_tmc #(
     input  logic        out_ready,
     output logic [31:0] out_data,
     input  logic        tx_on,
+    output logic        table_error,
     input  logic        scan_en,
     // The scan stage of the flow connects the chains to these ports.
     /* verilator lint_off UNUSEDSIGNAL */
@@ -24,6 +27,8 @@ module uist_tmc #(
     output logic [23:0] scan_out
 );
 
+    localparam logic [7:0] ADDR_TBL_ERR_CLR = 8'h23;
+
     logic        rst_a;
     logic        rst;
     logic        adv;
@@ -81,12 +86,15 @@ module uist_tmc #(
     logic        s7_set;
     logic [7:0]  s7_addr;
     logic [15:0] s7_data;
+    logic        s7_data_par;
     logic        s7_lut_en;
     logic        s8_sample;
+    logic        s8_err_clr;
     logic        s8_lut_en;
     logic [7:0]  s8_fr;
     logic [7:0]  s8_fc;
     logic        s9_sample;
+    logic        s9_err_clr;
     logic        s9_lut_en;
     logic [7:0]  s9_fr;
     logic [7:0]  s9_fc;
@@ -111,6 +119,7 @@ module uist_tmc #(
     logic [31:0] s9_w01;
     logic [31:0] s9_w10;
     logic [31:0] s9_w11;
+    logic        s9_perr;
     logic        s9_unity;
     logic [15:0] s13_g_re;
     logic [15:0] s13_g_im;
@@ -285,6 +294,7 @@ module uist_tmc #(
         s7_set <= s6_set;
         s7_addr <= s6_addr;
         s7_data <= s6_data;
+        s7_data_par <= ^s6_data;
         s7_lut_en <= s6_lut_en;
     end
 
@@ -292,8 +302,10 @@ module uist_tmc #(
     always_ff @(posedge stage_clk[8]) begin
         if (rst) begin
             s8_sample <= 1'b0;
+            s8_err_clr <= 1'b0;
         end else begin
             s8_sample <= s7_sample;
+            s8_err_clr <= s7_pkt && (s7_addr == ADDR_TBL_ERR_CLR);
         end
     end
 
@@ -307,8 +319,10 @@ module uist_tmc #(
     always_ff @(posedge stage_clk[9]) begin
         if (rst) begin
             s9_sample <= 1'b0;
+            s9_err_clr <= 1'b0;
         end else begin
             s9_sample <= s8_sample;
+            s9_err_clr <= s8_err_clr;
         end
     end
 
@@ -327,6 +341,17 @@ module uist_tmc #(
         end
     end
 
+    // Table error flag
+    // A flagged sample sets it and a TBL_ERR_CLR packet clears it as the beat
+    // leaves S9, so both act in stream order; a beat is a sample or a packet.
+    always_ff @(posedge stage_clk[10]) begin
+        if (rst || s9_err_clr) begin
+            table_error <= 1'b0;
+        end else if (s9_perr) begin
+            table_error <= 1'b1;
+        end
+    end
+
     // S11
     always_ff @(posedge stage_clk[11]) begin
         if (rst) begin
@@ -377,7 +402,7 @@ module uist_tmc #(
 
     assign s3_u = s3_p[31:16];
     assign s7_read = s7_sample & s7_lut_en;
-    assign s9_unity = !s9_lut_en;
+    assign s9_unity = !s9_lut_en || s9_perr;
     assign s15_valid = s15_sample;
 
     // S1 to S2
@@ -439,12 +464,14 @@ module uist_tmc #(
         .s7_set   (s7_set),
         .s7_addr  (s7_addr),
         .s7_data  (s7_data),
+        .s7_data_par (s7_data_par),
         .s7_idx_t (s7_idx_t),
         .s7_idx_c (s7_idx_c),
         .s9_w00   (s9_w00),
         .s9_w01   (s9_w01),
         .s9_w10   (s9_w10),
-        .s9_w11   (s9_w11)
+        .s9_w11   (s9_w11),
+        .s9_perr  (s9_perr)
     );
 
     // S9 to S12
