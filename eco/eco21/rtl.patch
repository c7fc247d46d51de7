diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 2467f1e..80b778d 100644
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
@@ -92,6 +92,7 @@ module register_file (
   logic        setting_pending;
   logic        setting_acknowledge_sync;
   logic        setting_start;
+  logic        setting_in_flight;
 
   logic        status_request_sync;
   logic        status_acknowledge;
@@ -128,7 +129,7 @@ module register_file (
       ADDRESS_THRESHOLD:      read_value = {15'd0, threshold};
       ADDRESS_DEFAULT0:       read_value = {8'd0, default0[7:0], 7'd0, default0[16:8]};
       ADDRESS_DEFAULT1:       read_value = {8'd0, default1[7:0], 7'd0, default1[16:8]};
-      ADDRESS_STATUS:         read_value = {30'd0, config_in_flight, !unconfigured_sync};
+      ADDRESS_STATUS:         read_value = {29'd0, setting_in_flight, config_in_flight, !unconfigured_sync};
       ADDRESS_LATENCY:        read_value = {16'd0, status_winner, status_refine};
       ADDRESS_BLOCKS:         read_value = status_blocks;
       ADDRESS_SENSOR_CONTROL: read_value = {18'd0, sensor_trim, 7'd0, sensor_enable};
@@ -244,6 +245,7 @@ module register_file (
   );
 
   assign setting_start = !setting_request && !setting_acknowledge_sync && setting_pending;
+  assign setting_in_flight = setting_pending || setting_request || setting_acknowledge_sync;
 
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
