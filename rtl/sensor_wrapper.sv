module sensor_wrapper (
  input  logic       sensor_clk,
  input  logic       test_mode,
  input  logic       enable,
  input  logic [5:0] trim,
  output logic [9:0] code
);

  logic clock_enable;
  logic macro_clk;

  // the macro is rated at 50 MHz and not scanned, so its clock stays off in test mode whatever scan_en does
  assign clock_enable = !test_mode;

  clock_gate u_clock_gate (
    .clk         (sensor_clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  thermal_droop_sensor u_macro (
    .CLK  (macro_clk),
    .EN   (enable),
    .TRIM (trim),
    .CODE (code)
  );

endmodule
