module reference_store #(
  parameter int LANES = ibc_pkg::LANES,
  parameter int TAG_BITS = 8
) (
  // slice_tag is carried unchanged to lane_tag
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // slice request
  input  logic                  slice_valid,
  input  logic [7:0]            slice_x,
  input  logic [6:0]            slice_y,
  input  logic [3:0]            slice_first_row,
  input  logic [2:0]            slice_rows,
  input  logic [TAG_BITS-1:0]   slice_tag,

  // reconstruction writes
  input  logic                  bank_write_valid,
  input  logic [4:0]            bank_write_column,
  input  logic [6:0]            bank_write_row,
  input  logic [63:0]           bank_write_data,
  output logic                  bank_write_ready,

  // lane operands
  output logic                  lane_valid,
  output logic [LANES*8-1:0]    lane_reference,
  output logic [3:0]            lane_first_row,
  output logic [2:0]            lane_rows,
  output logic [TAG_BITS-1:0]   lane_tag
);

  localparam int BANKS = ibc_pkg::BANKS;
  localparam int ROWS = LANES / 16;
  localparam int WORDS = 3 * ROWS;

  // request decode
  logic [3:0]            request_base;
  logic [BANKS-1:0]      base_select;
  logic [ROWS-1:0]       row_live;
  logic [ROWS-1:0][6:0]  row_address;
  logic [2:0]            column_high;

  always_comb begin
    request_base = slice_x[6:3] + slice_y[3:0] + {slice_y[2:0], 1'b0};

    for (int value = 0; value < BANKS; value++) begin
      base_select[value] = request_base == 4'(value);
    end

    for (int row = 0; row < ROWS; row++) begin
      row_live[row] = slice_valid && 3'(row) < slice_rows;
      row_address[row] = slice_y + 7'(row);
    end

    for (int column = 0; column < 3; column++) begin
      column_high[column] = 1'((slice_x[7:3] + 5'(column)) >> 4);
    end
  end

  // bank base + 3 * row + column holds that row and column of the slice
  logic [BANKS-1:0][ROWS-1:0] row_pick;
  logic [BANKS-1:0][2:0]      column_pick;
  logic [BANKS-1:0]           bank_read;
  logic [BANKS-1:0][7:0]      read_address;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      row_pick[bank] = '0;
      column_pick[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < 3; column++) begin
          if (base_select[(bank - 3 * row - column + 3 * BANKS) % BANKS]) begin
            row_pick[bank][row] = 1'b1;
            column_pick[bank][column] = 1'b1;
          end
        end
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read[bank] = |(row_pick[bank] & row_live);
      read_address[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        read_address[bank][7:1] = read_address[bank][7:1] | ({7{row_pick[bank][row]}} & row_address[row]);
      end
      read_address[bank][0] = |(column_pick[bank] & column_high);
    end
  end

  // write port
  logic [3:0]       write_bank;
  logic [BANKS-1:0] write_select;
  logic [3:0]       write_offset;
  logic [4:0]       read_span;
  logic [BANKS-1:0] write_next;
  logic             write_accept;

  // the write is blocked when its bank lies within 3 * slice_rows banks after the base
  always_comb begin
    write_bank = bank_write_column[3:0] + bank_write_row[3:0] + {bank_write_row[2:0], 1'b0};
    for (int bank = 0; bank < BANKS; bank++) begin
      write_select[bank] = write_bank == 4'(bank);
    end
    write_offset = bank_write_column[3:0] - slice_x[6:3] + 4'd3 * (bank_write_row[3:0] - slice_y[3:0]);
    read_span = 5'd3 * {2'b00, slice_rows};
    bank_write_ready = rst_n && !(slice_valid && {1'b0, write_offset} < read_span);
    write_accept = bank_write_valid && bank_write_ready;
    write_next = {BANKS{write_accept}} & write_select;
  end

  // bank pins (cycle 0)
  logic [BANKS-1:0]      pin_enable;
  logic [BANKS-1:0]      pin_write;
  logic [BANKS-1:0][7:0] pin_address;
  logic [63:0]           pin_write_data;
  logic                  pin_valid;
  logic [3:0]            pin_base;
  logic [2:0]            pin_shift;
  logic [3:0]            pin_first_row;
  logic [2:0]            pin_rows;
  logic [TAG_BITS-1:0]   pin_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= '0;
      pin_write <= '0;
      pin_valid <= 1'b0;
    end else begin
      pin_enable <= bank_read | write_next;
      pin_write <= write_next;
      pin_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    // an idle bank takes the write address, which it ignores unless written
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_read[bank]) begin
        pin_address[bank] <= read_address[bank];
      end else begin
        pin_address[bank] <= {bank_write_row, bank_write_column[4]};
      end
    end
    pin_base <= request_base;
    pin_shift <= slice_x[2:0];
    pin_first_row <= slice_first_row;
    pin_rows <= slice_rows;
    pin_tag <= slice_tag;
  end

  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    pin_write_data <= bank_write_data;
  end

  // bank macros
  logic [BANKS-1:0][63:0] read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_ref_bank
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (pin_enable[bank]),
      .write      (pin_write[bank]),
      .address    (pin_address[bank]),
      .write_data (pin_write_data),
      .read_data  (read_data[bank])
    );
  end

  // sideband beside the macro read
  logic                read_valid;
  logic [3:0]          read_base;
  logic [2:0]          read_shift;
  logic [3:0]          read_first_row;
  logic [2:0]          read_rows;
  logic [TAG_BITS-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_base <= pin_base;
    read_shift <= pin_shift;
    read_first_row <= pin_first_row;
    read_rows <= pin_rows;
    read_tag <= pin_tag;
  end

  // bank words at the crossbar (cycle 1)
  logic                   crossbar_valid;
  logic [3:0]             crossbar_base;
  logic [2:0]             crossbar_shift;
  logic [3:0]             crossbar_first_row;
  logic [2:0]             crossbar_rows;
  logic [TAG_BITS-1:0]    crossbar_tag;
  logic [BANKS-1:0][63:0] bank_data;
  logic                   bank_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossbar_valid <= 1'b0;
    end else begin
      crossbar_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    crossbar_base <= read_base;
    crossbar_shift <= read_shift;
    crossbar_first_row <= read_first_row;
    crossbar_rows <= read_rows;
    crossbar_tag <= read_tag;
  end

  // banks that were not read hold unknown words, which only rows past lane_rows can pick up
  clock_gate u_bank_data_gate (
    .clk         (clk),
    .enable      (read_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_data_clk)
  );

  always_ff @(posedge bank_data_clk) begin
    bank_data <= read_data;
  end

  // bank crossbar
  logic [BANKS-1:0][63:0] rotated;

  always_comb begin
    rotated = bank_data;
    for (int level = 0; level < 4; level++) begin
      if (crossbar_base[level]) begin
        rotated = (BANKS * 64)'({rotated, rotated} >> (64 << level));
      end
    end
  end

  // slice words in row order (cycle 2)
  logic                   aligner_valid;
  logic [2:0]             aligner_shift;
  logic [3:0]             aligner_first_row;
  logic [2:0]             aligner_rows;
  logic [TAG_BITS-1:0]    aligner_tag;
  logic [WORDS-1:0][63:0] slice_words;
  logic                   slice_words_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligner_valid <= 1'b0;
    end else begin
      aligner_valid <= crossbar_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligner_shift <= crossbar_shift;
    aligner_first_row <= crossbar_first_row;
    aligner_rows <= crossbar_rows;
    aligner_tag <= crossbar_tag;
  end

  clock_gate u_slice_words_gate (
    .clk         (clk),
    .enable      (crossbar_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slice_words_clk)
  );

  always_ff @(posedge slice_words_clk) begin
    for (int word = 0; word < WORDS; word++) begin
      slice_words[word] <= rotated[word];
    end
  end

  // byte aligner
  logic [ROWS-1:0][127:0] aligned;

  always_comb begin
    logic [191:0] row_pixels;

    for (int row = 0; row < ROWS; row++) begin
      row_pixels = {slice_words[3 * row + 2], slice_words[3 * row + 1], slice_words[3 * row]};
      aligned[row] = 128'(row_pixels >> {aligner_shift, 3'b000});
    end
  end

  // lane operands (cycle 3)
  logic lane_reference_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= aligner_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_first_row <= aligner_first_row;
    lane_rows <= aligner_rows;
    lane_tag <= aligner_tag;
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (aligner_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_reference_clk)
  );

  always_ff @(posedge lane_reference_clk) begin
    lane_reference <= aligned;
  end

  // request checks
  // checks start after the first reset, because flops start random in simulation
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && slice_valid) begin
      assert (slice_rows != 3'd0 && slice_rows <= 3'(ROWS));
    end
  end

endmodule
