`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 10.0;

  logic         clock;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         west_ready;
  logic         north_pix_ready;
  logic         north_cmd_ready;
  logic         east_valid;
  logic [63:0]  east_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [9:0]   sensor_code;

  // shift mode: all three clocks from the tester, in phase
  ibc_search dut (
    .clk             (clock),
    .rst_n           (1'b1),
    .reg_clk         (clock),
    .reg_rst_n       (1'b1),
    .sensor_clk      (clock),
    .sensor_rst_n    (1'b1),
    .west_valid      (1'b0),
    .west_ready      (west_ready),
    .west_data       (128'd0),
    .west_pos        (24'd0),
    .north_pix_valid (1'b0),
    .north_pix_ready (north_pix_ready),
    .north_pix_data  (128'd0),
    .north_cmd_valid (1'b0),
    .north_cmd_ready (north_cmd_ready),
    .north_cmd_data  (32'd0),
    .east_valid      (east_valid),
    .east_ready      (1'b0),
    .east_data       (east_data),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (16'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .sensor_code     (sensor_code),
    .test_mode       (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int length [CHAINS];
  bit inverting [CHAINS];
  int margin;
  int longest;
  int stream_length;
  int shifts;
  bit stream [CHAINS][];
  logic captured [CHAINS][];
  int code_faults;

  // stream of one chain: alternating bits, a walking one, then a pseudo-random tail
  function automatic bit stream_bit(int chain, int index, ref logic [15:0] lfsr);
    if (index < 32) begin
      return index[0] ^ chain[0];
    end
    if (index < 64) begin
      return (index - 32) == 3 * chain + 4;
    end
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  // first shift count whose stream matches the captured bits of a chain, either polarity
  function automatic int measured_length(int chain, output bit polarity);
    for (int delay = 1; delay + stream_length <= shifts; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match;
        match = 1;
        for (int index = 0; index < stream_length && match; index++) begin
          if (captured[chain][delay + index] !== (stream[chain][index] ^ flip[0])) begin
            match = 0;
          end
        end
        if (match) begin
          polarity = flip[0];
          return delay;
        end
      end
    end
    polarity = 0;
    return -1;
  endfunction

  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2) clock = !clock;
  end

  initial begin
    int failures;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverting%0d=%%d", chain), value)) begin
        $fatal(1, "chain %0d: length or polarity not given", chain);
      end
      inverting[chain] = value != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 32;
    end
    stream_length = longest + margin;
    shifts = 2 * stream_length;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      stream[chain] = new[stream_length];
      captured[chain] = new[shifts + 1];
      for (int index = 0; index < stream_length; index++) begin
        stream[chain][index] = stream_bit(chain, index, lfsr);
      end
    end

    // shift, with scan_out read and scan_in changed a quarter period after each rising edge, clear of
    // both clock edges
    scan_en = 1'b1;
    scan_in = '0;
    code_faults = 0;
    @(posedge clock);
    #(PERIOD / 4);
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < stream_length ? stream[chain][cycle] : 1'b0;
      end
      @(posedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle + 1] = scan_out[chain];
      end
      if (sensor_code !== '0) begin
        code_faults++;
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      int first;
      int found;
      bit polarity;
      errors = 0;
      unknown = 0;
      first = -1;
      for (int index = 0; index < stream_length; index++) begin
        logic expected;
        logic seen;
        expected = stream[chain][index] ^ inverting[chain];
        seen = captured[chain][length[chain] + index];
        if ($isunknown(seen)) begin
          unknown++;
        end
        if (seen !== expected) begin
          errors++;
          if (first < 0) begin
            first = index;
          end
        end
      end
      found = measured_length(chain, polarity);
      if (found < 0) begin
        $display("chain %0d measured none", chain);
      end else begin
        $display("chain %0d measured %0d %0s", chain, found, polarity ? "inverting" : "direct");
      end
      if (errors == 0) begin
        $display("chain %0d length %0d %0s: %0d bits pass", chain, length[chain],
                 inverting[chain] ? "inverting" : "direct", stream_length);
      end else begin
        failures++;
        $display("chain %0d length %0d %0s: %0d of %0d bits wrong (%0d unknown), first at bit %0d", chain,
                 length[chain], inverting[chain] ? "inverting" : "direct", errors, stream_length, unknown, first);
      end
    end
    if (code_faults == 0) begin
      $display("sensor_code low in all %0d shifts", shifts);
    end else begin
      failures++;
      $display("sensor_code not low in %0d of %0d shifts", code_faults, shifts);
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, shifts);
    end else begin
      $display("SCAN FAIL %0d faults", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
