diff -ruN a/rtl/dispatch_control.sv b/rtl/dispatch_control.sv
--- a/rtl/dispatch_control.sv
+++ b/rtl/dispatch_control.sv
@@ -1344,4 +1344,20 @@
     end
   end
 
+  // ==========================================================================
+  // Table reads behind their data
+  // ==========================================================================
+
+  // Each table word taken was read with its port enabled at the edge before
+  assert property (@(posedge clk) disable iff (core_reset || !reset_seen) issue_valid_q |-> $past(job_table_read_enable))
+    else $error("job table word taken without a read");
+  assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
+      (compare_valid_q && (compare_third_q || compare_role_q != ROLE_P) || read_valid_q && !read_rejected_q && !read_shadow_q)
+      |-> $past(primary_read_enable))
+    else $error("primary digest taken without a read");
+  assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
+      (compare_valid_q && (compare_third_q || compare_role_q == ROLE_P) || read_valid_q && !read_rejected_q && read_shadow_q)
+      |-> $past(shadow_read_enable))
+    else $error("shadow digest taken without a read");
+
 endmodule
diff -ruN a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -65,7 +65,7 @@
   localparam logic [9:0] WORD_DISCARDED      = 10'h00B;
   localparam logic [9:0] WORD_REPLAYED       = 10'h00C;
   localparam logic [9:0] WORD_OCCUPANCY      = 10'h00D;
-  localparam logic [31:0] BLOCK_ID           = 32'h5753_0004;
+  localparam logic [31:0] BLOCK_ID           = 32'h5753_0005;
 
   // ==========================================================================
   // Write channel (lite_clk)
diff -ruN a/rtl/source_bank.sv b/rtl/source_bank.sv
--- a/rtl/source_bank.sv
+++ b/rtl/source_bank.sv
@@ -2,8 +2,12 @@
 // source_bank.sv: single-port 256x64 source bank wrapper
 // ============================================================================
 
+// The bank's clock runs only in cycles in which the bank is read or
+// written: its own gate, beside the macro, takes the chip enable, so an
+// idle bank draws no clock power. Scan shift opens the gate.
 module source_bank (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -11,8 +15,17 @@
   output logic [63:0] read_data
 );
 
+  logic bank_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (test_enable),
+    .gated_clk   (bank_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (bank_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
@@ -20,4 +33,12 @@
     .rd_out  (read_data)
   );
 
+  // Clock at every access
+  // Sampled at the falling edge against the enable that the gate latched
+  // for the rising edge before it.
+  assert property (@(edge clk) clk && $past(chip_enable | test_enable) |-> bank_clk)
+    else $error("source bank clock stopped at an enabled edge");
+  assert property (@(edge clk) clk && !$past(chip_enable | test_enable) |-> !bank_clk)
+    else $error("source bank clock ran at an idle edge");
+
 endmodule
diff -ruN a/rtl/table_memory.sv b/rtl/table_memory.sv
--- a/rtl/table_memory.sv
+++ b/rtl/table_memory.sv
@@ -2,8 +2,12 @@
 // table_memory.sv: 1R1W 64x64 table wrapper
 // ============================================================================
 
+// Each port's clock runs only in cycles in which that port is used: the
+// write clock's gate takes the write enable and the read clock's gate the
+// read enable. Scan shift opens both gates.
 module table_memory (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        write_enable,
   input  logic [5:0]  write_address,
   input  logic [63:0] write_data,
@@ -12,17 +16,46 @@
   output logic [63:0] read_data
 );
 
+  logic write_clk;
+  logic read_clk;
+
+  clock_gate u_write_clock_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
+  clock_gate u_read_clock_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
   // whole-word writes
   fakeregfile_64x64 u_ram (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data)
   );
 
+  // Clocks at every access
+  // Sampled at the falling edge against the enable that each gate latched
+  // for the rising edge before it.
+  assert property (@(edge clk) clk && $past(write_enable | test_enable) |-> write_clk)
+    else $error("table memory write clock stopped at an enabled edge");
+  assert property (@(edge clk) clk && !$past(write_enable | test_enable) |-> !write_clk)
+    else $error("table memory write clock ran at an idle edge");
+  assert property (@(edge clk) clk && $past(read_enable | test_enable) |-> read_clk)
+    else $error("table memory read clock stopped at an enabled edge");
+  assert property (@(edge clk) clk && !$past(read_enable | test_enable) |-> !read_clk)
+    else $error("table memory read clock ran at an idle edge");
+
 endmodule
diff -ruN a/rtl/websterite_sch.sv b/rtl/websterite_sch.sv
--- a/rtl/websterite_sch.sv
+++ b/rtl/websterite_sch.sv
@@ -286,6 +286,20 @@
   // Source banks and arbiters
   // ==========================================================================
 
+  // The state before the first core reset is arbitrary, so the read checks
+  // start once a reset has been seen. The flag drives no logic.
+  logic reset_seen;
+
+  initial begin
+    reset_seen = 1'b0;
+  end
+
+  always @(posedge clk) begin
+    if (core_reset) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
   for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
 
     logic [7:0] select;
@@ -312,8 +326,17 @@
       .grant             (grant)
     );
 
+    // Each word that the crossbar takes comes from a read of this bank
+    for (genvar port = 0; port < 8; port++) begin : g_read_check
+      assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
+          crossbar_load[port] && !quarantine[port] && crossbar_load_bank[NUM_BANKS * port + bank]
+          |-> bank_enable && !bank_write_enable)
+        else $error("crossbar loads a bank word without a read");
+    end
+
     source_bank u_bank (
       .clk          (clk),
+      .test_enable  (scan_en),
       .chip_enable  (bank_enable),
       .write_enable (bank_write_enable),
       .address      (bank_address),
@@ -407,6 +430,7 @@
 
   table_memory u_job_table_low (
     .clk           (clk),
+    .test_enable   (scan_en),
     .write_enable  (job_table_write_enable),
     .write_address (job_table_write_address),
     .write_data    (job_table_write_data[63:0]),
@@ -417,6 +441,7 @@
 
   table_memory u_job_table_high (
     .clk           (clk),
+    .test_enable   (scan_en),
     .write_enable  (job_table_write_enable),
     .write_address (job_table_write_address),
     .write_data    (job_table_write_data[127:64]),
@@ -427,6 +452,7 @@
 
   table_memory u_primary_digests (
     .clk           (clk),
+    .test_enable   (scan_en),
     .write_enable  (primary_write_enable),
     .write_address (primary_write_address),
     .write_data    (primary_write_data),
@@ -437,6 +463,7 @@
 
   table_memory u_shadow_digests (
     .clk           (clk),
+    .test_enable   (scan_en),
     .write_enable  (shadow_write_enable),
     .write_address (shadow_write_address),
     .write_data    (shadow_write_data),
