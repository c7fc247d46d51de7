`timescale 1ns/1ps

module reset_check_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime REGISTER_PERIOD = 5.0;
  localparam realtime SENSOR_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam logic [31:0] ID_VALUE = 32'h1BC5_0300;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         sensor_clk;
  logic         sensor_rst_n;
  logic         west_valid;
  logic         west_ready;
  logic [127:0] west_data;
  logic [23:0]  west_pos;
  logic         north_pix_valid;
  logic         north_pix_ready;
  logic [127:0] north_pix_data;
  logic         north_cmd_valid;
  logic         north_cmd_ready;
  logic [31:0]  north_cmd_data;
  logic         east_valid;
  logic         east_ready;
  logic [63:0]  east_data;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [9:0]   sensor_code;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ibc_search dut (.*);

  // clocks at their own phases, so that no two edges meet
  initial begin
    clk = 1'b0;
    #0.3;
    forever #(CORE_PERIOD / 2) clk = !clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.1;
    forever #(REGISTER_PERIOD / 2) reg_clk = !reg_clk;
  end

  initial begin
    sensor_clk = 1'b0;
    #3.7;
    forever #(SENSOR_PERIOD / 2) sensor_clk = !sensor_clk;
  end

  // rising edges of each clock since its reset was asserted
  int core_edges;
  int register_edges;
  int sensor_edges;

  always @(negedge rst_n) core_edges = 0;
  always @(negedge reg_rst_n) register_edges = 0;
  always @(negedge sensor_rst_n) sensor_edges = 0;
  always @(posedge clk) if (rst_n === 1'b0) core_edges++;
  always @(posedge reg_clk) if (reg_rst_n === 1'b0) register_edges++;
  always @(posedge sensor_clk) if (sensor_rst_n === 1'b0) sensor_edges++;

  wire core_in_reset = rst_n === 1'b0 && core_edges >= RESET_CYCLES;
  wire register_in_reset = reg_rst_n === 1'b0 && register_edges >= RESET_CYCLES;
  wire sensor_in_reset = sensor_rst_n === 1'b0 && sensor_edges >= RESET_CYCLES;

  // a domain is judged from the end of its minimum reset on
  bit core_judged;
  bit register_judged;
  bit sensor_judged;

  always @(posedge core_in_reset) core_judged = 1;
  always @(posedge register_in_reset) register_judged = 1;
  always @(posedge sensor_in_reset) sensor_judged = 1;

  int failures;
  int samples;
  string first_failure [string];
  int failure_count [string];

  function automatic void fault(string name, string text);
    failures++;
    if (!failure_count.exists(name)) begin
      failure_count[name] = 0;
      first_failure[name] = $sformatf("%s at %0.3f ns", text, $realtime);
    end
    failure_count[name]++;
  endfunction

  function automatic void known(string name, logic [63:0] value, int width);
    string text;
    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      text = {text, $sformatf("%b", value[bit_index])};
    end
    if ($isunknown(value & ((64'd1 << width) - 1))) begin
      fault(name, $sformatf("%s is %s", name, text));
    end
  endfunction

  function automatic void low_in_reset(string name, logic value);
    if (value !== 1'b0) begin
      fault({name, " in reset"}, $sformatf("%s is %b while its domain is in reset", name, value));
    end
  endfunction

  // control outputs, read between the edges of the core clock
  always @(negedge clk) begin
    samples++;
    if (core_judged) begin
      known("west_ready", 64'(west_ready), 1);
      known("north_pix_ready", 64'(north_pix_ready), 1);
      known("north_cmd_ready", 64'(north_cmd_ready), 1);
      known("east_valid", 64'(east_valid), 1);
      known("scan_out", 64'(scan_out), 8);
    end
    if (core_in_reset) begin
      low_in_reset("west_ready", west_ready);
      low_in_reset("north_pix_ready", north_pix_ready);
      low_in_reset("north_cmd_ready", north_cmd_ready);
      low_in_reset("east_valid", east_valid);
    end
    if (register_judged) begin
      known("reg_ack", 64'(reg_ack), 1);
    end
    if (register_in_reset) begin
      low_in_reset("reg_ack", reg_ack);
    end
    if (sensor_judged) begin
      known("sensor_code", 64'(sensor_code), 10);
    end
    if (sensor_in_reset && sensor_code !== '0) begin
      fault("sensor_code in reset", $sformatf("sensor_code is %b while its domain is in reset", sensor_code));
    end
  end

  realtime release_time;
  realtime core_release_time;
  bit command_ready_seen;
  int run_ns;
  bit data_unknown;

  // north_cmd_ready rises once the configuration has landed after a core reset
  always @(posedge north_cmd_ready) begin
    if (!command_ready_seen && core_release_time > 0) begin
      command_ready_seen = 1;
      $display("north_cmd_ready rose %0.1f ns after rst_n was released", $realtime - core_release_time);
    end
  end

  task automatic release_core();
    rst_n = 1'b1;
    core_release_time = $realtime;
    command_ready_seen = 0;
  endtask

  initial begin
    int value;
    realtime start;
    logic [31:0] read_data;

    if (!$value$plusargs("run_ns=%d", run_ns)) begin
      run_ns = 2000;
    end
    data_unknown = !$test$plusargs("data_known");

    // functional mode, every neighbour idle, data unknown
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    west_valid = 1'b0;
    north_pix_valid = 1'b0;
    north_cmd_valid = 1'b0;
    east_ready = 1'b0;
    reg_req = 1'b0;
    west_data = data_unknown ? 'x : '0;
    west_pos = data_unknown ? 'x : '0;
    north_pix_data = data_unknown ? 'x : '0;
    north_cmd_data = data_unknown ? 'x : '0;
    reg_write = data_unknown ? 'x : '0;
    reg_addr = data_unknown ? 'x : '0;
    reg_wdata = data_unknown ? 'x : '0;

    // all three resets from the start, held for six sensor clock cycles, released apart
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    sensor_rst_n = 1'b0;
    #(6 * SENSOR_PERIOD + 2.9);
    reg_rst_n = 1'b1;
    #(7.3);
    release_core();
    #(11.6);
    sensor_rst_n = 1'b1;
    release_time = $realtime;
    $display("resets released at %0.1f ns after %0d, %0d and %0d cycles of clk, reg_clk and sensor_clk",
             release_time, core_edges, register_edges, sensor_edges);
    if (core_edges <= RESET_CYCLES || register_edges <= RESET_CYCLES || sensor_edges <= RESET_CYCLES) begin
      $fatal(1, "a reset was shorter than its minimum");
    end

    // idle, then one read of ID through the register port
    #(run_ns / 2);
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 16'h0000;
    start = $realtime;
    read_data = 'x;
    while ($realtime - start < 20 * REGISTER_PERIOD) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        break;
      end
    end
    #1;
    reg_req = 1'b0;
    reg_write = data_unknown ? 'x : '0;
    reg_addr = data_unknown ? 'x : '0;
    if (read_data !== ID_VALUE) begin
      fault("reg_rdata", $sformatf("ID read gave %h", read_data));
    end
    #(run_ns / 2);

    // Each reset alone for six cycles of its clock, the other two domains running. Resets change 100 ps
    // after a clock edge, away from the samples.
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #0.2;
    release_core();
    #(run_ns / 4);
    @(negedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    #(run_ns / 4);
    @(negedge sensor_clk);
    #0.1;
    sensor_rst_n = 1'b0;
    repeat (6) @(posedge sensor_clk);
    #4.1;
    sensor_rst_n = 1'b1;
    #(run_ns / 4);

    // verdict
    if (!core_judged || !register_judged || !sensor_judged) begin
      $fatal(1, "a domain was never judged in reset");
    end
    if (!command_ready_seen) begin
      $display("north_cmd_ready did not rise after the last core reset");
    end
    $display("at the end: west_ready %b, north_pix_ready %b, north_cmd_ready %b, east_valid %b, reg_ack %b, scan_out %b, sensor_code %b",
             west_ready, north_pix_ready, north_cmd_ready, east_valid, reg_ack, scan_out, sensor_code);
    $display("east_data has %0d unknown bits, reg_rdata %0d", $countbits(east_data, 'x, 'z),
             $countbits(reg_rdata, 'x, 'z));
    foreach (failure_count[name]) begin
      $display("failure %s: %0d samples, first: %s", name, failure_count[name], first_failure[name]);
    end
    if (failures == 0) begin
      $display("RESET PASS %0d samples over %0.1f ns", samples, $realtime);
    end else begin
      $display("RESET FAIL %0d failing samples", failures);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
