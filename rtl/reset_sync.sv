module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // both edges of the reset are taken on the clock, so the clock must run during reset
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // scan controls the reset directly. the bypass is built from kit cells because synthesis folded a
  // behavioural mux into a gate whose redundant term still passed the pin with test_mode low.
  INVx1_ASAP7_75t_R u_test_mode_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_n_in),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (reset_n_out)
  );

endmodule
