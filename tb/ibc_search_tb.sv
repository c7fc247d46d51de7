module ibc_search_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ibc_bench_pkg::*;

  // clocks and resets
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic sensor_rst_n = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    #(clk_period / 2.0);
    forever begin
      clk = ~clk;
      #(clk_period / 2.0);
    end
  end

  // one run slows reg_clk down to a whole multiple of the sensor_clk period, so that its edges keep one phase
  // against sensor_clk and a crossing that drops a request for a single sensor_clk cycle is never seen
  real reg_period = 5.0;

  initial begin
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    #1.3;
    forever begin
      reg_clk = ~reg_clk;
      #(reg_period / 2.0);
    end
  end

  // the sensor run stops sensor_clk for a while; it stops low and keeps its phase. A run can delay one edge
  // by sensor_delay to move the phase.
  localparam realtime SENSOR_PERIOD = 20.0;
  bit sensor_clock_stopped = 0;
  realtime sensor_delay = 0;

  initial begin
    #3.7;
    forever begin
      if (!sensor_clock_stopped || sensor_clk) begin
        sensor_clk = ~sensor_clk;
      end
      #(SENSOR_PERIOD / 2.0);
      if (sensor_delay > 0) begin
        #(sensor_delay);
        sensor_delay = 0;
      end
    end
  end

  // design under test
  logic         west_valid = 1'b0;
  logic         west_ready;
  logic [127:0] west_data = '0;
  logic [23:0]  west_pos = '0;
  logic         north_pix_valid = 1'b0;
  logic         north_pix_ready;
  logic [127:0] north_pix_data = '0;
  logic         north_cmd_valid = 1'b0;
  logic         north_cmd_ready;
  logic [31:0]  north_cmd_data = '0;
  logic         east_valid;
  logic         east_ready = 1'b0;
  logic [63:0]  east_data;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [9:0]   sensor_code;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ibc_search dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .sensor_clk      (sensor_clk),
    .sensor_rst_n    (sensor_rst_n),
    .west_valid      (west_valid),
    .west_ready      (west_ready),
    .west_data       (west_data),
    .west_pos        (west_pos),
    .north_pix_valid (north_pix_valid),
    .north_pix_ready (north_pix_ready),
    .north_pix_data  (north_pix_data),
    .north_cmd_valid (north_cmd_valid),
    .north_cmd_ready (north_cmd_ready),
    .north_cmd_data  (north_cmd_data),
    .east_valid      (east_valid),
    .east_ready      (east_ready),
    .east_data       (east_data),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .sensor_code     (sensor_code),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  register_master u_register (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // test case
  string test_name = "";
  string case_name = "";
  string case_dir = "";
  string more_cases [$];
  int seed = 1;

  // cases are read from the tests/cases folder of the tree that holds this file, so that a patched copy
  // of the project under build/ reads its own regenerated cases while the run starts from the root
  localparam string BENCH_FILE = `__FILE__;
  localparam string BENCH_PATH = "tb/ibc_search_tb.sv";

  function automatic string case_root();
    int length = BENCH_FILE.len() - BENCH_PATH.len();
    if (length < 0 || BENCH_FILE.substr(length, BENCH_FILE.len() - 1) != BENCH_PATH) begin
      return "tests/cases/";
    end
    return {BENCH_FILE.substr(0, length - 1), "tests/cases/"};
  endfunction

  logic [31:0]  counts [7];
  logic [47:0]  registers [MAX_REGISTERS];
  logic [31:0]  commands [MAX_COMMANDS];
  logic [127:0] source [MAX_BEATS];
  logic [151:0] recon [MAX_BEATS];
  logic [63:0]  expected [MAX_RESULTS];
  logic [0:0]   counted [MAX_COMMANDS];
  int register_count = 0;
  int command_count = 0;
  int source_count = 0;
  int recon_count = 0;
  int result_count = 0;
  int recon_blocks = 0;
  int lag = 4;
  int drain = 256;

  // register writes are grouped by the command that they must precede
  int group_count = 0;
  int group_command [MAX_REGISTERS];
  int group_first [MAX_REGISTERS];
  int group_last [MAX_REGISTERS];
  bit group_during [MAX_REGISTERS];
  int picture_start [MAX_COMMANDS];

  // under lag 0 the West beats of a run of commands in one CTU go in after the run's first result
  int run_first [MAX_COMMANDS];
  int run_last [MAX_COMMANDS];
  // the lag schedule's hold: the last block whose West beats a command waits for, and the command before
  // which a block's beats go in when the hold moves them ahead of the result that would release them
  int hold_block [MAX_COMMANDS];
  int hold_release [MAX_COMMANDS];
  int picture_holds = 0;

  // clk domain state
  longint cycle = 0;
  bit traffic_on = 0;
  int command_hold = 0;
  int command_next = 0;
  int pixel_next = 0;
  int west_next = 0;
  int west_blocks = 0;
  int result_next = 0;
  int blocks_done = 0;
  longint west_done_cycle [MAX_COMMANDS];
  longint beat0_cycle [MAX_COMMANDS];
  longint command_cycle [MAX_COMMANDS];
  longint source_cycle [MAX_COMMANDS];
  bit stray_pending = 0;
  int west_shown = 0;
  int west_item = -1;
  bit echo = 0;
  bit early_rows = 0;
  int burst_command = -1;
  longint burst_start = 0;
  int burst_first = 0;
  int burst_last = 0;
  int burst_next = 0;
  int burst_count = 0;
  int echo_transfers = 0;
  int command_transfers = 0;
  int command_waits = 0;
  int pixel_transfers = 0;
  int pixel_waits = 0;
  int pixel_held_run = 0;
  int west_transfers = 0;
  int west_waits = 0;
  int east_waits = 0;
  bit east_held = 0;
  logic [63:0] east_held_data;
  int beats_checked = 0;
  int core_resets = 0;
  bit stalls = 0;
  bit paced = 0;
  longint pace_origin = 0;
  int steady_blocks = 0;
  longint window_start_cycle = -1;
  longint window_end_cycle = -1;
  realtime window_start_time = 0;
  realtime first_command_time = -1;
  realtime last_result_time = 0;
  realtime window_end_time = 0;
  int window_north_beats = 0;
  int window_west_beats = 0;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit core_reset_seen = 0;
  bit register_domain_up = 0;
  int register_release_edges = 0;
  longint progress_seen = 0;
  int idle_cycles = 0;
  int watchdog_cycles = 20000;

  // A winner may only point at blocks that its own picture has reconstructed: blocks of the same picture
  // whose West beats had all been accepted before the block's command was, which under the CTU schedule
  // includes later blocks of the CTU. The check reads the bench's own record of the ports and not the model,
  // so it also holds where a case's expected results are wrong.
  int winner_beat = 0;
  logic [63:0] winner_result [3];
  int winners_checked = 0;
  int winners_unreconstructed = 0;

  function automatic bit reconstructed_before(int block, int bx, int by);
    for (int other = picture_start[block]; other < command_count && picture_start[other] == picture_start[block];
         other++) begin
      if (int'(commands[other][7:0]) == bx && int'(commands[other][15:8]) == by) begin
        return other < west_blocks && west_done_cycle[other] < command_cycle[block];
      end
    end
    return 0;
  endfunction

  task automatic check_winner(int block, string which, int vx, int vy);
    int x = 16 * int'(commands[block][7:0]) + vx;
    int y = 16 * int'(commands[block][15:8]) + vy;
    winners_checked++;
    for (int by = y >>> 4; by <= (y + 15) >>> 4; by++) begin
      for (int bx = x >>> 4; bx <= (x + 15) >>> 4; bx++) begin
        if (!reconstructed_before(block, bx, by)) begin
          winners_unreconstructed++;
          error($sformatf("block %0d (%s): %s winner (%0d,%0d) touches block (%0d,%0d), which its picture had not reconstructed before the command",
                          block, describe_command(commands[block]), which, vx, vy, bx, by));
          return;
        end
      end
    end
  endtask

  task automatic check_winners(int block);
    logic [31:0] field;
    if (winner_result[0][55]) begin
      return;
    end
    check_winner(block, "block", beat0_field(winner_result[0], 5), beat0_field(winner_result[0], 6));
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      field = winner_result[1 + quadrant / 2][32 * (quadrant % 2) +: 32];
      check_winner(block, $sformatf("quadrant %0d", quadrant), quadrant_field(field, 1), quadrant_field(field, 2));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      winner_beat = 0;
    end else if (east_valid === 1'b1 && east_ready === 1'b1) begin
      winner_result[winner_beat % 3] = east_data;
      if (winner_beat % 3 == 2 && winner_beat / 3 < command_count) begin
        check_winners(winner_beat / 3);
      end
      winner_beat++;
    end
  end

  bit run_ended = 0;

  // the simulator may go on to the end of the time step, so a caller that must not go on uses stop_run
  task automatic end_run();
    if (run_ended) begin
      return;
    end
    run_ended = 1;
    $display("%0d clk cycles, %0d East beats checked, %0d core resets", cycle, beats_checked, core_resets);
    $display("transfers and cycles held by the design: commands %0d/%0d, North beats %0d/%0d, West beats %0d/%0d, East %0d held",
             command_transfers, command_waits, pixel_transfers, pixel_waits, west_transfers, west_waits, east_waits);
    $display("%0d block and quadrant winners checked against the blocks that their picture had reconstructed, %0d not",
             winners_checked, winners_unreconstructed);
    master_end();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors in test %s with case %s", error_count, test_name, case_dir);
      $display("BENCH FAIL");
      $fatal(1, "testbench found errors");
    end
  endtask

  task automatic stop_run();
    end_run();
    wait (0);
  endtask

  task automatic load_file(string name, int count, int words, output string path);
    int handle;
    path = {case_dir, "/", name};
    if (count == 0) begin
      return;
    end
    if (count > words) begin
      error($sformatf("%s holds %0d words, the bench takes at most %0d", path, count, words));
      stop_run();
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      error($sformatf("cannot open %s", path));
      stop_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string path;
    load_file("counts.hex", 7, 7, path);
    $readmemh(path, counts);
    register_count = int'(counts[0]);
    command_count = int'(counts[1]);
    source_count = int'(counts[2]);
    recon_count = int'(counts[3]);
    result_count = int'(counts[4]);
    lag = int'(counts[5]);
    drain = int'(counts[6]);
    $display("%s: %0d register words, %0d commands, %0d North beats, %0d West beats, %0d East beats, lag %0d, drain %0d",
             case_dir, register_count, command_count, source_count, recon_count, result_count, lag, drain);
    if (source_count != 16 * command_count || result_count != 3 * command_count || recon_count % 16 != 0
        || command_count == 0) begin
      error("counts.hex does not describe 16 North beats and 3 East beats a command, and West beats in whole blocks");
      stop_run();
    end
    recon_blocks = recon_count / 16;

    load_file("registers.hex", register_count, MAX_REGISTERS, path);
    if (register_count > 0) $readmemh(path, registers, 0, register_count - 1);
    load_file("commands.hex", command_count, MAX_COMMANDS, path);
    $readmemh(path, commands, 0, command_count - 1);
    load_file("source.hex", source_count, MAX_BEATS, path);
    $readmemh(path, source, 0, source_count - 1);
    load_file("recon.hex", recon_count, MAX_BEATS, path);
    if (recon_count > 0) $readmemh(path, recon, 0, recon_count - 1);
    load_file("expected.hex", result_count, MAX_RESULTS, path);
    $readmemh(path, expected, 0, result_count - 1);
    load_file("counted.hex", command_count, MAX_COMMANDS, path);
    $readmemh(path, counted, 0, command_count - 1);
    if (counted[0] !== 1'b0) begin
      error("counted.hex counts the winner latency of the first block, which follows the core reset");
      stop_run();
    end

    group_count = 1;
    group_command[0] = 0;
    group_first[0] = 0;
    group_during[0] = 0;
    for (int index = 0; index < register_count; index++) begin
      if (registers[index][47]) begin
        group_last[group_count - 1] = index;
        group_command[group_count] = int'(registers[index][31:0]);
        group_during[group_count] = registers[index][46];
        group_first[group_count] = index + 1;
        group_count++;
      end
    end
    group_last[group_count - 1] = register_count;

    for (int block = 0; block < command_count; block++) begin
      picture_start[block] = (block == 0 || commands[block][25]) ? block : picture_start[block - 1];
      if (block > 0 && !commands[block][25] && commands[block][7:3] == commands[block - 1][7:3]
          && commands[block][15:11] == commands[block - 1][15:11]) begin
        run_first[block] = run_first[block - 1];
      end else begin
        run_first[block] = block;
      end
    end
    for (int block = command_count - 1; block >= 0; block--) begin
      if (block + 1 < command_count && run_first[block + 1] == run_first[block]) begin
        run_last[block] = run_last[block + 1];
      end else begin
        run_last[block] = block;
      end
    end
    find_picture_holds();
  endtask

  // the last CTU of the picture that ends before command next, or the CTU left of it in the same row
  function automatic bit late_area(int block, int next);
    int x = int'(commands[block][7:3]);
    int last_x = int'(commands[next - 1][7:3]);
    return commands[block][15:11] == commands[next - 1][15:11] && (x == last_x || x + 1 == last_x);
  endfunction

  // Under a lag, a new_picture command waits for the West beats of every block of the pictures before the
  // previous one (rule 3 of the interface's section West beats) and of every block of the previous picture
  // outside its last CTU and the CTU left of it (rule 2). Where that needs a block later than n-D, the
  // block's beats go in from the whole result of block n-1 on.
  task automatic find_picture_holds();
    int previous = 0;
    picture_holds = 0;
    for (int block = 0; block < command_count; block++) begin
      hold_block[block] = -1;
      hold_release[block] = block + lag;
    end
    if (lag == 0) begin
      return;
    end
    for (int index = 1; index < command_count; index++) begin
      if (commands[index][25]) begin
        int required = previous - 1;
        for (int block = previous; block < index; block++) begin
          if (!late_area(block, index) && block > required) begin
            required = block;
          end
        end
        hold_block[index] = required;
        for (int block = (index - lag + 1 > 0) ? index - lag + 1 : 0; block <= required; block++) begin
          if (index < hold_release[block]) begin
            hold_release[block] = index;
          end
          picture_holds++;
        end
        previous = index;
      end
    end
    if (picture_holds > 0) begin
      $display("%s: the lag schedule's hold moves %0d blocks' West beats ahead of new_picture commands", case_dir,
               picture_holds);
    end
  endtask

  // a West beat far below any picture, so that its CTU is never current or left
  localparam logic [23:0] STRAY_POS = {12'd3968, 12'd0};
  localparam logic [127:0] STRAY_DATA = {16{8'hA5}};

  localparam int PACE_CYCLES = 512;
  localparam int BEAT_CYCLES = PACE_CYCLES / 16;
  localparam int BEAT_SLACK = 8;
  localparam int WINDOW_SKIP = 8;

  localparam int WEST_CASE = 0;
  localparam int WEST_STRAY = 1;
  localparam int WEST_ECHO = 2;

  localparam int PORT_COMMAND = 0;
  localparam int PORT_PIXEL = 1;
  localparam int PORT_WEST = 2;
  localparam int PORT_EAST = 3;
  int unsigned random_state [4];
  int stall_percent [4];

  function automatic bit stall(int port);
    int unsigned value = next_random(random_state[port]);
    return stalls && (value % 100) < stall_percent[port];
  endfunction

  // In case late_west the West beats of the last D-1 blocks of a picture after the first that ends inside
  // CTU (0,0) go in right after its last result, behind those of block n-D, and the next picture's first
  // command n waits 28 to 33 cycles after block n-D instead of the drain, so that pictures start while a row
  // 15 of the picture before is at each step of its way to the banks. In the first such change the row 15 of
  // block n-D is sent again until shortly before command n is presented, an odd number of times so that later
  // old rows 15 take the other buffer entry, and the later blocks wait for that command. The half of CTU (0,0)
  // is cleared as the picture starts, so no result changes.
  string west_ahead_dir = "";
  bit west_ahead_found = 0;

  function automatic bit west_ahead_case();
    if (case_dir != west_ahead_dir) begin
      west_ahead_dir = case_dir;
      west_ahead_found = case_dir.len() >= 9 && case_dir.substr(case_dir.len() - 9, case_dir.len() - 1) == "late_west";
    end
    return west_ahead_found;
  endfunction

  // the first command of the next picture when block m is one of the last D-1 of a picture ending in CTU (0,0)
  function automatic int west_ahead_next(int block);
    if (!west_ahead_case() || lag < 2 || block < 0 || block >= command_count || picture_start[block] == 0) begin
      return -1;
    end
    for (int next = block + 1; next < command_count && next - block < lag; next++) begin
      if (commands[next][25]) begin
        return (commands[next - 1][7:3] == 5'd0 && commands[next - 1][15:11] == 5'd0) ? next : -1;
      end
    end
    return -1;
  endfunction

  function automatic int west_ahead_order(int next);
    int order = 0;
    for (int other = 1; other < next; other++) begin
      order += (commands[other][25] && west_ahead_next(other - 1) == other) ? 1 : 0;
    end
    return order;
  endfunction

  function automatic bit west_ahead_released(int block);
    int next = west_ahead_next(block);
    if (next < 0) begin
      return 0;
    end
    return (west_ahead_order(next) == 0) ? command_next > next : blocks_done >= next;
  endfunction

  function automatic int command_drain(int index);
    if (index == 0 || !commands[index][25] || west_ahead_next(index - 1) != index) begin
      return drain;
    end
    return 28 + west_ahead_order(index) % 6;
  endfunction

  function automatic bit west_ahead_echo(output int index);
    int block = command_next - lag;
    if (block < 0 || command_next >= command_count || !commands[command_next][25] || west_blocks <= block
        || west_ahead_next(command_next - 1) != command_next || west_ahead_order(command_next) != 0) begin
      return 0;
    end
    index = 16 * block + 15;
    return cycle + 2 < west_done_cycle[block] + command_drain(command_next);
  endfunction

  function automatic bit command_allowed(int index);
    int block = index - lag;
    if (!traffic_on || index >= command_count || index >= command_hold) begin
      return 0;
    end
    if (paced && cycle < command_slot(index)) begin
      return 0;
    end
    if (lag == 0 && recon_blocks > 0) begin
      if (index == 0 || run_first[index - 1] != index - 1) begin
        return 1;
      end
      block = run_last[index - 1];
    end else begin
      if (hold_block[index] > block) begin
        block = hold_block[index];
      end
      if (block < 0 || recon_blocks == 0) begin
        return 1;
      end
    end
    if (block >= recon_blocks) begin
      block = recon_blocks - 1;
    end
    return west_blocks > block && cycle >= west_done_cycle[block] + command_drain(index);
  endfunction

  // results that must be in before the West beats of a block go out
  function automatic int west_release(int block);
    return (lag == 0) ? run_first[block] + 1 : hold_release[block];
  endfunction

  // the paced run sends the first picture of its case at the pipe's rate, with a command every PACE_CYCLES
  // and the North and West beats one every BEAT_CYCLES
  function automatic longint command_slot(int block);
    return pace_origin + longint'(PACE_CYCLES) * block;
  endfunction

  function automatic bit steady_block(int block);
    return paced && block < steady_blocks;
  endfunction

  // the source of block n is complete half a beat interval before command n
  function automatic longint north_slot(int index);
    return command_slot(index / 16 - 1) + BEAT_CYCLES / 2 + BEAT_CYCLES * (index % 16);
  endfunction

  // the West beats of block m fill the PACE_CYCLES that end drain cycles before command m+D. Rows 0 to 14
  // go in before the result of block m+D-1, which the lag schedule forbids; the snapshots stay those of the
  // schedule because only row 15 sets a map bit, and because the first picture follows a core reset, no
  // search can read a word that these rows overwrite
  function automatic longint west_slot(int index);
    return command_slot(index / 16 + lag) - drain - PACE_CYCLES + BEAT_CYCLES * (index % 16);
  endfunction

  function automatic bit steady_west(int block);
    return steady_block(block + lag);
  endfunction

  // The stalls runs send rows 0 to 14 of block m once command m+D-1 of the same picture is accepted, so that
  // case beats meet slice reads and wait behind a full write buffer. The snapshots stay those of the lag
  // schedule, because only row 15 sets a map bit and no search reads a block that is not reconstructed.
  function automatic bit early_row(int index);
    int block = index / 16;
    int searched = block + lag - 1;
    return early_rows && lag >= 2 && index % 16 != 15 && searched < command_count && command_next > searched
           && picture_start[searched] == picture_start[block];
  endfunction

  function automatic bit west_allowed(int index);
    int block = index / 16;
    bit released = blocks_done >= west_release(block) || west_ahead_released(block) || early_row(index);
    if (!steady_west(block)) begin
      return released;
    end
    return traffic_on && cycle >= west_slot(index) && (released || index % 16 != 15);
  endfunction

  // after the first picture even blocks get their pixels after the command and odd blocks before it
  function automatic bit pixel_allowed(int index);
    int block = index / 16;
    if (!paced) begin
      return 1;
    end
    if (steady_block(block)) begin
      return traffic_on && cycle >= north_slot(index);
    end
    return traffic_on && cycle + 200 >= command_slot(block) + ((block % 2 == 0) ? 500 : 0);
  endfunction

  function automatic bit in_window();
    return paced && cycle >= window_start_cycle && cycle < window_end_cycle;
  endfunction

  // a transfer of the first picture that comes late shows that the pace is not met
  task automatic check_slot(string what, int item, longint slot);
    if (cycle > slot + BEAT_SLACK) begin
      error($sformatf("%s %0d taken at cycle %0d, %0d cycles after its slot at %0d, so the pace of one block every %0d cycles is not met",
                      what, item, cycle - pace_origin, cycle - slot, slot - pace_origin, PACE_CYCLES));
    end
  endtask

  task automatic check_east();
    int block;
    int beat;
    string difference;
    if (!(east_valid === 1'b1 && east_ready === 1'b1)) begin
      return;
    end
    note_progress();
    last_result_time = $realtime;
    if (result_next >= result_count) begin
      error($sformatf("East beat %h arrived after all %0d expected blocks (as beat 0: %s)", east_data,
                      command_count, describe_beat(0, east_data)));
      return;
    end
    block = result_next / 3;
    beat = result_next % 3;
    if (east_data !== expected[result_next]) begin
      difference = compare_beat(beat, east_data, expected[result_next]);
      error($sformatf("block %0d (%s) beat %0d:%s\n  got      %h: %s\n  expected %h: %s", block,
                      describe_command(commands[block]), beat, difference, east_data, describe_beat(beat, east_data),
                      expected[result_next], describe_beat(beat, expected[result_next])));
    end
    if (beat == 0) begin
      beat0_cycle[block] = cycle;
      if (steady_block(block) && cycle > command_slot(block + 1)) begin
        error($sformatf("result of block %0d began at cycle %0d, after the slot of the next command at %0d, so the engine did not keep the pace",
                        block, cycle - pace_origin, command_slot(block + 1) - pace_origin));
      end
    end
    beats_checked++;
    result_next++;
    if (beat == 2) begin
      blocks_done++;
    end
  endtask

  // when the search moves on to CTU cx+1 of the same row, the last rows of CTU cx-1 are sent again for some
  // cycles around that command, so that words of CTU cx-1 accepted while it is the left CTU still wait in the
  // write buffer when it leaves the area; the design must drop them, or they set map bits in the half that
  // CTU cx+1 has just taken over
  localparam int BURST_LEAD = 6;
  localparam int BURST_CYCLES = 40;

  function automatic bit burst_wanted(int index);
    int previous;
    int older;
    if (!echo || index < 2 || index >= command_count || run_first[index] != index || commands[index][25]) begin
      return 0;
    end
    previous = run_first[index - 1];
    if (previous == 0 || picture_start[previous - 1] != picture_start[index]) begin
      return 0;
    end
    older = run_first[previous - 1];
    return commands[older][15:11] == commands[index][15:11]
           && int'(commands[older][7:3]) + 2 == int'(commands[index][7:3]);
  endfunction

  function automatic bit burst_on();
    return burst_command >= 0 && cycle < burst_start + BURST_CYCLES;
  endfunction

  // row 15 of each block of CTU cx-1 in turn
  function automatic int burst_beat();
    int index = 16 * burst_next + 15;
    burst_next = (burst_next == burst_last) ? burst_first : burst_next + 1;
    return index;
  endfunction

  // an echo beat sends a beat of an earlier block of the same picture again while blocks are searched, so
  // that bank writes meet slice reads, which the schedule alone never makes happen; its block is already in
  // every later snapshot and its pixels are unchanged, unless its CTU has left the area, when the design
  // must drop it; echoes stop while a new picture is next, because that picture reuses the positions
  function automatic bit echo_allowed(output int index);
    int newest = command_next - 1;
    int last;
    int first;
    if (!echo || newest < 0 || command_next >= command_count || commands[command_next][25]) begin
      return 0;
    end
    last = (newest - lag < west_blocks - 1) ? newest - lag : west_blocks - 1;
    first = (last - 7 > picture_start[newest]) ? last - 7 : picture_start[newest];
    if (last < first || next_random(random_state[PORT_WEST]) % 2 == 0) begin
      return 0;
    end
    index = 16 * (last - int'(next_random(random_state[PORT_WEST]) % (last - first + 1)))
            + int'(next_random(random_state[PORT_WEST]) % 16);
    return 1;
  endfunction

  // each driver first takes the transfer of the edge, then picks what it shows next; while the core is in
  // reset the first items of a replay are shown already, so that they are offered in the first cycle after it
  task automatic drive_west(bit in_reset);
    int index;
    if (!in_reset && west_valid && west_ready) begin
      note_progress();
      west_transfers++;
      if (west_shown == WEST_STRAY) begin
        stray_pending = 0;
      end else if (west_shown == WEST_ECHO) begin
        echo_transfers++;
      end else begin
        if (steady_west(west_next / 16)) begin
          check_slot("West beat", west_next, west_slot(west_next));
        end
        if (in_window()) begin
          window_west_beats++;
        end
        if (west_next % 16 == 15) begin
          west_done_cycle[west_next / 16] = cycle;
          west_blocks = west_next / 16 + 1;
        end
        west_next++;
      end
    end else if (!in_reset && west_valid) begin
      west_waits++;
    end
    if (in_reset || !west_valid || west_ready) begin
      west_shown = WEST_CASE;
      if (stray_pending) begin
        west_valid <= 1'b1;
        west_pos <= STRAY_POS;
        west_data <= STRAY_DATA;
        west_item <= -1;
        west_shown = WEST_STRAY;
      end else if (burst_on()) begin
        index = burst_beat();
        west_valid <= 1'b1;
        west_pos <= recon[index][151:128];
        west_data <= recon[index][127:0];
        west_item <= index;
        west_shown = WEST_ECHO;
      end else if (west_next < recon_count && west_allowed(west_next)) begin
        west_valid <= !stall(PORT_WEST);
        west_pos <= recon[west_next][151:128];
        west_data <= recon[west_next][127:0];
        west_item <= west_next;
      end else if (echo_allowed(index)) begin
        west_valid <= 1'b1;
        west_pos <= recon[index][151:128];
        west_data <= recon[index][127:0];
        west_item <= index;
        west_shown = WEST_ECHO;
      end else if (west_ahead_echo(index)) begin
        west_valid <= 1'b1;
        west_pos <= recon[index][151:128];
        west_data <= recon[index][127:0];
        west_item <= index;
        west_shown = WEST_ECHO;
      end else begin
        west_valid <= 1'b0;
      end
    end
  endtask

  task automatic drive_pixels(bit in_reset);
    if (!in_reset && north_pix_valid && north_pix_ready) begin
      note_progress();
      pixel_transfers++;
      if (steady_block(pixel_next / 16) && pixel_next >= 16) begin
        check_slot("North beat", pixel_next, north_slot(pixel_next));
      end
      if (in_window()) begin
        window_north_beats++;
      end
      if (pixel_next % 16 == 15) begin
        source_cycle[pixel_next / 16] = cycle;
      end
      pixel_next++;
      pixel_held_run = 0;
    end else if (!in_reset && north_pix_valid) begin
      pixel_waits++;
      pixel_held_run++;
    end
    if (in_reset || !north_pix_valid || north_pix_ready) begin
      if (pixel_next < source_count && pixel_allowed(pixel_next) && !stall(PORT_PIXEL)) begin
        north_pix_valid <= 1'b1;
        north_pix_data <= source[pixel_next];
      end else begin
        north_pix_valid <= 1'b0;
      end
    end
  endtask

  task automatic drive_commands(bit in_reset);
    if (!in_reset && north_cmd_valid && north_cmd_ready) begin
      note_progress();
      command_transfers++;
      command_cycle[command_next] = cycle;
      if (first_command_time < 0) begin
        first_command_time = $realtime;
      end
      if (steady_block(command_next)) begin
        check_slot("command", command_next, command_slot(command_next));
      end
      command_next++;
    end else if (!in_reset && north_cmd_valid) begin
      command_waits++;
    end
    if (!in_reset && burst_command != command_next && command_allowed(command_next)
        && burst_wanted(command_next)) begin
      burst_command = command_next;
      burst_start = cycle;
      burst_first = run_first[run_first[command_next - 1] - 1];
      burst_last = run_first[command_next - 1] - 1;
      burst_next = burst_first;
      burst_count++;
    end
    if (in_reset || !north_cmd_valid || north_cmd_ready) begin
      if (command_allowed(command_next) && !(burst_command == command_next && cycle < burst_start + BURST_LEAD)
          && (burst_command == command_next || !stall(PORT_COMMAND))) begin
        north_cmd_valid <= 1'b1;
        north_cmd_data <= commands[command_next];
      end else begin
        north_cmd_valid <= 1'b0;
      end
    end
  endtask

  // in the flood run East takes nothing for a while in the middle of a CTU, so that the result queue fills
  // and a searched block reaches its decision while the result before it still waits
  localparam int EAST_BLOCK_FROM = 100;
  localparam int EAST_BLOCK_CYCLES = 600;
  longint east_block_start = -1;

  function automatic bit east_blocked();
    if (test_name != "flood" || blocks_done < EAST_BLOCK_FROM) begin
      return 0;
    end
    if (east_block_start < 0) begin
      east_block_start = cycle;
    end
    return cycle < east_block_start + EAST_BLOCK_CYCLES;
  endfunction

  // a result beat that is held must stay valid and unchanged until it is taken
  task automatic drive_east();
    if (east_held && (east_valid !== 1'b1 || east_data !== east_held_data)) begin
      error($sformatf("East beat %h was held and then changed to valid %b data %h before it was taken", east_held_data,
                      east_valid, east_data));
    end
    east_held = (east_valid === 1'b1 && east_ready !== 1'b1);
    east_held_data = east_data;
    if (east_held) begin
      east_waits++;
    end
    east_ready <= !stall(PORT_EAST) && !east_blocked();
  endtask

  task automatic restart_traffic();
    command_next = 0;
    pixel_next = 0;
    west_next = 0;
    west_blocks = 0;
    result_next = 0;
    blocks_done = 0;
    burst_command = -1;
  endtask

  // West master rules, judged on the ports. The driver names the case beat that it shows in west_item,
  // because a late beat and a beat of the next picture at the same position can carry the same pixels.
  int master_epoch = 0;
  bit master_in_reset = 0;
  longint master_cycle = 0;
  int master_commands = 0;
  bit master_presented = 0;
  longint master_first_accept = -1;
  int master_picture = -1;
  int master_previous = -1;
  int master_row [MAX_COMMANDS];
  bit master_late [MAX_COMMANDS];
  longint master_last_beat [MAX_COMMANDS];
  int master_late_blocks [$];
  bit master_offer_open = 0;
  longint master_offer_cycle = 0;
  int master_offer_epoch = 0;
  int master_offer_item = 0;
  logic [151:0] master_offer_beat;
  int master_beats = 0;
  int master_late_beats = 0;
  int master_pictures = 0;
  int master_reset_beats = 0;

  function automatic string west_beat_name(int item);
    return $sformatf("West beat %0d (block %0d row %0d, x %0d y %0d)", item, item / 16, item % 16,
                     recon[item][139:128], recon[item][151:140]);
  endfunction

  task automatic master_late_check(string when);
    foreach (master_late_blocks[index]) begin
      int block = master_late_blocks[index];
      if (master_row[block] != 15) begin
        error($sformatf("West master: block %0d, late in the picture at command %0d, has sent rows up to %0d and not its row 15 %s",
                        block, master_previous, master_row[block], when));
      end
    end
  endtask

  task automatic master_end();
    master_late_check("when the run ends");
    $display("West master rules: %0d case beats judged across %0d picture starts, %0d of them late, %0d beats offered before a core reset's first block",
             master_beats, master_pictures, master_late_beats, master_reset_beats);
  endtask

  // the picture two back is closed by this command
  task automatic master_new_picture(int first);
    if (master_previous >= 0) begin
      if (master_last_beat[master_previous] >= 0 && master_cycle - master_last_beat[master_previous] < drain) begin
        error($sformatf("West master: command %0d, which starts the picture after next of the picture at command %0d, is presented %0d cycles after that picture's last West beat, the wait is %0d",
                        first, master_previous, master_cycle - master_last_beat[master_previous], drain));
      end
      master_late_check($sformatf("before command %0d starts the picture after next", first));
    end
    master_previous = master_picture;
    master_picture = first;
    master_pictures++;
    master_late_blocks.delete();
    for (int block = (master_previous < 0) ? first : master_previous; block < first; block++) begin
      master_late[block] = master_row[block] != 15;
      if (master_late[block]) begin
        master_late_blocks.push_back(block);
      end
    end
  endtask

  task automatic master_west_beat(int item);
    int block = item / 16;
    int row = item % 16;
    int picture;
    if (item < 0 || item >= recon_count || {west_pos, west_data} !== recon[item]
        || {recon[item][151:144], recon[item][139:132]} != commands[block][15:0] || recon[item][143:140] != 4'(row)) begin
      error($sformatf("West master: the beat at position %h is not the case's West beat %0d of block %0d, so its rules cannot be judged",
                      west_pos, item, block));
      return;
    end
    master_beats++;
    picture = picture_start[block];
    if (master_picture < 0 || picture > master_picture) begin
      error($sformatf("West master: %s of the picture at command %0d is accepted before that command is presented",
                      west_beat_name(item), picture));
    end else if (picture < master_previous) begin
      error($sformatf("West master: %s of the picture at command %0d is accepted after command %0d, which starts the picture after next, was presented",
                      west_beat_name(item), picture, master_picture));
    end else if (picture == master_previous) begin
      master_late_beats++;
      if (!master_late[block]) begin
        error($sformatf("West master: %s is accepted after command %0d starts the next picture, and its block had sent row 15 before that command",
                        west_beat_name(item), master_picture));
      end else if (master_row[block] == 15) begin
        error($sformatf("West master: %s is accepted after the late row 15 of its block", west_beat_name(item)));
      end else if (row != master_row[block] && row != master_row[block] + 1) begin
        error($sformatf("West master: %s follows row %0d of its block, a late block sends its rows in order",
                        west_beat_name(item), master_row[block]));
      end
      if (!late_area(block, master_picture)) begin
        error($sformatf("West master: %s is accepted after command %0d starts the next picture, and lies outside the CTU of command %0d and the CTU left of it",
                        west_beat_name(item), master_picture, master_picture - 1));
      end
    end else begin
      foreach (master_late_blocks[index]) begin
        int late = master_late_blocks[index];
        if (master_row[late] != 15 && commands[late][15:0] == commands[block][15:0]) begin
          error($sformatf("West master: %s of the picture at command %0d comes before row 15 of block %0d, late in the picture before at the same position",
                          west_beat_name(item), picture, late));
        end
      end
    end
    if (row > master_row[block]) begin
      master_row[block] = row;
    end
    master_last_beat[picture] = master_cycle;
  endtask

  // a beat shown at the first edge of a core reset was chosen before it
  task automatic master_edge();
    int chosen_epoch = master_epoch;
    master_cycle++;
    if (rst_n !== 1'b1) begin
      if (!master_in_reset) begin
        master_epoch++;
        master_in_reset = 1;
        master_commands = 0;
        master_presented = 0;
        master_first_accept = -1;
        master_picture = -1;
        master_previous = -1;
        master_late_blocks.delete();
        for (int block = 0; block < MAX_COMMANDS; block++) begin
          master_row[block] = -1;
          master_late[block] = 0;
          master_last_beat[block] = -1;
        end
      end
    end else begin
      master_in_reset = 0;
      if (north_cmd_valid === 1'b1) begin
        if (master_commands >= command_count || north_cmd_data !== commands[master_commands]) begin
          error($sformatf("West master: North presents command %h where command %0d of the case is due", north_cmd_data,
                          master_commands));
        end else if (!master_presented) begin
          master_presented = 1;
          if (picture_start[master_commands] == master_commands) begin
            master_new_picture(master_commands);
          end
        end
        if (north_cmd_ready === 1'b1) begin
          if (master_first_accept < 0) begin
            master_first_accept = master_cycle;
          end
          master_commands++;
          master_presented = 0;
        end
      end
    end

    // offers
    if (west_valid !== 1'b1) begin
      master_offer_open = 0;
      return;
    end
    if (!master_offer_open || master_offer_item != west_item || master_offer_beat !== {west_pos, west_data}) begin
      master_offer_open = 1;
      master_offer_cycle = master_cycle;
      master_offer_epoch = chosen_epoch;
      master_offer_item = west_item;
      master_offer_beat = {west_pos, west_data};
    end
    if (west_ready !== 1'b1) begin
      return;
    end
    master_offer_open = 0;
    if (rst_n !== 1'b1) begin
      return;
    end

    // beats from before the core reset, and the stray beat
    if (west_item < 0 || master_offer_epoch != master_epoch) begin
      master_reset_beats++;
      if (west_item < 0 && {west_pos, west_data} !== {STRAY_POS, STRAY_DATA}) begin
        error($sformatf("West master: the beat at position %h names no West beat of the case", west_pos));
      end
      if (master_first_accept >= 0 && master_offer_cycle > master_first_accept) begin
        error($sformatf("West master: %s at position %h is offered %0d cycles after the first command since the core reset was taken",
                        (west_item < 0) ? "the stray beat" : "a beat chosen before the core reset", west_pos,
                        master_offer_cycle - master_first_accept));
      end
      return;
    end
    master_west_beat(west_item);
  endtask

  always @(posedge clk) begin
    master_edge();
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle == window_start_cycle) begin
      window_start_time = $realtime - clk_period / 2.0;
    end
    if (cycle == window_end_cycle) begin
      window_end_time = $realtime - clk_period / 2.0;
    end

    // in the flood run only East stalls; under the CTU schedule of its case the commands of a CTU then wait
    // in the queue, so that the result queue fills while searched blocks reach their decision
    if (stalls && cycle % 128 == 0) begin
      for (int port = 0; port < 4; port++) begin
        case ((test_name == "flood" && port != PORT_EAST) ? 0 : next_random(random_state[port]) % 4)
          0: stall_percent[port] = 0;
          1: stall_percent[port] = 25;
          2: stall_percent[port] = 60;
          default: stall_percent[port] = 97;
        endcase
      end
    end

    // ports of a core in reset
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 4) begin
        core_reset_seen = 1;
        if (west_ready !== 1'b0 || north_pix_ready !== 1'b0 || north_cmd_ready !== 1'b0 || east_valid !== 1'b0) begin
          error($sformatf("core in reset drives west_ready %b north_pix_ready %b north_cmd_ready %b east_valid %b",
                          west_ready, north_pix_ready, north_cmd_ready, east_valid));
        end
      end
      restart_traffic();
      east_held = 0;
      drive_west(1);
      drive_pixels(1);
      drive_commands(1);
      east_ready <= 1'b1;
    end else begin
      if (core_reset_edges > 0) begin
        core_release_edges = 0;
      end
      core_reset_edges = 0;
      core_release_edges++;

      // the reset synchroniser holds the core for two more edges
      if (core_reset_seen && core_release_edges <= 2
          && (west_ready !== 1'b0 || north_pix_ready !== 1'b0 || north_cmd_ready !== 1'b0 || east_valid !== 1'b0)) begin
        error($sformatf("edge %0d after the core reset: west_ready %b north_pix_ready %b north_cmd_ready %b east_valid %b",
                        core_release_edges, west_ready, north_pix_ready, north_cmd_ready, east_valid));
      end

      // no configuration can reach the core before the register file has left its first reset
      if (core_reset_seen && !register_domain_up && north_cmd_ready === 1'b1) begin
        error("north_cmd_ready is high before the register domain has left reset, so the core cannot be configured");
      end
      if (core_reset_seen) begin
        if ($isunknown({west_ready, north_pix_ready, north_cmd_ready, east_valid})) begin
          error($sformatf("unknown control output: west_ready %b north_pix_ready %b north_cmd_ready %b east_valid %b",
                          west_ready, north_pix_ready, north_cmd_ready, east_valid));
        end else if (east_valid && $isunknown(east_data)) begin
          error($sformatf("east_data is unknown with east_valid: %h", east_data));
        end
      end
      check_east();
      drive_west(0);
      drive_pixels(0);
      drive_commands(0);
      drive_east();
    end

    // watchdog
    if (progress != progress_seen) begin
      progress_seen = progress;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles > watchdog_cycles) begin
      error($sformatf("watchdog: no transfer on any port for %0d clk cycles (commands accepted %0d, North beats %0d, West beats %0d, blocks done %0d)",
                      watchdog_cycles, command_next, pixel_next, west_next, blocks_done));
      end_run();
    end
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      end_run();
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      register_release_edges = 0;
    end else begin
      register_release_edges++;
      if (register_release_edges >= 2) begin
        register_domain_up = 1;
      end
    end
  end

  // sensor domain
  int sensor_reset_edges = 0;
  bit sensor_reset_seen = 0;

  always @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      sensor_reset_edges++;
      if (sensor_reset_edges >= 7) begin
        sensor_reset_seen = 1;
      end
      if (sensor_reset_edges >= 7 && sensor_code !== 10'h0) begin
        error($sformatf("sensor_code is %h while the sensor domain is in reset, expected 0", sensor_code));
      end
    end else begin
      sensor_reset_edges = 0;
    end
    if (sensor_reset_seen && $isunknown(sensor_code)) begin
      error($sformatf("sensor_code is unknown: %b", sensor_code));
    end

    // SENSOR_CONTROL leaves reset with the sensor disabled
    if (sensor_reset_seen && !u_register.sensor_enable_written && sensor_code !== 10'h0) begin
      error($sformatf("sensor_code is %0d before any write enabled the sensor, expected 0", sensor_code));
    end
  end

  // the source FIFO holds 16 blocks, so the North pixel port must take 256 beats before any command
  task automatic check_source_capacity();
    wait (pixel_held_run >= 64 || pixel_next >= source_count);
    $display("the North pixel port took %0d beats before the first command", pixel_next);
    if (pixel_next < 256 && pixel_next < source_count) begin
      error($sformatf("the North pixel port stopped after %0d beats with no command given, expected 16 blocks of 16",
                      pixel_next));
    end
  endtask

  // sequences
  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_status(bit need_configured, string step);
    logic [31:0] value;
    for (int poll = 0; poll < 400; poll++) begin
      u_register.read(ADDR_STATUS, value);
      if (value[31:3] != 0) begin
        error($sformatf("%s: STATUS reads 0x%08h, bits 31:3 must be 0", step, value));
      end
      if (!value[1] && (value[0] || !need_configured)) begin
        return;
      end
    end
    error($sformatf("%s: STATUS still reads 0x%08h after 400 reads", step, value));
    stop_run();
  endtask

  // STATUS[2] is set from a SENSOR_CONTROL write until the sensor_clk domain has taken the setting and the
  // handshake is over. The sensor side puts the new code out two edges after it takes a setting and drops
  // its acknowledge three edges after at the earliest, so sensor_code shows the setting by the first read
  // that finds the bit clear. A timed call follows a single write, and a read taken eight cycles of each
  // clock after the write's reg_ack must find the bit clear.
  task automatic wait_setting(int code, string step, bit set_first = 1, bit timed = 0);
    logic [31:0] value;
    int reads = 0;
    realtime written = u_register.ack_time;
    realtime bound = 8.0 * (SENSOR_PERIOD + reg_period);
    realtime sampled;
    do begin
      u_register.read(ADDR_STATUS, value);
      reads++;
      sampled = u_register.ack_time - reg_period;
      if (value[31:3] != 0) begin
        error($sformatf("%s: STATUS reads 0x%08h, bits 31:3 must be 0", step, value));
      end
      if (reads == 1 && set_first && value[2] !== 1'b1) begin
        error($sformatf("%s: STATUS reads 0x%08h in the first read, bit 2 must be set while the setting is in flight",
                        step, value));
      end
      if (timed && value[2] === 1'b1 && sampled - written >= bound) begin
        error($sformatf("%s: STATUS[2] still reads 1 %0.1f ns after the write's reg_ack, the bound is %0.1f ns", step,
                        sampled - written, bound));
        timed = 0;
      end
    end while (value[2] === 1'b1 && reads < 200);
    if (value[2] !== 1'b0) begin
      error($sformatf("%s: STATUS still reads 0x%08h after %0d reads", step, value, reads));
      return;
    end
    if (sensor_code !== 10'(code)) begin
      error($sformatf("%s: STATUS[2] reads 0 with sensor_code %0d, expected %0d from the setting", step, sensor_code,
                      code));
    end
    for (int index = 0; index < 3; index++) begin
      u_register.read(ADDR_STATUS, value);
      if (value[2] !== 1'b0) begin
        error($sformatf("%s: STATUS reads 0x%08h after bit 2 cleared with no write since", step, value));
      end
    end
    $display("%s: STATUS[2] cleared at read %0d", step, reads);
  endtask

  task automatic expect_setting_busy(int reads, string step);
    logic [31:0] value;
    for (int index = 0; index < reads; index++) begin
      u_register.read(ADDR_STATUS, value);
      if (value[2] !== 1'b1) begin
        error($sformatf("%s: STATUS reads 0x%08h at read %0d, bit 2 must stay set", step, value, index + 1));
        return;
      end
    end
  endtask

  // a decoy write of another value goes ahead of each write, so that a lost pending write shows in the results
  task automatic write_group(int group, bit back_to_back, bit decoy);
    logic [31:0] ignored;
    for (int index = group_first[group]; index < group_last[group]; index++) begin
      if (back_to_back) begin
        if (decoy) begin
          u_register.access(1'b1, registers[index][47:32], registers[index][31:0] ^ 32'h1, ignored);
        end
        u_register.access(1'b1, registers[index][47:32], registers[index][31:0], ignored);
      end else begin
        u_register.write(registers[index][47:32], registers[index][31:0]);
      end
    end
    if (back_to_back) begin
      u_register.close();
    end
  endtask

  task automatic start_traffic();
    @(negedge clk);
    pace_origin = cycle;
    if (paced) begin
      window_start_cycle = command_slot(WINDOW_SKIP);
      window_end_cycle = command_slot(steady_blocks - WINDOW_SKIP);
    end
    command_hold = (group_count > 1) ? group_command[1] : command_count;
    traffic_on = 1;
  endtask

  // a group that writes exactly the reset values of the five configuration registers
  function automatic bit reset_value_group(int group);
    bit [4:0] written = '0;
    for (int index = group_first[group]; index < group_last[group]; index++) begin
      bit found = 0;
      for (int register_index = 0; register_index < 5; register_index++) begin
        if (registers[index][47:32] == RW_ADDRESS[register_index] && registers[index][31:0] == RW_RESET[register_index]) begin
          written[register_index] = 1;
          found = 1;
        end
      end
      if (!found) begin
        return 0;
      end
    end
    return written == 5'h1F;
  endfunction

  // the configuration and the reset setting are pending from the reset on, and the core stays configured
  task automatic register_reset(int cycles = 8);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    $display("register reset of %0d cycles at %t after %0d blocks", cycles, $realtime, blocks_done);
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    u_register.read_check(ADDR_STATUS, 32'h0000_0007, "first access after the register reset");
    wait_setting(0, "reset setting after the register reset", 0);
    u_register.read_check(ADDR_LAMBDA, RW_RESET[1], "LAMBDA after the register reset");
    check_reset_values("registers after the register reset");
    u_register.read_check(ADDR_ID, ID_VALUE, "ID after the register reset");
  endtask

  // A marked group is written 8 cycles after the command of the block before it is taken, so that it lands
  // while that block scores its list entries (about 20 cycles after its list build starts). The case gives
  // the same results whichever block takes the writes.
  localparam int DURING_CYCLES = 8;

  // register writes between blocks, with no command queued; in the register reset run a group that brings
  // back the reset values is replaced by a register reset, so the results show that the reset values reach
  // the core again
  task automatic run_markers();
    for (int group = 1; group < group_count; group++) begin
      if (group_during[group]) begin
        wait (command_next >= group_command[group]);
        wait (cycle >= command_cycle[group_command[group] - 1] + DURING_CYCLES);
      end else begin
        wait (command_next >= group_command[group] && blocks_done >= group_command[group]);
      end
      if (test_name == "reg_reset") begin
        register_reset();
      end else begin
        $display("register writes before command %0d at %t%s", group_command[group], $realtime,
                 group_during[group] ? ", while the block before is searched" : "");
        write_group(group, 1, test_name == "config" && !group_during[group]);
      end
      wait_status(1, $sformatf("register writes before command %0d", group_command[group]));
      @(negedge clk);
      command_hold = (group + 1 < group_count) ? group_command[group + 1] : command_count;
    end
  endtask

  task automatic wait_results();
    wait (blocks_done >= command_count);
  endtask

  // a command has been accepted and its result is not complete
  task automatic wait_mid_block(int blocks);
    wait (blocks_done >= blocks && command_next > blocks_done);
    wait_clk(20);
  endtask

  task automatic core_reset(int edges, bit stray);
    @(negedge clk);
    rst_n = 1'b0;
    core_resets++;
    $display("core reset at %t: %0d commands, %0d North beats, %0d West beats accepted, %0d blocks and %0d beats received",
             $realtime, command_next, pixel_next, west_next, blocks_done, result_next);
    stray_pending = stray;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_blocks_register();
    logic [31:0] value;
    for (int poll = 0; poll < 100; poll++) begin
      u_register.read(ADDR_BLOCKS, value);
      if (value == command_count) begin
        return;
      end
    end
    error($sformatf("BLOCKS reads %0d, expected %0d blocks since the core reset", value, command_count));
  endtask

  // BLOCKS and LATENCY count since the core reset; the first reads may still show the status sent before it
  task automatic check_status_cleared();
    logic [31:0] value;
    for (int poll = 0; poll < 50; poll++) begin
      u_register.read(ADDR_BLOCKS, value);
      if (value == 0) begin
        break;
      end
    end
    if (value != 0) begin
      error($sformatf("BLOCKS reads %0d after a core reset with no block since", value));
    end
    u_register.read_check(ADDR_LATENCY, 32'h0, "LATENCY after a core reset with no block since");
  endtask

  task automatic end_checks();
    logic [31:0] value;
    wait_clk(300);
    if (!core_reset_seen || !u_register.reset_seen || !sensor_reset_seen) begin
      error("a reset was too short for the checks of its domain to start");
    end
    check_blocks_register();
    u_register.read(ADDR_STATUS, value);
    if (value !== 32'h1) begin
      error($sformatf("STATUS reads 0x%08h at the end, expected 0x00000001", value));
    end
    read_latency(test_name == "workload");
  endtask

  // both bounds hold in every run, so a latency counted over the wrong cycles shows wherever it happens
  task automatic check_latency(logic [31:0] value, string step);
    int refine = int'(value[7:0]);
    int winner = int'(value[15:8]);
    if (value[31:16] != 0) begin
      error($sformatf("%s: LATENCY reads 0x%08h, bits 31:16 must be 0", step, value));
    end

    // the slice pipeline alone takes 9 cycles from request to sums, so a shorter refine latency is a bad count
    if (refine != 0 && refine < 9) begin
      error($sformatf("%s: refine latency %0d is shorter than the 9 cycles from a slice request to its sums", step,
                      refine));
    end
    if (refine > 14) begin
      error($sformatf("%s: refine latency %0d is over 14 cycles", step, refine));
    end
    if (winner > 8) begin
      error($sformatf("%s: winner latency %0d is over 8 cycles", step, winner));
    end
  endtask

  // BLOCKS must show the count first, so that LATENCY comes from the same status bundle
  task automatic wait_blocks_register(int blocks, string step);
    logic [31:0] value;
    wait (blocks_done >= blocks);
    for (int poll = 0; poll < 50; poll++) begin
      u_register.read(ADDR_BLOCKS, value);
      if (value == blocks) begin
        return;
      end
    end
    error($sformatf("%s: BLOCKS reads %0d, expected %0d", step, value, blocks));
  endtask

  // the first block after a core reset has an empty list and no predicted position, so LATENCY still reads 0.
  // the caller holds the next command until then, because its list would be counted
  task automatic check_first_block(string step);
    wait_blocks_register(1, step);
    u_register.read_check(ADDR_LATENCY, 32'h0, step);
    @(negedge clk);
  endtask

  // a block that the model marks as not counted must leave the winner field as it was
  task automatic paced_latency();
    logic [31:0] value;
    logic [31:0] previous;
    command_hold = 1;
    check_first_block("LATENCY after the first block");
    previous = 32'h0;
    for (int block = 1; block < command_count; block++) begin
      command_hold = block + 1;
      wait_blocks_register(block + 1, $sformatf("block %0d", block));
      u_register.read(ADDR_LATENCY, value);
      check_latency(value, $sformatf("LATENCY after block %0d", block));
      if (counted[block] && value[15:8] == 0) begin
        error($sformatf("LATENCY reads 0x%08h after block %0d, whose winner latency must be counted", value, block));
      end
      if (!counted[block] && value[15:8] != previous[15:8]) begin
        error($sformatf("LATENCY reads 0x%08h after block %0d and 0x%08h before it, but that block is not counted",
                        value, block, previous));
      end
      if (value[7:0] < previous[7:0] || value[15:8] < previous[15:8]) begin
        error($sformatf("LATENCY reads 0x%08h after block %0d and 0x%08h before it, a largest value cannot fall", value,
                        block, previous));
      end
      previous = value;
      @(negedge clk);
    end
    command_hold = command_count;
    $display("LATENCY read after each of %0d blocks, 0x%08h after the last", command_count, previous);
  endtask

  // the window holds whole block slots of the first picture, after its first block row and before the streams
  // of its last blocks change to the rules of the later pictures; the block interval is the window's length
  // over the results that began inside it
  task automatic paced_figures();
    int results = 0;
    longint shortest = PACE_CYCLES;
    longint longest = 0;
    real block_cycles;
    for (int block = 1; block < steady_blocks; block++) begin
      longint interval = beat0_cycle[block] - beat0_cycle[block - 1];
      if (beat0_cycle[block] < window_start_cycle || beat0_cycle[block] >= window_end_cycle) begin
        continue;
      end
      results++;
      shortest = (interval < shortest) ? interval : shortest;
      longest = (interval > longest) ? interval : longest;
    end
    block_cycles = real'(window_end_cycle - window_start_cycle) / real'(results);
    $display("paced window: command slots %0d to %0d, %0.1f to %0.1f ns, %0d results, %0d to %0d cycles apart, %0d North and %0d West beats",
             WINDOW_SKIP, steady_blocks - WINDOW_SKIP - 1, window_start_time, window_end_time, results, shortest,
             longest, window_north_beats, window_west_beats);
    if (results != steady_blocks - 2 * WINDOW_SKIP || window_north_beats != 16 * results
        || window_west_beats != 16 * results) begin
      error($sformatf("the paced window of %0d block slots holds %0d results, %0d North and %0d West beats, expected one result and 16 beats of each a slot",
                      steady_blocks - 2 * WINDOW_SKIP, results, window_north_beats, window_west_beats));
    end
    if (error_count == 0) begin
      $display("FIGURE paced_block_cycles %0d", $rtoi(block_cycles + 0.5));
      $display("FIGURE paced_start_ns %0d", $rtoi(window_start_time + 0.5));
      $display("FIGURE paced_end_ns %0d", $rtoi(window_end_time + 0.5));
    end
  endtask

  task automatic read_latency(bit figures);
    logic [31:0] value;
    u_register.read(ADDR_LATENCY, value);
    $display("LATENCY reads 0x%08h at the end", value);
    check_latency(value, "end of run");
    if (!figures) begin
      return;
    end
    if (value[7:0] == 0 || value[15:8] == 0) begin
      error($sformatf("LATENCY reads 0x%08h: a latency of 0 means it was never measured", value));
    end else if (error_count == 0) begin
      $display("FIGURE refine_latency %0d", value[7:0]);
      $display("FIGURE winner_latency %0d", value[15:8]);
    end
  endtask

  // an interval counts when the block's command and source were in before the previous block's result began,
  // so the engine and not the schedule sets it; the intervals into the second block of a CTU run wait for
  // that run's West beats, and those into a block behind register writes wait for the writes, so both are
  // left out
  task automatic block_cycles_figure();
    localparam int MARGIN = 8;
    longint total = 0;
    int counted = 0;
    int scheduled = 0;
    int starved = 0;
    real mean;
    for (int block = 2; block < command_count; block++) begin
      bit held = lag == 0 && run_first[block - 1] == block - 1;
      for (int group = 1; group < group_count; group++) begin
        held |= group_command[group] == block;
      end
      if (held) begin
        scheduled++;
        continue;
      end
      if (command_cycle[block] + MARGIN > beat0_cycle[block - 1]
          || source_cycle[block] + MARGIN > beat0_cycle[block - 1]) begin
        starved++;
        continue;
      end
      total += beat0_cycle[block] - beat0_cycle[block - 1];
      counted++;
    end
    $display("block_cycles: %0d intervals counted, %0d held by the schedule left out, %0d starved", counted,
             scheduled, starved);
    if (starved != 0) begin
      error($sformatf("%0d intervals found the command or the source of the next block missing", starved));
    end
    if (counted < 100) begin
      error($sformatf("block_cycles needs at least 100 intervals with the inputs waiting, the case gives %0d", counted));
      return;
    end
    mean = real'(total) / real'(counted);
    $display("mean interval %0.2f cycles", mean);
    if (error_count == 0) begin
      $display("FIGURE block_cycles %0d", $rtoi(mean + 0.5));
    end
  endtask

  task automatic check_reset_values(string step);
    for (int index = 0; index < RW_COUNT; index++) begin
      u_register.read_check(RW_ADDRESS[index], RW_RESET[index], step);
    end
  endtask

  // back-to-back writes of every RW register, readback, and writes that must be ignored
  task automatic register_access_checks();
    logic [31:0] ignored;
    logic [31:0] value;
    logic [15:0] alias_address [8] = '{16'h0005, 16'h0006, 16'h0044, 16'h0048, 16'h0104, 16'h1008, 16'h4024, 16'h8004};
    logic [31:0] pattern [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < RW_COUNT; index++) begin
        u_register.access(1'b1, RW_ADDRESS[index], pattern[round] ^ (32'h0101_0101 * index), ignored);
      end

      // a transfer needs more than the two cycles of the read that follows the last write
      u_register.access(1'b0, ADDR_STATUS, 32'h0, value);
      u_register.close();
      if (value[2:1] !== 2'b11) begin
        error($sformatf("STATUS reads 0x%08h right after back-to-back configuration and SENSOR_CONTROL writes, bits 2 and 1 must be set",
                        value));
      end
      for (int index = 0; index < RW_COUNT; index++) begin
        u_register.read_check(RW_ADDRESS[index], (pattern[round] ^ (32'h0101_0101 * index)) & RW_MASK[index],
                              "readback after back-to-back writes");
      end
    end
    u_register.access(1'b1, ADDR_ID, 32'h0, ignored);
    u_register.access(1'b1, ADDR_BLOCKS, 32'h0, ignored);
    u_register.access(1'b1, ADDR_LATENCY, 32'h0, ignored);
    u_register.access(1'b1, 16'h002C, 32'hFFFF_FFFF, ignored);
    u_register.access(1'b1, 16'h7FFC, 32'hFFFF_FFFF, ignored);
    u_register.close();
    u_register.read_check(ADDR_ID, ID_VALUE, "ID after a write to it");
    u_register.read_check(ADDR_BLOCKS, command_count, "BLOCKS after a write to it");
    u_register.read_check(16'h002C, 32'h0, "unused address after a write");
    u_register.read_check(16'h7FFC, 32'h0, "unused address after a write");
    u_register.read_check(16'h8000, 32'h0, "unused address");

    // addresses that a partial decode would fold onto a register
    for (int index = 0; index < 8; index++) begin
      u_register.access(1'b1, alias_address[index], 32'h0000_0000, ignored);
    end
    u_register.close();
    for (int index = 0; index < 8; index++) begin
      u_register.read_check(alias_address[index], 32'h0, "unused address after a write");
    end
    u_register.read_check(ADDR_LAMBDA, (pattern[2] ^ 32'h0101_0101) & RW_MASK[1], "LAMBDA after writes to unused addresses");
    u_register.read_check(ADDR_SENSOR_CONTROL, (pattern[2] ^ (32'h0101_0101 * 5)) & RW_MASK[5],
                          "SENSOR_CONTROL after writes to unused addresses");
  endtask

  // sensor
  task automatic set_temperature(int code);
    @(negedge sensor_clk);
    sensor_feed_pkg::temperature_code = code;
  endtask

  // waits until SENSOR_CODE holds a captured code equal to wanted; other and another are the only other codes
  // that may show on the way
  task automatic wait_sensor_code(int wanted, int other, string step, int another = -1);
    logic [31:0] value;
    for (int poll = 0; poll < 300; poll++) begin
      u_register.read(ADDR_SENSOR_CODE, value);
      if (value[31:17] != 0 || value[15:10] != 0) begin
        error($sformatf("%s: SENSOR_CODE reads 0x%08h, bits outside [16] and [9:0] must be 0", step, value));
      end
      if (value[16]) begin
        if (int'(value[9:0]) == wanted) begin
          $display("%s: SENSOR_CODE shows code %0d after %0d reads", step, wanted, poll + 1);
          @(negedge sensor_clk);
          @(negedge sensor_clk);
          if (sensor_code !== 10'(wanted)) begin
            error($sformatf("%s: sensor_code is %0d, expected %0d", step, sensor_code, wanted));
          end
          return;
        end
        if (int'(value[9:0]) != other && int'(value[9:0]) != another) begin
          error($sformatf("%s: SENSOR_CODE captured %0d, expected %0d (or %0d or %0d on the way)", step, value[9:0],
                          wanted, other, another));
        end
      end
    end
    error($sformatf("%s: SENSOR_CODE reads 0x%08h, it never showed code %0d", step, value, wanted));
  endtask

  function automatic int code_of(int temperature, int trim);
    return (temperature + trim) & 10'h3FF;
  endfunction

  // the sensor takes the temperature at the rising edge of sensor_clk, so a change at any point of a cycle
  // reaches sensor_code at the second rising edge after it
  task automatic temperature_edge(int temperature, int trim, real fraction, string step);
    int previous = code_of(sensor_feed_pkg::temperature_code, trim);
    @(posedge sensor_clk);
    #(fraction * SENSOR_PERIOD);
    sensor_feed_pkg::temperature_code = temperature;
    @(posedge sensor_clk);
    #1;
    if (sensor_code !== 10'(previous)) begin
      error($sformatf("%s: sensor_code is %0d one edge after the temperature changed, expected %0d from before",
                      step, sensor_code, previous));
    end
    @(posedge sensor_clk);
    #1;
    if (sensor_code !== 10'(code_of(temperature, trim))) begin
      error($sformatf("%s: sensor_code is %0d two edges after the temperature changed, expected %0d", step,
                      sensor_code, code_of(temperature, trim)));
    end
  endtask

  task automatic sensor_sequence();
    logic [31:0] value;
    logic [31:0] ignored;

    // two writes back to back, the second must win
    set_temperature(417);
    u_register.access(1'b1, ADDR_SENSOR_CONTROL, 32'h0000_0501, ignored);
    u_register.access(1'b1, ADDR_SENSOR_CONTROL, 32'h0000_2A01, ignored);
    u_register.close();
    wait_setting(code_of(417, 'h2A), "back-to-back SENSOR_CONTROL writes");
    u_register.read_check(ADDR_SENSOR_CONTROL, 32'h0000_2A01, "SENSOR_CONTROL after back-to-back writes");
    wait_sensor_code(code_of(417, 'h2A), code_of(417, 'h05), "back-to-back SENSOR_CONTROL writes");
    for (int repeat_read = 0; repeat_read < 4; repeat_read++) begin
      u_register.read_check(ADDR_SENSOR_CODE, 32'h0001_0000 | code_of(417, 'h2A), "SENSOR_CODE after it settled");
    end
    u_register.read_check(16'h0038, 32'h0, "unused address 0x38 while SENSOR_CODE holds a code");

    // temperature change
    set_temperature(600);
    wait_sensor_code(code_of(600, 'h2A), code_of(417, 'h2A), "temperature change");
    temperature_edge(611, 'h2A, 0.25, "temperature change in the high phase of sensor_clk");
    temperature_edge(600, 'h2A, 0.75, "temperature change in the low phase of sensor_clk");

    // writes while a transfer is in flight are held and sent after it, and the bit stays set until the last lands
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0301);
    expect_setting_busy(3, "write during a transfer");
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0401);
    expect_setting_busy(3, "write during a transfer");
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0701);
    wait_setting(code_of(600, 'h07), "writes during a transfer");

    // a write while sensor_clk is stopped, and sensor_clk stopped in mid-transfer with a write held behind it
    @(negedge sensor_clk);
    sensor_clock_stopped = 1;
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0C01);
    expect_setting_busy(20, "write with sensor_clk stopped");
    sensor_clock_stopped = 0;
    wait_setting(code_of(600, 'h0C), "sensor_clk running again", 0);
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0D01);
    @(negedge sensor_clk);
    @(negedge sensor_clk);
    sensor_clock_stopped = 1;
    expect_setting_busy(20, "sensor_clk stopped in mid-transfer");
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0E01);
    expect_setting_busy(4, "write held while sensor_clk is stopped");
    sensor_clock_stopped = 0;
    wait_setting(code_of(600, 'h0E), "sensor_clk running again after a stop in mid-transfer", 0);

    // disable, then enable with a code that wraps
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_3F00);
    wait_setting(0, "disable", 1, 1);
    repeat (8) @(negedge sensor_clk);
    if (sensor_code !== 10'h0) begin
      error($sformatf("sensor_code is %0d with the sensor disabled, expected 0", sensor_code));
    end
    set_temperature(1000);
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_3F01);
    wait_setting(code_of(1000, 'h3F), "enable with a wrapping code", 1, 1);
    wait_sensor_code(code_of(1000, 'h3F), code_of(600, 'h2A), "enable with a wrapping code");
  endtask

  // in test mode the sensor's clock is stopped and its enable held low, so the code it holds is the one it had
  // before, and no code is captured from an enable written in test mode
  task automatic test_mode_check();
    logic [31:0] value;
    int wanted = code_of(1000, 'h3F);
    @(negedge sensor_clk);
    test_mode = 1'b1;
    repeat (3) @(negedge sensor_clk);
    for (int edge_count = 0; edge_count < 12; edge_count++) begin
      if (sensor_code !== 10'h0) begin
        error($sformatf("sensor_code is %0d with test_mode high, expected 0", sensor_code));
      end
      @(negedge sensor_clk);
    end
    u_register.read_check(ADDR_SENSOR_CODE, 32'h0001_0000 | wanted,
                          "SENSOR_CODE in test mode, with the sensor's clock stopped");

    // the stopped sensor still holds its code, so sensor_code shows it from the first edge
    test_mode = 1'b0;
    #1;
    for (int edge_count = 0; edge_count < 8; edge_count++) begin
      if (sensor_code !== 10'(wanted)) begin
        error($sformatf("sensor_code is %0d at edge %0d after test_mode fell, expected the held code %0d", sensor_code,
                        edge_count, wanted));
      end
      @(negedge sensor_clk);
    end

    // enable written in test mode
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_3F00);
    for (int poll = 0; poll < 100; poll++) begin
      u_register.read(ADDR_SENSOR_CODE, value);
      if (value == 32'h0) begin
        break;
      end
    end
    if (value != 32'h0) begin
      error($sformatf("SENSOR_CODE reads 0x%08h after the sensor was disabled, expected 0", value));
    end
    @(negedge sensor_clk);
    test_mode = 1'b1;
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_3F01);
    wait_setting(0, "enable written in test mode, which stops the macro's clock alone", 1, 1);
    repeat (16) @(negedge sensor_clk);
    for (int repeat_read = 0; repeat_read < 4; repeat_read++) begin
      u_register.read_check(ADDR_SENSOR_CODE, 32'h0, "SENSOR_CODE after an enable written in test mode");
    end
    if (sensor_code !== 10'h0) begin
      error($sformatf("sensor_code is %0d with test_mode high, expected 0", sensor_code));
    end
    @(negedge sensor_clk);
    test_mode = 1'b0;
    wait_sensor_code(wanted, 0, "enable written in test mode, after test_mode fell");
  endtask

  // with test_mode high the reset synchronisers are bypassed, so a reset acts at the first edge of its clock;
  // test_mode falls again before each release, which then passes the synchroniser as usual
  task automatic test_mode_reset_check();
    traffic_on = 0;
    @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    if (west_ready !== 1'b1 || north_pix_ready !== 1'b1) begin
      error($sformatf("an idle core drives west_ready %b north_pix_ready %b before the reset in test mode", west_ready,
                      north_pix_ready));
    end
    rst_n = 1'b0;
    core_resets++;
    @(negedge clk);
    if (west_ready !== 1'b0 || north_pix_ready !== 1'b0) begin
      error($sformatf("one edge into a core reset in test mode: west_ready %b north_pix_ready %b, expected 0 0",
                      west_ready, north_pix_ready));
    end
    repeat (5) @(negedge clk);
    test_mode = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // a read raised in the same instant as a register reset in test mode is never acknowledged
    @(negedge clk);
    test_mode = 1'b1;
    u_register.raise(ADDR_ID);
    reg_rst_n = 1'b0;
    for (int edge_count = 0; edge_count < 6; edge_count++) begin
      @(posedge reg_clk);
      #0.1;
      if (reg_ack !== 1'b0) begin
        error($sformatf("reg_ack is %b at edge %0d of a register reset in test mode, expected 0", reg_ack,
                        edge_count + 1));
      end
    end
    u_register.close();
    test_mode = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    u_register.read_check(ADDR_ID, ID_VALUE, "first access after a register reset in test mode");
  endtask

  // a group that writes all five configuration registers
  function automatic bit writes_configuration(int group);
    bit [4:0] written = '0;
    for (int index = group_first[group]; index < group_last[group]; index++) begin
      for (int register_index = 0; register_index < 5; register_index++) begin
        written[register_index] |= registers[index][47:32] == RW_ADDRESS[register_index];
      end
    end
    return written == 5'h1F;
  endfunction

  // a case after the first one starts from a core reset, and its arrays are loaded while the core is held,
  // because the drivers show the first beats of the new case during the reset
  task automatic next_case(string name);
    traffic_on = 0;
    case_dir = {case_root(), name};
    fork
      core_reset(8, 0);
      begin
        wait (rst_n === 1'b0);
        load_case();
      end
    join

    // the register file keeps the configuration of the case before
    if (!writes_configuration(0)) begin
      error($sformatf("case %s follows another case in this run, so it must write the whole configuration first",
                      name));
      stop_run();
    end
    write_group(0, 0, 0);
    wait_status(1, $sformatf("configuration of case %s", name));
    start_traffic();
    run_markers();
    wait_results();
    end_checks();
  endtask

  task automatic sensor_reset_sequence();
    logic [31:0] value;
    int previous_code;

    set_temperature(417);
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_1501);
    wait_setting(code_of(417, 'h15), "enable before the sensor reset", 1, 1);
    wait_sensor_code(code_of(417, 'h15), -1, "enable before the sensor reset");
    previous_code = code_of(417, 'h15);

    // sensor reset alone after a completed transfer: the sensor is disabled while STATUS[2] stays clear
    @(negedge sensor_clk);
    sensor_rst_n = 1'b0;
    $display("sensor reset with no transfer in flight at %t", $realtime);
    repeat (6) @(negedge sensor_clk);
    sensor_rst_n = 1'b1;
    u_register.read_check(ADDR_STATUS, 32'h0000_0001, "first access after a sensor reset with no transfer in flight");
    repeat (4) @(negedge sensor_clk);
    if (sensor_code !== 10'h0) begin
      error($sformatf("sensor_code is %0d after a sensor reset, the sensor must stay disabled", sensor_code));
    end
    u_register.read_check(ADDR_SENSOR_CONTROL, 32'h0000_1501, "SENSOR_CONTROL after the sensor reset");

    // a write of another register sends no setting, so the sensor stays disabled
    u_register.write(ADDR_SENSOR_CODE, 32'hFFFF_FFFF);
    u_register.read_check(ADDR_STATUS, 32'h0000_0001, "first access after a write of SENSOR_CODE");
    repeat (12) @(negedge sensor_clk);
    if (sensor_code !== 10'h0) begin
      error($sformatf("sensor_code is %0d after a write of SENSOR_CODE, the sensor must stay disabled", sensor_code));
    end
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_1501);
    wait_setting(code_of(417, 'h15), "enable again after the sensor reset", 1, 1);

    // sensor reset alone, with a trim transfer that starts as the reset does, so that the sensor has not taken it
    // when its domain enters reset; the transfer waits for the reset to end, and the register copy must stop
    // following the sensor
    @(negedge sensor_clk);
    sensor_rst_n = 1'b0;
    $display("sensor reset at %t", $realtime);
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_1601);
    repeat (4) @(negedge sensor_clk);
    set_temperature(500);
    repeat (5) @(negedge sensor_clk);
    u_register.read(ADDR_SENSOR_CODE, value);
    if (!(int'(value[9:0]) inside {previous_code, code_of(417, 'h16), 0})) begin
      error($sformatf("SENSOR_CODE reads 0x%08h during the sensor reset, expected it to hold %0d or %0d", value,
                      previous_code, code_of(417, 'h16)));
    end
    expect_setting_busy(1, "sensor reset with a setting in flight");
    @(negedge sensor_clk);
    sensor_rst_n = 1'b1;

    // first access after the reset
    expect_setting_busy(1, "first access after the sensor reset");
    wait_setting(code_of(500, 'h16), "setting held across the sensor reset", 0);

    // sensor reset alone after the sensor took a setting and before the handshake is over: the setting is lost
    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_1701);
    for (int edge_count = 0; edge_count < 20 && sensor_code !== 10'(code_of(500, 'h17)); edge_count++) begin
      @(negedge sensor_clk);
    end
    if (sensor_code !== 10'(code_of(500, 'h17))) begin
      error($sformatf("sensor_code is %0d, the setting of trim 0x17 never reached the sensor", sensor_code));
    end
    @(negedge sensor_clk);
    sensor_rst_n = 1'b0;
    $display("sensor reset after the setting was taken at %t", $realtime);
    repeat (10) @(negedge sensor_clk);
    sensor_rst_n = 1'b1;
    u_register.read_check(ADDR_STATUS, 32'h0000_0001, "first access after a sensor reset that dropped a taken setting");
    repeat (4) @(negedge sensor_clk);
    if (sensor_code !== 10'h0) begin
      error($sformatf("sensor_code is %0d after a sensor reset dropped the setting, the sensor must stay disabled",
                      sensor_code));
    end
    u_register.read_check(ADDR_SENSOR_CONTROL, 32'h0000_1701, "SENSOR_CONTROL after the sensor reset");

    u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0901);
    wait_setting(code_of(500, 'h09), "first write after the sensor resets", 1, 1);
    u_register.read_check(ADDR_SENSOR_CONTROL, 32'h0000_0901, "SENSOR_CONTROL after the sensor reset");
    wait_sensor_code(code_of(500, 'h09), code_of(500, 'h16), "first write after the sensor resets", code_of(500, 'h17));
  endtask

  // resets of one domain across the handshakes
  bit core_released_last = 0;
  localparam int SWEEP_PHASES = 4;
  localparam realtime PHASE_STEP = 1.2;
  localparam int SWEEP_CYCLES = 48;
  localparam int STOP_EDGES = 6;
  localparam int RESTART_STEPS = 12;
  localparam int BUNDLE_OFFSETS = 8;

  // sensor_clk edges come later by delay from here on, which moves their phase against reg_clk
  task automatic shift_sensor_phase(realtime delay);
    @(negedge sensor_clk);
    #1;
    sensor_delay = delay;
    @(posedge sensor_clk);
  endtask

  // the caller starts at a falling edge of reg_clk, and the release falls on one, so that an access can
  // be raised in the first cycle after the reset
  task automatic pulse_register_reset(int cycles, output realtime released);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    released = $realtime;
  endtask

  // after a register reset STATUS[2] reads 1 until the reset setting (disabled, trim 0x20) is in force, so
  // sensor_code is 0 from the first read that finds the bit clear and stays 0
  task automatic check_reset_setting(string step, bit first_access, logic [31:0] first_status, realtime released,
                                     inout realtime shortest, inout realtime longest);
    logic [31:0] value;
    int reads = 0;
    realtime cleared;
    do begin
      u_register.read(ADDR_STATUS, value);
      reads++;
      if (first_access && reads == 1 && value !== first_status) begin
        error($sformatf("%s: STATUS reads 0x%08h in the first access after the reset, expected 0x%08h", step, value,
                        first_status));
      end
    end while (value[2] === 1'b1 && reads < 200);
    if (value[2] !== 1'b0) begin
      error($sformatf("%s: STATUS still reads 0x%08h after %0d reads", step, value, reads));
      return;
    end
    cleared = u_register.ack_time - reg_period - released;
    shortest = (cleared < shortest) ? cleared : shortest;
    longest = (cleared > longest) ? cleared : longest;
    if (sensor_code !== 10'h0) begin
      error($sformatf("%s: STATUS[2] reads 0 while sensor_code is %0d, so the reset setting is not in force", step,
                      sensor_code));
    end
    u_register.read_check(ADDR_SENSOR_CONTROL, RW_RESET[5], step);
    repeat (2) @(negedge sensor_clk);
    u_register.read(ADDR_STATUS, value);
    if (value[2] !== 1'b0 || sensor_code !== 10'h0) begin
      error($sformatf("%s: later STATUS reads 0x%08h with sensor_code %0d, expected bit 2 clear and code 0", step,
                      value, sensor_code));
    end
  endtask

  // register resets of four cycles entered in each reg_clk cycle from a setting write's reg_ack until well
  // after its handshake, at several phases of sensor_clk
  task automatic setting_reset_sweep();
    realtime released;
    realtime shortest = 1.0e6;
    realtime longest = 0;
    int failed = 0;
    int errors;
    set_temperature(417);
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      for (int delay = 0; delay <= SWEEP_CYCLES; delay++) begin
        errors = error_count;
        u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0001 | (32'(delay) << 8));
        repeat (delay) @(negedge reg_clk);
        pulse_register_reset(4, released);
        check_reset_setting($sformatf("register reset %0d cycles after a setting write, phase %0d", delay, phase), 1,
                            32'h0000_0007, released, shortest, longest);
        failed += (error_count != errors);
      end
      shift_sensor_phase(PHASE_STEP);
    end
    $display("setting resets: %0d of %0d failed, STATUS[2] read 0 from %0.1f to %0.1f ns after the release", failed,
             SWEEP_PHASES * (SWEEP_CYCLES + 1), shortest, longest);
  endtask

  // sensor_clk stopped after a setting write, a register reset while it is stopped, and sensor_clk started
  // again up to 200 ns after the release
  task automatic setting_stopped_sweep();
    logic [31:0] value;
    realtime released;
    realtime shortest = 1.0e6;
    realtime longest = 0;
    realtime restart;
    int failed = 0;
    int errors;
    string step;
    set_temperature(417);
    for (int phase = 0; phase < 2; phase++) begin
      for (int edges = 0; edges <= STOP_EDGES; edges++) begin
        for (int index = 0; index < RESTART_STEPS; index++) begin
          restart = (index < 9) ? 10.0 * index : 40.0 * (index - 6);
          step = $sformatf("sensor_clk stopped %0d edges after a setting write, restarted %0.0f ns after a register reset of %0d cycles",
                           edges, restart, 4 + 20 * phase);
          errors = error_count;
          u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0001 | (32'((index + RESTART_STEPS * edges) % 64) << 8));
          repeat (edges) @(posedge sensor_clk);
          #1;
          sensor_clock_stopped = 1;
          wait (sensor_clk === 1'b0);

          // the sensor side drops its acknowledge at the sixth edge after the request rose at the earliest, so
          // up to five edges the transfer is still in flight
          if (edges <= 5) begin
            u_register.read(ADDR_STATUS, value);
            if (value[2] !== 1'b1) begin
              error($sformatf("%s: STATUS reads 0x%08h while sensor_clk is stopped with the setting in flight", step,
                              value));
            end
          end
          @(negedge reg_clk);
          pulse_register_reset(4 + 20 * phase, released);
          fork
            begin
              #(restart);
              sensor_clock_stopped = 0;
            end
            begin
              u_register.read(ADDR_STATUS, value);
              if (value !== 32'h0000_0007) begin
                error($sformatf("%s: STATUS reads 0x%08h in the first access after the reset, expected 0x00000007",
                                step, value));
              end
              while (sensor_clock_stopped) begin
                u_register.read(ADDR_STATUS, value);
                if (sensor_clock_stopped && value[2] !== 1'b1) begin
                  error($sformatf("%s: STATUS reads 0x%08h while sensor_clk is stopped with the reset setting in flight",
                                  step, value));
                end
              end
            end
          join
          check_reset_setting(step, 0, 32'h0, released, shortest, longest);
          failed += (error_count != errors);
        end
      end
      shift_sensor_phase(2.5);
    end
    $display("stopped sensor_clk: %0d of %0d failed, STATUS[2] read 0 from %0.1f to %0.1f ns after the release",
             failed, 2 * (STOP_EDGES + 1) * RESTART_STEPS, shortest, longest);
  endtask

  // LATENCY and BLOCKS after a core reset come from one status bundle, the last one before the reset or a
  // later one, never from two
  task automatic check_status_bundle(int offset);
    logic [31:0] value;
    logic [31:0] old_value [2];
    logic [15:0] address [2] = '{ADDR_BLOCKS, ADDR_LATENCY};
    bit renewed = 0;
    wait_blocks_register(blocks_done, $sformatf("status before core reset %0d", offset));
    u_register.read(ADDR_BLOCKS, old_value[0]);
    u_register.read(ADDR_LATENCY, old_value[1]);
    wait_clk(offset);
    core_reset(4, 0);
    for (int read_index = 0; read_index < 24; read_index++) begin
      u_register.read(address[read_index % 2], value);
      if (value != 0 && (value != old_value[read_index % 2] || renewed)) begin
        error($sformatf("%s reads 0x%08h after core reset %0d, with BLOCKS 0x%08h and LATENCY 0x%08h before it, and %0s a cleared register",
                        register_name(address[read_index % 2]), value, offset, old_value[0], old_value[1],
                        renewed ? "after" : "before"));
      end
      renewed |= (value == 0 && old_value[read_index % 2] != 0);
    end
    if (!renewed) begin
      error($sformatf("BLOCKS and LATENCY still read 0x%08h and 0x%08h after core reset %0d", old_value[0],
                      old_value[1], offset));
    end
  endtask

  // STATUS from the first access after a register reset: 0x6 while the core is held in reset, 0x7 with it
  // configured
  task automatic status_reset_checks();
    logic [31:0] value;
    realtime released;
    realtime shortest = 1.0e6;
    realtime longest = 0;
    int errors = error_count;

    // status bundles, with three blocks run again before each later reset
    command_hold = 0;
    for (int offset = 0; offset < BUNDLE_OFFSETS; offset++) begin
      if (offset > 0) begin
        command_hold = 3;
        wait (blocks_done >= 3);
        command_hold = 0;
      end
      check_status_bundle(4 * offset);
    end

    // core held in reset through register resets of four cycles and of 120 ns
    @(negedge clk);
    rst_n = 1'b0;
    core_resets++;
    repeat (8) @(negedge clk);
    for (int length = 4; length <= 24; length += 20) begin
      @(negedge reg_clk);
      pulse_register_reset(length, released);
      u_register.read_check(ADDR_STATUS, 32'h0000_0006,
                            $sformatf("first access after a register reset of %0d cycles, core in reset", length));
      for (int index = 0; index < 20; index++) begin
        u_register.read(ADDR_STATUS, value);
        if (value !== 32'h0000_0006 && value !== 32'h0000_0002) begin
          error($sformatf("STATUS reads 0x%08h after a register reset with the core in reset, expected 0x6 or 0x2", value));
        end
      end
      wait_setting(0, "reset setting with the core in reset", 0);
    end

    release_core_last();
    wait_status(1, "configuration after the core was released");

    // all three resets together for 120 ns, the core released last
    @(negedge reg_clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    sensor_rst_n = 1'b0;
    core_resets++;
    repeat (24) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    sensor_rst_n = 1'b1;
    u_register.read_check(ADDR_STATUS, 32'h0000_0006, "first access after all three resets, core still in reset");
    release_core_last();
    wait_status(1, "configuration after the core was released");
    wait_setting(0, "reset setting after all three resets", 0);

    // configured core
    @(negedge reg_clk);
    pulse_register_reset(4, released);
    check_reset_setting("register reset with the core configured", 1, 32'h0000_0007, released, shortest, longest);
    wait_status(1, "configuration after the register reset");
    $display("status resets: %0d errors", error_count - errors);
  endtask

  // the core stays in reset after the other two domains have left theirs, and reads as not configured
  task automatic release_core_last();
    logic [31:0] value;
    for (int index = 0; index < 8; index++) begin
      u_register.read(ADDR_STATUS, value);
      if (value[31:3] != 0 || value[1:0] !== 2'b10) begin
        error($sformatf("STATUS reads 0x%08h with the core in reset, expected bit 1 set and bit 0 clear", value));
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin : sequence_main
    logic [31:0] value;
    logic [31:0] configuration [5];
    logic [31:0] last_latency;
    int last_blocks;

    $timeformat(-9, 1, " ns", 0);

    if (!$value$plusargs("test=%s", test_name)) begin
      error("no +test= given");
      stop_run();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    case (test_name)
      "workload": case_name = "workload";
      "stalls": case_name = (seed == 1) ? "wide" : (seed == 2) ? "abort" : "workload";
      "core_reset": begin
        case_name = "short";
        more_cases = '{"late_current"};
      end
      "paced": case_name = "paced";
      "idle_reset", "setting_reset", "setting_stopped", "status_reset": case_name = "reset_values";
      "sensor": begin
        case_name = "corner";
        more_cases = '{"stale_halves", "tall"};
      end
      "sensor_reset": case_name = "lag1";
      "flood": case_name = "workload";
      "edges": begin
        case_name = "edges";
        more_cases = '{"origin", "late_west", "picture_hold"};
      end
      "late_west": case_name = "late_west";
      "picture_hold": case_name = "picture_hold";
      "config": begin
        case_name = "config";
        more_cases = '{"old_waits"};
      end
      "old_waits": case_name = "old_waits";
      "stale_halves": case_name = "stale_halves";
      "tall": case_name = "tall";
      "late_current": case_name = "late_current";
      "reg_reset": case_name = "reg_reset";
      default: begin
        error($sformatf("unknown test %s", test_name));
        stop_run();
      end
    endcase
    if ($value$plusargs("case=%s", case_name)) begin
      more_cases.delete();
    end
    case_dir = {case_root(), case_name};
    void'($value$plusargs("case_dir=%s", case_dir));
    $display("test %s, case %s, seed %0d", test_name, case_dir, seed);
    load_case();

    if (group_count > 1 && test_name inside {"core_reset", "idle_reset", "sensor_reset", "setting_reset",
                                               "setting_stopped", "status_reset"}) begin
      error($sformatf("case %s has register writes between blocks, which test %s does not run", case_name, test_name));
      stop_run();
    end
    for (int group = 1; group < group_count; group++) begin
      if (test_name == "reg_reset" && !reset_value_group(group)) begin
        error($sformatf("case %s writes other than the reset values before command %0d, which a register reset cannot stand for",
                        case_name, group_command[group]));
        stop_run();
      end
    end
    for (int port = 0; port < 4; port++) begin
      random_state[port] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (port + 1);
      stall_percent[port] = 0;
    end
    stalls = (test_name inside {"stalls", "flood"});
    echo = (test_name == "stalls");
    early_rows = echo;
    paced = (test_name == "paced");
    core_released_last = (test_name inside {"idle_reset", "status_reset"});
    if (paced) begin
      steady_blocks = command_count;
      for (int block = 1; block < command_count; block++) begin
        if (commands[block][25]) begin
          steady_blocks = block;
          break;
        end
      end
      if (lag < 2 || steady_blocks < 4 * WINDOW_SKIP) begin
        error($sformatf("case %s has lag %0d and a first picture of %0d blocks, the paced run needs a lag of at least 2 and %0d blocks",
                        case_name, lag, steady_blocks, 4 * WINDOW_SKIP));
        stop_run();
      end
    end

    // resets of all three domains; none is released before every domain has reset its flops, because a
    // handshake flop of a domain that has not yet reset can start a transfer into one that has left reset
    fork
      begin
        repeat (5) @(negedge sensor_clk);
        @(negedge clk);
        rst_n = !core_released_last;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (2) @(negedge sensor_clk);
        sensor_rst_n = 1'b1;
      end
    join_none

    // first accesses after each reset; the reset setting waits for the sensor domain
    wait (reg_rst_n);
    if (core_released_last) begin
      u_register.read_check(ADDR_STATUS, 32'h0000_0006, "first access at power-up, core still in reset");
    end
    u_register.read_check(ADDR_ID, ID_VALUE, "first access after the register reset");
    expect_setting_busy(1, "reset setting before the sensor reset ends");
    wait (sensor_rst_n);
    u_register.read(ADDR_SENSOR_CODE, value);
    if (value[16] !== 1'b0) begin
      error($sformatf("SENSOR_CODE reads 0x%08h after reset, no code can be captured with the sensor disabled", value));
    end
    wait_setting(0, "reset setting at power-up", 0);

    // configuration
    if (core_released_last) begin
      release_core_last();
    end
    if (test_name == "reg_reset") begin
      check_reset_values("registers before the case's writes");
    end
    write_group(0, test_name == "config", 0);
    wait_status(1, "configuration at start");
    if (test_name == "flood") begin
      check_source_capacity();
    end
    start_traffic();
    run_markers();

    case (test_name)
      "stalls": begin
        last_blocks = 0;
        last_latency = 0;
        while (blocks_done < command_count) begin
          u_register.read(ADDR_BLOCKS, value);
          if (int'(value) < last_blocks || int'(value) > command_next) begin
            error($sformatf("BLOCKS reads %0d, after %0d and with %0d commands accepted", value, last_blocks,
                            command_next));
          end
          last_blocks = int'(value);
          u_register.read(ADDR_LATENCY, value);
          if (value[7:0] < last_latency[7:0] || value[15:8] < last_latency[15:8] || value[31:16] != 0) begin
            error($sformatf("LATENCY reads 0x%08h after 0x%08h, a largest value cannot fall", value, last_latency));
          end
          check_latency(value, "during traffic");
          last_latency = value;
          repeat (next_random(random_state[PORT_EAST]) % 64) @(negedge reg_clk);
        end
      end
      "sensor": begin
        sensor_sequence();
      end
      "sensor_reset": begin
        wait_mid_block(2);
        sensor_reset_sequence();
      end
      "core_reset": begin
        wait_mid_block((command_count / 3 < 12) ? command_count / 3 : 12);

        // a setting in flight across a core reset goes on undisturbed
        u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0B01);
        core_reset(8, 1);
        command_hold = 1;
        u_register.read(ADDR_STATUS, value);
        if (value[31:3] != 0 || value[2] !== 1'b1) begin
          error($sformatf("STATUS reads 0x%08h in the first access after the core reset, bit 2 must be set with the setting in flight",
                          value));
        end
        wait_setting(code_of(sensor_feed_pkg::temperature_code, 'h0B), "setting written before the core reset", 0);
        check_first_block("LATENCY after the first block since the core reset");
        command_hold = command_count;
        wait_mid_block((command_count / 4 < 7) ? command_count / 4 : 7);

        // a core reset of four clk cycles placed between two reg_clk edges, shorter than one reg_clk cycle
        @(posedge reg_clk);
        #0.3;
        rst_n = 1'b0;
        core_resets++;
        $display("core reset of %0.1f ns at %t after %0d blocks", 4 * clk_period, $realtime, blocks_done);
        #(4 * clk_period);
        command_hold = 1;
        rst_n = 1'b1;
        u_register.read(ADDR_STATUS, value);
        if (value[31:3] != 0 || value[2] !== 1'b0) begin
          error($sformatf("STATUS reads 0x%08h in the first access after the short core reset, bit 2 must be clear",
                          value));
        end
        if (sensor_code !== 10'(code_of(sensor_feed_pkg::temperature_code, 'h0B))) begin
          error($sformatf("sensor_code is %0d after a core reset, which must leave the sensor alone", sensor_code));
        end
        check_first_block("LATENCY after the first block since the short core reset");
        command_hold = command_count;
      end
      "reg_reset": begin
        u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_1101);
        u_register.read_check(ADDR_SENSOR_CONTROL, 32'h0000_1101, "SENSOR_CONTROL before the register reset");
        wait_mid_block(command_count / 2 + 8);
        u_register.access(1'b1, ADDR_LAMBDA, RW_RESET[1], value);
        u_register.access(1'b1, ADDR_SENSOR_CONTROL, 32'h0000_1201, value);
        u_register.close();
        register_reset(20);

        // SENSOR_CONTROL is back to disabled, and the sensor must follow it
        repeat (12) @(negedge sensor_clk);
        if (sensor_code !== 10'h0) begin
          error($sformatf("sensor_code is %0d after the register reset disabled the sensor, expected 0", sensor_code));
        end

        // register resets of 100 ns entered in each reg_clk cycle of a setting transfer; setting_reset sweeps
        // the four-cycle minimum
        for (int delay = 0; delay < 32; delay++) begin
          u_register.write(ADDR_SENSOR_CONTROL, 32'h0000_0001 | (32'(delay) << 8));
          repeat (delay) @(negedge reg_clk);
          register_reset(20);
        end
      end
      "idle_reset": begin
        wait_results();
        check_blocks_register();
        for (int index = 0; index < 5; index++) begin
          u_register.read(RW_ADDRESS[index], configuration[index]);
        end
        wait_clk(3000);
        note_progress();
        // commands wait until the writes made around the reset have landed, because a decoy value may be
        // the one that configures the core first
        @(negedge clk);
        command_hold = 0;
        fork
          core_reset(8, 0);
          begin
            @(negedge clk);
            for (int index = 0; index < 5; index++) begin
              u_register.access(1'b1, RW_ADDRESS[index], configuration[index] ^ 32'h1, value);
              u_register.access(1'b1, RW_ADDRESS[index], configuration[index], value);
            end
            u_register.close();
          end
        join
        wait_status(1, "configuration written during the core reset");
        check_status_cleared();
        @(negedge clk);
        command_hold = 1;
        check_first_block("LATENCY after the first block since the core reset");
        command_hold = command_count;
      end
      "paced": begin
        paced_latency();
      end
      default: ;
    endcase

    wait_results();
    end_checks();

    case (test_name)
      "workload": begin
        block_cycles_figure();
        // the window of the workload's power: first command to last result beat
        $display("FIGURE workload_start_ns %0d", $rtoi(first_command_time));
        $display("FIGURE workload_end_ns %0d", $rtoi(last_result_time + 0.5));
      end
      "paced": begin
        $display("blocks 1 to %0d: mean interval %0.2f cycles", command_count - 1,
                 real'(beat0_cycle[command_count - 1] - beat0_cycle[1]) / real'(command_count - 2));
        paced_figures();
      end
      "config": begin
        register_access_checks();
      end
      "sensor": begin
        test_mode_check();
        test_mode_reset_check();
      end
      "idle_reset": begin
        status_reset_checks();
        setting_reset_sweep();
        setting_stopped_sweep();
      end
      "status_reset": status_reset_checks();
      "setting_reset": setting_reset_sweep();
      "setting_stopped": setting_stopped_sweep();
      "stalls": begin
        $display("%0d echo beats, %0d bursts around a move to CTU cx+1", echo_transfers, burst_count);
        if (echo_transfers == 0) begin
          error("no echo West beat was sent during a search");
        end
      end
      "flood": begin
        if (command_waits == 0 || pixel_waits == 0 || east_waits == 0) begin
          error($sformatf("the queues never filled: commands held %0d, North beats held %0d, East held %0d cycles",
                          command_waits, pixel_waits, east_waits));
        end
      end
      default: ;
    endcase
    foreach (more_cases[index]) begin
      next_case(more_cases[index]);
    end
    end_run();
  end

endmodule
