module register_file (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        config_valid,
  output logic [4:0]  config_picture_width,
  output logic [7:0]  config_picture_height,
  output logic [7:0]  config_lambda,
  output logic [16:0] config_threshold,
  output logic [16:0] config_default0,
  output logic [16:0] config_default1,
  input  logic [7:0]  status_max_refine_latency,
  input  logic [7:0]  status_max_winner_latency,
  input  logic [31:0] status_block_count,

  output logic        setting_request,
  output logic        setting_enable,
  output logic [5:0]  setting_trim,
  input  logic        setting_acknowledge,
  input  logic        readback_request,
  input  logic [9:0]  readback_code,
  input  logic        readback_captured,
  output logic        readback_acknowledge
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_PICTURE = 16'h0004;
  localparam logic [15:0] ADDRESS_LAMBDA = 16'h0008;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDRESS_DEFAULT0 = 16'h0010;
  localparam logic [15:0] ADDRESS_DEFAULT1 = 16'h0014;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0018;
  localparam logic [15:0] ADDRESS_LATENCY = 16'h001C;
  localparam logic [15:0] ADDRESS_BLOCKS = 16'h0020;
  localparam logic [15:0] ADDRESS_SENSOR_CONTROL = 16'h0024;
  localparam logic [15:0] ADDRESS_SENSOR_CODE = 16'h0028;

  localparam logic [15:0] ID_BLOCK = 16'h1BC5;
  localparam logic [15:0] ID_REVISION = 16'h0300;
  localparam logic [4:0]  RESET_WIDTH = 5'd30;
  localparam logic [7:0]  RESET_HEIGHT = 8'd135;
  localparam logic [7:0]  RESET_LAMBDA = 8'd4;
  localparam logic [16:0] RESET_THRESHOLD = 17'd2048;
  localparam logic [16:0] RESET_DEFAULT0 = {9'h1F0, 8'h00};
  localparam logic [16:0] RESET_DEFAULT1 = {9'h000, 8'hF0};
  localparam logic [5:0]  RESET_TRIM = 6'h20;

  // hold-off of a sender after its own reset, in cycles after the reset
  localparam logic [3:0]  SETTING_HOLD_OFF = 4'd13;
  localparam logic [3:0]  SETTING_LOAD_POINT = 4'd8;
  localparam logic [3:0]  STATUS_HOLD_OFF = 4'd9;

  // register port
  logic        access;
  logic        write_access;
  logic        config_write;
  logic        setting_write;
  logic [31:0] read_value;
  logic [15:0] revision;

  logic [4:0]  picture_width;
  logic [7:0]  picture_height;
  logic [7:0]  lambda;
  logic [16:0] threshold;
  logic [16:0] default0;
  logic [16:0] default1;
  logic        sensor_enable;
  logic [5:0]  sensor_trim;

  logic [7:0]  status_refine;
  logic [7:0]  status_winner;
  logic [31:0] status_blocks;
  logic [9:0]  code_value;
  logic        code_captured;

  logic        config_pending;
  logic        config_request;
  logic        config_acknowledge_sync;
  logic        unconfigured_sync;
  logic        config_start;
  logic        config_in_flight;
  logic [4:0]  bundle_width;
  logic [7:0]  bundle_height;
  logic [7:0]  bundle_lambda;
  logic [16:0] bundle_threshold;
  logic [16:0] bundle_default0;
  logic [16:0] bundle_default1;

  logic        setting_pending;
  logic        setting_loaded;
  logic [3:0]  setting_hold_off;
  logic        setting_acknowledge_sync;
  logic        setting_load;
  logic        setting_start;
  logic        setting_in_flight;

  logic        status_request_sync;
  logic        status_acknowledge;
  logic        readback_request_sync;

  logic        config_request_sync;
  logic        config_acknowledge;
  logic        unconfigured;
  logic        status_request;
  logic [3:0]  status_hold_off;
  logic        status_acknowledge_sync;
  logic        status_start;
  logic [7:0]  status_bundle_refine;
  logic [7:0]  status_bundle_winner;
  logic [31:0] status_bundle_blocks;

  assign access = reg_req && !reg_ack;
  assign write_access = access && reg_write;
  assign config_write = write_access && (reg_addr >= ADDRESS_PICTURE) && (reg_addr <= ADDRESS_DEFAULT1) && (reg_addr[1:0] == 2'b00);
  assign setting_write = write_access && (reg_addr == ADDRESS_SENSOR_CONTROL);

  // revision bits from tie cells beside the register file
  (* dont_touch = "true" *)
  revision_tie #(
    .VALUE (ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDRESS_ID:             read_value = {ID_BLOCK, revision};
      ADDRESS_PICTURE:        read_value = {8'd0, picture_height, 11'd0, picture_width};
      ADDRESS_LAMBDA:         read_value = {24'd0, lambda};
      ADDRESS_THRESHOLD:      read_value = {15'd0, threshold};
      ADDRESS_DEFAULT0:       read_value = {8'd0, default0[7:0], 7'd0, default0[16:8]};
      ADDRESS_DEFAULT1:       read_value = {8'd0, default1[7:0], 7'd0, default1[16:8]};
      ADDRESS_STATUS:         read_value = {29'd0, setting_in_flight, config_in_flight, !unconfigured_sync};
      ADDRESS_LATENCY:        read_value = {16'd0, status_winner, status_refine};
      ADDRESS_BLOCKS:         read_value = status_blocks;
      ADDRESS_SENSOR_CONTROL: read_value = {18'd0, sensor_trim, 7'd0, sensor_enable};
      ADDRESS_SENSOR_CODE:    read_value = {15'd0, code_captured, 6'd0, code_value};
      default:                read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access && !reg_write) ? read_value : '0;
    end
  end

  // writable registers
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      picture_width <= RESET_WIDTH;
      picture_height <= RESET_HEIGHT;
      lambda <= RESET_LAMBDA;
      threshold <= RESET_THRESHOLD;
      default0 <= RESET_DEFAULT0;
      default1 <= RESET_DEFAULT1;
      sensor_enable <= 1'b0;
      sensor_trim <= RESET_TRIM;
    end else if (write_access) begin
      case (reg_addr)
        ADDRESS_PICTURE: begin
          picture_width <= reg_wdata[4:0];
          picture_height <= reg_wdata[23:16];
        end
        ADDRESS_LAMBDA: begin
          lambda <= reg_wdata[7:0];
        end
        ADDRESS_THRESHOLD: begin
          threshold <= reg_wdata[16:0];
        end
        ADDRESS_DEFAULT0: begin
          default0 <= {reg_wdata[8:0], reg_wdata[23:16]};
        end
        ADDRESS_DEFAULT1: begin
          default1 <= {reg_wdata[8:0], reg_wdata[23:16]};
        end
        ADDRESS_SENSOR_CONTROL: begin
          sensor_enable <= reg_wdata[0];
          sensor_trim <= reg_wdata[13:8];
        end
        default: begin
        end
      endcase
    end
  end

  // configuration sender
  // pending resets to one, so the whole set is sent again after a reset of this domain
  sync_2ff u_config_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (config_acknowledge),
    .sync_out (config_acknowledge_sync)
  );

  sync_2ff u_unconfigured_sync (
    .clk      (reg_clk),
    .async_in (unconfigured),
    .sync_out (unconfigured_sync)
  );

  assign config_start = reg_rst_n && !config_request && !config_acknowledge_sync && (config_pending || unconfigured_sync);
  assign config_in_flight = config_pending || config_request || config_acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (config_write) begin
        config_pending <= 1'b1;
      end else if (config_start) begin
        config_pending <= 1'b0;
      end
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  // the bundle has no reset, so a reset here never changes it under a capture in flight
  always_ff @(posedge reg_clk) begin
    if (config_start) begin
      bundle_width <= picture_width;
      bundle_height <= picture_height;
      bundle_lambda <= lambda;
      bundle_threshold <= threshold;
      bundle_default0 <= default0;
      bundle_default1 <= default1;
    end
  end

  // sensor setting sender
  sync_2ff u_setting_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (setting_acknowledge),
    .sync_out (setting_acknowledge_sync)
  );

  // A reset can cut a request that sensor_clk has sampled and not yet taken, and sensor_clk may be stopped
  // meanwhile. After the reset the bundle is loaded once a running sensor side can no longer take the cut
  // request, and the request rises eight cycles later: the bundle's 20 ns crossing bound, then two cycles
  // for an acknowledge of a take before that to come through the synchronizer, one for a late sample and
  // one spare. A sensor side that takes the cut request after that reads the new bundle.
  assign setting_load = reg_rst_n && setting_pending && !setting_loaded && !setting_request
                        && !setting_acknowledge_sync && (setting_hold_off == '0 || setting_hold_off == SETTING_LOAD_POINT);
  assign setting_start = setting_hold_off == '0 && !setting_request && !setting_acknowledge_sync
                         && (setting_pending || setting_loaded);
  assign setting_in_flight = setting_pending || setting_loaded || setting_request || setting_acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      setting_hold_off <= SETTING_HOLD_OFF;
    end else if (setting_hold_off != '0) begin
      setting_hold_off <= setting_hold_off - 4'd1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      setting_pending <= 1'b1;
      setting_loaded <= 1'b0;
      setting_request <= 1'b0;
    end else begin
      if (setting_write) begin
        setting_pending <= 1'b1;
      end else if (setting_load) begin
        setting_pending <= 1'b0;
      end
      if (setting_start) begin
        setting_loaded <= 1'b0;
      end else if (setting_load) begin
        setting_loaded <= 1'b1;
      end
      if (setting_start) begin
        setting_request <= 1'b1;
      end else if (setting_acknowledge_sync) begin
        setting_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (setting_load) begin
      setting_enable <= sensor_enable;
      setting_trim <= sensor_trim;
    end
  end

  // status receiver
  sync_2ff u_status_request_sync (
    .clk      (reg_clk),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      status_acknowledge <= 1'b0;
      status_refine <= '0;
      status_winner <= '0;
      status_blocks <= '0;
    end else begin
      status_acknowledge <= status_request_sync;
      if (status_request_sync && !status_acknowledge) begin
        status_refine <= status_bundle_refine;
        status_winner <= status_bundle_winner;
        status_blocks <= status_bundle_blocks;
      end
    end
  end

  // sensor code receiver
  sync_2ff u_readback_request_sync (
    .clk      (reg_clk),
    .async_in (readback_request),
    .sync_out (readback_request_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      readback_acknowledge <= 1'b0;
      code_value <= '0;
      code_captured <= 1'b0;
    end else begin
      readback_acknowledge <= readback_request_sync;
      if (readback_request_sync && !readback_acknowledge) begin
        code_value <= readback_code;
        code_captured <= readback_captured;
      end
    end
  end

  // configuration receiver in clk
  sync_2ff u_config_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      unconfigured <= 1'b1;
      config_picture_width <= RESET_WIDTH;
      config_picture_height <= RESET_HEIGHT;
      config_lambda <= RESET_LAMBDA;
      config_threshold <= RESET_THRESHOLD;
      config_default0 <= RESET_DEFAULT0;
      config_default1 <= RESET_DEFAULT1;
    end else begin
      config_acknowledge <= config_request_sync;
      if (config_request_sync && !config_acknowledge) begin
        unconfigured <= 1'b0;
        config_picture_width <= bundle_width;
        config_picture_height <= bundle_height;
        config_lambda <= bundle_lambda;
        config_threshold <= bundle_threshold;
        config_default0 <= bundle_default0;
        config_default1 <= bundle_default1;
      end
    end
  end

  assign config_valid = !unconfigured;

  // status sender in clk
  sync_2ff u_status_acknowledge_sync (
    .clk      (clk),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_sync)
  );

  assign status_start = rst_n && status_hold_off == '0 && !status_request && !status_acknowledge_sync;

  // after a reset the request stays low until an acknowledge of the request that the reset cut has come
  // through the synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_hold_off <= STATUS_HOLD_OFF;
    end else if (status_hold_off != '0) begin
      status_hold_off <= status_hold_off - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_bundle_refine <= status_max_refine_latency;
      status_bundle_winner <= status_max_winner_latency;
      status_bundle_blocks <= status_block_count;
    end
  end

endmodule
