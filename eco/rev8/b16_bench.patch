diff -ruN a/tb/websterite_sch_tb_pkg.sv b/tb/websterite_sch_tb_pkg.sv
--- a/tb/websterite_sch_tb_pkg.sv
+++ b/tb/websterite_sch_tb_pkg.sv
@@ -37,7 +37,7 @@
   localparam bit [11:0] REG_JOBS_REPLAYED     = 12'h030;
   localparam bit [11:0] REG_OCCUPANCY         = 12'h034;
 
-  localparam bit [31:0] ID_VALUE              = 32'h5753_1004;
+  localparam bit [31:0] ID_VALUE              = 32'h5753_1008;
   localparam int        SAMPLE_RATE_RESET     = 8;
   localparam int        PROGRESS_LIMIT_RESET  = 4096;
   localparam int        IRQ_ENABLE_RESET      = 8'hFF;
diff -ruN a/tb/websterite_sch_tb_tests.svh b/tb/websterite_sch_tb_tests.svh
--- a/tb/websterite_sch_tb_tests.svh
+++ b/tb/websterite_sch_tb_tests.svh
@@ -2097,8 +2097,8 @@
       // reset values
       expect_register(REG_ID, ID_VALUE);
       read_register(REG_ID, data);
-      if (data[31:16] != 16'h5753 || data[15:8] != ((NUM_BANKS == 20) ? 8'd0 : 8'(NUM_BANKS)) || data[7:0] != 8'd4) begin
-        fail($sformatf("ID %08h does not name revision 4 at %0d banks", data, NUM_BANKS));
+      if (data[31:16] != 16'h5753 || data[15:8] != ((NUM_BANKS == 20) ? 8'd0 : 8'(NUM_BANKS)) || data[7:0] != 8'd8) begin
+        fail($sformatf("ID %08h does not name revision 8 at %0d banks", data, NUM_BANKS));
       end
       expect_register(REG_SAMPLE_RATE, 8);
       expect_register(REG_PROGRESS_LIMIT, 32'h1000);
