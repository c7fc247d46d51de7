module cost_decision
  import ibc_pkg::*;
#(
  parameter int TAG_BITS = 4,
  parameter int TAG_POINT = 2,
  parameter int TAG_FINAL = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // block set, held for the whole block
  input  logic                          block_start,
  input  logic [7:0]                    block_x,
  input  logic [7:0]                    block_y,
  input  logic [7:0]                    lambda,
  input  logic [COST_BITS-1:0]          threshold,

  // candidate whose first slice is requested
  input  logic                          chosen_valid,
  input  logic [VECTOR_BITS-1:0]        chosen_vector,
  input  logic [4:0]                    chosen_position,

  // sums from the difference array
  input  logic                          sad_valid,
  input  logic [TAG_BITS-1:0]           sad_tag,
  input  logic [BLOCK_SAD_BITS-1:0]     sad_block,
  input  logic [3:0][QUAD_SAD_BITS-1:0] sad_quadrant,

  // refinement points around the best predictor, formed in cycle 10 and held from cycle 11
  output logic [7:0][9:0]               point_next_vx,
  output logic [7:0][8:0]               point_next_vy,
  output logic                          points_valid,
  output logic [7:0][VX_BITS-1:0]       point_vx,
  output logic [7:0][VY_BITS-1:0]       point_vy,
  output logic [7:0][7:0]               point_slice_x,
  output logic [7:0][6:0]               point_base_y,

  // winners
  output logic                          decision_valid,
  output logic [COST_BITS-1:0]          block_cost,
  output logic [VECTOR_BITS-1:0]        block_vector,
  output logic [8:0]                    block_origin,
  output logic [3:0][QUAD_COST_BITS-1:0] quadrant_cost,
  output logic [3:0][VECTOR_BITS-1:0]   quadrant_vector
);

  localparam int PENALTY_BITS = 12;
  localparam int QUEUE_DEPTH = 4;

  // signed exp-golomb length of one component is 2k + 1, this gives k
  function automatic logic [3:0] component_half_bits(input logic [7:0] magnitude);
    logic [3:0] half;
    half = 4'd0;
    for (int position = 0; position < 8; position++) begin
      if (magnitude[position]) begin
        half = 4'(position + 1);
      end
    end
    return half;
  endfunction

  // penalty of a chosen candidate
  logic                   chosen_stage;
  logic [VECTOR_BITS-1:0] chosen_stage_vector;
  logic [4:0]             chosen_stage_position;
  logic [4:0]             chosen_stage_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_stage <= 1'b0;
    end else begin
      chosen_stage <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      logic signed [8:0] vx;
      logic signed [7:0] vy;
      logic [7:0] vx_magnitude;
      logic [7:0] vy_magnitude;

      // a chosen vector lies inside the area, so |vx| < 256 and |vy| < 128
      vx = $signed(chosen_vector[VECTOR_BITS-1 -: VX_BITS]);
      vy = $signed(chosen_vector[VY_BITS-1:0]);
      vx_magnitude = vx[8] ? 8'(-vx) : 8'(vx);
      vy_magnitude = vy[7] ? 8'(-vy) : 8'(vy);
      chosen_stage_vector <= chosen_vector;
      chosen_stage_position <= chosen_position;
      chosen_stage_half <= 5'(component_half_bits(vx_magnitude)) + 5'(component_half_bits(vy_magnitude)) + 5'd1;
    end
  end

  // chosen candidates wait here for their sums, in request order, with the penalty halved
  // because a vector always takes an even number of bits
  logic [QUEUE_DEPTH-1:0][VECTOR_BITS-1:0]  queue_vector;
  logic [QUEUE_DEPTH-1:0][4:0]              queue_position;
  logic [QUEUE_DEPTH-1:0][PENALTY_BITS-1:0] queue_penalty;
  logic [1:0]                               queue_write;
  logic [1:0]                               queue_read;
  logic [2:0]                               queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (chosen_stage) begin
        queue_write <= queue_write + 2'd1;
      end
      if (sad_valid) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(chosen_stage) - 3'(sad_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_stage) begin
      queue_vector[queue_write] <= chosen_stage_vector;
      queue_position[queue_write] <= chosen_stage_position;
      queue_penalty[queue_write] <= PENALTY_BITS'(lambda) * PENALTY_BITS'(chosen_stage_half);
    end
  end

  // checks start after the first reset, because flops start random in simulation
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(sad_valid && queue_count == 3'd0))
        else $error("sums arrived for a candidate that was never chosen");
      assert (!(chosen_stage && !sad_valid && queue_count == 3'(QUEUE_DEPTH)))
        else $error("more candidates in flight than the penalty queue holds");
    end
  end

  // cycle 8: costs
  logic                               cost_valid;
  logic                               cost_final;
  logic                               cost_point;
  logic [COST_BITS-1:0]               cost_block;
  logic [3:0][QUAD_COST_BITS-1:0]     cost_quadrant;
  logic [VECTOR_BITS-1:0]             cost_vector;
  logic [4:0]                         cost_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= sad_valid;
    end
  end

  // the oldest entry is read a cycle early, its sums come nine or more cycles after the choice
  logic [VECTOR_BITS-1:0]  head_vector;
  logic [4:0]              head_position;
  logic [PENALTY_BITS-1:0] head_penalty;

  always_ff @(posedge clk) begin
    head_vector <= queue_vector[queue_read];
    head_position <= queue_position[queue_read];
    head_penalty <= queue_penalty[queue_read];
  end

  always_ff @(posedge clk) begin
    if (sad_valid) begin
      cost_final <= sad_tag[TAG_FINAL];
      cost_point <= sad_tag[TAG_POINT];
      cost_vector <= head_vector;
      cost_position <= head_position;
      cost_block <= COST_BITS'(sad_block) + COST_BITS'({head_penalty, 1'b0});
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        cost_quadrant[quadrant] <= QUAD_COST_BITS'(sad_quadrant[quadrant]) + QUAD_COST_BITS'({head_penalty, 1'b0});
      end
    end
  end

  // cycle 9: running winners, ties keep the earlier candidate
  logic best_valid;
  logic predictor_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      predictor_done <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      if (block_start) begin
        best_valid <= 1'b0;
      end else if (cost_valid) begin
        best_valid <= 1'b1;
      end
      predictor_done <= cost_valid && cost_final && !cost_point;
      decision_valid <= cost_valid && cost_final && cost_point;
    end
  end

  always_ff @(posedge clk) begin
    if (cost_valid) begin
      if (!best_valid || cost_block < block_cost) begin
        block_cost <= cost_block;
        block_vector <= cost_vector;
        if (cost_point) begin
          block_origin[3:0] <= {1'b1, cost_position[2:0]};
        end else begin
          block_origin <= {cost_position, 4'b0000};
        end
      end
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        if (!best_valid || cost_quadrant[quadrant] < quadrant_cost[quadrant]) begin
          quadrant_cost[quadrant] <= cost_quadrant[quadrant];
          quadrant_vector[quadrant] <= cost_vector;
        end
      end
    end
  end

  // cycle 10: points from the best predictor and the threshold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_valid <= 1'b0;
    end else begin
      points_valid <= predictor_done;
    end
  end

  // the eight points take their x from five values and their y from five values:
  // the predictor's, one less, one more, a step less and a step more
  localparam int POINT_X [8] = '{0, 1, 2, 0, 3, 4, 3, 4};
  localparam int POINT_Y [8] = '{1, 0, 0, 2, 3, 3, 4, 4};

  logic [4:0][9:0] next_x;
  logic [4:0][8:0] next_y;
  logic [4:0][7:0] next_slice_x;
  logic [4:0][6:0] next_base_y;

  always_comb begin
    logic signed [9:0] base_vx;
    logic signed [8:0] base_vy;
    logic signed [9:0] step;
    logic signed [9:0] offset [5];
    logic [7:0] slice_x;
    logic [6:0] base_y;

    base_vx = $signed({block_vector[VECTOR_BITS-1], block_vector[VECTOR_BITS-1 -: VX_BITS]});
    base_vy = $signed({block_vector[VY_BITS-1], block_vector[VY_BITS-1:0]});
    step = (block_cost > threshold) ? 10'sd3 : 10'sd1;
    offset[0] = 10'sd0;
    offset[1] = -10'sd1;
    offset[2] = 10'sd1;
    offset[3] = -step;
    offset[4] = step;

    slice_x = {block_x[3:0], 4'b0000} + base_vx[7:0];
    base_y = {block_y[2:0], 4'b0000} + base_vy[6:0];
    for (int choice = 0; choice < 5; choice++) begin
      next_x[choice] = base_vx + offset[choice];
      next_y[choice] = base_vy + 9'(offset[choice]);
      next_slice_x[choice] = slice_x + offset[choice][7:0];
      next_base_y[choice] = base_y + offset[choice][6:0];
    end

    for (int point = 0; point < 8; point++) begin
      point_next_vx[point] = next_x[POINT_X[point]];
      point_next_vy[point] = next_y[POINT_Y[point]];
    end
  end

  logic [4:0][VX_BITS-1:0] choice_x;
  logic [4:0][VY_BITS-1:0] choice_y;
  logic [4:0][7:0]         choice_slice_x;
  logic [4:0][6:0]         choice_base_y;

  always_ff @(posedge clk) begin
    if (predictor_done) begin
      for (int choice = 0; choice < 5; choice++) begin
        choice_x[choice] <= next_x[choice][VX_BITS-1:0];
        choice_y[choice] <= next_y[choice][VY_BITS-1:0];
        choice_slice_x[choice] <= next_slice_x[choice];
        choice_base_y[choice] <= next_base_y[choice];
      end
    end
  end

  // a point that passes its rules lies inside the area, so its vector fits the stored widths
  always_comb begin
    for (int point = 0; point < 8; point++) begin
      point_vx[point] = choice_x[POINT_X[point]];
      point_vy[point] = choice_y[POINT_Y[point]];
      point_slice_x[point] = choice_slice_x[POINT_X[point]];
      point_base_y[point] = choice_base_y[POINT_Y[point]];
    end
  end

endmodule
