source flow/corners.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
set reports $results/reports
file mkdir $reports

# timing as sign-off read it, from its SPEF of each corner (SS.spef, FF.spef) where given, else from our
# own extraction
set extraction_rules $platform/rcx_patterns.rules
if {[info exists ::env(ECO_PARASITICS)]} {
  foreach scene $scene_names {
    read_spef -corner $scene $::env(ECO_PARASITICS)/[dict get $corner_tags [string map {shift_ {}} $scene]].spef
  }
} else {
  extract_for_timing $extraction_rules
}
stage_figures eco_before

# timing misses in either mode at either corner
set misses 0
foreach scene $scene_names {
  if {[worst_slack -max -corner $scene] < 0 || [worst_slack -min -corner $scene] < 0} {
    incr misses
  }
}
if {$misses} {
  close_halo_above
  repair_on_extraction $route_setup_margin $route_hold_margin $extraction_rules
  open_halo_above
}

# markers the router can mend
set markers [router_markers $reports/eco_drc_before.rpt]
if {$markers} {
  close_halo_above
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  open_halo_above
}
puts "eco: $misses scenes missed timing, $markers router markers before the round"

save_stage eco
check_sensor_halo
extract_for_timing $extraction_rules
stage_figures eco
puts "eco: [router_markers $reports/eco_drc_after.rpt] router markers after the round"
