diff -ruN a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv	2026-12-24 07:52:50.997301830 +0000
+++ b/rtl/register_block.sv	2026-12-24 08:06:17.879765643 +0000
@@ -65,7 +65,7 @@
   localparam logic [9:0] WORD_DISCARDED      = 10'h00B;
   localparam logic [9:0] WORD_REPLAYED       = 10'h00C;
   localparam logic [9:0] WORD_OCCUPANCY      = 10'h00D;
-  localparam logic [31:0] BLOCK_ID           = 32'h5753_0003;
+  localparam logic [31:0] BLOCK_ID           = 32'h5753_0004;
 
   // ==========================================================================
   // Write channel (lite_clk)
@@ -199,7 +199,9 @@
   logic [7:0]  status_q;
   logic [7:0]  status_events;
   logic [7:0]  status_clear;
+  (* keep *)
   logic [7:0]  release_q;
+  logic [7:0]  release_next;
   logic [7:0]  quarantine_set_q;
   logic [31:0] counter_q [5];
   logic [3:0]  counter_events [5];
@@ -227,6 +229,12 @@
   assign status_clear  = status_clear_q & {8{lite_edge_q}};
   assign counter_clear = counter_clear_q & {5{lite_edge_q}};
 
+  // The controller takes a release from the input of its pulse register,
+  // so that the release acts at the edge at which the register loads.
+  // release_q then drives nothing. It is kept, because a metal-only change
+  // leaves its cells in the layout and the netlist must match them.
+  assign release_next = core_reset ? 8'd0 : (release_strobe_q & {8{lite_edge_q}});
+
   // A set wins over a clear in the same cycle.
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -235,7 +243,7 @@
       quarantine_set_q <= 8'd0;
     end else begin
       status_q  <= (status_q & ~status_clear) | status_events;
-      release_q <= release_strobe_q & {8{lite_edge_q}};
+      release_q <= release_next;
       quarantine_set_q <= quarantine_set_strobe_q & {8{lite_edge_q}};
     end
   end
@@ -252,7 +260,7 @@
     end
   end
 
-  assign release_pulse = release_q;
+  assign release_pulse = release_next;
   assign quarantine_set_pulse = quarantine_set_q;
 
   // ==========================================================================
