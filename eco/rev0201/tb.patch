diff --git a/tb/ibc_bench_pkg.sv b/tb/ibc_bench_pkg.sv
index 1c75f4f..bccca86 100644
--- a/tb/ibc_bench_pkg.sv
+++ b/tb/ibc_bench_pkg.sv
@@ -16,7 +16,7 @@ package ibc_bench_pkg;
   localparam logic [15:0] ADDR_SENSOR_CONTROL = 16'h0024;
   localparam logic [15:0] ADDR_SENSOR_CODE    = 16'h0028;
 
-  localparam logic [31:0] ID_VALUE = 32'h1BC5_0200;
+  localparam logic [31:0] ID_VALUE = 32'h1BC5_0201;
 
   localparam int RW_COUNT = 6;
   localparam logic [15:0] RW_ADDRESS [RW_COUNT] = '{
diff --git a/tb/reset_check_tb.sv b/tb/reset_check_tb.sv
index e09904e..200da0e 100644
--- a/tb/reset_check_tb.sv
+++ b/tb/reset_check_tb.sv
@@ -6,7 +6,7 @@ module reset_check_tb;
   localparam realtime REGISTER_PERIOD = 5.0;
   localparam realtime SENSOR_PERIOD = 20.0;
   localparam int RESET_CYCLES = 4;
-  localparam logic [31:0] ID_VALUE = 32'h1BC5_0200;
+  localparam logic [31:0] ID_VALUE = 32'h1BC5_0201;
 
   logic         clk;
   logic         rst_n;
