diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 2467f1e..cb69299 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -44,7 +44,7 @@ module register_file (
   localparam logic [15:0] ADDRESS_SENSOR_CODE = 16'h0028;
 
   localparam logic [15:0] ID_BLOCK = 16'h1BC5;
-  localparam logic [15:0] ID_REVISION = 16'h0200;
+  localparam logic [15:0] ID_REVISION = 16'h0201;
   localparam logic [4:0]  RESET_WIDTH = 5'd30;
   localparam logic [7:0]  RESET_HEIGHT = 8'd135;
   localparam logic [7:0]  RESET_LAMBDA = 8'd4;
