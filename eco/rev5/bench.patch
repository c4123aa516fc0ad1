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
@@ -3005,7 +3011,7 @@
       write_register(REG_SAMPLE_RATE, 0);
 
       // identifier of this revision, and the register reads 0
-      expect_register(REG_ID, 32'h5753_0004);
+      expect_register(REG_ID, 32'h5753_0005);
       expect_register(REG_QUARANTINE_SET, 0);
 
       // 0 bits and a cleared byte strobe do nothing
