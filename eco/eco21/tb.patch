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
diff --git a/tb/ibc_search_tb.sv b/tb/ibc_search_tb.sv
index 6fbf390..fcb50d1 100644
--- a/tb/ibc_search_tb.sv
+++ b/tb/ibc_search_tb.sv
@@ -38,11 +38,17 @@ module ibc_search_tb;
     end
   end
 
+  // the sensor run stops sensor_clk for a while; it stops low and keeps its phase
+  localparam realtime SENSOR_PERIOD = 20.0;
+  bit sensor_clock_stopped = 0;
+
   initial begin
     #3.7;
     forever begin
-      sensor_clk = ~sensor_clk;
-      #10.0;
+      if (!sensor_clock_stopped || sensor_clk) begin
+        sensor_clk = ~sensor_clk;
+      end
+      #(SENSOR_PERIOD / 2.0);
     end
   end
 
@@ -838,8 +844,8 @@ module ibc_search_tb;
     logic [31:0] value;
     for (int poll = 0; poll < 400; poll++) begin
       u_register.read(ADDR_STATUS, value);
-      if (value[31:2] != 0) begin
-        error($sformatf("%s: STATUS reads 0x%08h, bits 31:2 must be 0", step, value));
+      if (value[31:3] != 0) begin
+        error($sformatf("%s: STATUS reads 0x%08h, bits 31:3 must be 0", step, value));
       end
       if (!value[1] && (value[0] || !need_configured)) begin
         return;
@@ -849,6 +855,62 @@ module ibc_search_tb;
     stop_run();
   endtask
 
