module source_fifo (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         north_pix_valid,
  output logic         north_pix_ready,
  input  logic [127:0] north_pix_data,

  output logic         source_present,
  input  logic         source_pop,
  output logic         source_beat_valid,
  output logic [1:0]   source_beat_index,
  output logic [511:0] source_beat_data
);

  localparam int SLOTS = 16;

  // write side
  logic [3:0]   write_slot;
  logic [3:0]   write_beat;
  logic [127:0] pack_data;
  logic         pending_valid;
  logic [255:0] pending_data;
  logic         pending_macro;
  logic [5:0]   pending_address;
  logic         pending_last;
  logic [4:0]   allocated_slots;
  logic [4:0]   complete_slots;

  // load side
  logic [3:0]   read_slot;
  logic         load_active;
  logic [3:0]   load_slot;
  logic [1:0]   load_index;

  logic         north_accept;
  logic         pending_written;
  logic         block_written;
  logic         pending_next;
  logic [3:0]   write_beat_next;
  logic [4:0]   allocated_next;
  logic [4:0]   complete_next;
  logic         ready_next;

  logic         macro_enable [2];
  logic         macro_write [2];
  logic [5:0]   macro_address;
  logic [255:0] macro_read_data [2];

  assign north_accept = north_pix_valid && north_pix_ready;

  // a load owns both macros for four cycles, so a packed word waits behind it
  assign pending_written = pending_valid && !load_active;
  assign block_written = pending_written && pending_last;

  assign pending_next = (north_accept && write_beat[0]) || (pending_valid && !pending_written);
  assign write_beat_next = write_beat + 4'(north_accept);
  assign allocated_next = allocated_slots + 5'(north_accept && (write_beat == 4'd0)) - 5'(source_pop);
  assign complete_next = complete_slots + 5'(block_written) - 5'(source_pop);

  // an even beat only needs the pack register, an odd one needs the packed word free
  always_comb begin
    if (write_beat_next[0]) begin
      ready_next = !pending_next;
    end else if (write_beat_next == 4'd0) begin
      ready_next = allocated_next != 5'(SLOTS);
    end else begin
      ready_next = 1'b1;
    end
  end

  // north port and packing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_pix_ready <= 1'b0;
      write_slot <= '0;
      write_beat <= '0;
      pending_valid <= 1'b0;
      allocated_slots <= '0;
      complete_slots <= '0;
      source_present <= 1'b0;
    end else begin
      north_pix_ready <= ready_next;
      write_beat <= write_beat_next;
      if (north_accept && (write_beat == 4'd15)) begin
        write_slot <= write_slot + 4'd1;
      end
      pending_valid <= pending_next;
      allocated_slots <= allocated_next;
      complete_slots <= complete_next;
      source_present <= complete_next != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (north_accept && !write_beat[0]) begin
      pack_data <= north_pix_data;
    end
    if (north_accept && write_beat[0]) begin
      pending_data <= {north_pix_data, pack_data};
      pending_macro <= write_beat[1];
      pending_address <= {write_slot, write_beat[3:2]};
      pending_last <= write_beat == 4'd15;
    end
  end

  // block loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
      load_active <= 1'b0;
      load_index <= '0;
      source_beat_valid <= 1'b0;
      source_beat_index <= '0;
    end else begin
      if (source_pop) begin
        read_slot <= read_slot + 4'd1;
        load_active <= 1'b1;
        load_index <= '0;
      end else if (load_active) begin
        load_index <= load_index + 2'd1;
        if (load_index == 2'd3) begin
          load_active <= 1'b0;
        end
      end
      source_beat_valid <= load_active;
      source_beat_index <= load_index;
    end
  end

  always_ff @(posedge clk) begin
    if (source_pop) begin
      load_slot <= read_slot;
    end
  end

  // source macros
  assign macro_address = load_active ? {load_slot, load_index} : pending_address;

  for (genvar macro = 0; macro < 2; macro++) begin : u_src_fifo
    assign macro_enable[macro] = load_active || (pending_written && (pending_macro == 1'(macro)));
    assign macro_write[macro] = !load_active && pending_written && (pending_macro == 1'(macro));

    sram_64x256 u_sram (
      .clk        (clk),
      .enable     (macro_enable[macro]),
      .write      (macro_write[macro]),
      .address    (macro_address),
      .write_data (pending_data),
      .read_data  (macro_read_data[macro])
    );
  end

  assign source_beat_data = {macro_read_data[1], macro_read_data[0]};

  // checks start after the first reset, because flops start random in simulation
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && source_pop) begin
      assert (complete_slots != 5'd0)
        else $error("source_fifo: pop with no block present");
      assert (!load_active)
        else $error("source_fifo: pop during a load");
    end
  end

endmodule
