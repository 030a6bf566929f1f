--- a/tests/reset_xcheck_tb.sv
+++ b/tests/reset_xcheck_tb.sv
@@ -182,7 +182,7 @@
     repeat (20) @(posedge clk_fab);
 
     // Registers, the model memory, the readout and a refused access
-    expect_read(REG_ID, {16'h4442, 8'(BEAMS), 8'h01}, "ID");
+    expect_read(REG_ID, {16'h4442, 8'(BEAMS), 8'h02}, "ID");
     expect_read(REG_CTRL, 32'h0, "CTRL");
     expect_read(REG_EPOCH_WORDS, 32'd40920, "EPOCH_WORDS");
     expect_read(REG_STATUS, 32'h0, "STATUS");
