module vector_store
  import ibc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // neighbor read for one block position
  input  logic                         fetch_start,
  input  logic [7:0]                   fetch_x,
  input  logic [7:0]                   fetch_y,
  input  logic [4:0]                   picture_width,
  output logic                         fetch_busy,
  output logic [3:0]                   neighbor_valid,
  output logic [3:0][VECTOR_BITS-1:0]  neighbor_vector,

  // quadrant winners of a finished block
  input  logic                         write_start,
  input  logic [7:0]                   write_x,
  input  logic [7:0]                   write_y,
  input  logic                         write_valid,
  input  logic [3:0][VECTOR_BITS-1:0]  write_vector,
  output logic                         write_busy
);

  localparam int LEFT = 0;
  localparam int ABOVE = 1;
  localparam int ABOVE_RIGHT = 2;
  localparam int ABOVE_LEFT = 3;

  localparam int STORE_ABOVE = 2;

  // unit entry: valid in bit 31, vx in 16:8, vy in 7:0
  function automatic logic [31:0] unit_entry(input logic valid, input logic [VECTOR_BITS-1:0] vector);
    return {valid, 14'b0, vector};
  endfunction

  // fetch position
  logic [7:0] position_x;
  logic [2:0] fetch_iy;
  logic [3:0] fetch_pending;
  logic [2:0] fetch_ix;
  logic       fetch_half;

  always_comb begin
    fetch_ix = position_x[2:0];
    fetch_half = position_x[3];
  end

  // request, taken one cycle after it is made
  logic       request_valid;
  logic [7:0] request_x;
  logic [7:0] request_y;
  logic [4:0] request_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= fetch_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      request_x <= fetch_x;
      request_y <= fetch_y;
      request_width <= picture_width;
    end
  end

  // existence of the neighbors of the requested position
  logic [2:0] start_ix;
  logic [2:0] start_iy;
  logic       start_left;
  logic       start_above;
  logic       start_above_right;
  logic       start_above_left;
  logic       start_corner;

  always_comb begin
    start_ix = request_x[2:0];
    start_iy = request_y[2:0];
    start_left = request_x != 8'd0;
    start_above = request_y != 8'd0;
    start_above_right = start_above && ({1'b0, request_x} + 9'd1 < {1'b0, request_width, 3'b000})
                        && !(start_iy != 3'd0 && start_ix == 3'd7);
    start_above_left = start_left && start_above;
    start_corner = start_above_left && start_iy == 3'd0 && start_ix == 3'd0;
  end

  // saved above unit of block (8cx+7, 8cy), the above-left of the next ctu's first block
  logic                   corner_valid;
  logic [VECTOR_BITS-1:0] corner_vector;

  // one access a cycle over the three memories, a read before a write. a waiting write is safe
  // because no fetch reads a unit that it changes: the next block's left unit comes by the bypass
  // and the above-left unit of a ctu's first block from the corner register
  logic [4:0]  write_pending;
  logic [7:0]  write_position_x;
  logic [2:0]  write_iy;
  logic        write_unit_valid;
  logic [3:0][VECTOR_BITS-1:0] write_units;

  logic        access_read;
  logic        access_write;
  logic [1:0]  access_store;
  logic [7:0]  access_address;
  logic [VECTOR_BITS-1:0] access_low;
  logic [VECTOR_BITS-1:0] access_high;
  logic [1:0]  access_slot;
  logic        access_lane_first;

  logic [1:0] write_word;

  always_comb begin
    write_word = 2'd3;
    for (int word = 3; word >= 0; word--) begin
      if (write_pending[word]) begin
        write_word = 2'(word);
      end
    end
  end

  always_comb begin
    logic [4:0] unit_row;
    logic [2:0] word_x;
    logic [VECTOR_BITS-1:0] low;
    logic [VECTOR_BITS-1:0] high;

    unit_row = '0;
    word_x = '0;
    low = '0;
    high = '0;
    access_read = 1'b0;
    access_write = 1'b0;
    access_store = '0;
    access_address = '0;
    access_low = '0;
    access_high = '0;
    access_slot = '0;
    access_lane_first = 1'b0;

    if (fetch_pending[LEFT]) begin
      access_read = 1'b1;
      access_slot = 2'(LEFT);
      unit_row = {fetch_iy, 2'd3};
      access_store = (fetch_ix != 3'd0) ? {1'b0, fetch_half} : {1'b0, !fetch_half};
      word_x = fetch_ix - 3'd1;
      access_address = {unit_row, word_x};
    end else if (fetch_pending[ABOVE]) begin
      access_read = 1'b1;
      access_slot = 2'(ABOVE);
      unit_row = {fetch_iy, 2'd0} - 5'd1;
      if (fetch_iy != 3'd0) begin
        access_store = {1'b0, fetch_half};
        access_address = {unit_row, fetch_ix};
      end else begin
        access_store = 2'(STORE_ABOVE);
        access_address = position_x;
      end
    end else if (fetch_pending[ABOVE_RIGHT]) begin
      access_read = 1'b1;
      access_slot = 2'(ABOVE_RIGHT);
      access_lane_first = 1'b1;
      unit_row = {fetch_iy, 2'd0} - 5'd1;
      if (fetch_iy != 3'd0) begin
        access_store = {1'b0, fetch_half};
        access_address = {unit_row, fetch_ix + 3'd1};
      end else begin
        access_store = 2'(STORE_ABOVE);
        access_address = position_x + 8'd1;
      end
    end else if (fetch_pending[ABOVE_LEFT]) begin
      access_read = 1'b1;
      access_slot = 2'(ABOVE_LEFT);
      unit_row = {fetch_iy, 2'd0} - 5'd1;
      word_x = fetch_ix - 3'd1;
      if (fetch_iy != 3'd0) begin
        access_store = (fetch_ix != 3'd0) ? {1'b0, fetch_half} : {1'b0, !fetch_half};
        access_address = {unit_row, word_x};
      end else begin
        access_store = 2'(STORE_ABOVE);
        access_address = position_x - 8'd1;
      end
    end else if (|write_pending) begin
      access_write = 1'b1;
      if (write_pending[4:0] == 5'b10000) begin
        // bottom unit row of the ctu row, for the row below
        access_store = 2'(STORE_ABOVE);
        access_address = write_position_x;
        low = write_units[2];
        high = write_units[3];
      end else begin
        access_store = {1'b0, write_position_x[3]};
        access_address = {write_iy, write_word, write_position_x[2:0]};
        low = write_word[1] ? write_units[2] : write_units[0];
        high = write_word[1] ? write_units[3] : write_units[1];
      end
      access_low = low;
      access_high = high;
    end
  end

  // fetch and write bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= '0;
      write_pending <= '0;
    end else begin
      if (request_valid) begin
        fetch_pending <= {start_above_left && !start_corner, start_above_right, start_above, start_left};
      end else if (access_read) begin
        fetch_pending[access_slot] <= 1'b0;
      end

      if (write_start) begin
        write_pending <= {write_y[2:0] == 3'd7, 4'b1111};
      end else if (access_write) begin
        if (write_pending[3:0] != 4'd0) begin
          write_pending[3'(write_word)] <= 1'b0;
        end else begin
          write_pending[4] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      position_x <= request_x;
      fetch_iy <= request_y[2:0];
    end
    if (write_start) begin
      write_position_x <= write_x;
      write_iy <= write_y[2:0];
      write_unit_valid <= write_valid;
      write_units <= write_vector;
    end
  end

  // memory pins
  logic [2:0]   pin_enable;
  logic [127:0] pin_data;

  always_comb begin
    for (int store = 0; store < 3; store++) begin
      pin_enable[store] = (access_read || access_write) && access_store == 2'(store);
    end
  end

  // the two units of a quadrant in one word are equal
  assign pin_data = {unit_entry(write_unit_valid, access_high), unit_entry(write_unit_valid, access_high),
                     unit_entry(write_unit_valid, access_low), unit_entry(write_unit_valid, access_low)};

  logic [2:0][127:0] read_data;

  for (genvar half = 0; half < 2; half++) begin : u_vec_ctu
    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (pin_enable[half]),
      .write      (access_write),
      .address    (access_address),
      .write_data (pin_data),
      .read_data  (read_data[half])
    );
  end

  sram_256x128 u_vec_above (
    .clk        (clk),
    .enable     (pin_enable[STORE_ABOVE]),
    .write      (access_write),
    .address    (access_address),
    .write_data (pin_data),
    .read_data  (read_data[STORE_ABOVE])
  );

  // read data is taken only in the cycle after the read
  logic       data_ready;
  logic [1:0] data_slot;
  logic       data_lane_first;
  logic [1:0] data_store;
  logic       data_corner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ready <= 1'b0;
    end else begin
      data_ready <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    data_slot <= access_slot;
    data_lane_first <= access_lane_first;
    data_store <= access_store;
    data_corner <= access_slot == 2'(ABOVE) && fetch_iy == 3'd0 && fetch_ix == 3'd7;
  end

  logic [31:0] read_unit;

  always_comb begin
    logic [127:0] word;

    case (data_store)
      2'd0: word = read_data[0];
      2'd1: word = read_data[1];
      default: word = read_data[STORE_ABOVE];
    endcase

    // the above-right unit sits in lane 0, every other neighbor in lane 3
    read_unit = data_lane_first ? word[31:0] : word[127:96];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      neighbor_valid <= '0;
      corner_valid <= 1'b0;
    end else if (request_valid) begin
      neighbor_valid <= '0;
      if (start_corner) begin
        neighbor_valid[ABOVE_LEFT] <= corner_valid;
      end
    end else if (data_ready) begin
      neighbor_valid[data_slot] <= read_unit[31];
      if (data_corner) begin
        corner_valid <= read_unit[31];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && start_corner) begin
      neighbor_vector[ABOVE_LEFT] <= corner_vector;
    end else if (data_ready) begin
      neighbor_vector[data_slot] <= read_unit[VECTOR_BITS-1:0];
    end
    if (data_ready && data_corner) begin
      corner_vector <= read_unit[VECTOR_BITS-1:0];
    end
  end

  assign fetch_busy = request_valid || |fetch_pending || data_ready;
  assign write_busy = |write_pending;

  // checks start after the first reset, because flops start random in simulation
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(fetch_start && fetch_busy))
        else $error("neighbor fetch started while one is in progress");
      assert (!(write_start && write_busy))
        else $error("winner write started before the previous block was written");
    end
  end

endmodule
