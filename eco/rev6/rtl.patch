diff -ruN a/rtl/intake.sv b/rtl/intake.sv
--- a/rtl/intake.sv
+++ b/rtl/intake.sv
@@ -17,6 +17,7 @@
   output logic         dma_credit_valid,
   output logic [8:0]   dma_credit_chunks,
   input  logic [7:0]   sample_rate,
+  input  logic         sample_exempt,
   output logic         job_new_valid,
   output logic [5:0]   job_new_slot,
   output logic [15:0]  job_new_tag,
@@ -78,6 +79,15 @@
     desc_rate_q <= sample_rate;
   end
 
+  // Loaded on the free clock with the gate's enable
+  logic desc_exempt_q;
+
+  always_ff @(posedge clk) begin
+    if (desc_ready_q) begin
+      desc_exempt_q <= sample_exempt;
+    end
+  end
+
   // The ready flop counts the handshake of this edge, so it stays high
   // while fewer than 64 jobs are in the block.
   assign desc_take = dma_desc_valid & desc_ready_q;
@@ -138,6 +148,7 @@
   logic [8:0]  check_chunks_q;
   logic [2:0]  check_remainder_q;
   logic [7:0]  check_rate_q;
+  logic        check_exempt_q;
 
   assign length   = desc_data_q[26:16];
   assign rejected = (length == 11'd0) | (length > CAPACITY);
@@ -166,6 +177,7 @@
       check_chunks_q    <= rejected ? 9'd0 : quotient + {8'd0, remainder != 3'd0};
       check_remainder_q <= remainder;
       check_rate_q      <= desc_rate_q;
+      check_exempt_q    <= desc_exempt_q & desc_data_q[28] & ~desc_data_q[27];
     end
   end
 
@@ -183,7 +195,8 @@
 
   assign accept_plain = check_valid_q & ~check_rejected_q;
   assign group_sum    = {1'b0, start_group_q} + {1'b0, check_remainder_q};
-  assign sample_due   = (check_rate_q != 8'd0) & ({1'b0, sample_count_q} + 9'd1 >= {1'b0, check_rate_q});
+  assign sample_due   = (check_rate_q != 8'd0) & ~check_exempt_q &
+                        ({1'b0, sample_count_q} + 9'd1 >= {1'b0, check_rate_q});
   assign sampled      = sample_due | check_flagged_q;
 
   always_ff @(posedge clk) begin
@@ -196,7 +209,7 @@
       start_group_q <= (group_sum > {1'b0, LAST_GROUP}) ? 3'(group_sum - 4'(GROUPS)) : group_sum[2:0];
       if (sample_due) begin
         sample_count_q <= 8'd0;
-      end else if (check_rate_q != 8'd0) begin
+      end else if (check_rate_q != 8'd0 && !check_exempt_q) begin
         sample_count_q <= sample_count_q + 8'd1;
       end
     end
diff -ruN a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -29,6 +29,7 @@
   output logic [1:0]  s_axil_rresp,
   output logic        irq,
   output logic [7:0]  sample_rate,
+  output logic        sample_exempt,
   output logic [19:0] progress_limit,
   output logic [7:0]  release_pulse,
   output logic [7:0]  quarantine_set_pulse,
@@ -65,7 +66,7 @@
   localparam logic [9:0] WORD_DISCARDED      = 10'h00B;
   localparam logic [9:0] WORD_REPLAYED       = 10'h00C;
   localparam logic [9:0] WORD_OCCUPANCY      = 10'h00D;
-  localparam logic [31:0] BLOCK_ID           = 32'h5753_0005;
+  localparam logic [31:0] BLOCK_ID           = 32'h5753_0006;
 
   // ==========================================================================
   // Write channel (lite_clk)
@@ -165,6 +166,20 @@
     end
   end
 
+  // EXEMPT is a core flop that loads only at lite edges, so it resets,
+  // loads and reads back exactly as the lite registers beside it do.
+  logic exempt_q;
+
+  always_ff @(posedge clk) begin
+    if (lite_phase) begin
+      if (lite_reset) begin
+        exempt_q <= 1'b0;
+      end else if (write_now && aw_word_q == WORD_SAMPLE_RATE && w_strobe_q[1]) begin
+        exempt_q <= w_data_q[8];
+      end
+    end
+  end
+
   // Strobes to the core last one lite cycle and are taken in the core
   // cycle marked by lite_edge_q, so each write acts exactly once. They have
   // no reset, so a write accepted just before a lite reset still acts.
@@ -306,7 +321,7 @@
   always_comb begin
     case (ar_word_q)
       WORD_ID:             read_word = BLOCK_ID;
-      WORD_SAMPLE_RATE:    read_word = {24'd0, sample_rate_q};
+      WORD_SAMPLE_RATE:    read_word = {23'd0, exempt_q, sample_rate_q};
       WORD_PROGRESS_LIMIT: read_word = {12'd0, progress_limit_q};
       WORD_IRQ_ENABLE:     read_word = {24'd0, irq_enable_q};
       WORD_STATUS:         read_word = {24'd0, status_q};
@@ -346,6 +361,7 @@
 
   assign irq            = irq_q;
   assign sample_rate    = sample_rate_q;
+  assign sample_exempt  = exempt_q;
   assign progress_limit = progress_limit_q;
 
 endmodule
diff -ruN a/rtl/websterite_sch.sv b/rtl/websterite_sch.sv
--- a/rtl/websterite_sch.sv
+++ b/rtl/websterite_sch.sv
@@ -123,6 +123,7 @@
   // ==========================================================================
 
   logic [7:0]   sample_rate;
+  logic         sample_exempt;
   logic [19:0]  progress_limit;
   logic [7:0]   release_pulse;
   logic [7:0]   quarantine_set_pulse;
@@ -240,6 +241,7 @@
     .dma_credit_valid        (dma_credit_valid),
     .dma_credit_chunks       (dma_credit_chunks),
     .sample_rate             (sample_rate),
+    .sample_exempt           (sample_exempt),
     .job_new_valid           (job_new_valid),
     .job_new_slot            (job_new_slot),
     .job_new_tag             (job_new_tag),
@@ -580,6 +582,7 @@
     .s_axil_rresp             (s_axil_rresp),
     .irq                      (irq),
     .sample_rate              (sample_rate),
+    .sample_exempt            (sample_exempt),
     .progress_limit           (progress_limit),
     .release_pulse            (release_pulse),
     .quarantine_set_pulse     (quarantine_set_pulse),
