diff --git a/rtl/dispatch_control.sv b/rtl/dispatch_control.sv
index 14ead0f..8a9805a 100644
--- a/rtl/dispatch_control.sv
+++ b/rtl/dispatch_control.sv
@@ -67,6 +67,7 @@ module dispatch_control (
 
   input  logic [19:0]   progress_limit,
   input  logic [7:0]    release_pulse,
+  input  logic [7:0]    quarantine_set_pulse,
   output logic          event_mismatch,
   output logic          event_quarantine,
   output logic          event_unresolved,
@@ -728,7 +729,7 @@ module dispatch_control (
     if (grant_valid && !grant_accept && !hold_blocked[grant_port]) begin
       discard_request[grant_port] = 1'b1;
     end
-    request_next = (request_q | ((discard_request | timer_expired | compare_blame) & ~quarantined_q)) & ~apply;
+    request_next = (request_q | ((discard_request | timer_expired | compare_blame | quarantine_set_pulse) & ~quarantined_q)) & ~apply;
   end
 
   // progress timers
diff --git a/rtl/register_block.sv b/rtl/register_block.sv
index 4a47615..c98b345 100644
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -31,6 +31,7 @@ module register_block (
   output logic [7:0]  sample_rate,
   output logic [19:0] progress_limit,
   output logic [7:0]  release_pulse,
+  output logic [7:0]  quarantine_set_pulse,
   input  logic        event_mismatch,
   input  logic        event_quarantine,
   input  logic        event_unresolved,
@@ -57,13 +58,14 @@ module register_block (
   localparam logic [9:0] WORD_STATUS         = 10'h004;
   localparam logic [9:0] WORD_QUARANTINE     = 10'h005;
   localparam logic [9:0] WORD_RELEASE        = 10'h006;
+  localparam logic [9:0] WORD_QUARANTINE_SET = 10'h007;
   localparam logic [9:0] WORD_COMPLETED      = 10'h008;
   localparam logic [9:0] WORD_SAMPLED        = 10'h009;
   localparam logic [9:0] WORD_MISMATCHES     = 10'h00A;
   localparam logic [9:0] WORD_DISCARDED      = 10'h00B;
   localparam logic [9:0] WORD_REPLAYED       = 10'h00C;
   localparam logic [9:0] WORD_OCCUPANCY      = 10'h00D;
-  localparam logic [31:0] BLOCK_ID           = 32'h5753_0001;
+  localparam logic [31:0] BLOCK_ID           = 32'h5753_0002;
 
   // ==========================================================================
   // Write channel (lite_clk)
@@ -91,6 +93,7 @@ module register_block (
   logic [7:0]  irq_enable_q;
   logic [7:0]  status_clear_q;
   logic [7:0]  release_strobe_q;
+  logic [7:0]  quarantine_set_strobe_q;
   logic [4:0]  counter_clear_q;
   logic        irq_q;
 
@@ -169,10 +172,12 @@ module register_block (
     if (~write_now) begin
       status_clear_q   <= 8'd0;
       release_strobe_q <= 8'd0;
+      quarantine_set_strobe_q <= 8'd0;
       counter_clear_q  <= 5'd0;
     end else begin
       status_clear_q   <= (aw_word_q == WORD_STATUS) ? (w_data_q[7:0] & write_mask[7:0]) : 8'd0;
       release_strobe_q <= (aw_word_q == WORD_RELEASE) ? (w_data_q[7:0] & write_mask[7:0]) : 8'd0;
+      quarantine_set_strobe_q <= (aw_word_q == WORD_QUARANTINE_SET) ? (w_data_q[7:0] & write_mask[7:0]) : 8'd0;
       counter_clear_q  <= {(aw_word_q == WORD_REPLAYED),
                            (aw_word_q == WORD_DISCARDED),
                            (aw_word_q == WORD_MISMATCHES),
@@ -195,6 +200,7 @@ module register_block (
   logic [7:0]  status_events;
   logic [7:0]  status_clear;
   logic [7:0]  release_q;
+  logic [7:0]  quarantine_set_q;
   logic [31:0] counter_q [5];
   logic [3:0]  counter_events [5];
   logic [4:0]  counter_clear;
@@ -226,9 +232,11 @@ module register_block (
     if (core_reset) begin
       status_q  <= 8'd0;
       release_q <= 8'd0;
+      quarantine_set_q <= 8'd0;
     end else begin
       status_q  <= (status_q & ~status_clear) | status_events;
       release_q <= release_strobe_q & {8{lite_edge_q}};
+      quarantine_set_q <= quarantine_set_strobe_q & {8{lite_edge_q}};
     end
   end
 
@@ -245,6 +253,7 @@ module register_block (
   end
 
   assign release_pulse = release_q;
+  assign quarantine_set_pulse = quarantine_set_q;
 
   // ==========================================================================
   // Read channel (lite_clk)
diff --git a/rtl/websterite_sch.sv b/rtl/websterite_sch.sv
index 5710928..b15cfee 100644
--- a/rtl/websterite_sch.sv
+++ b/rtl/websterite_sch.sv
@@ -125,6 +125,7 @@ module websterite_sch #(
   logic [7:0]   sample_rate;
   logic [19:0]  progress_limit;
   logic [7:0]   release_pulse;
+  logic [7:0]   quarantine_set_pulse;
 
   logic         job_new_valid;
   logic [5:0]   job_new_slot;
@@ -505,6 +506,7 @@ module websterite_sch #(
     .cpl_data                 (cpl_data),
     .progress_limit           (progress_limit),
     .release_pulse            (release_pulse),
+    .quarantine_set_pulse     (quarantine_set_pulse),
     .event_mismatch           (event_mismatch),
     .event_quarantine         (event_quarantine),
     .event_unresolved         (event_unresolved),
@@ -553,6 +555,7 @@ module websterite_sch #(
     .sample_rate              (sample_rate),
     .progress_limit           (progress_limit),
     .release_pulse            (release_pulse),
+    .quarantine_set_pulse     (quarantine_set_pulse),
     .event_mismatch           (event_mismatch),
     .event_quarantine         (event_quarantine),
     .event_unresolved         (event_unresolved),
