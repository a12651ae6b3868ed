diff --git a/rtl/tmc_lut.sv b/rtl/tmc_lut.sv
index 698c429..f8b3ac5 100644
--- a/rtl/tmc_lut.sv
+++ b/rtl/tmc_lut.sv
@@ -2,9 +2,10 @@
 // At S7 each bank position compares the entry of its corner with its four
 // read-on-change records and clocks the macro of the beat's set only on a
 // miss, which shifts the records and held words first in, first out; a TBL_Q
-// packet instead writes the shadow macro at TBL_PTR. At S8 each position takes
-// its macro's rd_out or one of its three held words, and the four words are
-// put into corner order W00, W01, W10, W11.
+// packet instead writes the shadow macro at TBL_PTR and invalidates only the
+// records of that position that belong to the written set. At S8 each position
+// takes its macro's rd_out or one of its three held words, and the four words
+// are put into corner order W00, W01, W10, W11.
 module tmc_lut (
     input  logic        clk,
     input  logic        rst,
@@ -184,6 +185,9 @@ module tmc_lut (
     end
 
     // Record valid bits
+    // A write clocks only the macro of the set opposite to s7_set, so the
+    // records of the beat's own set keep their words. A write and a miss never
+    // meet, because a beat is either a packet or a sample.
     always_ff @(posedge gclk_s8) begin
         if (rst) begin
             rec0_valid <= 4'd0;
@@ -192,15 +196,24 @@ module tmc_lut (
             rec3_valid <= 4'd0;
         end else begin
             for (int p = 0; p < POSITIONS; p++) begin
-                if (write_position[p]) begin
+                if (write_position[p] && rec0_set[p] != s7_set) begin
                     rec0_valid[p] <= 1'b0;
-                    rec1_valid[p] <= 1'b0;
-                    rec2_valid[p] <= 1'b0;
-                    rec3_valid[p] <= 1'b0;
                 end else if (miss[p]) begin
                     rec0_valid[p] <= 1'b1;
+                end
+                if (write_position[p] && rec1_set[p] != s7_set) begin
+                    rec1_valid[p] <= 1'b0;
+                end else if (miss[p]) begin
                     rec1_valid[p] <= rec0_valid[p];
+                end
+                if (write_position[p] && rec2_set[p] != s7_set) begin
+                    rec2_valid[p] <= 1'b0;
+                end else if (miss[p]) begin
                     rec2_valid[p] <= rec1_valid[p];
+                end
+                if (write_position[p] && rec3_set[p] != s7_set) begin
+                    rec3_valid[p] <= 1'b0;
+                end else if (miss[p]) begin
                     rec3_valid[p] <= rec2_valid[p];
                 end
             end
