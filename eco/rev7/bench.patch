diff -ruN a/tb/websterite_sch_tb_pkg.sv b/tb/websterite_sch_tb_pkg.sv
--- a/tb/websterite_sch_tb_pkg.sv
+++ b/tb/websterite_sch_tb_pkg.sv
@@ -37,7 +37,7 @@
   localparam bit [11:0] REG_JOBS_REPLAYED     = 12'h030;
   localparam bit [11:0] REG_OCCUPANCY         = 12'h034;
 
-  localparam bit [31:0] ID_VALUE              = 32'h5753_0006;
+  localparam bit [31:0] ID_VALUE              = 32'h5753_0007;
   localparam int        SAMPLE_RATE_RESET     = 8;
   localparam int        PROGRESS_LIMIT_RESET  = 4096;
   localparam int        IRQ_ENABLE_RESET      = 8'hFF;
diff -ruN a/tb/websterite_sch_tb_tests.svh b/tb/websterite_sch_tb_tests.svh
--- a/tb/websterite_sch_tb_tests.svh
+++ b/tb/websterite_sch_tb_tests.svh
@@ -3322,7 +3322,7 @@
       write_register(REG_SAMPLE_RATE, 0);
 
       // identifier of this revision, and the register reads 0
-      expect_register(REG_ID, 32'h5753_0006);
+      expect_register(REG_ID, 32'h5753_0007);
       expect_register(REG_QUARANTINE_SET, 0);
 
       // 0 bits and a cleared byte strobe do nothing
