module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // both edges of the reset are taken on the clock, so the clock must run during reset
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // scan controls the reset directly
  assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
