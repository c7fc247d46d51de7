diff -ruN a/tb/ibc_bench_pkg.sv b/tb/ibc_bench_pkg.sv
--- a/tb/ibc_bench_pkg.sv	2026-12-21 21:20:26.360842221 +0000
+++ b/tb/ibc_bench_pkg.sv	2026-12-21 21:33:10.342976081 +0000
@@ -98,7 +98,7 @@
       4: return "cost16";
       5: return "vx16";
       6: return "vy16";
-      default: return "reserved[8:0]";
+      default: return "origin";
     endcase
   endfunction
 
@@ -133,10 +133,10 @@
 
   function automatic string describe_beat(int beat, logic [63:0] value);
     if (beat == 0) begin
-      return $sformatf("tag %0d no_vector %0d map_count %0d list_length %0d cost16 %0d vector (%0d,%0d)",
+      return $sformatf("tag %0d no_vector %0d map_count %0d list_length %0d cost16 %0d vector (%0d,%0d) origin %03h",
                        beat0_field(value, 0), beat0_field(value, 1), beat0_field(value, 2),
                        beat0_field(value, 3), beat0_field(value, 4), beat0_field(value, 5),
-                       beat0_field(value, 6));
+                       beat0_field(value, 6), beat0_field(value, 7));
     end
     return $sformatf("q%0d costq %0d vector (%0d,%0d), q%0d costq %0d vector (%0d,%0d)",
                      2 * beat - 2, quadrant_field(value[31:0], 0), quadrant_field(value[31:0], 1),
diff -ruN a/tb/ibc_search_tb.sv b/tb/ibc_search_tb.sv
--- a/tb/ibc_search_tb.sv	2026-12-21 21:20:26.360904427 +0000
+++ b/tb/ibc_search_tb.sv	2026-12-21 21:33:12.932181844 +0000
@@ -120,8 +120,22 @@
   string test_name = "";
   string case_name = "";
   string case_dir = "";
+  string more_cases [$];
   int seed = 1;
 
+  // cases are read from the tests/cases folder of the tree that holds this file, so that a patched copy
+  // of the project under build/ reads its own regenerated cases while the run starts from the root
+  localparam string BENCH_FILE = `__FILE__;
+  localparam string BENCH_PATH = "tb/ibc_search_tb.sv";
+
+  function automatic string case_root();
+    int length = BENCH_FILE.len() - BENCH_PATH.len();
+    if (length < 0 || BENCH_FILE.substr(length, BENCH_FILE.len() - 1) != BENCH_PATH) begin
+      return "tests/cases/";
+    end
+    return {BENCH_FILE.substr(0, length - 1), "tests/cases/"};
+  endfunction
+
   logic [31:0]  counts [7];
   logic [47:0]  registers [MAX_REGISTERS];
   logic [31:0]  commands [MAX_COMMANDS];
@@ -1227,6 +1241,44 @@
     u_register.read_check(ADDR_ID, ID_VALUE, "first access after a register reset in test mode");
   endtask
 
+  // a group that writes all five configuration registers
+  function automatic bit writes_configuration(int group);
+    bit [4:0] written = '0;
+    for (int index = group_first[group]; index < group_last[group]; index++) begin
+      for (int register_index = 0; register_index < 5; register_index++) begin
+        written[register_index] |= registers[index][47:32] == RW_ADDRESS[register_index];
+      end
+    end
+    return written == 5'h1F;
+  endfunction
+
+  // a case after the first one starts from a core reset, and its arrays are loaded while the core is held,
+  // because the drivers show the first beats of the new case during the reset
+  task automatic next_case(string name);
+    traffic_on = 0;
+    case_dir = {case_root(), name};
+    fork
+      core_reset(8, 0);
+      begin
+        wait (rst_n === 1'b0);
+        load_case();
+      end
+    join
+
+    // the register file keeps the configuration of the case before
+    if (!writes_configuration(0)) begin
+      error($sformatf("case %s follows another case in this run, so it must write the whole configuration first",
+                      name));
+      stop_run();
+    end
+    write_group(0, 0, 0);
+    wait_status(1, $sformatf("configuration of case %s", name));
+    start_traffic();
+    run_markers();
+    wait_results();
+    end_checks();
+  endtask
+
   task automatic sensor_reset_sequence();
     logic [31:0] value;
     int previous_code;
@@ -1280,7 +1332,10 @@
       "sensor": case_name = "corner";
       "sensor_reset": case_name = "lag1";
       "flood": case_name = "workload";
-      "edges": case_name = "edges";
+      "edges": begin
+        case_name = "edges";
+        more_cases = '{"origin"};
+      end
       "config": case_name = "config";
       "reg_reset": case_name = "reg_reset";
       default: begin
@@ -1288,8 +1343,10 @@
         stop_run();
       end
     endcase
-    void'($value$plusargs("case=%s", case_name));
-    case_dir = {"tests/cases/", case_name};
+    if ($value$plusargs("case=%s", case_name)) begin
+      more_cases.delete();
+    end
+    case_dir = {case_root(), case_name};
     void'($value$plusargs("case_dir=%s", case_dir));
     $display("test %s, case %s, seed %0d", test_name, case_dir, seed);
     load_case();
@@ -1483,6 +1540,9 @@
       end
       default: ;
     endcase
+    foreach (more_cases[index]) begin
+      next_case(more_cases[index]);
+    end
     end_run();
   end
 
