module ibc_search
  import ibc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         sensor_clk,
  input  logic         sensor_rst_n,

  input  logic         west_valid,
  output logic         west_ready,
  input  logic [127:0] west_data,
  input  logic [23:0]  west_pos,

  input  logic         north_pix_valid,
  output logic         north_pix_ready,
  input  logic [127:0] north_pix_data,
  input  logic         north_cmd_valid,
  output logic         north_cmd_ready,
  input  logic [31:0]  north_cmd_data,

  output logic         east_valid,
  input  logic         east_ready,
  output logic [63:0]  east_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic [9:0]   sensor_code,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int TAG_BITS = 4;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic register_rst_n;
  logic sensor_domain_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  reset_sync u_register_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (register_rst_n)
  );

  reset_sync u_sensor_reset_sync (
    .clk         (sensor_clk),
    .reset_n_in  (sensor_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (sensor_domain_rst_n)
  );

  // configuration and status
  logic                    config_valid;
  logic [4:0]              config_picture_width;
  logic [7:0]              config_picture_height;
  logic [7:0]              config_lambda;
  logic [COST_BITS-1:0]    config_threshold;
  logic [VECTOR_BITS-1:0]  config_default0;
  logic [VECTOR_BITS-1:0]  config_default1;
  logic [7:0]              status_max_refine_latency;
  logic [7:0]              status_max_winner_latency;
  logic [31:0]             status_block_count;

  // sensor crossings
  logic       setting_request;
  logic       setting_enable;
  logic [5:0] setting_trim;
  logic       setting_acknowledge;
  logic       readback_request;
  logic [9:0] readback_code;
  logic       readback_captured;
  logic       readback_acknowledge;
  logic       macro_enable;
  logic [5:0] macro_trim;
  logic [9:0] macro_code;

  // commands, source, results
  logic         command_valid;
  logic [31:0]  command_data;
  logic         command_ready;
  logic         source_present;
  logic         source_pop;
  logic         source_beat_valid;
  logic [1:0]   source_beat_index;
  logic [511:0] source_beat_data;
  logic         result_valid;
  logic         result_ready;
  logic [RESULT_BITS-1:0] result_data;

  // reconstruction
  logic         current_ctu_valid;
  logic [4:0]   current_ctu_x;
  logic [4:0]   current_ctu_y;
  logic         bank_write_valid;
  logic [4:0]   bank_write_column;
  logic [6:0]   bank_write_row;
  logic [63:0]  bank_write_data;
  logic         bank_write_ready;
  logic         map_clear_valid;
  logic         map_clear_half;
  logic         picture_start;
  logic [127:0] recon_map;

  // slices and sums
  logic                  slice_valid;
  logic [7:0]            slice_x;
  logic [6:0]            slice_y;
  logic [3:0]            slice_first_row;
  logic [2:0]            slice_rows;
  logic [TAG_BITS-1:0]   slice_tag;
  logic                  lane_valid;
  logic [LANES*8-1:0]    lane_reference;
  logic [3:0]            lane_first_row;
  logic [2:0]            lane_rows;
  logic [TAG_BITS-1:0]   lane_tag;
  logic                  sad_valid;
  logic [TAG_BITS-1:0]   sad_tag;
  logic [BLOCK_SAD_BITS-1:0]     sad_block;
  logic [3:0][QUAD_SAD_BITS-1:0] sad_quadrant;

  // candidate list
  logic                           list_start;
  logic [7:0]                     list_block_x;
  logic [7:0]                     list_block_y;
  logic                           list_clear_history;
  logic [7:0]                     list_picture_height;
  logic [VECTOR_BITS-1:0]         list_default0;
  logic [VECTOR_BITS-1:0]         list_default1;
  logic [3:0]                     list_neighbor_valid;
  logic [3:0][VECTOR_BITS-1:0]    list_neighbor_vector;
  logic                           list_done;
  logic [3:0]                     list_length;
  logic [7:0]                     map_count;
  logic [2:0]                     list_read_index;
  logic [VECTOR_BITS-1:0]         list_read_vector;
  logic [4:0]                     list_read_position;
  logic                           history_insert;
  logic [VECTOR_BITS-1:0]         history_winner;
  logic [7:0]                     point_pass;

  // costs and winners
  logic [7:0]                     block_x;
  logic [7:0]                     block_y;
  logic [7:0]                     lambda;
  logic [COST_BITS-1:0]           threshold;
  logic                           chosen_valid;
  logic [VECTOR_BITS-1:0]         chosen_vector;
  logic [4:0]                     chosen_position;
  logic [7:0][9:0]                point_next_vx;
  logic [7:0][8:0]                point_next_vy;
  logic                           points_valid;
  logic [7:0][VX_BITS-1:0]        point_vx;
  logic [7:0][VY_BITS-1:0]        point_vy;
  logic [7:0][7:0]                point_slice_x;
  logic [7:0][6:0]                point_base_y;
  logic                           decision_valid;
  logic [COST_BITS-1:0]           block_cost;
  logic [VECTOR_BITS-1:0]         block_vector;
  logic [8:0]                     block_origin;
  logic [3:0][QUAD_COST_BITS-1:0] quadrant_cost;
  logic [3:0][VECTOR_BITS-1:0]    quadrant_vector;

  // vector store
  logic                           fetch_start;
  logic [7:0]                     fetch_x;
  logic [7:0]                     fetch_y;
  logic [4:0]                     fetch_width;
  logic                           fetch_busy;
  logic [3:0]                     neighbor_valid;
  logic [3:0][VECTOR_BITS-1:0]    neighbor_vector;
  logic                           write_start;
  logic [7:0]                     write_x;
  logic [7:0]                     write_y;
  logic                           write_valid;
  logic [3:0][VECTOR_BITS-1:0]    write_vector;
  logic                           write_busy;

  register_file u_register_file (
    .reg_clk                   (reg_clk),
    .reg_rst_n                 (register_rst_n),
    .reg_req                   (reg_req),
    .reg_write                 (reg_write),
    .reg_addr                  (reg_addr),
    .reg_wdata                 (reg_wdata),
    .reg_ack                   (reg_ack),
    .reg_rdata                 (reg_rdata),
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .config_valid              (config_valid),
    .config_picture_width      (config_picture_width),
    .config_picture_height     (config_picture_height),
    .config_lambda             (config_lambda),
    .config_threshold          (config_threshold),
    .config_default0           (config_default0),
    .config_default1           (config_default1),
    .status_max_refine_latency (status_max_refine_latency),
    .status_max_winner_latency (status_max_winner_latency),
    .status_block_count        (status_block_count),
    .setting_request           (setting_request),
    .setting_enable            (setting_enable),
    .setting_trim              (setting_trim),
    .setting_acknowledge       (setting_acknowledge),
    .readback_request          (readback_request),
    .readback_code             (readback_code),
    .readback_captured         (readback_captured),
    .readback_acknowledge      (readback_acknowledge)
  );

  sensor_control u_sensor_control (
    .sensor_clk           (sensor_clk),
    .sensor_rst_n         (sensor_domain_rst_n),
    .test_mode            (test_mode),
    .setting_request      (setting_request),
    .setting_enable       (setting_enable),
    .setting_trim         (setting_trim),
    .setting_acknowledge  (setting_acknowledge),
    .readback_request     (readback_request),
    .readback_code        (readback_code),
    .readback_captured    (readback_captured),
    .readback_acknowledge (readback_acknowledge),
    .macro_enable         (macro_enable),
    .macro_trim           (macro_trim),
    .macro_code           (macro_code),
    .sensor_code          (sensor_code)
  );

  sensor_wrapper u_sensor (
    .sensor_clk (sensor_clk),
    .test_mode  (test_mode),
    .enable     (macro_enable),
    .trim       (macro_trim),
    .code       (macro_code)
  );

  command_queue u_command_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .config_valid    (config_valid),
    .north_cmd_valid (north_cmd_valid),
    .north_cmd_ready (north_cmd_ready),
    .north_cmd_data  (north_cmd_data),
    .command_valid   (command_valid),
    .command_data    (command_data),
    .command_ready   (command_ready)
  );

  source_fifo u_source_fifo (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .north_pix_valid   (north_pix_valid),
    .north_pix_ready   (north_pix_ready),
    .north_pix_data    (north_pix_data),
    .source_present    (source_present),
    .source_pop        (source_pop),
    .source_beat_valid (source_beat_valid),
    .source_beat_index (source_beat_index),
    .source_beat_data  (source_beat_data)
  );

  result_queue u_result_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .east_valid   (east_valid),
    .east_ready   (east_ready),
    .east_data    (east_data)
  );

  recon_writer u_recon_writer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .west_valid        (west_valid),
    .west_ready        (west_ready),
    .west_data         (west_data),
    .west_pos          (west_pos),
    .current_ctu_valid (current_ctu_valid),
    .current_ctu_x     (current_ctu_x),
    .current_ctu_y     (current_ctu_y),
    .block_start       (list_start),
    .block_column      (list_block_x[3:0]),
    .block_row         (list_block_y[2:0]),
    .picture_start     (picture_start),
    .bank_write_valid  (bank_write_valid),
    .bank_write_column (bank_write_column),
    .bank_write_row    (bank_write_row),
    .bank_write_data   (bank_write_data),
    .bank_write_ready  (bank_write_ready),
    .map_clear_valid   (map_clear_valid),
    .map_clear_half    (map_clear_half),
    .recon_map         (recon_map)
  );

  reference_store #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS)
  ) u_reference_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .slice_valid       (slice_valid),
    .slice_x           (slice_x),
    .slice_y           (slice_y),
    .slice_first_row   (slice_first_row),
    .slice_rows        (slice_rows),
    .slice_tag         (slice_tag),
    .bank_write_valid  (bank_write_valid),
    .bank_write_column (bank_write_column),
    .bank_write_row    (bank_write_row),
    .bank_write_data   (bank_write_data),
    .bank_write_ready  (bank_write_ready),
    .lane_valid        (lane_valid),
    .lane_reference    (lane_reference),
    .lane_first_row    (lane_first_row),
    .lane_rows         (lane_rows),
    .lane_tag          (lane_tag)
  );

  difference_array #(
    .LANES     (LANES),
    .TAG_BITS  (TAG_BITS),
    .TAG_FIRST (0),
    .TAG_LAST  (1)
  ) u_difference_array (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .source_beat_valid (source_beat_valid),
    .source_beat_index (source_beat_index),
    .source_beat_data  (source_beat_data),
    .lane_valid        (lane_valid),
    .lane_reference    (lane_reference),
    .lane_first_row    (lane_first_row),
    .lane_rows         (lane_rows),
    .lane_tag          (lane_tag),
    .sad_valid         (sad_valid),
    .sad_tag           (sad_tag),
    .sad_block         (sad_block),
    .sad_quadrant0     (sad_quadrant[0]),
    .sad_quadrant1     (sad_quadrant[1]),
    .sad_quadrant2     (sad_quadrant[2]),
    .sad_quadrant3     (sad_quadrant[3])
  );

  search_control #(
    .TAG_BITS (TAG_BITS)
  ) u_search_control (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .command_valid             (command_valid),
    .command_data              (command_data),
    .command_ready             (command_ready),
    .source_present            (source_present),
    .source_pop                (source_pop),
    .config_valid              (config_valid),
    .config_picture_width      (config_picture_width),
    .config_picture_height     (config_picture_height),
    .config_lambda             (config_lambda),
    .config_threshold          (config_threshold),
    .config_default0           (config_default0),
    .config_default1           (config_default1),
    .slice_valid               (slice_valid),
    .slice_x                   (slice_x),
    .slice_y                   (slice_y),
    .slice_first_row           (slice_first_row),
    .slice_rows                (slice_rows),
    .slice_tag                 (slice_tag),
    .map_clear_valid           (map_clear_valid),
    .map_clear_half            (map_clear_half),
    .picture_start             (picture_start),
    .current_ctu_valid         (current_ctu_valid),
    .current_ctu_x             (current_ctu_x),
    .current_ctu_y             (current_ctu_y),
    .result_valid              (result_valid),
    .result_ready              (result_ready),
    .result_data               (result_data),
    .status_max_refine_latency (status_max_refine_latency),
    .status_max_winner_latency (status_max_winner_latency),
    .status_block_count        (status_block_count),
    .list_start                (list_start),
    .list_block_x              (list_block_x),
    .list_block_y              (list_block_y),
    .list_clear_history        (list_clear_history),
    .list_picture_height       (list_picture_height),
    .list_default0             (list_default0),
    .list_default1             (list_default1),
    .list_neighbor_valid       (list_neighbor_valid),
    .list_neighbor_vector      (list_neighbor_vector),
    .list_done                 (list_done),
    .list_length               (list_length),
    .map_count                 (map_count),
    .list_read_index           (list_read_index),
    .list_read_vector          (list_read_vector),
    .list_read_position        (list_read_position),
    .history_insert            (history_insert),
    .history_winner            (history_winner),
    .point_pass                (point_pass),
    .block_x                   (block_x),
    .block_y                   (block_y),
    .lambda                    (lambda),
    .threshold                 (threshold),
    .chosen_valid              (chosen_valid),
    .chosen_vector             (chosen_vector),
    .chosen_position           (chosen_position),
    .points_valid              (points_valid),
    .point_vx                  (point_vx),
    .point_vy                  (point_vy),
    .point_slice_x             (point_slice_x),
    .point_base_y              (point_base_y),
    .decision_valid            (decision_valid),
    .block_cost                (block_cost),
    .block_vector              (block_vector),
    .block_origin              (block_origin),
    .quadrant_cost             (quadrant_cost),
    .quadrant_vector           (quadrant_vector),
    .fetch_start               (fetch_start),
    .fetch_x                   (fetch_x),
    .fetch_y                   (fetch_y),
    .fetch_width               (fetch_width),
    .fetch_busy                (fetch_busy),
    .neighbor_valid            (neighbor_valid),
    .neighbor_vector           (neighbor_vector),
    .write_start               (write_start),
    .write_x                   (write_x),
    .write_y                   (write_y),
    .write_valid               (write_valid),
    .write_vector              (write_vector),
    .write_busy                (write_busy)
  );

  candidate_unit u_candidate_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .list_start       (list_start),
    .block_x          (list_block_x),
    .block_y          (list_block_y),
    .clear_history    (list_clear_history),
    .picture_height   (list_picture_height),
    .default0         (list_default0),
    .default1         (list_default1),
    .neighbor_valid   (list_neighbor_valid),
    .neighbor_vector  (list_neighbor_vector),
    .recon_map        (recon_map),
    .list_done        (list_done),
    .list_length      (list_length),
    .map_count        (map_count),
    .list_read_index  (list_read_index),
    .list_read_vector (list_read_vector),
    .list_read_position (list_read_position),
    .history_insert   (history_insert),
    .history_winner   (history_winner),
    .point_vx         (point_next_vx),
    .point_vy         (point_next_vy),
    .point_pass       (point_pass)
  );

  cost_decision #(
    .TAG_BITS  (TAG_BITS),
    .TAG_POINT (2),
    .TAG_FINAL (3)
  ) u_cost_decision (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .block_start     (list_start),
    .block_x         (block_x),
    .block_y         (block_y),
    .lambda          (lambda),
    .threshold       (threshold),
    .chosen_valid    (chosen_valid),
    .chosen_vector   (chosen_vector),
    .chosen_position (chosen_position),
    .sad_valid       (sad_valid),
    .sad_tag         (sad_tag),
    .sad_block       (sad_block),
    .sad_quadrant    (sad_quadrant),
    .point_next_vx   (point_next_vx),
    .point_next_vy   (point_next_vy),
    .points_valid    (points_valid),
    .point_vx        (point_vx),
    .point_vy        (point_vy),
    .point_slice_x   (point_slice_x),
    .point_base_y    (point_base_y),
    .decision_valid  (decision_valid),
    .block_cost      (block_cost),
    .block_vector    (block_vector),
    .block_origin    (block_origin),
    .quadrant_cost   (quadrant_cost),
    .quadrant_vector (quadrant_vector)
  );

  vector_store u_vector_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fetch_start     (fetch_start),
    .fetch_x         (fetch_x),
    .fetch_y         (fetch_y),
    .picture_width   (fetch_width),
    .fetch_busy      (fetch_busy),
    .neighbor_valid  (neighbor_valid),
    .neighbor_vector (neighbor_vector),
    .write_start     (write_start),
    .write_x         (write_x),
    .write_y         (write_y),
    .write_valid     (write_valid),
    .write_vector    (write_vector),
    .write_busy      (write_busy)
  );

endmodule
