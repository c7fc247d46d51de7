source flow/corners.tcl
source flow/bus.tcl

# the released routed database, as make rebuilds it, and the change on it
set release $::env(ECO_RELEASE)
set change $::env(ECO_NAME)
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) eq "1"}]
read_db $release/final.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set reports $results/reports
file mkdir $reports
set extraction_rules $platform/rcx_patterns.rules
puts "$change: [expr {$metal_only ? {metal-only} : {functional}}] change on $release/final.odb"

# the change keeps the release's floorplan, which the finish stage holds it to
file copy -force $release/floorplan.def $results/floorplan.def

# the patch, and in a functional change the chain of every scan flop, both computed from the netlists
source $results/patch/patch.tcl
if {!$metal_only} {
  source $results/patch/chains.tcl
}

# worst slack of the released endpoints in a scene, new registers and spare cells in use left out
set taken_spares [dict create]

proc release_worst {delay scene} {
  foreach path_end [find_timing_paths -path_delay $delay -corner $scene -group_path_count 3000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set inst [$::block findInst [file dirname [string map {\\ {}} $endpoint]]]
    if {$inst eq "NULL" || ([dict exists $::release_inst $inst] && ![dict exists $::taken_spares $inst])} {
      return [expr {[get_property $path_end slack] * 1.0}]
    }
  }
  return inf
}

# frame-store bus
# as the main ECO stage does: the block is timed with a wire on every reserved M7 track, couplings to it
# doubled late and dropped early. nets of the change that carry 1 fF or more of it on a path short of
# the setup margin are routed again below M7, and what the bus still takes raises the repair's margins.
# the release is timed with the bus too before a metal-only change, for the release's own short ends.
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

# the released timing as this session reads it, for the comparison at the end
set release_inst [dict create]
foreach inst [$block getInsts] {
  dict set release_inst $inst 1
}
set release_nets [dict create]
foreach net [$block getNets] {
  dict set release_nets $net 1
}
extract_for_timing $extraction_rules
stage_figures ${change}_start
set release_slack [dict create]
foreach scene $scene_names {
  foreach delay {max min} {
    dict set release_slack $scene $delay [release_worst $delay $scene]
  }
}

# ends that the release itself leaves short of the margins, or near them, without the bus and with it.
# a repair of a metal-only change leaves them alone unless the change makes them worse.
proc short_ends {} {
  set ends [dict create]
  foreach delay {max min} margin [list [expr {max($::route_setup_margin, $::bus_setup_margin) + 20}] \
                                       [expr {max($::route_hold_margin, $::bus_hold_margin) + 20}]] {
    foreach scene $::scene_names {
      foreach path_end [find_timing_paths -path_delay $delay -corner $scene -slack_max $margin \
                          -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set name [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $ends $delay $name] || $slack < [dict get $ends $delay $name]} {
          dict set ends $delay $name $slack
        }
      }
    }
  }
  return $ends
}

set release_short [dict create]
if {$metal_only} {
  dict set release_short nobus [short_ends]
  time_with_bus $bus_folder $tracks ${change}_release_bus
  dict set release_short bus [short_ends]
  extract_for_timing $extraction_rules
}
set failed_ends [dict create]
file delete $results/eco_name_map.txt

