# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
create_clock -name sensor_clk -period 20000 [get_ports sensor_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -setup 600 [get_clocks sensor_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# test_mode and scan_en are held low in functional operation, so scan muxes, reset bypasses and the
# clock gates' test enables stay inactive
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# west interface
set core [at_mean_arrival clk]
set west_inputs [get_ports {west_valid west_data[*] west_pos[*]}]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 400 [get_ports west_ready]
set_output_delay {*}$core -min 0 [get_ports west_ready]

# north interface
set north_inputs [get_ports {north_pix_valid north_pix_data[*] north_cmd_valid north_cmd_data[*]}]
set north_outputs [get_ports {north_pix_ready north_cmd_ready}]
set_input_delay {*}$core -max 450 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 450 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# east interface
set east_outputs [get_ports {east_valid east_data[*]}]
set_input_delay {*}$core -max 500 [get_ports east_ready]
set_input_delay {*}$core -min 0 [get_ports east_ready]
set_output_delay {*}$core -max 500 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# register port
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# sensor code
set sensor [at_mean_arrival sensor_clk]
set_output_delay {*}$sensor -max 10000 [get_ports {sensor_code[*]}]
set_output_delay {*}$sensor -min 0 [get_ports {sensor_code[*]}]

# test ports
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 500 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# reset inputs
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
set_input_delay {*}$sensor 0 [get_ports sensor_rst_n]
# each reset pin is sampled only by the first stage of its own synchroniser, so it is bounded to one
# period of that clock and has no hold check
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# as rst_n, for the register clock
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
# as rst_n, for the sensor clock
set_max_delay -ignore_clock_latency 20000 -from [get_ports sensor_rst_n]
set_false_path -hold -from [get_ports sensor_rst_n]

# crossings
# configuration moves to clk as a bundle held under a request and acknowledge through sync_2ff; one
# clk period lets the bundle settle before the synchronised request, which takes at least one more
# clk cycle, is acted on
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
# crossings have no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# status returns to reg_clk held under its own handshake; one reg_clk period settles it before the
# synchronised request is used
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to [get_clocks reg_clk]
# crossings have no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# sensor enable and trim move to sensor_clk held under a handshake; one sensor_clk period settles them before use
set_max_delay -ignore_clock_latency 20000 -from [get_clocks reg_clk] -to [get_clocks sensor_clk]
# crossings have no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks sensor_clk]
# the captured code returns to reg_clk held under a handshake; one reg_clk period settles it before
# the synchronised request is used
set_max_delay -ignore_clock_latency 5000 -from [get_clocks sensor_clk] -to [get_clocks reg_clk]
# crossings have no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks reg_clk]

# scan chains
# clk reaches sensor_clk only from scan_in, since the first chain starts in the sensor_clk domain;
# scan data moves in shift alone, so in func that path is bounded to one clk period
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks sensor_clk]
# crossings have no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]
