module result_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         result_valid,
  output logic         result_ready,
  input  logic [191:0] result_data,

  output logic         east_valid,
  input  logic         east_ready,
  output logic [63:0]  east_data
);

  logic [191:0] entries [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   beat;
  logic [63:0]  next_beat;
  logic         spare_valid;
  logic [63:0]  spare_data;

  logic push;
  logic produce;
  logic pop;
  logic consume;
  logic east_load;
  logic from_spare;
  logic to_spare;
  logic [1:0] count_next;

  // beats are produced from registered state alone, so east_ready only steers the two beat registers
  assign push = result_valid && result_ready;
  assign produce = (count != 2'd0) && !(east_valid && spare_valid);
  assign pop = produce && (beat == 2'd2);
  assign count_next = count + 2'(push) - 2'(pop);

  assign consume = east_valid && east_ready;
  assign east_load = !east_valid || consume;
  assign from_spare = east_load && spare_valid;
  assign to_spare = produce && !east_load;

  always_comb begin
    case (beat)
      2'd0:    next_beat = entries[read_pointer][63:0];
      2'd1:    next_beat = entries[read_pointer][127:64];
      default: next_beat = entries[read_pointer][191:128];
    endcase
  end

  // result entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      beat <= '0;
      result_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (produce) begin
        beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
      end
      count <= count_next;
      result_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= result_data;
    end
  end

  // east beat and its spare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      east_valid <= !east_load || spare_valid || produce;
      spare_valid <= to_spare || (spare_valid && !from_spare);
    end
  end

  always_ff @(posedge clk) begin
    if (east_load && (spare_valid || produce)) begin
      east_data <= from_spare ? spare_data : next_beat;
    end
    if (to_spare) begin
      spare_data <= next_beat;
    end
  end

  // checks start after the first reset, because flops start random in simulation
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!spare_valid || east_valid)
        else $error("result_queue: spare beat without an east beat");
    end
  end

endmodule
