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

  input  logic         block_start,
  input  logic [3:0]   block_column,
  input  logic [2:0]   block_row,
  input  logic         picture_start,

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
  logic         stage_in_picture;
  logic [127:0] stage_data;
  logic [3:0]   stage_pair;
  logic [6:0]   stage_row;
  logic [4:0]   stage_ctu_x;
  logic [4:0]   stage_ctu_y;

  // write buffer of whole beats
  logic [BUFFER_BEATS-1:0] buffer_in_picture;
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

  // previous picture: its current ctu and the blocks whose row 15 is still to come
  logic         old_valid;
  logic [4:0]   old_ctu_x;
  logic [4:0]   old_ctu_y;
  logic [127:0] old_pending;
  logic [127:0] searched_map;

  // head of the write buffer
  logic [6:0] head_index;
  logic       head_in_area;
  logic       head_old_ctu;
  logic       head_old;
  logic       head_closes;

  assign west_accept = west_valid && west_ready;
  assign buffer_full = buffer_count == COUNT_BITS'(BUFFER_BEATS);

  // a beat of the previous picture's ctus goes on to the buffer, where the head decides whether it is old
  assign stage_keep = in_area(stage_ctu_x, stage_ctu_y, current_ctu_valid, current_ctu_x, current_ctu_y)
                      || in_area(stage_ctu_x, stage_ctu_y, old_valid, old_ctu_x, old_ctu_y);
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

  // a beat accepted in the cycle that starts a new picture belongs to the picture before
  always_ff @(posedge clk) begin
    if (west_accept) begin
      stage_in_picture <= !picture_start;
    end else if (picture_start) begin
      stage_in_picture <= 1'b0;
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

  // a beat leaves the picture when a new one starts, and when the head finds it old at its first word
  always_ff @(posedge clk) begin
    for (int beat = 0; beat < BUFFER_BEATS; beat++) begin
      if (picture_start) begin
        buffer_in_picture[beat] <= 1'b0;
      end else if (buffer_push && write_pointer == POINTER_BITS'(beat)) begin
        buffer_in_picture[beat] <= stage_in_picture;
      end else if (word_load && !head_word && head_old && read_pointer == POINTER_BITS'(beat)) begin
        buffer_in_picture[beat] <= 1'b0;
      end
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

  // buffer head
  always_comb begin
    head_index = {buffer_row[read_pointer][6:4], buffer_pair[read_pointer]};
    head_in_area = in_area(buffer_ctu_x[read_pointer], buffer_ctu_y[read_pointer], current_ctu_valid, current_ctu_x,
                           current_ctu_y);
    head_old_ctu = in_area(buffer_ctu_x[read_pointer], buffer_ctu_y[read_pointer], old_valid, old_ctu_x, old_ctu_y);
    head_old = old_pending[head_index] && head_old_ctu;
    head_closes = (buffer_count != '0) && head_word && (buffer_row[read_pointer][3:0] == 4'd15);
  end

  // the word is checked against the CTU of the previous cycle to keep the core's CTU registers off the bank port
  // a clear drops the word if it lies in the half being cleared, because the core may name the new CTU only from
  // the cycle after its clear; no word of the new CTU can exist yet
  always_ff @(posedge clk) begin
    if (word_load) begin
      word_keep <= head_in_area && buffer_in_picture[read_pointer] && !head_old && !picture_start
                   && !(map_clear_valid && (buffer_pair[read_pointer][3] == map_clear_half));
    end else begin
      word_keep <= in_area(word_ctu_x, word_ctu_y, current_ctu_valid, current_ctu_x, current_ctu_y) && !picture_start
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

  // searched map, one cycle after each start, since nothing reads it before the next start. A half that the new
  // picture has not taken over keeps bits of the picture before, which lie in no CTU that an old beat can match.
  logic       started;
  logic       started_clear;
  logic [6:0] started_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= block_start;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      started_clear <= map_clear_valid;
      started_index <= {block_row, block_column};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searched_map <= '0;
    end else if (started) begin
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        if (started_index == 7'(bit_index)) begin
          searched_map[bit_index] <= 1'b1;
        end else if (started_clear && (bit_index[3] == started_index[3])) begin
          searched_map[bit_index] <= 1'b0;
        end
      end
    end
  end

  // old blocks: searched by the previous picture and neither reconstructed nor closed by a row 15 on its way to
  // the banks, since the new picture drops every word that recon_writer still holds
  logic word_closes;

  assign word_closes = word_valid && word_keep && word_column[0] && (word_row[3:0] == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_valid <= 1'b0;
    end else if (picture_start) begin
      old_valid <= current_ctu_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (picture_start) begin
      old_ctu_x <= current_ctu_x;
      old_ctu_y <= current_ctu_y;
    end
  end

  // an old row 15 clears its block from the cycle after its first word has left the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_pending <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        if (picture_start) begin
          old_pending[bit_index] <= searched_map[bit_index] && !recon_map[bit_index]
                                    && !(word_closes && (block_index == 7'(bit_index)))
                                    && !(head_closes && buffer_in_picture[read_pointer] && head_in_area
                                         && (head_index == 7'(bit_index)));
        end else if (head_closes && !buffer_in_picture[read_pointer] && head_old_ctu
                     && (head_index == 7'(bit_index))) begin
          old_pending[bit_index] <= 1'b0;
        end
      end
    end
  end

endmodule
