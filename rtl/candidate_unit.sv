module candidate_unit
  import ibc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // list build start, with the command and configuration of that cycle
  input  logic                         list_start,
  input  logic [7:0]                   block_x,
  input  logic [7:0]                   block_y,
  input  logic                         clear_history,
  input  logic [7:0]                   picture_height,
  input  logic [VECTOR_BITS-1:0]       default0,
  input  logic [VECTOR_BITS-1:0]       default1,
  input  logic [3:0]                   neighbor_valid,
  input  logic [3:0][VECTOR_BITS-1:0]  neighbor_vector,
  input  logic [127:0]                 recon_map,

  // finished list
  output logic                         list_done,
  output logic [3:0]                   list_length,
  output logic [7:0]                   map_count,
  input  logic [2:0]                   list_read_index,
  output logic [VECTOR_BITS-1:0]       list_read_vector,
  output logic [4:0]                   list_read_position,

  // history insert of the block winner
  input  logic                         history_insert,
  input  logic [VECTOR_BITS-1:0]       history_winner,

  // refinement points, measured in cycle 10 and looked up in cycle 11
  input  logic [7:0][9:0]              point_vx,
  input  logic [7:0][8:0]              point_vy,
  output logic [7:0]                   point_pass
);

  localparam int RAW_COUNT = 22;
  localparam int RULE_LANES = 8;

  // block geometry and map snapshot
  logic [3:0]   area_column;
  logic [2:0]   area_row;
  logic         left_ctu;
  logic [2:0]   rows_below;
  logic [127:0] snapshot;

  logic [2:0] start_iy;
  logic [4:0] start_cx;
  logic [4:0] start_cy;
  logic [7:0] rows_left;
  logic [3:0] rows_in_ctu;

  always_comb begin
    start_iy = block_y[2:0];
    start_cx = block_x[7:3];
    start_cy = block_y[7:3];
    rows_left = picture_height - {start_cy[4:0], 3'b000};
    rows_in_ctu = (rows_left >= 8'd8) ? 4'd8 : rows_left[3:0];
  end

  always_ff @(posedge clk) begin
    if (list_start) begin
      area_column <= block_x[3:0];
      area_row <= start_iy;
      left_ctu <= start_cx != 5'd0;
      rows_below <= 3'(rows_in_ctu - 4'd1 - {1'b0, start_iy});
    end
  end

  // area bounds of the reference's top-left corner, relative to the block, in whole blocks
  logic signed [9:0] vx_low;
  logic signed [9:0] vx_high;
  logic signed [8:0] vy_low;
  logic signed [8:0] vy_high;

  always_comb begin
    vx_low = -$signed({2'b00, left_ctu, area_column[2:0], 4'b0000});
    vx_high = $signed({3'b000, ~area_column[2:0], 4'b0000});
    vy_low = -$signed({2'b00, area_row, 4'b0000});
    vy_high = $signed({2'b00, rows_below, 4'b0000});
  end

  // history
  logic [HISTORY_DEPTH-1:0]                  history_valid;
  logic [HISTORY_DEPTH-1:0][VECTOR_BITS-1:0] history;
  logic [HISTORY_DEPTH-1:0]                  history_match;
  logic [HISTORY_DEPTH-1:0]                  history_shift;

  always_comb begin
    for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
      history_match[entry] = history_valid[entry] && history[entry] == history_winner;
    end
    for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
      history_shift[entry] = 1'b1;
      for (int earlier = 0; earlier < entry; earlier++) begin
        history_shift[entry] &= !history_match[earlier];
      end
    end
  end

  // move to front on a match, else shift out the oldest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (list_start && clear_history) begin
      history_valid <= '0;
    end else if (history_insert) begin
      history_valid[0] <= 1'b1;
      for (int entry = 1; entry < HISTORY_DEPTH; entry++) begin
        if (history_shift[entry]) begin
          history_valid[entry] <= history_valid[entry - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (history_insert) begin
      history[0] <= history_winner;
      for (int entry = 1; entry < HISTORY_DEPTH; entry++) begin
        if (history_shift[entry]) begin
          history[entry] <= history[entry - 1];
        end
      end
    end
  end

  // raw candidates: four neighbors, history, two defaults
  logic [3:0]                   neighbor_exists;
  logic [3:0][VECTOR_BITS-1:0]  neighbor;
  logic [VECTOR_BITS-1:0]       default_first;
  logic [VECTOR_BITS-1:0]       default_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      neighbor_exists <= '0;
    end else if (list_start) begin
      neighbor_exists <= neighbor_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (list_start) begin
      neighbor <= neighbor_vector;
      default_first <= default0;
      default_second <= default1;
    end
  end

  logic [3*RULE_LANES-1:0]                  raw_exists;
  logic [3*RULE_LANES-1:0][VECTOR_BITS-1:0] raw_vector;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      raw_exists[index] = neighbor_exists[index];
      raw_vector[index] = neighbor[index];
    end
    for (int index = 0; index < HISTORY_DEPTH; index++) begin
      raw_exists[4 + index] = history_valid[index];
      raw_vector[4 + index] = history[index];
    end
    raw_exists[20] = 1'b1;
    raw_vector[20] = default_first;
    raw_exists[21] = 1'b1;
    raw_vector[21] = default_second;
    for (int index = RAW_COUNT; index < 3 * RULE_LANES; index++) begin
      raw_exists[index] = 1'b0;
      raw_vector[index] = '0;
    end
  end

  // defaults against history and each other
  logic default_first_repeat;
  logic default_second_repeat;

  always_comb begin
    default_first_repeat = 1'b0;
    default_second_repeat = default_second == default_first;
    for (int entry = 0; entry < HISTORY_DEPTH; entry++) begin
      default_first_repeat |= history_valid[entry] && history[entry] == default_first;
      default_second_repeat |= history_valid[entry] && history[entry] == default_second;
    end
  end

  // build steps: batch b is measured in step b, looked up in the map in step b+1 and packed in step b+2
  logic [2:0] measure_step;
  logic [2:0] lookup_step;
  logic [2:0] pack_step;
  logic [1:0] measure_batch;
  logic [1:0] lookup_batch;
  logic [1:0] pack_batch;
  logic       measuring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measure_step <= '0;
      lookup_step <= '0;
      pack_step <= '0;
      list_done <= 1'b0;
    end else begin
      measure_step <= {measure_step[1:0], list_start};
      lookup_step <= measure_step;
      pack_step <= lookup_step;
      list_done <= pack_step[2];
    end
  end

  always_comb begin
    measuring = |measure_step;
    measure_batch = measure_step[2] ? 2'd2 : (measure_step[1] ? 2'd1 : 2'd0);
  end

  always_ff @(posedge clk) begin
    lookup_batch <= measure_batch;
    pack_batch <= lookup_batch;
  end

  // the snapshot is taken one cycle after the start, when the clear of an incoming half has landed,
  // and it is first looked up one cycle later
  always_ff @(posedge clk) begin
    if (measure_step[0]) begin
      snapshot <= recon_map;
    end
  end

  // rule lanes, shared by the list and the refinement points
  logic [RULE_LANES-1:0][9:0]  lane_vx;
  logic [RULE_LANES-1:0][8:0]  lane_vy;
  logic [RULE_LANES-1:0]       lane_exists;
  logic [RULE_LANES-1:0]       lane_repeat;
  logic [RULE_LANES-1:0]       lane_area;
  logic [RULE_LANES-1:0][3:0]  lane_column;
  logic [RULE_LANES-1:0][2:0]  lane_row;
  logic [RULE_LANES-1:0]       lane_right;
  logic [RULE_LANES-1:0]       lane_below;

  always_comb begin
    for (int lane = 0; lane < RULE_LANES; lane++) begin
      logic [VECTOR_BITS-1:0] vector;
      logic                   in_area;
      logic                   overlap;

      vector = '0;
      lane_exists[lane] = 1'b0;
      for (int batch = 0; batch < 3; batch++) begin
        if (measure_batch == 2'(batch)) begin
          vector = raw_vector[8 * batch + lane];
          lane_exists[lane] = raw_exists[8 * batch + lane];
        end
      end

      // a neighbor repeats only an earlier neighbor, history entries are distinct among themselves
      lane_repeat[lane] = 1'b0;
      for (int earlier = 0; earlier < 4; earlier++) begin
        if (earlier < 8 * int'(measure_batch) + lane) begin
          lane_repeat[lane] |= neighbor_exists[earlier] && neighbor[earlier] == vector;
        end
      end
      if (measure_batch == 2'd2 && lane == 4) begin
        lane_repeat[lane] |= default_first_repeat;
      end
      if (measure_batch == 2'd2 && lane == 5) begin
        lane_repeat[lane] |= default_second_repeat;
      end

      if (measuring) begin
        lane_vx[lane] = {vector[VECTOR_BITS-1], vector[VECTOR_BITS-1 -: VX_BITS]};
        lane_vy[lane] = {vector[VY_BITS-1], vector[VY_BITS-1:0]};
      end else begin
        lane_vx[lane] = point_vx[lane];
        lane_vy[lane] = point_vy[lane];
      end

      // area and overlap rules, and the area blocks that the reference touches
      in_area = $signed(lane_vx[lane]) >= vx_low && $signed(lane_vx[lane]) <= vx_high
                && $signed(lane_vy[lane]) >= vy_low && $signed(lane_vy[lane]) <= vy_high;
      overlap = $signed(lane_vx[lane]) > -10'sd16 && $signed(lane_vx[lane]) < 10'sd16
                && $signed(lane_vy[lane]) > -9'sd16 && $signed(lane_vy[lane]) < 9'sd16;
      lane_area[lane] = in_area && !overlap;
      lane_column[lane] = area_column + lane_vx[lane][7:4];
      lane_row[lane] = area_row + lane_vy[lane][6:4];
      lane_right[lane] = |lane_vx[lane][3:0];
      lane_below[lane] = |lane_vy[lane][3:0];
    end
  end

  // measured lanes
  logic [RULE_LANES-1:0]       measured_exists;
  logic [RULE_LANES-1:0]       measured_repeat;
  logic [RULE_LANES-1:0]       measured_area;
  logic [RULE_LANES-1:0][3:0]  measured_column;
  logic [RULE_LANES-1:0][2:0]  measured_row;
  logic [RULE_LANES-1:0]       measured_right;
  logic [RULE_LANES-1:0]       measured_below;

  always_ff @(posedge clk) begin
    measured_exists <= lane_exists;
    measured_repeat <= lane_repeat;
    measured_area <= lane_area;
    measured_column <= lane_column;
    measured_row <= lane_row;
    measured_right <= lane_right;
    measured_below <= lane_below;
  end

  // reconstructed rule on the snapshot, valid only inside the area
  logic [RULE_LANES-1:0] lane_pass;

  always_comb begin
    for (int lane = 0; lane < RULE_LANES; lane++) begin
      logic [15:0] column_mask;
      logic [7:0]  row_mask;
      logic        missing;

      column_mask = (16'd1 << measured_column[lane])
                    | (measured_right[lane] ? (16'd1 << 4'(measured_column[lane] + 4'd1)) : 16'd0);
      row_mask = (8'd1 << measured_row[lane])
                 | (measured_below[lane] ? (8'd1 << 3'(measured_row[lane] + 3'd1)) : 8'd0);
      missing = 1'b0;
      for (int map_row = 0; map_row < 8; map_row++) begin
        missing |= row_mask[map_row] && |(column_mask & ~snapshot[16 * map_row +: 16]);
      end
      lane_pass[lane] = measured_area[lane] && !missing;
    end
  end

  assign point_pass = lane_pass;

  // keep bits of one batch
  logic [RULE_LANES-1:0] keep;

  always_ff @(posedge clk) begin
    keep <= lane_pass & measured_exists & ~measured_repeat;
  end

  // pack the kept raw indices into the list, first eight win
  logic [LIST_DEPTH-1:0][4:0]  list_index;
  logic [3:0]                  list_count;
  logic [RULE_LANES-1:0][3:0] keep_slot;
  logic [4:0]                  keep_total;

  always_comb begin
    for (int lane = 0; lane < RULE_LANES; lane++) begin
      logic [3:0] rank;

      rank = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        rank = rank + 4'(keep[earlier]);
      end
      keep_slot[lane] = list_count + rank;
    end
    keep_total = {1'b0, list_count};
    for (int lane = 0; lane < RULE_LANES; lane++) begin
      keep_total = keep_total + 5'(keep[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= '0;
    end else if (list_start) begin
      list_count <= '0;
    end else if (|pack_step) begin
      list_count <= (keep_total > 5'(LIST_DEPTH)) ? 4'(LIST_DEPTH) : keep_total[3:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LIST_DEPTH; slot++) begin
      for (int lane = 0; lane < RULE_LANES; lane++) begin
        if (|pack_step && keep[lane] && keep_slot[lane] == 4'(slot)) begin
          list_index[slot] <= 5'(8 * int'(pack_batch) + lane);
        end
      end
    end
  end

  assign list_length = list_count;

  // list read, one cycle after the index
  always_ff @(posedge clk) begin
    logic [4:0] selected;
    logic [VECTOR_BITS-1:0] vector;

    selected = list_index[list_read_index];
    vector = '0;
    for (int index = 0; index < RAW_COUNT; index++) begin
      vector |= {VECTOR_BITS{selected == 5'(index)}} & raw_vector[index];
    end
    list_read_vector <= vector;
    list_read_position <= selected;
  end

  // snapshot count for the result, over two cycles
  logic [7:0][4:0] row_count;

  always_ff @(posedge clk) begin
    if (lookup_step[0]) begin
      for (int map_row = 0; map_row < 8; map_row++) begin
        logic [4:0] count;
        count = '0;
        for (int column = 0; column < 16; column++) begin
          count = count + 5'(snapshot[16 * map_row + column]);
        end
        row_count[map_row] <= count;
      end
    end
    if (lookup_step[1]) begin
      logic [7:0] count;
      count = '0;
      for (int map_row = 0; map_row < 8; map_row++) begin
        count = count + 8'(row_count[map_row]);
      end
      map_count <= count;
    end
  end

  // the history takes its winner in the cycle of the insert
  logic                   insert_check;
  logic [VECTOR_BITS-1:0] insert_winner;

  // checks start after the first reset, because flops start random in simulation
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    insert_check <= rst_n && history_insert && !(list_start && clear_history);
    insert_winner <= history_winner;
    if (rst_n && reset_seen && insert_check) begin
      assert (history_valid[0] && history[0] == insert_winner)
        else $error("history entry 0 does not hold the winner one cycle after the insert");
    end
  end

endmodule
