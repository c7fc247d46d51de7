# clock trees
proc build_clock_trees {root buffers skew slew} {
  clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $skew -max_slew $slew -apply_ndr none \
    -no_timing
}

proc even_clock_trees {skew slew} {
  repair_clock_tree -max_skew $skew -max_slew $slew -no_timing
}

proc keep_to_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}

# repair
proc repair_electrical {margin} {
  repair_design -case_ports -slew_margin $margin -cap_margin $margin
}

proc repair_setup_and_hold {setup hold} {
  repair_timing -setup -hold -setup_margin $setup -hold_margin $hold -copy_registers off
}

proc repair_on_extraction {setup hold rules margin} {
  repair_routed_timing -setup_margin $setup -hold_margin $hold -extract_args [list -ext_model_file $rules] \
    -design_args [list -case_ports -slew_margin $margin -cap_margin $margin]
}

# extraction straight into the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# checks
proc router_markers {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc wiring_faults {} {
  check_wiring
}

proc capture_endpoints {pins} {
  get_fanout -from $pins -endpoints_only
}

# GDS with the kit's cell layouts merged in
proc stream_gds {technology cells black_boxes path} {
  write_gds -tech $technology -cells $cells -allow_empty $black_boxes $path
}

# extraction that keeps the couplings, by pairs of nets over all layers, for write_spef
proc extract_with_couplings {rules} {
  extract_parasitics -ext_model_file $rules -pairs
}
