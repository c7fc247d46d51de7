module command_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        config_valid,

  input  logic        north_cmd_valid,
  output logic        north_cmd_ready,
  input  logic [31:0] north_cmd_data,

  output logic        command_valid,
  output logic [31:0] command_data,
  input  logic        command_ready
);

  localparam int DEPTH = 16;

  logic [31:0] entries [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        push;
  logic        pop;
  logic [4:0]  count_next;

  assign push = north_cmd_valid && north_cmd_ready;
  assign pop = command_valid && command_ready;
  assign count_next = count + 5'(push) - 5'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      command_valid <= 1'b0;
      north_cmd_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;
      command_valid <= count_next != 5'd0;
      north_cmd_ready <= config_valid && (count_next != 5'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= north_cmd_data;
    end
  end

  assign command_data = entries[read_pointer];

endmodule
