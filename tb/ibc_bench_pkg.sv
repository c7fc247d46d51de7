package ibc_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_PICTURE        = 16'h0004;
  localparam logic [15:0] ADDR_LAMBDA         = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD      = 16'h000C;
  localparam logic [15:0] ADDR_DEFAULT0       = 16'h0010;
  localparam logic [15:0] ADDR_DEFAULT1       = 16'h0014;
  localparam logic [15:0] ADDR_STATUS         = 16'h0018;
  localparam logic [15:0] ADDR_LATENCY        = 16'h001C;
  localparam logic [15:0] ADDR_BLOCKS         = 16'h0020;
  localparam logic [15:0] ADDR_SENSOR_CONTROL = 16'h0024;
  localparam logic [15:0] ADDR_SENSOR_CODE    = 16'h0028;

  localparam logic [31:0] ID_VALUE = 32'h1BC5_0300;

  localparam int RW_COUNT = 6;
  localparam logic [15:0] RW_ADDRESS [RW_COUNT] = '{
    ADDR_PICTURE, ADDR_LAMBDA, ADDR_THRESHOLD, ADDR_DEFAULT0, ADDR_DEFAULT1, ADDR_SENSOR_CONTROL
  };
  localparam logic [31:0] RW_MASK [RW_COUNT] = '{
    32'h00FF_001F, 32'h0000_00FF, 32'h0001_FFFF, 32'h00FF_01FF, 32'h00FF_01FF, 32'h0000_3F01
  };
  localparam logic [31:0] RW_RESET [RW_COUNT] = '{
    32'h0087_001E, 32'h0000_0004, 32'h0000_0800, 32'h0000_01F0, 32'h00F0_0000, 32'h0000_2000
  };

  // case limits
  localparam int MAX_REGISTERS = 1024;
  localparam int MAX_COMMANDS  = 4096;
  localparam int MAX_BEATS     = MAX_COMMANDS * 16;
  localparam int MAX_RESULTS   = MAX_COMMANDS * 3;

  int error_count = 0;
  int error_limit = 10;
  longint progress = 0;

  function automatic void error(string message);
    error_count++;
    $display("ERROR at %t: %s", $realtime, message);
  endfunction

  function automatic void note_progress();
    progress++;
  endfunction

  function automatic string register_name(logic [15:0] address);
    case (address)
      ADDR_ID:             return "ID";
      ADDR_PICTURE:        return "PICTURE";
      ADDR_LAMBDA:         return "LAMBDA";
      ADDR_THRESHOLD:      return "THRESHOLD";
      ADDR_DEFAULT0:       return "DEFAULT0";
      ADDR_DEFAULT1:       return "DEFAULT1";
      ADDR_STATUS:         return "STATUS";
      ADDR_LATENCY:        return "LATENCY";
      ADDR_BLOCKS:         return "BLOCKS";
      ADDR_SENSOR_CONTROL: return "SENSOR_CONTROL";
      ADDR_SENSOR_CODE:    return "SENSOR_CODE";
      default:             return $sformatf("0x%04h", address);
    endcase
  endfunction

  // xorshift, so that stall patterns repeat in every simulator
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // command fields
  function automatic string describe_command(logic [31:0] command);
    string text = $sformatf("bx %0d by %0d tag %0d", command[7:0], command[15:8], command[23:16]);
    if (command[24]) begin
      text = {text, " new_ctu_row"};
    end
    if (command[25]) begin
      text = {text, " new_picture"};
    end
    return text;
  endfunction

  // result fields
  localparam int BEAT0_FIELDS = 8;
  localparam int QUADRANT_FIELDS = 3;

  function automatic string beat0_field_name(int field);
    case (field)
      0: return "tag";
      1: return "no_vector";
      2: return "map_count";
      3: return "list_length";
      4: return "cost16";
      5: return "vx16";
      6: return "vy16";
      default: return "origin";
    endcase
  endfunction

  function automatic int beat0_field(logic [63:0] beat, int field);
    case (field)
      0: return int'(beat[63:56]);
      1: return int'(beat[55]);
      2: return int'(beat[54:47]);
      3: return int'(beat[46:43]);
      4: return int'(beat[42:26]);
      5: return int'($signed(beat[25:17]));
      6: return int'($signed(beat[16:9]));
      default: return int'(beat[8:0]);
    endcase
  endfunction

  function automatic string quadrant_field_name(int field);
    case (field)
      0: return "costq";
      1: return "vx";
      default: return "vy";
    endcase
  endfunction

  function automatic int quadrant_field(logic [31:0] quadrant, int field);
    case (field)
      0: return int'(quadrant[31:17]);
      1: return int'($signed(quadrant[16:8]));
      default: return int'($signed(quadrant[7:0]));
    endcase
  endfunction

  function automatic string describe_beat(int beat, logic [63:0] value);
    if (beat == 0) begin
      return $sformatf("tag %0d no_vector %0d map_count %0d list_length %0d cost16 %0d vector (%0d,%0d) origin %03h",
                       beat0_field(value, 0), beat0_field(value, 1), beat0_field(value, 2),
                       beat0_field(value, 3), beat0_field(value, 4), beat0_field(value, 5),
                       beat0_field(value, 6), beat0_field(value, 7));
    end
    return $sformatf("q%0d costq %0d vector (%0d,%0d), q%0d costq %0d vector (%0d,%0d)",
                     2 * beat - 2, quadrant_field(value[31:0], 0), quadrant_field(value[31:0], 1),
                     quadrant_field(value[31:0], 2),
                     2 * beat - 1, quadrant_field(value[63:32], 0), quadrant_field(value[63:32], 1),
                     quadrant_field(value[63:32], 2));
  endfunction

  // names the fields that differ
  function automatic string compare_beat(int beat, logic [63:0] got, logic [63:0] expected);
    string text = "";
    if (beat == 0) begin
      for (int field = 0; field < BEAT0_FIELDS; field++) begin
        if (beat0_field(got, field) != beat0_field(expected, field)) begin
          text = {text, $sformatf(" %s got %0d expected %0d;", beat0_field_name(field),
                                  beat0_field(got, field), beat0_field(expected, field))};
        end
      end
    end else begin
      for (int half = 0; half < 2; half++) begin
        for (int field = 0; field < QUADRANT_FIELDS; field++) begin
          if (quadrant_field(got[32*half +: 32], field) != quadrant_field(expected[32*half +: 32], field)) begin
            text = {text, $sformatf(" q%0d %s got %0d expected %0d;", 2 * beat - 2 + half,
                                    quadrant_field_name(field), quadrant_field(got[32*half +: 32], field),
                                    quadrant_field(expected[32*half +: 32], field))};
          end
        end
      end
    end
    return text;
  endfunction

endpackage
