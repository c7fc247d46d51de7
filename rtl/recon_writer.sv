module recon_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         west_valid,
  output logic         west_ready,
  input  logic [127:0] west_data,
  input  logic [23:0]  west_pos,

  input  logic         current_ctu_valid,
  input  logic [4:0]   current_ctu_x,
  input  logic [4:0]   current_ctu_y,

  output logic         bank_write_valid,
  output logic [4:0]   bank_write_column,
  output logic [6:0]   bank_write_row,
  output logic [63:0]  bank_write_data,
  input  logic         bank_write_ready,

  input  logic         map_clear_valid,
  input  logic         map_clear_half,
  output logic [127:0] recon_map
);

  localparam int BUFFER_BEATS = 2;
  localparam int POINTER_BITS = $clog2(BUFFER_BEATS);
  localparam int COUNT_BITS = $clog2(BUFFER_BEATS + 1);

  function automatic logic in_area(
    input logic [4:0] ctu_x,
    input logic [4:0] ctu_y,
    input logic       valid,
    input logic [4:0] current_x,
    input logic [4:0] current_y
  );
    logic same_row;
    logic is_current;
    logic is_left;
    same_row = ctu_y == current_y;
    is_current = ctu_x == current_x;
    is_left = (current_x != 5'd0) && (ctu_x == current_x - 5'd1);
    return valid && same_row && (is_current || is_left);
  endfunction

  // input stage
  logic         stage_valid;
  logic [127:0] stage_data;
  logic [3:0]   stage_pair;
  logic [6:0]   stage_row;
  logic [4:0]   stage_ctu_x;
  logic [4:0]   stage_ctu_y;

  // write buffer of whole beats
  logic [127:0] buffer_data [BUFFER_BEATS];
  logic [3:0]   buffer_pair [BUFFER_BEATS];
  logic [6:0]   buffer_row [BUFFER_BEATS];
  logic [4:0]   buffer_ctu_x [BUFFER_BEATS];
  logic [4:0]   buffer_ctu_y [BUFFER_BEATS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   buffer_count;
  logic         head_word;

  // bank word register
  logic         word_valid;
  logic         word_keep;
  logic [63:0]  word_data;
  logic [4:0]   word_column;
  logic [6:0]   word_row;
  logic [4:0]   word_ctu_x;
  logic [4:0]   word_ctu_y;

  logic west_accept;
  logic stage_keep;
  logic stage_leaves;
  logic buffer_full;
  logic buffer_push;
  logic buffer_pop;
  logic word_leaves;
  logic word_load;
  logic bank_write_done;
  logic block_complete;
  logic [6:0] block_index;

  assign west_accept = west_valid && west_ready;
  assign buffer_full = buffer_count == COUNT_BITS'(BUFFER_BEATS);
  assign stage_keep = in_area(stage_ctu_x, stage_ctu_y, current_ctu_valid, current_ctu_x, current_ctu_y);
  assign buffer_push = stage_valid && stage_keep && !buffer_full;
  assign stage_leaves = stage_valid && (!stage_keep || !buffer_full);

  assign bank_write_valid = word_valid && word_keep;
  assign bank_write_done = bank_write_valid && bank_write_ready;
  assign word_leaves = word_valid && (!word_keep || bank_write_ready);
  assign word_load = (buffer_count != '0) && (!word_valid || word_leaves);
  assign buffer_pop = word_load && head_word;

  assign bank_write_column = word_column;
  assign bank_write_row = word_row;
  assign bank_write_data = word_data;

  // west port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_ready <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= west_accept || (stage_valid && !stage_leaves);
      west_ready <= !(west_accept || (stage_valid && !stage_leaves));
    end
  end

  always_ff @(posedge clk) begin
    if (west_accept) begin
      stage_data <= west_data;
      stage_pair <= west_pos[7:4];
      stage_row <= west_pos[18:12];
      stage_ctu_x <= west_pos[11:7];
      stage_ctu_y <= west_pos[23:19];
    end
  end

  // write buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      head_word <= 1'b0;
    end else begin
      if (buffer_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (buffer_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (word_load) begin
        head_word <= !head_word;
      end
      buffer_count <= buffer_count + COUNT_BITS'(buffer_push) - COUNT_BITS'(buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_data[write_pointer] <= stage_data;
      buffer_pair[write_pointer] <= stage_pair;
      buffer_row[write_pointer] <= stage_row;
      buffer_ctu_x[write_pointer] <= stage_ctu_x;
      buffer_ctu_y[write_pointer] <= stage_ctu_y;
    end
  end

  // bank word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_load) begin
      word_valid <= 1'b1;
    end else if (word_leaves) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_data <= head_word ? buffer_data[read_pointer][127:64] : buffer_data[read_pointer][63:0];
      word_column <= {buffer_pair[read_pointer], head_word};
      word_row <= buffer_row[read_pointer];
      word_ctu_x <= buffer_ctu_x[read_pointer];
      word_ctu_y <= buffer_ctu_y[read_pointer];
    end
  end

  // the word is checked against the CTU of the previous cycle to keep the core's CTU registers off the bank port
  // a clear drops the word if it lies in the half being cleared, because the core may name the new CTU only from
  // the cycle after its clear; no word of the new CTU can exist yet
  always_ff @(posedge clk) begin
    if (word_load) begin
      word_keep <= in_area(buffer_ctu_x[read_pointer], buffer_ctu_y[read_pointer], current_ctu_valid, current_ctu_x, current_ctu_y)
                   && !(map_clear_valid && (buffer_pair[read_pointer][3] == map_clear_half));
    end else begin
      word_keep <= in_area(word_ctu_x, word_ctu_y, current_ctu_valid, current_ctu_x, current_ctu_y)
                   && !(map_clear_valid && (word_column[4] == map_clear_half));
    end
  end

  // reconstructed map
  assign block_complete = bank_write_done && word_column[0] && (word_row[3:0] == 4'd15);
  assign block_index = {word_row[6:4], word_column[4:1]};

  // a clear wins over a set in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_map <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        if (map_clear_valid && (bit_index[3] == map_clear_half)) begin
          recon_map[bit_index] <= 1'b0;
        end else if (block_complete && (block_index == 7'(bit_index))) begin
          recon_map[bit_index] <= 1'b1;
        end
      end
    end
  end

endmodule
