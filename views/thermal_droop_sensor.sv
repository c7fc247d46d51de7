module thermal_droop_sensor (
  input  logic       CLK,
  input  logic       EN,
  input  logic [5:0] TRIM,
  output logic [9:0] CODE
);

  always_ff @(posedge CLK) begin
    if (EN) begin
      CODE <= 10'(sensor_feed_pkg::temperature_code + int'({4'b0, TRIM}));
    end else begin
      CODE <= '0;
    end
  end

endmodule
