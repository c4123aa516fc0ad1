diff -ruN a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -67,7 +67,7 @@
   localparam logic [9:0] WORD_OCCUPANCY      = 10'h00D;
   // ID: "WS", the bank count in [15:8] (0 for the 20-bank slice of
   // revisions 1 to 4, else the count itself) and the revision in [7:0]
-  localparam logic [31:0] BLOCK_ID           = 32'h5753_1004;
+  localparam logic [31:0] BLOCK_ID           = 32'h5753_1008;
 
   // ==========================================================================
   // Write channel (lite_clk)
