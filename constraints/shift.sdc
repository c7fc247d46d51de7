# clocks
# the tester drives all three clocks from one 100 MHz source in shift, so they are timed as one synchronous group
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# shift holds test_mode and scan_en high: the scan muxes select scan data, reset synchronisers are bypassed and the sensor clock is gated off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only and the sensor's views repeat its data sheet's figures at every
# corner, so both are derated 10% each way
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256 */thermal_droop_sensor}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl

# core clock ports
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n west_valid west_data[*] west_pos[*] north_pix_valid north_pix_data[*]
  north_cmd_valid north_cmd_data[*] east_ready test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {west_ready north_pix_ready north_cmd_ready east_valid east_data[*] scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register clock ports
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# sensor clock ports
set sensor [at_mean_arrival sensor_clk]
set_input_delay {*}$sensor -max 4000 [get_ports sensor_rst_n]
set_input_delay {*}$sensor -min 0 [get_ports sensor_rst_n]
set_output_delay {*}$sensor -max 4000 [get_ports {sensor_code[*]}]
set_output_delay {*}$sensor -min 0 [get_ports {sensor_code[*]}]
