module sensor_control (
  input  logic       sensor_clk,
  input  logic       sensor_rst_n,
  input  logic       test_mode,

  input  logic       setting_request,
  input  logic       setting_enable,
  input  logic [5:0] setting_trim,
  output logic       setting_acknowledge,

  output logic       readback_request,
  output logic [9:0] readback_code,
  output logic       readback_captured,
  input  logic       readback_acknowledge,

  output logic       macro_enable,
  output logic [5:0] macro_trim,
  input  logic [9:0] macro_code,
  output logic [9:0] sensor_code
);

  localparam logic [5:0] RESET_TRIM = 6'h20;

  logic       setting_request_sync;
  logic       readback_acknowledge_sync;
  logic       enable;
  logic [5:0] trim;
  logic       launch_enable;
  logic [5:0] launch_trim;
  logic       enable_sampled;
  logic [9:0] code;
  logic       captured;
  logic       readback_start;

  // setting receiver
  sync_2ff u_setting_request_sync (
    .clk      (sensor_clk),
    .async_in (setting_request),
    .sync_out (setting_request_sync)
  );

  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      setting_acknowledge <= 1'b0;
      enable <= 1'b0;
      trim <= RESET_TRIM;
    end else begin
      setting_acknowledge <= setting_request_sync;
      if (setting_request_sync && !setting_acknowledge) begin
        enable <= setting_enable;
        trim <= setting_trim;
      end
    end
  end

  // enable and trim change on the falling edge to meet the macro's 500 ps hold at its rising clock
  always_ff @(negedge sensor_clk) begin
    if (!sensor_rst_n) begin
      launch_enable <= 1'b0;
      launch_trim <= RESET_TRIM;
    end else begin
      launch_enable <= enable;
      launch_trim <= trim;
    end
  end

  assign macro_enable = launch_enable && !test_mode;
  assign macro_trim = launch_trim;

  // code capture
  // a code is valid one edge after the macro sampled its enable high
  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      enable_sampled <= 1'b0;
      code <= '0;
      captured <= 1'b0;
    end else begin
      enable_sampled <= macro_enable;
      code <= macro_code;
      captured <= enable && (captured || enable_sampled);
    end
  end

  assign sensor_code = test_mode ? 10'd0 : code;

  // code readback sender
  sync_2ff u_readback_acknowledge_sync (
    .clk      (sensor_clk),
    .async_in (readback_acknowledge),
    .sync_out (readback_acknowledge_sync)
  );

  assign readback_start = sensor_rst_n && !readback_request && !readback_acknowledge_sync;

  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      readback_request <= 1'b0;
    end else if (readback_start) begin
      readback_request <= 1'b1;
    end else if (readback_acknowledge_sync) begin
      readback_request <= 1'b0;
    end
  end

  always_ff @(posedge sensor_clk) begin
    if (readback_start) begin
      readback_code <= code;
      readback_captured <= captured;
    end
  end

endmodule