# base layers and wires of the release
# a metal-only change keeps every cell, fill and tap as it stands; a functional one takes the fill out
# and the finish stage places it again
proc base_layers {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# a wire's signature is every shape's layer and box, since a net routed again between two abutting
# pins can keep its count of shapes and of wire codes
proc wire_signatures {} {
  set wires [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      lappend boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [expr {[$shape isVia] ? \
        [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
    }
    dict set wires [$net getName] $boxes
  }
  return $wires
}

if {$metal_only} {
  set release_base [base_layers]
  set release_wires [wire_signatures]
} else {
  remove_fillers
}
set release_cells [$block getInsts]
set release_status [lmap inst $release_cells {$inst getPlacementStatus}]
puts "$change: [llength $release_cells] release cells, [llength $eco_cells] cells, [llength $eco_nets] nets,\
  [llength $eco_reconnect] reconnected and [llength $eco_disconnect] released pins in the patch"

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign $a x y
  lassign $b u v
  expr {abs($u - $x) + abs($v - $y)}
}

# names as the database keeps them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc is_tie {inst level} {
  string match [expr {$level ? "TIEHI*" : "TIELO*"}] [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the net of the nearest tie cell of a level that already drives one. spare and revision tie cells are
# left out, so that no logic hangs on a spare group's net or on an ID bit.
proc tie_net {level point} {
  if {$point eq {}} {
    set point {0 0}
  }
  set best NULL
  set nearest inf
  foreach inst [$::block getInsts] {
    if {![is_tie $inst $level] || [output_net $inst] eq "NULL"} continue
    if {[string match spare_* [$inst getName]] || [string match $::revision_pattern [string map {\\ {}} [$inst getName]]]} continue
    set d [distance $point [inst_center $inst]]
    if {$d < $nearest} {
      set nearest $d
      set best [output_net $inst]
    }
  }
  if {$best eq "NULL"} {
    flow_fail "$::change: no tie cell drives a net at $level"
  }
  return $best
}

proc find_net {reference {point {0 0}}} {
  lassign $reference kind name
  switch $kind {
    old {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [db_name $name]]
      }
      if {$net eq "NULL"} {
        set port [$::block findBTerm $name]
        if {$port ne "NULL"} {
          set net [$port getNet]
        }
      }
    }
    new {
      set net [$::block findNet [db_name $name]]
    }
    const {
      set net [expr {$::metal_only ? [spare_constant $name $point] : [tie_net $name $point]}]
    }
    default {
      flow_fail "$::change: no reference of kind $kind ($name)"
    }
  }
  if {$net eq "NULL"} {
    flow_fail "$::change: net $name ($kind) is not in the database"
  }
  return $net
}

# a place for a new cell's constant inputs: the cell that it replaces, else the drivers of its released nets
proc entry_point {pins near} {
  if {$near ne {}} {
    return [inst_center [find_inst $near]]
  }
  set points {}
  foreach {pin reference} $pins {
    if {[lindex $reference 0] ne "old"} continue
    set driver [[find_net $reference] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend points [inst_center [$driver getInst]]
    }
  }
  mean_point $points
}

proc mean_point {points} {
  if {![llength $points]} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    flow_fail "$::change: cell $name is not in the database"
  }
  return $inst
}

# every net whose pins the change moves, for the routing and the repairs
set touched [dict create]

# slew at each pin and load on the driver of a net, the worst of the scenes, in ps and fF
proc net_electrical {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin]} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  set load 0.0
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net]} {
    foreach scene $::scene_names {
      set load [expr {max($load, 1e15 * [sta::Net_capacitance $sta_net [sta::find_scene $scene] max])}]
    }
  }
  list $slew $load
}

# the pins of a release net and its slew and load before the change first moves one of its pins
set release_pins [dict create]
set release_electrical [dict create]

proc note_release {net} {
  if {$net eq "NULL" || [dict exists $::release_pins $net] || ![dict exists $::release_nets $net]} return
  dict set ::release_pins $net [dict create]
  foreach iterm [$net getITerms] {
    dict set ::release_pins $net $iterm 1
  }
  if {$::metal_only && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::release_electrical $net [net_electrical $net]
  }
}

# spare cells and their tie nets are held against the tools, so the hold is lifted while a pin moves.
# while a repair is tried, each move is logged so that the try can be undone.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  note_release $old
  note_release $net
  if {[info exists ::rewire_log]} {
    lappend ::rewire_log [list $iterm $old]
  }
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    dict set ::touched $old 1
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    dict set ::touched $net 1
  }
  $inst setDoNotTouch $held
}

