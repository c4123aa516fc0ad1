diff -ruN a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv	2026-12-24 07:39:54.271885466 +0000
+++ b/rtl/register_block.sv	2026-12-24 07:39:54.276665519 +0000
@@ -65,7 +65,7 @@
   localparam logic [9:0] WORD_DISCARDED      = 10'h00B;
   localparam logic [9:0] WORD_REPLAYED       = 10'h00C;
   localparam logic [9:0] WORD_OCCUPANCY      = 10'h00D;
-  localparam logic [31:0] BLOCK_ID           = 32'h5753_0002;
+  localparam logic [31:0] BLOCK_ID           = 32'h5753_0003;
 
   // ==========================================================================
   // Write channel (lite_clk)
