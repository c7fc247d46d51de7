source flow/corners.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports
check_floorplan_held

# global route
close_halo_above
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_figures global_route

# repair on the global routes
# both modes hold test_mode and scan_en by case analysis, which hides the scan enable tree and the scan
# paths from repair. the clock stage lifts the case for one repair on placement wires, which left a
# scan enable net of 131 um at 373 ps once routed, so the case is lifted here too, on the global routes.
global_route -start_incremental
set test_ports [get_ports {test_mode scan_en}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $test_ports
}
set_mode func
repair_electrical $electrical_margin
set_case_analysis 0 $test_ports
set_mode shift
set_case_analysis 1 $test_ports
set_mode func
repair_setup_and_hold $route_setup_margin $route_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
stage_figures global_route_repaired

# antennas
# the kit's LEF has no antenna rules and the kit no diode, so anything found here is left to the
# detailed router's bridges and counted again at the finish
check_antennas -report_file $reports/route_antennas.rpt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
wiring_faults

# the database and DEF are written before extraction, which drops the router's patches
open_halo_above
save_stage route_unrepaired
check_sensor_halo

# timing on extracted wires, and repair
close_halo_above
set extraction_rules $platform/rcx_patterns.rules
extract_for_timing $extraction_rules
stage_figures route_extracted
repair_on_extraction $route_setup_margin $route_hold_margin $extraction_rules $electrical_margin
open_halo_above
puts "route: [router_markers $reports/route_drc_final.rpt] router markers"
save_stage route
check_sensor_halo
extract_for_timing $extraction_rules
stage_figures route