proc clock_leaves {port} {
  set queue [list [[$::block findBTerm $port] getNet]]
  set found [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc by_distance {inst candidates} {
  lassign [inst_center $inst] x y
  set ranked {}
  foreach other $candidates {
    lassign [inst_center $other] ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}
}

# every new register of a change is clocked by a clock port itself, not behind a clock gate
proc register_clock {name clock} {
  if {[$::block findBTerm $clock] eq "NULL"} {
    flow_fail "$::change: register $name is clocked by $clock in the new netlist, and only leaves of a clock port's tree are taken"
  }
  if {![dict exists $::free_clock $clock]} {
    dict set ::free_clock $clock [clock_leaves $clock]
  }
  dict get $::free_clock $clock
}
set free_clock [dict create]

# released scan flops on a clock's free-running tree
proc release_flops {clock} {
  set leaves [register_clock {} $clock]
  set flops {}
  foreach inst $::release_cells {
    if {[string match spare_* [$inst getName]] || ![string match *DF* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || ![dict exists $leaves [$pin getNet]]} continue
    lappend flops $inst
  }
  return $flops
}

# nets of the change: every net on a cell that the change adds or takes into use, and every net whose
# pins it moves
proc change_nets {} {
  set nets $::touched
  foreach inst [$::block getInsts] {
    if {[dict exists $::release_inst $inst] && ![dict exists $::taken_spares $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets $net 1
      }
    }
  }
  set result {}
  foreach net [dict keys $nets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend result $net
    }
  }
  return $result
}

# the patch on the database: new cells, or spare cells in a metal-only change
if {$metal_only} {
  source flow/eco_spares.tcl
} else {
  source flow/eco_cells.tcl
}

# revision bits
# a bit whose level changes moves from the cell that drives it to the bit's other cell, its own tie cell
# or its revision spare, which stands beside it. both stay placed, so only the end of the bit's net
# moves, in either mode.
set tie_lines {}
foreach entry $eco_ties {
  lassign $entry name level driver_name target_name
  set net [find_net [list old $name]]
  set driver [find_inst $driver_name]
  set target [find_inst $target_name]
  if {[output_net $driver] ne $net} {
    flow_fail "$change: $driver_name does not drive $name"
  }
  if {![is_tie $target $level] || [output_net $target] ne "NULL"} {
    flow_fail "$change: $target_name is no free tie cell at $level for $name"
  }
  set apart [distance [inst_center $driver] [inst_center $target]]
  if {$apart > [ord::microns_to_dbu 1.0]} {
    flow_fail [format "%s: %s stands %.2f um from %s, not beside it" $change $target_name \
      [ord::dbu_to_microns $apart] $driver_name]
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      rewire $iterm NULL
    }
  }
  foreach iterm [$target getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire $iterm $net
    }
  }
  if {$metal_only && [string match spare_* $target_name]} {
    take_spare $target "revision bit [$net getName]" [inst_center $driver]
  }
  lappend tie_lines [format "%-32s %2d  %-48s %-48s %6.2f" [$net getName] $level $driver_name $target_name \
    [ord::dbu_to_microns $apart]]
}
set file [open $reports/${change}_ties.txt w]
puts $file [format "%-32s %2s  %-48s %-48s %6s" net level from to um]
puts $file [join $tie_lines \n]
close $file
puts "$change: [llength $tie_lines] revision bits moved to the tie cell of their new level"

# incremental routing of every net whose pins changed or moved
proc route_again {nets name} {
  close_halo_above
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/${name}_drc.rpt -verbose 1
  open_halo_above
}

set change_names [lmap net [change_nets] {$net getName}]
route_again [change_nets] ${change}_route
wiring_faults
puts "$change: [llength $change_names] nets routed again"

# timing on extracted wires, and repair where cells may be added
if {!$metal_only} {
  hold_release_logic
}
close_halo_above
extract_for_timing $extraction_rules
stage_figures ${change}_routed
if {!$metal_only} {
  repair_on_extraction $route_setup_margin $route_hold_margin $extraction_rules $electrical_margin
}
open_halo_above
if {$metal_only} {
  mend_with_spares $route_setup_margin $route_hold_margin
}


