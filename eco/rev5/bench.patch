diff -ruN a/tb/websterite_sch_tb_pkg.sv b/tb/websterite_sch_tb_pkg.sv
--- a/tb/websterite_sch_tb_pkg.sv
+++ b/tb/websterite_sch_tb_pkg.sv
@@ -37,7 +37,7 @@
   localparam bit [11:0] REG_JOBS_REPLAYED     = 12'h030;
   localparam bit [11:0] REG_OCCUPANCY         = 12'h034;
 
-  localparam bit [31:0] ID_VALUE              = 32'h5753_0004;
+  localparam bit [31:0] ID_VALUE              = 32'h5753_0005;
   localparam int        SAMPLE_RATE_RESET     = 8;
   localparam int        PROGRESS_LIMIT_RESET  = 4096;
   localparam int        IRQ_ENABLE_RESET      = 8'hFF;
diff -ruN a/tb/websterite_sch_tb_tests.svh b/tb/websterite_sch_tb_tests.svh
--- a/tb/websterite_sch_tb_tests.svh
+++ b/tb/websterite_sch_tb_tests.svh
@@ -724,6 +724,12 @@
 
       same_edge_digests();
       slot_sweeps();
+
+      // each premise of the equivalent mutants is checked in this run
+      if (model.information_checks == 0 || model.copy_order_checks == 0 || model.follower_checks == 0) begin
+        fail($sformatf("premises of the equivalent mutants checked %0d, %0d and %0d times, and none may be 0",
+                       model.information_checks, model.copy_order_checks, model.follower_checks));
+      end
     endtask
 
     // Digests that the blamed engine and others send at the edge of the
@@ -1579,6 +1585,8 @@
       rst_n_request = 1'b0;
       lite_rst_n_request = 1'b0;
       wait_cycles(8);
+      scan_shift_in_reset(16);
+      wait_cycles(8);
       rst_n_request = 1'b1;
       wait_cycles(8);
       lite_rst_n_request = 1'b1;
@@ -1651,6 +1659,17 @@
       release_across_both_resets(3);
     endtask
 
+    // Scan shift while both resets are held. scan_en opens every clock gate,
+    // whose own checks then expect each macro clock to follow clk. Flops
+    // without reset may change in shift, so both resets then stay asserted
+    // for their minimum length again.
+    task scan_shift_in_reset(int length);
+      scan_en = 1'b1;
+      wait_cycles(length);
+      scan_en = 1'b0;
+      $display("NOTE scan shift in reset: %0d cycles with scan_en high", length);
+    endtask
+
     // ==========================================================================
     // lengths: rejected, capacity and back-to-back short jobs
     // ==========================================================================
@@ -3005,7 +3024,7 @@
       write_register(REG_SAMPLE_RATE, 0);
 
       // identifier of this revision, and the register reads 0
-      expect_register(REG_ID, 32'h5753_0004);
+      expect_register(REG_ID, 32'h5753_0005);
       expect_register(REG_QUARANTINE_SET, 0);
 
       // 0 bits and a cleared byte strobe do nothing
