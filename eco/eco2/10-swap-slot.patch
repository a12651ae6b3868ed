diff --git a/rtl/tmc_ingress.sv b/rtl/tmc_ingress.sv
index ccac8c5..094994b 100644
--- a/rtl/tmc_ingress.sv
+++ b/rtl/tmc_ingress.sv
@@ -3,6 +3,8 @@
 // active set bit on the gated clock. A beat transferred while adv is 0 waits in
 // the skid register; S0 takes the skid beat first, else the transferred beat,
 // else a bubble. Packets with a nonzero reserved byte become bubbles here.
+// SWAP_SLOT arms a flip of the sets that takes place at the first sample
+// opening a transmit slot, decided while that sample sits in S0.
 module tmc_ingress (
     input  logic        clk,
     input  logic        rst,
@@ -19,12 +21,14 @@ module tmc_ingress (
     output logic        s0_pkt,
     output logic        s0_set,
     output logic        s0_tx_on,
+    output logic        s0_flip,
     output logic [31:0] s0_x,
     output logic [7:0]  s0_addr,
     output logic [15:0] s0_data
 );
 
     localparam logic [7:0] ADDR_SWAP = 8'h01;
+    localparam logic [7:0] ADDR_SWAP_SLOT = 8'h03;
 
     logic        tx_on_port;
     logic        transfer;
@@ -43,6 +47,10 @@ module tmc_ingress (
     logic        swap_enter;
     logic        active_set;
     logic        s0_clk;
+    logic        s0_swap;
+    logic        s0_swap_slot;
+    logic        slot_armed;
+    logic        last_tx_on;
 
     // Port beat
     assign transfer = in_valid & in_ready;
@@ -90,12 +98,12 @@ module tmc_ingress (
         end else begin
             s0_sample <= next_sample;
             s0_pkt <= next_pkt;
-            active_set <= active_set ^ swap_enter;
+            active_set <= active_set ^ s0_flip ^ swap_enter;
         end
     end
 
     always_ff @(posedge s0_clk) begin
-        s0_set <= active_set;
+        s0_set <= active_set ^ s0_flip;
         s0_tx_on <= next_tx_on;
         s0_x <= next_x;
     end
@@ -103,4 +111,24 @@ module tmc_ingress (
     assign s0_addr = s0_x[31:24];
     assign s0_data = s0_x[15:0];
 
+    // Slot swap
+    // The two registers run on the free clock and hold while pipe_en is 0, so
+    // that they can stand on spare flops of the ungated tree. last_tx_on resets
+    // to 1, so the first sample after a reset opens no slot.
+    assign s0_swap = s0_pkt & (s0_addr == ADDR_SWAP);
+    assign s0_swap_slot = s0_pkt & (s0_addr == ADDR_SWAP_SLOT);
+    assign s0_flip = slot_armed & !last_tx_on & s0_sample & s0_tx_on;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            slot_armed <= 1'b0;
+            last_tx_on <= 1'b1;
+        end else if (pipe_en) begin
+            slot_armed <= (slot_armed | s0_swap_slot) & !s0_flip & !s0_swap;
+            if (s0_sample) begin
+                last_tx_on <= s0_tx_on;
+            end
+        end
+    end
+
 endmodule
diff --git a/rtl/uist_tmc.sv b/rtl/uist_tmc.sv
index 0f2632e..da129d1 100644
--- a/rtl/uist_tmc.sv
+++ b/rtl/uist_tmc.sv
@@ -34,6 +34,7 @@ module uist_tmc #(
     logic        s0_pkt;
     logic        s0_set;
     logic        s0_tx_on;
+    logic        s0_flip;
     logic [31:0] s0_x;
     // The packet fields ride inside the sample word up to S3.
     /* verilator lint_off UNUSEDSIGNAL */
@@ -149,6 +150,7 @@ module uist_tmc #(
         .s0_pkt    (s0_pkt),
         .s0_set    (s0_set),
         .s0_tx_on  (s0_tx_on),
+        .s0_flip   (s0_flip),
         .s0_x      (s0_x),
         .s0_addr   (s0_addr),
         .s0_data   (s0_data)
@@ -176,7 +178,7 @@ module uist_tmc #(
     end
 
     always_ff @(posedge stage_clk[1]) begin
-        s1_set <= s0_set;
+        s1_set <= s0_set ^ s0_flip;
         s1_tx_on <= s0_tx_on;
         s1_x <= s0_x;
     end