for {set round 1} {$round <= $bus_rounds} {incr round} {
  set change_keys [dict create]
  foreach net [change_nets] {
    dict set change_keys [string map {\\ {}} [$net getName]] 1
  }
  set coupling [time_with_bus $bus_folder $tracks ${change}_bus_$round]
  set setup_short [expr {$bus_setup_margin - [worst_over_scenes max]}]
  set hold_short [expr {$bus_hold_margin - [worst_over_scenes min]}]
  if {$setup_short <= 0 && $hold_short <= 0} {
    puts "$change: bus round $round, setup and hold keep their margins with the bus"
    break
  }

  # nets of the change beside the bus on the short paths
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
          if {[dict exists $coupling $key] && [dict get $coupling $key] >= $bus_net_coupling && $net ni $nets \
                && [dict exists $change_keys $key]} {
            lappend nets $net
          }
        }
      }
    }
  }
  puts [format "%s: bus round %d, setup %.1f ps and hold %.1f ps short of the margins, %d nets to move below M7" \
    $change $round [expr {max($setup_short, 0.0)}] [expr {max($hold_short, 0.0)}] [llength $nets]]

  if {[llength $nets]} {
    set file [open $reports/${change}_bus_${round}_nets.txt w]
    foreach name $nets {
      puts $file [format "%8.2f fF  %s" [dict get $coupling [string map {\\ {}} $name]] $name]
    }
    close $file
    set net_objects {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        flow_fail "$change: net $name is not in the database"
      }
      keep_to_layers $name $below_bus
      lappend net_objects $net
    }
    route_again $net_objects ${change}_bus_$round
    lappend moved_nets {*}$nets
  }

  # repair without the bus, with margins raised by what it still takes; a metal-only change repairs
  # with spares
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
  if {!$metal_only} {
    hold_release_logic
    repair_on_extraction $setup_margin $hold_margin $extraction_rules $electrical_margin
  }
  open_halo_above
  if {$metal_only} {
    mend_with_spares $setup_margin $hold_margin
  }
}

# markers the router can mend
set markers [router_markers $reports/${change}_drc_before.rpt]
if {$markers} {
  close_halo_above
  detailed_route -output_drc $reports/${change}_drc.rpt -verbose 1
  open_halo_above
}
set coupling [time_with_bus $bus_folder $tracks ${change}_bus]
puts [format "%s: %d nets moved below M7; with the bus, setup %.1f ps, hold %.1f ps" \
  $change [llength [lsort -unique $moved_nets]] [worst_over_scenes max] [worst_over_scenes min]]

# a metal-only change repairs its own paths with spares alone, so the block must meet timing with the
# bus, and the change's paths their bus margins, as they stand
if {$metal_only && ([worst_over_scenes max] < 0 || [worst_over_scenes min] < 0)} {
  flow_fail [format "%s: with the bus, setup %.1f ps and hold %.1f ps, which the spares did not mend" \
    $change [worst_over_scenes max] [worst_over_scenes min]]
}
if {$metal_only} {
  set bus_end_slacks [change_end_slacks]
  set short_ends [change_ends $bus_setup_margin $bus_hold_margin bus]
  if {[llength $short_ends]} {
    lassign [lindex $short_ends 0] short delay name slack margin
    flow_fail [format "%s: with the bus, the %s of %s is %.1f ps against a margin of %.1f ps, which no spare mended (%s)" \
      $change [expr {$delay eq "max" ? "setup" : "hold"}] $name $slack $margin [path_text $delay $name]]
  }
}

# no cell or net stays held, and release cells get their own placement status back
if {!$metal_only} {
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  unlock_release_cells
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $release_inst $inst]} {
    incr added
  }
}
puts "$change: $added cells added in all, [dict size $taken_spares] spare cells taken into use, [llength [change_nets]] nets of the change"

