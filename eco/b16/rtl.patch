diff -ruN a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv	2026-12-24 23:51:04.549259457 +0000
+++ b/rtl/register_block.sv	2026-12-24 23:51:04.677325843 +0000
@@ -65,7 +65,9 @@
   localparam logic [9:0] WORD_DISCARDED      = 10'h00B;
   localparam logic [9:0] WORD_REPLAYED       = 10'h00C;
   localparam logic [9:0] WORD_OCCUPANCY      = 10'h00D;
-  localparam logic [31:0] BLOCK_ID           = 32'h5753_0004;
+  // ID: "WS", the bank count in [15:8] (0 for the 20-bank slice of
+  // revisions 1 to 4, else the count itself) and the revision in [7:0]
+  localparam logic [31:0] BLOCK_ID           = 32'h5753_1004;
 
   // ==========================================================================
   // Write channel (lite_clk)
diff -ruN a/rtl/websterite_sch.sv b/rtl/websterite_sch.sv
--- a/rtl/websterite_sch.sv	2026-12-24 23:51:04.549348654 +0000
+++ b/rtl/websterite_sch.sv	2026-12-24 23:51:04.677612560 +0000
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module websterite_sch #(
-  parameter int NUM_BANKS = 20
+  parameter int NUM_BANKS = 16
 ) (
   input  logic         clk,
   input  logic         rst_n,
