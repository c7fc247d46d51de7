module register_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import ibc_bench_pkg::*;

  int reset_edges = 0;
  int run_edges = 0;
  bit reset_seen = 0;
  bit ack_before = 0;
  bit request_open = 0;
  bit sensor_enable_written = 0;
  realtime ack_time = 0;
  int timeout_edges = 400;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  // protocol checks
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_edges++;
      run_edges = 0;
    end else begin
      reset_edges = 0;
      run_edges++;
    end
    if (reset_edges >= 4) begin
      reset_seen = 1;
    end

    if (reset_seen) begin
      if ($isunknown(reg_ack)) begin
        error("reg_ack is unknown");
      end else if (!reg_rst_n && reset_edges >= 4 && reg_ack) begin
        error("reg_ack is high while reg_rst_n holds the register domain in reset");
      end else if (reg_ack && !reg_req) begin
        error("reg_ack without reg_req");
      end else if (reg_ack && ack_before) begin
        error("reg_ack is high in two cycles in a row");
      end
      if (!reg_ack && reg_rdata !== 32'h0 && !(!reg_rst_n && reset_edges < 4)) begin
        error($sformatf("reg_rdata is 0x%08h without reg_ack, expected 0", reg_rdata));
      end
      if (reg_ack && $isunknown(reg_rdata)) begin
        error($sformatf("reg_rdata is unknown (%h) with reg_ack", reg_rdata));
      end
    end
    ack_before = (reg_ack === 1'b1);
  end

  // requests change at the falling edge, so that no design flop races the bench at the rising one;
  // the request stays high after an access, so that the next call makes a back-to-back access,
  // and close() ends the sequence
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    bit strict;
    if (request_open || reg_clk) begin
      @(negedge reg_clk);
    end
    strict = reg_rst_n && run_edges >= 6;
    if (write && address == ADDR_SENSOR_CONTROL && data[0]) begin
      sensor_enable_written = 1;
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    request_open = 1;
    read_data = 'x;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > timeout_edges) begin
        error($sformatf("no reg_ack within %0d reg_clk cycles for a %s of %s", timeout_edges,
                        write ? "write" : "read", register_name(address)));
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    ack_time = $realtime;
    note_progress();
    if (strict && waited != 2) begin
      error($sformatf("reg_ack for %s came %0d cycles after reg_req rose, expected 2",
                      register_name(address), waited));
    end
  endtask

  // a read request that is raised at the next falling edge and held, with no wait for its acknowledge
  task automatic raise(input logic [15:0] address);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = 32'h0;
    request_open = 1;
  endtask

  task automatic close();
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    request_open = 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
    close();
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
    close();
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string context_text);
    logic [31:0] value;
    read(address, value);
    if (value !== expected) begin
      error($sformatf("%s: %s reads 0x%08h, expected 0x%08h", context_text, register_name(address), value, expected));
    end
  endtask

endmodule
