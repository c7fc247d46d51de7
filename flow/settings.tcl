set design ibc_search
set results $::env(RESULTS)
set platform $::env(PLATFORM)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# floorplan
# core area = (cell area + 18,560 um2 of SRAM + 140 um2 of sensor) / 0.46, at 1.4:1. the outline was
# frozen with the RTL: 6,013 um2 of cells gave 5,079 sites by 726 rows, 274.266 x 196.02 um, 46.0% at the
# start. with core_width and core_height empty the floorplan derives the outline again.
set target_utilization 0.46
set aspect_ratio 1.4
set core_width 274.266
set core_height 196.02
set core_margin 2.16
# a column of four banks of 42 um, 49.68 um apart on the 2.16 um macro grid, is 191.04 um high and
# stands over the register file's strip along the south edge, so the outline never gets shorter than this
set min_core_height 196.0
set site_width 0.054
set row_height 0.270

# macros
set channel_width 60.0
set macro_spacing 6.0
set bank_pattern {*u_ref_bank*}
set vector_pattern {*u_vec_*}
set source_pattern {*u_src_fifo*}
set macro_orientations {R0 MY}
# signal pins of the SRAMs and the sensor lie on M4 and are reached only on its tracks
set macro_pin_layer M4
# a gap under this width between two macros, or between a macro and the core edge, is closed to cells
set narrow_gap 14.0

# unit regions
set east_region_units {u_result_queue.*}
set north_region_units {u_command_queue.* u_source_fifo.*}
set south_region_units {u_register_file.* u_core_reset_sync.* u_register_reset_sync.*}
set west_region_units {u_vector_store.* u_candidate_unit.*}
set west_edge_units {u_recon_writer.*}
set west_edge_width 25.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edges {
  west  {west_*}
  north {north_*}
  east  {east_*}
  south {clk rst_n reg_* sensor_* test_mode scan_*}
}

# sensor
set sensor_pattern {*u_sensor*u_macro}
set sensor_halo 3.0
set sensor_opening_margin 0.5
set sensor_corridor_margin 0.1
set sensor_corridor_layer M5
set sensor_band_layer M4
set sensor_pin_band 0.6
set sensor_below_middle 30.0
set sensor_blocked_layers {M1 M2 M3 M4 M5}
set sensor_max_offset 20.0
set sensor_module_pattern {u_difference_array.*}
set sensor_clock_units {u_sensor_control.* u_sensor_reset_sync.* u_sensor.*}
set region_density 0.55

# routing
# signals use M1 to M7; the router starts at M2 because M1 holds the cells' pins and rails
set min_routing_layer M2
set max_routing_layer M7
set reserved_layer M7
set reserved_track_step 3

# power grid
set grid_pitch_m5 2.7
set grid_pitch_m6 2.7
set grid_m7_tracks 48
set grid_pitch_m8 10.8
set grid_pitch_m9 10.8
set grid_width_m8 2.0
set grid_width_m9 2.0
set avdd_cuts 4

# scan
set chain_count 8
set lockup_master DLLx1_ASAP7_75t

# placement
set place_density 0.62
set tap_distance 25

# spares
# every cell has a whole group within spare_reach. the flow places groups so that points on the rows
# have one within spare_flow_reach, and any cell's centre is within 0.64 um of such a point.
set spare_reach 20.0
# a spare flop's clock pin joins the nearest wire of the free-running clk network in a metal-only change;
# most of the clk tree stands behind clock gates, so that wire can be up to this far
set spare_clock_reach 80.0
set spare_flow_reach 19.3
set spare_share 0.03
set spare_group_rows 3
set spare_macro_halo 1.0
set spare_free_regions {sensor_control}
set spare_tie TIELOx1
set spare_kinds {
  inv   INVx1   2
  buf   BUFx2   1
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  ao22  AO22x1  1
  xor2  XOR2x2  1
  flop  SDFHx1  1
}
set revision_pattern {u_register_file.u_revision.*}
set revision_unit {u_register_file.*}
set revision_bits 16
