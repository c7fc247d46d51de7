source flow/setup.tcl

read_db $results/floorplan.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# first placement, for stitching by location
global_placement -density $place_density
source flow/scan_stitch.tcl

# timing-driven placement of the scan netlist
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# gates
# an unconstrained endpoint, an illegal macro or an unconnected supply stops the flow here
check_constraints
check_macros
global_connect
check_supplies
save_stage global_place

# legal placement, then electrical and setup repair on the placed wires
# registers are not copied, so the netlist keeps the RTL's registers one to one
detailed_placement

# spares, after the stitching so that they join no chain, and around the cells' legal places
source flow/spares.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup -copy_registers off
detailed_placement
check_placement -verbose
check_supplies 0
check_floorplan_held
estimate_parasitics -placement
save_stage place

source flow/report.tcl