+  // STATUS[2] is set from a SENSOR_CONTROL write until the sensor_clk domain has taken the setting and the
+  // handshake is over. The sensor side puts the new code out two edges after it takes a setting and drops
+  // its acknowledge three edges after at the earliest, so sensor_code shows the setting by the first read
+  // that finds the bit clear. A timed call follows a single write, and a read taken eight cycles of each
+  // clock after the write's reg_ack must find the bit clear.
+  task automatic wait_setting(int code, string step, bit set_first = 1, bit timed = 0);
+    logic [31:0] value;
+    int reads = 0;
+    realtime written = u_register.ack_time;
+    realtime bound = 8.0 * (SENSOR_PERIOD + reg_period);
+    realtime sampled;
+    do begin
+      u_register.read(ADDR_STATUS, value);
+      reads++;
+      sampled = u_register.ack_time - reg_period;
+      if (value[31:3] != 0) begin
+        error($sformatf("%s: STATUS reads 0x%08h, bits 31:3 must be 0", step, value));
+      end
+      if (reads == 1 && set_first && value[2] !== 1'b1) begin
+        error($sformatf("%s: STATUS reads 0x%08h in the first read, bit 2 must be set while the setting is in flight",
+                        step, value));
+      end
+      if (timed && value[2] === 1'b1 && sampled - written >= bound) begin
+        error($sformatf("%s: STATUS[2] still reads 1 %0.1f ns after the write's reg_ack, the bound is %0.1f ns", step,
+                        sampled - written, bound));
+        timed = 0;
+      end
+    end while (value[2] === 1'b1 && reads < 200);
+    if (value[2] !== 1'b0) begin
+      error($sformatf("%s: STATUS still reads 0x%08h after %0d reads", step, value, reads));
+      return;
+    end
+    if (sensor_code !== 10'(code)) begin
+      error($sformatf("%s: STATUS[2] reads 0 with sensor_code %0d, expected %0d from the setting", step, sensor_code,
+                      code));
+    end
+    for (int index = 0; index < 3; index++) begin
+      u_register.read(ADDR_STATUS, value);
+      if (value[2] !== 1'b0) begin
+        error($sformatf("%s: STATUS reads 0x%08h after bit 2 cleared with no write since", step, value));
+      end
+    end
+    $display("%s: STATUS[2] cleared at read %0d", step, reads);
+  endtask
+
+  task automatic expect_setting_busy(int reads, string step);
+    logic [31:0] value;
+    for (int index = 0; index < reads; index++) begin
+      u_register.read(ADDR_STATUS, value);
+      if (value[2] !== 1'b1) begin
+        error($sformatf("%s: STATUS reads 0x%08h at read %0d, bit 2 must stay set", step, value, index + 1));
+        return;
+      end
+    end
+  endtask
+
   // a decoy write of another value goes ahead of each write, so that a lost pending write shows in the results
   task automatic write_group(int group, bit back_to_back, bit decoy);
     logic [31:0] ignored;
@@ -896,13 +958,16 @@ module ibc_search_tb;
     return written == 5'h1F;
   endfunction
 
-  task automatic register_reset();
+  // the configuration and the reset setting are pending from the reset on, and the core stays configured
+  task automatic register_reset(int cycles = 8);
     @(negedge reg_clk);
     reg_rst_n = 1'b0;
-    $display("register reset at %t after %0d blocks", $realtime, blocks_done);
-    repeat (8) @(negedge reg_clk);
+    $display("register reset of %0d cycles at %t after %0d blocks", cycles, $realtime, blocks_done);
+    repeat (cycles) @(negedge reg_clk);
     reg_rst_n = 1'b1;
-    u_register.read_check(ADDR_LAMBDA, RW_RESET[1], "first access after the register reset");
+    u_register.read_check(ADDR_STATUS, 32'h0000_0007, "first access after the register reset");
+    wait_setting(0, "reset setting after the register reset", 0);
+    u_register.read_check(ADDR_LAMBDA, RW_RESET[1], "LAMBDA after the register reset");
     check_reset_values("registers after the register reset");
     u_register.read_check(ADDR_ID, ID_VALUE, "ID after the register reset");
   endtask
@@ -1171,8 +1236,9 @@ module ibc_search_tb;
       // a transfer needs more than the two cycles of the read that follows the last write
       u_register.access(1'b0, ADDR_STATUS, 32'h0, value);
       u_register.close();
-      if (value[1] !== 1'b1) begin
-        error($sformatf("STATUS reads 0x%08h right after back-to-back configuration writes, bit 1 must be set", value));
+      if (value[2:1] !== 2'b11) begin
+        error($sformatf("STATUS reads 0x%08h right after back-to-back configuration and SENSOR_CONTROL writes, bits 2 and 1 must be set",
+                        value));
       end
       for (int index = 0; index < RW_COUNT; index++) begin
         u_register.read_check(RW_ADDRESS[index], (pattern[round] ^ (32'h0101_0101 * index)) & RW_MASK[index],
@@ -1251,6 +1317,7 @@ module ibc_search_tb;
     u_register.access(1'b1, ADDR_SENSOR_CONTROL, 32'h0000_0501, ignored);
     u_register.access(1'b1, ADDR_SENSOR_CONTROL, 32'h0000_2A01, ignored);
     u_register.close();
+    wait_setting(code_of(417, 'h2A), "back-to-back SENSOR_CONTROL writes");
     u_register.read_check(ADDR_SENSOR_CONTROL, 32'h0000_2A01, "SENSOR_CONTROL after back-to-back writes");
     wait_sensor_code(code_of(417, 'h2A), code_of(417, 'h05), "back-to-back SENSOR_CONTROL writes");
     for (int repeat_read = 0; repeat_read < 4; repeat_read++) begin
@@ -1261,14 +1328,41 @@ module ibc_search_tb;
     set_temperature(600);
     wait_sensor_code(code_of(600, 'h2A), code_of(417, 'h2A), "temperature change");
 
+    // writes while a transfer is in flight are held and sent after it, and the bit stays set until the last lands
+    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0301);
+    expect_setting_busy(3, "write during a transfer");
+    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0401);
+    expect_setting_busy(3, "write during a transfer");
+    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0701);
+    wait_setting(code_of(600, 'h07), "writes during a transfer");
+
+    // a write while sensor_clk is stopped, and sensor_clk stopped in mid-transfer with a write held behind it
+    @(negedge sensor_clk);
+    sensor_clock_stopped = 1;
+    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0C01);
+    expect_setting_busy(20, "write with sensor_clk stopped");
+    sensor_clock_stopped = 0;
+    wait_setting(code_of(600, 'h0C), "sensor_clk running again", 0);
+    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0D01);
+    @(negedge sensor_clk);
+    @(negedge sensor_clk);
+    sensor_clock_stopped = 1;
+    expect_setting_busy(20, "sensor_clk stopped in mid-transfer");
+    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0E01);
+    expect_setting_busy(4, "write held while sensor_clk is stopped");
+    sensor_clock_stopped = 0;
+    wait_setting(code_of(600, 'h0E), "sensor_clk running again after a stop in mid-transfer", 0);
+
     // disable, then enable with a code that wraps
     u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_3F00);
+    wait_setting(0, "disable", 1, 1);
     repeat (8) @(negedge sensor_clk);
     if (sensor_code !== 10'h0) begin
       error($sformatf("sensor_code is %0d with the sensor disabled, expected 0", sensor_code));
     end
     set_temperature(1000);
     u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_3F01);
+    wait_setting(code_of(1000, 'h3F), "enable with a wrapping code", 1, 1);
     wait_sensor_code(code_of(1000, 'h3F), code_of(600, 'h2A), "enable with a wrapping code");
   endtask
 
@@ -1314,6 +1408,7 @@ module ibc_search_tb;
     @(negedge sensor_clk);
     test_mode = 1'b1;
     u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_3F01);
+    wait_setting(0, "enable written in test mode, which stops the macro's clock alone", 1, 1);
     repeat (16) @(negedge sensor_clk);
     for (int repeat_read = 0; repeat_read < 4; repeat_read++) begin
       u_register.read_check(ADDR_SENSOR_CODE, 32'h0, "SENSOR_CODE after an enable written in test mode");
@@ -1414,14 +1509,32 @@ module ibc_search_tb;
 
     set_temperature(417);
     u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_1501);
+    wait_setting(code_of(417, 'h15), "enable before the sensor reset", 1, 1);
     wait_sensor_code(code_of(417, 'h15), -1, "enable before the sensor reset");
     previous_code = code_of(417, 'h15);
 
-    // sensor reset alone, with a trim transfer in flight; the register copy must stop following the sensor
-    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_1601);
+    // sensor reset alone after a completed transfer: the sensor is disabled while STATUS[2] stays clear
+    @(negedge sensor_clk);
+    sensor_rst_n = 1'b0;
+    $display("sensor reset with no transfer in flight at %t", $realtime);
+    repeat (6) @(negedge sensor_clk);
+    sensor_rst_n = 1'b1;
+    u_register.read_check(ADDR_STATUS, 32'h0000_0001, "first access after a sensor reset with no transfer in flight");
+    repeat (4) @(negedge sensor_clk);
+    if (sensor_code !== 10'h0) begin
+      error($sformatf("sensor_code is %0d after a sensor reset, the sensor must stay disabled", sensor_code));
+    end
+    u_register.read_check(ADDR_SENSOR_CONTROL, 32'h0000_1501, "SENSOR_CONTROL after the sensor reset");
+    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_1501);
+    wait_setting(code_of(417, 'h15), "enable again after the sensor reset", 1, 1);
+
+    // sensor reset alone, with a trim transfer that starts as the reset does, so that the sensor has not taken it
+    // when its domain enters reset; the transfer waits for the reset to end, and the register copy must stop
+    // following the sensor
     @(negedge sensor_clk);
     sensor_rst_n = 1'b0;
     $display("sensor reset at %t", $realtime);
+    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_1601);
     repeat (4) @(negedge sensor_clk);
     set_temperature(500);
     repeat (5) @(negedge sensor_clk);
@@ -1430,13 +1543,39 @@ module ibc_search_tb;
       error($sformatf("SENSOR_CODE reads 0x%08h during the sensor reset, expected it to hold %0d or %0d", value,
                       previous_code, code_of(417, 'h16)));
     end
+    expect_setting_busy(1, "sensor reset with a setting in flight");
     @(negedge sensor_clk);
     sensor_rst_n = 1'b1;
 
     // first access after the reset
+    expect_setting_busy(1, "first access after the sensor reset");
+    wait_setting(code_of(500, 'h16), "setting held across the sensor reset", 0);
+
+    // sensor reset alone after the sensor took a setting and before the handshake is over: the setting is lost
+    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_1701);
+    for (int edge_count = 0; edge_count < 20 && sensor_code !== 10'(code_of(500, 'h17)); edge_count++) begin
+      @(negedge sensor_clk);
+    end
+    if (sensor_code !== 10'(code_of(500, 'h17))) begin
+      error($sformatf("sensor_code is %0d, the setting of trim 0x17 never reached the sensor", sensor_code));
+    end
+    @(negedge sensor_clk);
+    sensor_rst_n = 1'b0;
+    $display("sensor reset after the setting was taken at %t", $realtime);
+    repeat (10) @(negedge sensor_clk);
+    sensor_rst_n = 1'b1;
+    u_register.read_check(ADDR_STATUS, 32'h0000_0001, "first access after a sensor reset that dropped a taken setting");
+    repeat (4) @(negedge sensor_clk);
+    if (sensor_code !== 10'h0) begin
+      error($sformatf("sensor_code is %0d after a sensor reset dropped the setting, the sensor must stay disabled",
+                      sensor_code));
+    end
+    u_register.read_check(ADDR_SENSOR_CONTROL, 32'h0000_1701, "SENSOR_CONTROL after the sensor reset");
+
     u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0901);
+    wait_setting(code_of(500, 'h09), "first write after the sensor resets", 1, 1);
     u_register.read_check(ADDR_SENSOR_CONTROL, 32'h0000_0901, "SENSOR_CONTROL after the sensor reset");
-    wait_sensor_code(code_of(500, 'h09), previous_code, "first write after the sensor reset", code_of(417, 'h16));
+    wait_sensor_code(code_of(500, 'h09), code_of(500, 'h16), "first write after the sensor resets", code_of(500, 'h17));
   endtask
 
   initial begin : sequence_main
@@ -1527,14 +1666,16 @@ module ibc_search_tb;
       end
     join_none
 
-    // first accesses after each reset
+    // first accesses after each reset; the reset setting waits for the sensor domain
     wait (reg_rst_n);
     u_register.read_check(ADDR_ID, ID_VALUE, "first access after the register reset");
+    expect_setting_busy(1, "reset setting before the sensor reset ends");
     wait (sensor_rst_n);
     u_register.read(ADDR_SENSOR_CODE, value);
     if (value[16] !== 1'b0) begin
       error($sformatf("SENSOR_CODE reads 0x%08h after reset, no code can be captured with the sensor disabled", value));
     end
+    wait_setting(0, "reset setting at power-up", 0);
 
     // configuration
     if (test_name == "reg_reset") begin
@@ -1577,12 +1718,17 @@ module ibc_search_tb;
       end
       "core_reset": begin
         wait_mid_block((command_count / 3 < 12) ? command_count / 3 : 12);
+
+        // a setting in flight across a core reset goes on undisturbed
+        u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0B01);
         core_reset(8, 1);
         command_hold = 1;
         u_register.read(ADDR_STATUS, value);
-        if (value[31:2] != 0) begin
-          error($sformatf("STATUS reads 0x%08h in the first access after the core reset", value));
+        if (value[31:3] != 0 || value[2] !== 1'b1) begin
+          error($sformatf("STATUS reads 0x%08h in the first access after the core reset, bit 2 must be set with the setting in flight",
+                          value));
         end
+        wait_setting(code_of(sensor_feed_pkg::temperature_code, 'h0B), "setting written before the core reset", 0);
         check_first_block("LATENCY after the first block since the core reset");
         command_hold = command_count;
         wait_mid_block((command_count / 4 < 7) ? command_count / 4 : 7);
@@ -1597,6 +1743,13 @@ module ibc_search_tb;
         command_hold = 1;
         rst_n = 1'b1;
         u_register.read(ADDR_STATUS, value);
+        if (value[31:3] != 0 || value[2] !== 1'b0) begin
+          error($sformatf("STATUS reads 0x%08h in the first access after the short core reset, bit 2 must be clear",
+                          value));
+        end
+        if (sensor_code !== 10'(code_of(sensor_feed_pkg::temperature_code, 'h0B))) begin
+          error($sformatf("sensor_code is %0d after a core reset, which must leave the sensor alone", sensor_code));
+        end
         check_first_block("LATENCY after the first block since the short core reset");
         command_hold = command_count;
       end
@@ -1607,13 +1760,21 @@ module ibc_search_tb;
         u_register.access(1'b1, ADDR_LAMBDA, RW_RESET[1], value);
         u_register.access(1'b1, ADDR_SENSOR_CONTROL, 32'h0000_1201, value);
         u_register.close();
-        register_reset();
+        register_reset(20);
 
         // SENSOR_CONTROL is back to disabled, and the sensor must follow it
         repeat (12) @(negedge sensor_clk);
         if (sensor_code !== 10'h0) begin
           error($sformatf("sensor_code is %0d after the register reset disabled the sensor, expected 0", sensor_code));
         end
+
+        // register resets of the shortest length that the interface allows, 100 ns, entered in each reg_clk
+        // cycle of a setting transfer
+        for (int delay = 0; delay < 32; delay++) begin
+          u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0001 | (32'(delay) << 8));
+          repeat (delay) @(negedge reg_clk);
+          register_reset(20);
+        end
       end
       "idle_reset": begin
         wait_results();
diff --git a/tb/register_master.sv b/tb/register_master.sv
index cc190da..9c8be5d 100644
--- a/tb/register_master.sv
+++ b/tb/register_master.sv
@@ -20,6 +20,7 @@ module register_master (
   bit ack_before = 0;
   bit request_open = 0;
   bit sensor_enable_written = 0;
+  realtime ack_time = 0;
   int timeout_edges = 400;
 
   initial begin
@@ -92,6 +93,7 @@ module register_master (
       end
     end while (reg_ack !== 1'b1);
     read_data = reg_rdata;
+    ack_time = $realtime;
     note_progress();
     if (strict && waited != 2) begin
       error($sformatf("reg_ack for %s came %0d cycles after reg_req rose, expected 2",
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
