source flow/corners.tcl
source flow/bus.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports
check_floorplan_held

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
  repair_on_extraction $route_setup_margin $route_hold_margin $extraction_rules $electrical_margin
  open_halo_above
}

# frame-store bus
# the block is timed with a wire on every reserved M7 track, couplings to it doubled for late arrivals
# and dropped for early ones. block nets that carry more than bus_net_coupling of it on a path short of
# the setup margin are routed again below M7, away from the bus; what the bus still takes after that
# is added to the repair's margins.
set bus_folder $results/eco_bus
file mkdir $bus_folder
set tracks [reserved_tracks]
set bus_net_coupling 1.0
set below_bus $min_routing_layer-M6
set moved_nets {}

proc time_with_bus {folder tracks name} {
  add_bus_wires $tracks
  extract_with_couplings $::extraction_rules
  write_spef $folder/with_bus.spef
  remove_bus_wires
  set coupling [scale_bus_coupling $folder/with_bus.spef $folder/scaled.spef 1.0]
  file delete $folder/scaled.spef
  ground_bus_coupling $folder/with_bus.spef $folder/late.spef 2.0
  ground_bus_coupling $folder/with_bus.spef $folder/early.spef 0.0
  foreach scene $::scene_names {
    read_spef -corner $scene -max $folder/late.spef
    read_spef -corner $scene -min $folder/early.spef
  }
  set figures [open $::reports/${name}_figures.txt w]
  foreach scene $::scene_names {
    puts $figures [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -corner $scene]]
    puts $figures [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -corner $scene]]
  }
  close $figures
  foreach corner $::corner_names {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {cap slew net} -digits 1 \
      > $::reports/${name}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $::reports/${name}_hold_$corner.rpt
  }
  puts [read [set file [open $::reports/${name}_figures.txt]]][close $file]
  return $coupling
}

proc worst_over_scenes {delay} {
  tcl::mathfunc::min {*}[lmap scene $::scene_names {worst_slack -$delay -corner $scene}]
}

for {set round 1} {$round <= $bus_rounds} {incr round} {
  set coupling [time_with_bus $bus_folder $tracks eco_bus_$round]
  set setup_short [expr {$bus_setup_margin - [worst_over_scenes max]}]
  set hold_short [expr {$bus_hold_margin - [worst_over_scenes min]}]
  if {$setup_short <= 0 && $hold_short <= 0} {
    puts "eco: bus round $round, setup and hold keep their margins with the bus"
    break
  }

  # nets beside the bus on the short paths
  set nets {}
  if {$setup_short > 0} {
    foreach scene $scene_names {
      foreach path_end [find_timing_paths -path_delay max -corner $scene -slack_max $bus_setup_margin \
                          -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} continue
          set net [get_full_name [get_nets -of_objects $pin]]
          set key [string map {\\ {}} $net]
          if {[dict exists $coupling $key] && [dict get $coupling $key] >= $bus_net_coupling && $net ni $nets} {
            lappend nets $net
          }
        }
      }
    }
  }
  puts [format "eco: bus round %d, setup %.1f ps and hold %.1f ps short of the margins, %d nets to move below M7" \
    $round [expr {max($setup_short, 0.0)}] [expr {max($hold_short, 0.0)}] [llength $nets]]

  # reroute below M7
  if {[llength $nets]} {
    set file [open $reports/eco_bus_${round}_nets.txt w]
    foreach name $nets {
      puts $file [format "%8.2f fF  %s" [dict get $coupling [string map {\\ {}} $name]] $name]
    }
    close $file
    close_halo_above
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        flow_fail "eco: net $name is not in the database"
      }
      keep_to_layers $name $below_bus
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_bus_${round}_drc.rpt -verbose 1
    open_halo_above
    lappend moved_nets {*}$nets
  }

  # repair without the bus, with margins raised by what it still takes
  close_halo_above
  extract_for_timing $extraction_rules
  set setup_margin $route_setup_margin
  if {![llength $nets] && $setup_short > 0} {
    set setup_margin [expr {max($route_setup_margin, [worst_over_scenes max] + $setup_short)}]
  }
  set hold_margin $route_hold_margin
  if {$hold_short > 0} {
    set hold_margin [expr {max($route_hold_margin, [worst_over_scenes min] + $hold_short)}]
  }
  repair_on_extraction $setup_margin $hold_margin $extraction_rules $electrical_margin
  open_halo_above
}
# sensor pin opening kept to the sensor's own nets
close_halo_above
mend_sensor_opening $reports
open_halo_above

# markers the router can mend
set markers [router_markers $reports/eco_drc_before.rpt]
if {$markers} {
  close_halo_above
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  open_halo_above
}
puts "eco: $misses scenes missed timing, $markers router markers before the last route"

set coupling [time_with_bus $bus_folder $tracks eco_bus]
puts [format "eco: %d nets moved below M7; with the bus, setup %.1f ps, hold %.1f ps" \
  [llength [lsort -unique $moved_nets]] [worst_over_scenes max] [worst_over_scenes min]]

save_stage eco
check_sensor_halo
extract_for_timing $extraction_rules
stage_figures eco
puts "eco: [router_markers $reports/eco_drc_after.rpt] router markers after the round"
