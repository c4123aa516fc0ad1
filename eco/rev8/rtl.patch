diff -ruN a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -65,7 +65,7 @@
   localparam logic [9:0] WORD_DISCARDED      = 10'h00B;
   localparam logic [9:0] WORD_REPLAYED       = 10'h00C;
   localparam logic [9:0] WORD_OCCUPANCY      = 10'h00D;
-  localparam logic [31:0] BLOCK_ID           = 32'h5753_0004;
+  localparam logic [31:0] BLOCK_ID           = 32'h5753_0008;
 
   // ==========================================================================
   // Write channel (lite_clk)
