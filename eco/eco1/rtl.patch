diff -ruN a/rtl/candidate_unit.sv b/rtl/candidate_unit.sv
--- a/rtl/candidate_unit.sv	2026-12-21 21:20:26.359005315 +0000
+++ b/rtl/candidate_unit.sv	2026-12-21 21:20:26.573533204 +0000
@@ -22,6 +22,7 @@
   output logic [7:0]                   map_count,
   input  logic [2:0]                   list_read_index,
   output logic [VECTOR_BITS-1:0]       list_read_vector,
+  output logic [4:0]                   list_read_position,
 
   // history insert of the block winner
   input  logic                         history_insert,
@@ -387,6 +388,7 @@
       vector |= {VECTOR_BITS{selected == 5'(index)}} & raw_vector[index];
     end
     list_read_vector <= vector;
+    list_read_position <= selected;
   end
 
   // snapshot count for the result, over two cycles
diff -ruN a/rtl/cost_decision.sv b/rtl/cost_decision.sv
--- a/rtl/cost_decision.sv	2026-12-21 21:20:26.359221831 +0000
+++ b/rtl/cost_decision.sv	2026-12-21 21:20:26.585615970 +0000
@@ -18,6 +18,7 @@
   // candidate whose first slice is requested
   input  logic                          chosen_valid,
   input  logic [VECTOR_BITS-1:0]        chosen_vector,
+  input  logic [4:0]                    chosen_position,
 
   // sums from the difference array
   input  logic                          sad_valid,
@@ -38,6 +39,7 @@
   output logic                          decision_valid,
   output logic [COST_BITS-1:0]          block_cost,
   output logic [VECTOR_BITS-1:0]        block_vector,
+  output logic [8:0]                    block_origin,
   output logic [3:0][QUAD_COST_BITS-1:0] quadrant_cost,
   output logic [3:0][VECTOR_BITS-1:0]   quadrant_vector
 );
@@ -60,6 +62,7 @@
   // penalty of a chosen candidate
   logic                   chosen_stage;
   logic [VECTOR_BITS-1:0] chosen_stage_vector;
+  logic [4:0]             chosen_stage_position;
   logic [4:0]             chosen_stage_half;
 
   always_ff @(posedge clk) begin
@@ -83,6 +86,7 @@
       vx_magnitude = vx[8] ? 8'(-vx) : 8'(vx);
       vy_magnitude = vy[7] ? 8'(-vy) : 8'(vy);
       chosen_stage_vector <= chosen_vector;
+      chosen_stage_position <= chosen_position;
       chosen_stage_half <= 5'(component_half_bits(vx_magnitude)) + 5'(component_half_bits(vy_magnitude)) + 5'd1;
     end
   end
@@ -90,6 +94,7 @@
   // chosen candidates wait here for their sums, in request order, with the penalty halved
   // because a vector always takes an even number of bits
   logic [QUEUE_DEPTH-1:0][VECTOR_BITS-1:0]  queue_vector;
+  logic [QUEUE_DEPTH-1:0][4:0]              queue_position;
   logic [QUEUE_DEPTH-1:0][PENALTY_BITS-1:0] queue_penalty;
   logic [1:0]                               queue_write;
   logic [1:0]                               queue_read;
@@ -114,6 +119,7 @@
   always_ff @(posedge clk) begin
     if (chosen_stage) begin
       queue_vector[queue_write] <= chosen_stage_vector;
+      queue_position[queue_write] <= chosen_stage_position;
       queue_penalty[queue_write] <= PENALTY_BITS'(lambda) * PENALTY_BITS'(chosen_stage_half);
     end
   end
@@ -140,6 +146,7 @@
   logic [COST_BITS-1:0]               cost_block;
   logic [3:0][QUAD_COST_BITS-1:0]     cost_quadrant;
   logic [VECTOR_BITS-1:0]             cost_vector;
+  logic [4:0]                         cost_position;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -151,10 +158,12 @@
 
   // the oldest entry is read a cycle early, its sums come nine or more cycles after the choice
   logic [VECTOR_BITS-1:0]  head_vector;
+  logic [4:0]              head_position;
   logic [PENALTY_BITS-1:0] head_penalty;
 
   always_ff @(posedge clk) begin
     head_vector <= queue_vector[queue_read];
+    head_position <= queue_position[queue_read];
     head_penalty <= queue_penalty[queue_read];
   end
 
@@ -163,6 +172,7 @@
       cost_final <= sad_tag[TAG_FINAL];
       cost_point <= sad_tag[TAG_POINT];
       cost_vector <= head_vector;
+      cost_position <= head_position;
       cost_block <= COST_BITS'(sad_block) + COST_BITS'({head_penalty, 1'b0});
       for (int quadrant = 0; quadrant < 4; quadrant++) begin
         cost_quadrant[quadrant] <= QUAD_COST_BITS'(sad_quadrant[quadrant]) + QUAD_COST_BITS'({head_penalty, 1'b0});
@@ -195,6 +205,11 @@
       if (!best_valid || cost_block < block_cost) begin
         block_cost <= cost_block;
         block_vector <= cost_vector;
+        if (cost_point) begin
+          block_origin[3:0] <= {1'b1, cost_position[2:0]};
+        end else begin
+          block_origin <= {cost_position, 4'b0000};
+        end
       end
       for (int quadrant = 0; quadrant < 4; quadrant++) begin
         if (!best_valid || cost_quadrant[quadrant] < quadrant_cost[quadrant]) begin
diff -ruN a/rtl/ibc_search.sv b/rtl/ibc_search.sv
--- a/rtl/ibc_search.sv	2026-12-21 21:20:26.359377393 +0000
+++ b/rtl/ibc_search.sv	2026-12-21 21:20:31.249385125 +0000
@@ -153,6 +153,7 @@
   logic [7:0]                     map_count;
   logic [2:0]                     list_read_index;
   logic [VECTOR_BITS-1:0]         list_read_vector;
+  logic [4:0]                     list_read_position;
   logic                           history_insert;
   logic [VECTOR_BITS-1:0]         history_winner;
   logic [7:0]                     point_pass;
@@ -164,6 +165,7 @@
   logic [COST_BITS-1:0]           threshold;
   logic                           chosen_valid;
   logic [VECTOR_BITS-1:0]         chosen_vector;
+  logic [4:0]                     chosen_position;
   logic [7:0][9:0]                point_next_vx;
   logic [7:0][8:0]                point_next_vy;
   logic                           points_valid;
@@ -174,6 +176,7 @@
   logic                           decision_valid;
   logic [COST_BITS-1:0]           block_cost;
   logic [VECTOR_BITS-1:0]         block_vector;
+  logic [8:0]                     block_origin;
   logic [3:0][QUAD_COST_BITS-1:0] quadrant_cost;
   logic [3:0][VECTOR_BITS-1:0]    quadrant_vector;
 
@@ -404,6 +407,7 @@
     .map_count                 (map_count),
     .list_read_index           (list_read_index),
     .list_read_vector          (list_read_vector),
+    .list_read_position        (list_read_position),
     .history_insert            (history_insert),
     .history_winner            (history_winner),
     .point_pass                (point_pass),
@@ -413,6 +417,7 @@
     .threshold                 (threshold),
     .chosen_valid              (chosen_valid),
     .chosen_vector             (chosen_vector),
+    .chosen_position           (chosen_position),
     .points_valid              (points_valid),
     .point_vx                  (point_vx),
     .point_vy                  (point_vy),
@@ -421,6 +426,7 @@
     .decision_valid            (decision_valid),
     .block_cost                (block_cost),
     .block_vector              (block_vector),
+    .block_origin              (block_origin),
     .quadrant_cost             (quadrant_cost),
     .quadrant_vector           (quadrant_vector),
     .fetch_start               (fetch_start),
@@ -456,6 +462,7 @@
     .map_count        (map_count),
     .list_read_index  (list_read_index),
     .list_read_vector (list_read_vector),
+    .list_read_position (list_read_position),
     .history_insert   (history_insert),
     .history_winner   (history_winner),
     .point_vx         (point_next_vx),
@@ -477,6 +484,7 @@
     .threshold       (threshold),
     .chosen_valid    (chosen_valid),
     .chosen_vector   (chosen_vector),
+    .chosen_position (chosen_position),
     .sad_valid       (sad_valid),
     .sad_tag         (sad_tag),
     .sad_block       (sad_block),
@@ -491,6 +499,7 @@
     .decision_valid  (decision_valid),
     .block_cost      (block_cost),
     .block_vector    (block_vector),
+    .block_origin    (block_origin),
     .quadrant_cost   (quadrant_cost),
     .quadrant_vector (quadrant_vector)
   );
diff -ruN a/rtl/search_control.sv b/rtl/search_control.sv
--- a/rtl/search_control.sv	2026-12-21 21:20:26.359746475 +0000
+++ b/rtl/search_control.sv	2026-12-21 22:22:45.425622950 +0000
@@ -62,6 +62,7 @@
   input  logic [7:0]                     map_count,
   output logic [2:0]                     list_read_index,
   input  logic [VECTOR_BITS-1:0]         list_read_vector,
+  input  logic [4:0]                     list_read_position,
   output logic                           history_insert,
   output logic [VECTOR_BITS-1:0]         history_winner,
   input  logic [7:0]                     point_pass,
@@ -73,6 +74,7 @@
   output logic [COST_BITS-1:0]           threshold,
   output logic                           chosen_valid,
   output logic [VECTOR_BITS-1:0]         chosen_vector,
+  output logic [4:0]                     chosen_position,
   input  logic                           points_valid,
   input  logic [7:0][VX_BITS-1:0]        point_vx,
   input  logic [7:0][VY_BITS-1:0]        point_vy,
@@ -81,6 +83,7 @@
   input  logic                           decision_valid,
   input  logic [COST_BITS-1:0]           block_cost,
   input  logic [VECTOR_BITS-1:0]         block_vector,
+  input  logic [8:0]                     block_origin,
   input  logic [3:0][QUAD_COST_BITS-1:0] quadrant_cost,
   input  logic [3:0][VECTOR_BITS-1:0]    quadrant_vector,
 
@@ -324,6 +327,7 @@
   logic [7:0]             load_slice_x;
   logic [6:0]             load_base_y;
   logic [VECTOR_BITS-1:0] load_vector;
+  logic [4:0]             load_position;
   logic                   load_final;
 
   always_comb begin
@@ -340,15 +344,18 @@
 
     if (state == STATE_PREDICT) begin
       load_vector = list_read_vector;
+      load_position = list_read_position;
       load_slice_x = {block_x[3:0], 4'b0000} + list_read_vector[VY_BITS +: 8];
       load_base_y = {block_y[2:0], 4'b0000} + list_read_vector[6:0];
       load_final = entry == last_entry;
     end else begin
       load_vector = '0;
+      load_position = '0;
       load_slice_x = '0;
       load_base_y = '0;
       for (int point = 0; point < 8; point++) begin
         load_vector |= {VECTOR_BITS{load_first[point]}} & {point_vx[point], point_vy[point]};
+        load_position |= {5{load_first[point]}} & 5'(point);
         load_slice_x |= {8{load_first[point]}} & point_slice_x[point];
         load_base_y |= {7{load_first[point]}} & point_base_y[point];
       end
@@ -405,6 +412,7 @@
             slice_tag <= TAG_BITS'({load_final, state == STATE_REFINE, 2'b01});
             chosen_valid <= 1'b1;
             chosen_vector <= load_vector;
+            chosen_position <= load_position;
             if (state == STATE_REFINE) begin
               points_left <= load_left;
             end
@@ -445,6 +453,7 @@
               candidate_final <= load_final;
               chosen_valid <= 1'b1;
               chosen_vector <= load_vector;
+              chosen_position <= load_position;
               points_left <= load_left;
               slice_index <= 3'd1;
               state <= STATE_REFINE;
@@ -490,11 +499,11 @@
   end
 
   // result of the block
-  logic [63:9]      result_summary;
+  logic [63:0]      result_summary;
   logic [3:0][31:0] result_quadrant;
 
   assign result_data = {result_quadrant[3], result_quadrant[2], result_quadrant[1], result_quadrant[0],
-                        result_summary, 9'd0};
+                        result_summary};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -510,15 +519,17 @@
     if (commit) begin
       logic [COST_BITS-1:0] cost;
       logic [VECTOR_BITS-1:0] vector;
+      logic [8:0] origin;
       logic [3:0][31:0] quadrant_field;
 
       cost = commit_empty ? '1 : block_cost;
       vector = commit_empty ? '0 : block_vector;
+      origin = commit_empty ? '1 : block_origin;
       for (int quadrant = 0; quadrant < 4; quadrant++) begin
         quadrant_field[quadrant] = commit_empty ? {15'h7FFF, 17'd0}
                                               : {quadrant_cost[quadrant], quadrant_vector[quadrant]};
       end
-      result_summary <= {block_tag, commit_empty, map_count, list_length, cost, vector};
+      result_summary <= {block_tag, commit_empty, map_count, list_length, cost, vector, origin};
       result_quadrant <= quadrant_field;
     end
   end
