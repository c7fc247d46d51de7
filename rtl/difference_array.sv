module difference_array #(
  parameter int LANES = ibc_pkg::LANES,
  parameter int TAG_BITS = 8,
  parameter int TAG_FIRST = 0,
  parameter int TAG_LAST = 1
) (
  // lane_tag bit TAG_FIRST clears the sums, bit TAG_LAST raises sad_valid, other bits are carried
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // source block
  input  logic                  source_beat_valid,
  input  logic [1:0]            source_beat_index,
  input  logic [511:0]          source_beat_data,

  // lane operands
  input  logic                  lane_valid,
  input  logic [LANES*8-1:0]    lane_reference,
  input  logic [3:0]            lane_first_row,
  input  logic [2:0]            lane_rows,
  input  logic [TAG_BITS-1:0]   lane_tag,

  // sums of absolute differences
  output logic                  sad_valid,
  output logic [TAG_BITS-1:0]   sad_tag,
  output logic [15:0]           sad_block,
  output logic [13:0]           sad_quadrant0,
  output logic [13:0]           sad_quadrant1,
  output logic [13:0]           sad_quadrant2,
  output logic [13:0]           sad_quadrant3
);

  localparam int ROWS = LANES / 16;
  localparam int SLICES_PER_HALF = (8 + ROWS - 1) / ROWS;
  localparam int STARTS = 2 * SLICES_PER_HALF;

  function automatic int slice_start(input int index);
    return 8 * (index / SLICES_PER_HALF) + ROWS * (index % SLICES_PER_HALF);
  endfunction

  function automatic int rows_from(input int first_row);
    return (8 - first_row % 8 < ROWS) ? 8 - first_row % 8 : ROWS;
  endfunction

  // source buffer
  logic [15:0][127:0] source_rows;

  for (genvar beat = 0; beat < 4; beat++) begin : g_source_beat
    logic         beat_clk;
    logic [511:0] beat_rows;

    clock_gate u_source_gate (
      .clk         (clk),
      .enable      ((source_beat_valid && source_beat_index == 2'(beat)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_rows <= source_beat_data;
    end

    assign source_rows[4 * beat +: 4] = beat_rows;
  end

  // source rows of the slice
  logic [STARTS-1:0]      start_match;
  logic [ROWS-1:0][127:0] source_slice;

  always_comb begin
    for (int start = 0; start < STARTS; start++) begin
      start_match[start] = lane_first_row == 4'(slice_start(start));
    end

    for (int row = 0; row < ROWS; row++) begin
      source_slice[row] = '0;
      for (int start = 0; start < STARTS; start++) begin
        if ((slice_start(start) % 8) + row < 8 && start_match[start]) begin
          source_slice[row] = source_slice[row] | source_rows[(slice_start(start) + row) % 16];
        end
      end
    end
  end

  // absolute differences (cycle 4)
  logic                      difference_valid;
  logic                      difference_bottom;
  logic [2:0]                difference_rows;
  logic [TAG_BITS-1:0]       difference_tag;
  logic [LANES-1:0][7:0]     difference;
  logic [LANES-1:0][7:0]     difference_next;
  logic                      difference_clk;

  always_comb begin
    logic [7:0] source_pixel;
    logic [7:0] reference_pixel;

    for (int lane = 0; lane < LANES; lane++) begin
      source_pixel = source_slice[lane / 16][8 * (lane % 16) +: 8];
      reference_pixel = lane_reference[8 * lane +: 8];
      if (source_pixel > reference_pixel) begin
        difference_next[lane] = source_pixel - reference_pixel;
      end else begin
        difference_next[lane] = reference_pixel - source_pixel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_bottom <= lane_first_row[3];
    difference_rows <= lane_rows;
    difference_tag <= lane_tag;
  end

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (lane_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= difference_next;
  end

  // row sums (cycle 5)
  logic                        row_valid;
  logic                        row_bottom;
  logic [TAG_BITS-1:0]         row_tag;
  logic [ROWS-1:0][10:0]       row_left;
  logic [ROWS-1:0][10:0]       row_right;
  logic [ROWS-1:0][10:0]       row_left_next;
  logic [ROWS-1:0][10:0]       row_right_next;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_left_next[row] = '0;
      row_right_next[row] = '0;
      if (3'(row) < difference_rows) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          row_left_next[row] = row_left_next[row] + 11'(difference[16 * row + pixel]);
          row_right_next[row] = row_right_next[row] + 11'(difference[16 * row + 8 + pixel]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_bottom <= difference_bottom;
    row_tag <= difference_tag;
    row_left <= row_left_next;
    row_right <= row_right_next;
  end

  // slice sums (cycle 6)
  logic                sum_valid;
  logic                sum_bottom;
  logic [TAG_BITS-1:0] sum_tag;
  logic [13:0]         sum_left;
  logic [13:0]         sum_right;
  logic [13:0]         sum_left_next;
  logic [13:0]         sum_right_next;

  always_comb begin
    sum_left_next = '0;
    sum_right_next = '0;
    for (int row = 0; row < ROWS; row++) begin
      sum_left_next = sum_left_next + 14'(row_left[row]);
      sum_right_next = sum_right_next + 14'(row_right[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_bottom <= row_bottom;
    sum_tag <= row_tag;
    sum_left <= sum_left_next;
    sum_right <= sum_right_next;
  end

  // quadrant and block sums (cycle 7)
  logic        keep;
  logic [13:0] top_left;
  logic [13:0] top_right;
  logic [13:0] bottom_left;
  logic [13:0] bottom_right;

  always_comb begin
    keep = !sum_tag[TAG_FIRST];
    top_left = sum_bottom ? 14'd0 : sum_left;
    top_right = sum_bottom ? 14'd0 : sum_right;
    bottom_left = sum_bottom ? sum_left : 14'd0;
    bottom_right = sum_bottom ? sum_right : 14'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sad_valid <= 1'b0;
    end else begin
      sad_valid <= sum_valid && sum_tag[TAG_LAST];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      sad_tag <= sum_tag;
      sad_quadrant0 <= (keep ? sad_quadrant0 : 14'd0) + top_left;
      sad_quadrant1 <= (keep ? sad_quadrant1 : 14'd0) + top_right;
      sad_quadrant2 <= (keep ? sad_quadrant2 : 14'd0) + bottom_left;
      sad_quadrant3 <= (keep ? sad_quadrant3 : 14'd0) + bottom_right;
      sad_block <= (keep ? sad_block : 16'd0) + 16'(sum_left) + 16'(sum_right);
    end
  end

  // slice checks
  // checks start after the first reset, because flops start random in simulation
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && lane_valid) begin
      assert (start_match != '0 && (start_match & (start_match - 1'b1)) == '0);
      assert (32'(lane_rows) == rows_from(32'(lane_first_row)));
    end
  end

endmodule
