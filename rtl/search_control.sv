module search_control
  import ibc_pkg::*;
#(
  parameter int TAG_BITS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // commands and source blocks
  input  logic                           command_valid,
  input  logic [31:0]                    command_data,
  output logic                           command_ready,
  input  logic                           source_present,
  output logic                           source_pop,

  // configuration
  input  logic                           config_valid,
  input  logic [4:0]                     config_picture_width,
  input  logic [7:0]                     config_picture_height,
  input  logic [7:0]                     config_lambda,
  input  logic [COST_BITS-1:0]           config_threshold,
  input  logic [VECTOR_BITS-1:0]         config_default0,
  input  logic [VECTOR_BITS-1:0]         config_default1,

  // slice requests
  output logic                           slice_valid,
  output logic [7:0]                     slice_x,
  output logic [6:0]                     slice_y,
  output logic [3:0]                     slice_first_row,
  output logic [2:0]                     slice_rows,
  output logic [TAG_BITS-1:0]            slice_tag,

  // reconstructed map and current ctu
  output logic                           map_clear_valid,
  output logic                           map_clear_half,
  output logic                           picture_start,
  output logic                           current_ctu_valid,
  output logic [4:0]                     current_ctu_x,
  output logic [4:0]                     current_ctu_y,

  // results
  output logic                           result_valid,
  input  logic                           result_ready,
  output logic [RESULT_BITS-1:0]         result_data,

  // status
  output logic [7:0]                     status_max_refine_latency,
  output logic [7:0]                     status_max_winner_latency,
  output logic [31:0]                    status_block_count,

  // candidate unit
  output logic                           list_start,
  output logic [7:0]                     list_block_x,
  output logic [7:0]                     list_block_y,
  output logic                           list_clear_history,
  output logic [7:0]                     list_picture_height,
  output logic [VECTOR_BITS-1:0]         list_default0,
  output logic [VECTOR_BITS-1:0]         list_default1,
  output logic [3:0]                     list_neighbor_valid,
  output logic [3:0][VECTOR_BITS-1:0]    list_neighbor_vector,
  input  logic                           list_done,
  input  logic [3:0]                     list_length,
  input  logic [7:0]                     map_count,
  output logic [2:0]                     list_read_index,
  input  logic [VECTOR_BITS-1:0]         list_read_vector,
  input  logic [4:0]                     list_read_position,
  output logic                           history_insert,
  output logic [VECTOR_BITS-1:0]         history_winner,
  input  logic [7:0]                     point_pass,

  // cost and decision
  output logic [7:0]                     block_x,
  output logic [7:0]                     block_y,
  output logic [7:0]                     lambda,
  output logic [COST_BITS-1:0]           threshold,
  output logic                           chosen_valid,
  output logic [VECTOR_BITS-1:0]         chosen_vector,
  output logic [4:0]                     chosen_position,
  input  logic                           points_valid,
  input  logic [7:0][VX_BITS-1:0]        point_vx,
  input  logic [7:0][VY_BITS-1:0]        point_vy,
  input  logic [7:0][7:0]                point_slice_x,
  input  logic [7:0][6:0]                point_base_y,
  input  logic                           decision_valid,
  input  logic [COST_BITS-1:0]           block_cost,
  input  logic [VECTOR_BITS-1:0]         block_vector,
  input  logic [8:0]                     block_origin,
  input  logic [3:0][QUAD_COST_BITS-1:0] quadrant_cost,
  input  logic [3:0][VECTOR_BITS-1:0]    quadrant_vector,

  // vector store
  output logic                           fetch_start,
  output logic [7:0]                     fetch_x,
  output logic [7:0]                     fetch_y,
  output logic [4:0]                     fetch_width,
  input  logic                           fetch_busy,
  input  logic [3:0]                     neighbor_valid,
  input  logic [3:0][VECTOR_BITS-1:0]    neighbor_vector,
  output logic                           write_start,
  output logic [7:0]                     write_x,
  output logic [7:0]                     write_y,
  output logic                           write_valid,
  output logic [3:0][VECTOR_BITS-1:0]    write_vector,
  input  logic                           write_busy
);

  // slice tag bits
  localparam int TAG_FIRST = 0;
  localparam int TAG_LAST = 1;
  localparam int TAG_POINT = 2;
  localparam int TAG_FINAL = 3;

  // slices of a candidate, never across row 8
  localparam int HALF_SLICES = (8 + SLICE_ROWS - 1) / SLICE_ROWS;
  localparam int SLICES = 2 * HALF_SLICES;

  function automatic logic [3:0] slice_first(input logic [2:0] slice);
    return 4'(8 * (int'(slice) / HALF_SLICES) + SLICE_ROWS * (int'(slice) % HALF_SLICES));
  endfunction

  function automatic logic [2:0] slice_count(input logic [2:0] slice);
    int first;
    first = SLICE_ROWS * (int'(slice) % HALF_SLICES);
    return 3'((8 - first < SLICE_ROWS) ? 8 - first : SLICE_ROWS);
  endfunction

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LIST,
    STATE_PREDICT,
    STATE_POINTS,
    STATE_REFINE,
    STATE_WINNER,
    STATE_COMMIT
  } state_t;

  state_t state;

  // command fields
  logic [7:0] command_x;
  logic [7:0] command_y;
  logic [7:0] command_tag;
  logic       command_new_row;
  logic       command_new_picture;

  always_comb begin
    command_x = command_data[7:0];
    command_y = command_data[15:8];
    command_tag = command_data[23:16];
    command_new_row = command_data[24];
    command_new_picture = command_data[25];
  end

  // neighbors already read for one position
  logic       fetched_valid;
  logic       fetched_predicted;
  logic [7:0] fetched_x;
  logic [7:0] fetched_y;
  logic       fetched_match;

  assign fetched_match = fetched_valid && fetched_x == command_x && fetched_y == command_y;

  // cycles since the last slice request, for the source pop check
  logic [2:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 3'd7;
    end else if (slice_valid) begin
      quiet_count <= 3'd0;
    end else if (quiet_count != 3'd7) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  // a block may start in the cycle that commits the previous one
  logic commit;
  logic command_waiting;
  logic start;
  logic refetch;

  always_comb begin
    commit = (state == STATE_COMMIT || (state == STATE_WINNER && decision_valid)
              || (state == STATE_LIST && list_done && list_length == 4'd0))
             && !result_valid && !write_busy;
    command_waiting = rst_n && (state == STATE_IDLE || commit) && command_valid && config_valid;
    start = command_waiting && source_present && fetched_match && !fetch_busy;
    refetch = command_waiting && !fetched_match && !fetch_busy;
    command_ready = start;
    source_pop = start;
    list_start = start;
  end

  // next raster position, read ahead during this block
  logic [7:0] next_x;
  logic [7:0] next_y;

  always_comb begin
    logic [7:0] rows_left;
    logic [3:0] rows_in_ctu;

    rows_left = config_picture_height - {command_y[7:3], 3'b000};
    rows_in_ctu = (rows_left >= 8'd8) ? 4'd8 : rows_left[3:0];
    if (command_x[2:0] != 3'd7) begin
      next_x = command_x + 8'd1;
      next_y = command_y;
    end else if ({1'b0, command_y[2:0]} + 4'd1 < rows_in_ctu) begin
      next_x = command_x - 8'd7;
      next_y = command_y + 8'd1;
    end else if (command_x[7:3] + 5'd1 < config_picture_width) begin
      next_x = command_x + 8'd1;
      next_y = {command_y[7:3], 3'b000};
    end else if ({command_y[7:3] + 5'd1, 3'b000} < config_picture_height) begin
      next_x = 8'd0;
      next_y = {command_y[7:3] + 5'd1, 3'b000};
    end else begin
      next_x = 8'd0;
      next_y = 8'd0;
    end
  end

  always_comb begin
    fetch_start = start || refetch;
    fetch_x = start ? next_x : command_x;
    fetch_y = start ? next_y : command_y;
    fetch_width = config_picture_width;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      fetched_predicted <= 1'b0;
    end else if (fetch_start) begin
      fetched_valid <= 1'b1;
      fetched_predicted <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetched_x <= fetch_x;
      fetched_y <= fetch_y;
    end
  end

  // left neighbor of (bx+1, by) is the bottom-right quadrant winner of the block just finished,
  // which the block position, the empty flag and the running winners still hold at the start
  logic bypass_ready;
  logic use_bypass;
  logic empty_list;
  logic commit_empty;

  // an empty list commits in the cycle it completes, before its flag is registered
  assign commit_empty = state == STATE_LIST || empty_list;

  always_comb begin
    use_bypass = (bypass_ready || commit) && command_x == block_x + 8'd1 && command_y == block_y;
    list_neighbor_valid = neighbor_valid;
    list_neighbor_vector = neighbor_vector;
    if (use_bypass) begin
      list_neighbor_valid[0] = !commit_empty;
      list_neighbor_vector[0] = quadrant_vector[3];
    end
    list_block_x = command_x;
    list_block_y = command_y;
    list_clear_history = command_new_row || command_new_picture;
    list_picture_height = config_picture_height;
    list_default0 = config_default0;
    list_default1 = config_default1;
  end

  // current ctu and the half it takes over
  logic new_ctu;

  always_comb begin
    new_ctu = !current_ctu_valid || command_new_picture
              || command_x[7:3] != current_ctu_x || command_y[7:3] != current_ctu_y;
    map_clear_valid = start && new_ctu;
    map_clear_half = command_x[3];
    picture_start = start && command_new_picture;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_ctu_valid <= 1'b0;
      current_ctu_x <= '0;
      current_ctu_y <= '0;
    end else if (start) begin
      current_ctu_valid <= 1'b1;
      current_ctu_x <= command_x[7:3];
      current_ctu_y <= command_y[7:3];
    end
  end

  // block set, latched at list build
  logic [7:0] block_tag;

  always_ff @(posedge clk) begin
    if (start) begin
      block_x <= command_x;
      block_y <= command_y;
      block_tag <= command_tag;
      lambda <= config_lambda;
      threshold <= config_threshold;
    end
  end

  // block phases
  logic [2:0] last_entry;
  logic [2:0] entry;
  logic [2:0] slice_index;
  logic [2:0] slice_number;
  logic [7:0] points_left;
  logic [7:0] candidate_slice_x;
  logic [6:0] candidate_base_y;
  logic       candidate_final;

  // the list is read one cycle ahead of the slice that needs the entry
  assign list_read_index = (state == STATE_PREDICT) ? entry + 3'd1 : 3'd0;

  // rows of the presented slice
  assign slice_first_row = slice_first(slice_number);
  assign slice_rows = slice_count(slice_number);

  // candidate of this cycle when slice 0 is issued
  logic [7:0]             load_mask;
  logic [7:0]             load_first;
  logic [7:0]             load_left;
  logic [7:0]             load_slice_x;
  logic [6:0]             load_base_y;
  logic [VECTOR_BITS-1:0] load_vector;
  logic [4:0]             load_position;
  logic                   load_final;

  always_comb begin
    logic [7:0] seen;

    // lowest surviving point, selected one-hot
    load_mask = (state == STATE_POINTS) ? point_pass : points_left;
    seen = '0;
    for (int point = 0; point < 8; point++) begin
      load_first[point] = load_mask[point] && seen == 8'd0;
      seen[point] = load_mask[point];
    end
    load_left = load_mask & ~load_first;

    if (state == STATE_PREDICT) begin
      load_vector = list_read_vector;
      load_position = list_read_position;
      load_slice_x = {block_x[3:0], 4'b0000} + list_read_vector[VY_BITS +: 8];
      load_base_y = {block_y[2:0], 4'b0000} + list_read_vector[6:0];
      load_final = entry == last_entry;
    end else begin
      load_vector = '0;
      load_position = '0;
      load_slice_x = '0;
      load_base_y = '0;
      for (int point = 0; point < 8; point++) begin
        load_vector |= {VECTOR_BITS{load_first[point]}} & {point_vx[point], point_vy[point]};
        load_position |= {5{load_first[point]}} & 5'(point);
        load_slice_x |= {8{load_first[point]}} & point_slice_x[point];
        load_base_y |= {7{load_first[point]}} & point_base_y[point];
      end
      load_final = load_left == 8'd0;
    end
  end

  // phases and slice issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      empty_list <= 1'b0;
      entry <= '0;
      slice_index <= '0;
      points_left <= '0;
      slice_valid <= 1'b0;
      chosen_valid <= 1'b0;
    end else begin
      slice_valid <= 1'b0;
      chosen_valid <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_LIST;
          end
        end

        STATE_LIST: begin
          entry <= '0;
          slice_index <= '0;
          if (list_done) begin
            empty_list <= list_length == 4'd0;
            last_entry <= 3'(list_length - 4'd1);
            if (list_length != 4'd0) begin
              state <= STATE_PREDICT;
            end else if (commit) begin
              state <= start ? STATE_LIST : STATE_IDLE;
            end else begin
              state <= STATE_COMMIT;
            end
          end
        end

        STATE_PREDICT, STATE_REFINE: begin
          slice_valid <= 1'b1;
          slice_number <= slice_index;
          if (slice_index == 3'd0) begin
            candidate_slice_x <= load_slice_x;
            candidate_base_y <= load_base_y;
            candidate_final <= load_final;
            slice_x <= load_slice_x;
            slice_y <= load_base_y;
            slice_tag <= TAG_BITS'({load_final, state == STATE_REFINE, 2'b01});
            chosen_valid <= 1'b1;
            chosen_vector <= load_vector;
            chosen_position <= load_position;
            if (state == STATE_REFINE) begin
              points_left <= load_left;
            end
          end else begin
            slice_x <= candidate_slice_x;
            slice_y <= candidate_base_y + 7'(slice_first(slice_index));
            slice_tag <= TAG_BITS'({candidate_final, state == STATE_REFINE, slice_index == 3'(SLICES - 1), 1'b0});
          end

          if (slice_index == 3'(SLICES - 1)) begin
            slice_index <= '0;
            if (state == STATE_PREDICT) begin
              if (entry == last_entry) begin
                state <= STATE_POINTS;
              end else begin
                entry <= entry + 3'd1;
              end
            end else if (points_left == 8'd0) begin
              state <= STATE_WINNER;
            end
          end else begin
            slice_index <= slice_index + 3'd1;
          end
        end

        STATE_POINTS: begin
          if (points_valid) begin
            if (point_pass == 8'd0) begin
              state <= STATE_COMMIT;
            end else begin
              slice_valid <= 1'b1;
              slice_number <= 3'd0;
              slice_x <= load_slice_x;
              slice_y <= load_base_y;
              slice_tag <= TAG_BITS'({load_final, 1'b1, 2'b01});
              candidate_slice_x <= load_slice_x;
              candidate_base_y <= load_base_y;
              candidate_final <= load_final;
              chosen_valid <= 1'b1;
              chosen_vector <= load_vector;
              chosen_position <= load_position;
              points_left <= load_left;
              slice_index <= 3'd1;
              state <= STATE_REFINE;
            end
          end
        end

        STATE_WINNER: begin
          if (commit) begin
            state <= start ? STATE_LIST : STATE_IDLE;
          end else if (decision_valid) begin
            state <= STATE_COMMIT;
          end
        end

        // STATE_COMMIT, and the one unused code
        default: begin
          if (commit) begin
            state <= start ? STATE_LIST : STATE_IDLE;
          end
        end
      endcase
    end
  end

  // commit of the winner
  always_comb begin
    history_insert = commit && !commit_empty;
    history_winner = block_vector;
    write_start = commit;
    write_x = block_x;
    write_y = block_y;
    write_valid = !commit_empty;
    write_vector = quadrant_vector;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_ready <= 1'b0;
    end else if (commit) begin
      bypass_ready <= 1'b1;
    end
  end

  // result of the block
  logic [63:0]      result_summary;
  logic [3:0][31:0] result_quadrant;

  assign result_data = {result_quadrant[3], result_quadrant[2], result_quadrant[1], result_quadrant[0],
                        result_summary};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (commit) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      logic [COST_BITS-1:0] cost;
      logic [VECTOR_BITS-1:0] vector;
      logic [8:0] origin;
      logic [3:0][31:0] quadrant_field;

      cost = commit_empty ? '1 : block_cost;
      vector = commit_empty ? '0 : block_vector;
      origin = commit_empty ? '1 : block_origin;
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        quadrant_field[quadrant] = commit_empty ? {15'h7FFF, 17'd0}
                                              : {quadrant_cost[quadrant], quadrant_vector[quadrant]};
      end
      result_summary <= {block_tag, commit_empty, map_count, list_length, cost, vector, origin};
      result_quadrant <= quadrant_field;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_block_count <= '0;
    end else if (commit) begin
      status_block_count <= status_block_count + 32'd1;
    end
  end

  // refine latency: last predictor bank cycle to first refinement bank cycle
  logic       refine_counting;
  logic [7:0] refine_count;
  logic       refine_measured;

  always_comb begin
    refine_measured = refine_counting && slice_valid && slice_tag[TAG_POINT] && slice_tag[TAG_FIRST];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refine_counting <= 1'b0;
      refine_count <= '0;
      status_max_refine_latency <= '0;
    end else begin
      if (slice_valid && slice_tag[TAG_LAST] && slice_tag[TAG_FINAL] && !slice_tag[TAG_POINT]) begin
        refine_counting <= 1'b1;
        refine_count <= 8'd1;
      end else if (refine_measured || state == STATE_COMMIT) begin
        refine_counting <= 1'b0;
      end else if (refine_counting && refine_count != 8'hFF) begin
        refine_count <= refine_count + 8'd1;
      end
      if (refine_measured && refine_count > status_max_refine_latency) begin
        status_max_refine_latency <= refine_count;
      end
    end
  end

  // winner latency: later of the winner's commit and the next command with its source, to list complete
  logic       winner_counting;
  logic [7:0] winner_count;
  logic       winner_predicted;
  logic       winner_measured;

  always_comb begin
    winner_measured = winner_counting && winner_predicted && list_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_counting <= 1'b0;
      winner_predicted <= 1'b0;
      winner_count <= '0;
      status_max_winner_latency <= '0;
    end else begin
      if (start) begin
        winner_predicted <= fetched_predicted;
      end
      if (!winner_counting && command_waiting && source_present) begin
        winner_counting <= 1'b1;
        winner_count <= 8'd1;
      end else if (list_done) begin
        winner_counting <= 1'b0;
      end else if (winner_counting && winner_count != 8'hFF) begin
        winner_count <= winner_count + 8'd1;
      end
      if (winner_measured && winner_count > status_max_winner_latency) begin
        status_max_winner_latency <= winner_count;
      end
    end
  end

  // checks start after the first reset, because flops start random in simulation
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!refine_measured || refine_count <= 8'd14)
        else $error("refine latency %0d cycles exceeds 14", refine_count);
      assert (!winner_measured || winner_count <= 8'd8)
        else $error("winner latency %0d cycles exceeds 8", winner_count);
      assert (!(source_pop && quiet_count < 3'd3))
        else $error("source popped within four cycles of a slice request");
    end
  end

endmodule