# a metal-only change must leave every cell, fill and tap as the release has it, and the wires of
# nets outside the change as they were
if {$metal_only} {
  set base [base_layers]
  set differ {}
  dict for {name cell} $release_base {
    if {![dict exists $base $name]} {
      lappend differ "$name removed"
    } elseif {[dict get $base $name] ne $cell} {
      lappend differ "$name changed from $cell to [dict get $base $name]"
    }
  }
  dict for {name cell} $base {
    if {![dict exists $release_base $name]} {
      lappend differ "$name added"
    }
  }
  if {[llength $differ]} {
    flow_fail "$change: a metal-only change altered [llength $differ] cells, such as [lindex $differ 0]"
  }
  set wires [wire_signatures]
  set change_set [dict create]
  foreach net [change_nets] {
    dict set change_set [$net getName] 1
  }
  set rerouted {}
  set others {}
  dict for {name wire} $wires {
    if {[dict exists $release_wires $name] && [dict get $release_wires $name] eq $wire} continue
    if {[dict exists $change_set $name]} {
      lappend rerouted $name
    } else {
      lappend others $name
    }
  }
  dict for {name wire} $release_wires {
    if {![dict exists $wires $name]} {
      lappend others $name
    }
  }
  puts "$change: base layers unchanged ([dict size $base] cells, fill and taps in their places);\
    [llength $rerouted] nets of the change and [llength $others] other nets have new wires"
  set file [open $reports/${change}_rerouted_nets.txt w]
  foreach name $rerouted {
    puts $file "change $name"
  }
  foreach name $others {
    puts $file "other $name"
  }
  close $file
}

save_stage eco
check_sensor_halo
extract_for_timing $extraction_rules
stage_figures eco
if {$metal_only} {
  report_spare_clocks $reports/${change}_spare_clocks.txt
  report_change_ends $reports/${change}_ends.txt [change_end_slacks] $bus_end_slacks

  # every spare taken and what it serves, the repairs, and the name map of the spare flops for the
  # equivalence proof
  set file [open $reports/${change}_spares.txt w]
  puts $file [format "%-48s %-28s %-24s %-16s %6s" purpose spare master target um]
  puts $file [join [dict values $spare_lines] \n]
  close $file
  puts [read [set file [open $reports/${change}_spares.txt]]][close $file]
  set file [open $reports/${change}_repairs.txt w]
  puts $file [join $repair_lines \n\n]
  close $file
  puts "$change: [llength $repair_lines] repairs with spares"
  if {[llength $spare_registers]} {
    set file [open $results/eco_name_map.txt w]
    foreach item $spare_registers {
      lassign $item inst clock name
      puts $file "[$inst getName] $name"
    }
    close $file
  }
}

# release endpoints before and after, without the bus
set file [open $reports/${change}_release_slack.txt w]
puts $file [format "%-14s %-6s %10s %10s %8s" scene check release eco change]
set worst_loss 0.0
foreach scene $scene_names {
  foreach delay {max min} {
    set before [dict get $release_slack $scene $delay]
    set after [release_worst $delay $scene]
    set loss [expr {$before - $after}]
    set worst_loss [expr {max($worst_loss, $loss)}]
    puts $file [format "%-14s %-6s %10.1f %10.1f %8.1f" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
      $before $after [expr {-$loss}]]
  }
}
close $file
puts [read [set file [open $reports/${change}_release_slack.txt]]][close $file]

# the change may cost the released paths a few ps of the loads it adds, and no more
set release_loss_limit 5.0
if {$worst_loss > $release_loss_limit} {
  flow_fail [format "%s: release endpoints lost %.1f ps in a scene, more than %.1f" $change $worst_loss $release_loss_limit]
}

# nor without it
if {$metal_only} {
  foreach scene $scene_names {
    foreach delay {max min} {
      if {[worst_slack -$delay -corner $scene] < 0} {
        flow_fail [format "%s: %s slack %.1f ps in %s, which a metal-only change cannot repair" $change \
          [expr {$delay eq "max" ? "setup" : "hold"}] [worst_slack -$delay -corner $scene] $scene]
      }
    }
  }
}
puts "$change: [router_markers $reports/${change}_drc_after.rpt] router markers after the stage"

# the cells that the change added and the spares that it took into use, and its placed layout for the
# floorplan checks: this database without its signal wires
set file [open $results/eco_new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $release_inst $inst]} {
    puts $file [$inst getName]
  }
}
close $file
set file [open $results/eco_spares_used.txt w]
foreach inst [dict keys $taken_spares] {
  puts $file [$inst getName]
}
close $file
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $results/place.def
