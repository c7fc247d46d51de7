source flow/corners.tcl
source flow/bus.tcl

# release 1.0's routed database, as make rebuilds it
set release $::env(ECO_RELEASE)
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

# the patch and the chain of every scan flop, both computed from the netlists
source $results/patch/patch.tcl
source $results/patch/chains.tcl

# worst slack of the release endpoints in a scene, new registers left out
proc release_worst {delay scene} {
  foreach path_end [find_timing_paths -path_delay $delay -corner $scene -group_path_count 3000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set inst [$::block findInst [file dirname [string map {\\ {}} $endpoint]]]
    if {$inst eq "NULL" || [dict exists $::release_inst $inst]} {
      return [expr {[get_property $path_end slack] * 1.0}]
    }
  }
  return inf
}

# release 1.0's timing as this session reads it, for the comparison at the end
set release_inst [dict create]
foreach inst [$block getInsts] {
  dict set release_inst $inst 1
}
extract_for_timing $extraction_rules
stage_figures eco1_start
set release_slack [dict create]
foreach scene $scene_names {
  foreach delay {max min} {
    dict set release_slack $scene $delay [release_worst $delay $scene]
  }
}

# fill comes out and is placed again at the end
remove_fillers
set release_cells [$block getInsts]
set release_status [lmap inst $release_cells {$inst getPlacementStatus}]
puts "eco1: [llength $release_cells] release cells, [llength $eco_cells] cells and [llength $eco_nets] nets to add"

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# names as the database keeps them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {reference} {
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
    default {
      flow_fail "eco1: no reference of kind $kind ($name)"
    }
  }
  if {$net eq "NULL"} {
    flow_fail "eco1: net $name ($kind) is not in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    flow_fail "eco1: cell $name is not in the database"
  }
  return $inst
}

# nets and cells of the patch
# new registers become scan flops of the same threshold voltage, as the floorplan stage swaps them
foreach name $eco_nets {
  odb::dbNet_create $block [db_name $name]
}
set new_cells {}
set new_registers {}
set unit_of [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name unit register clock pins
  if {$register} {
    # every new register of this change is clocked by clk itself, not behind a clock gate
    if {$clock ne "clk"} {
      flow_fail "eco1: register $name is clocked by $clock in the new netlist, and only clk leaves are taken"
    }
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master_name -> vt]} {
      flow_fail "eco1: register $name maps to $master_name, which has no scan twin"
    }
    set master_name SDFHx1_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "eco1: $master_name has no pin $pin"
    }
    $iterm connect [find_net $reference]
  }
  lappend new_cells $inst
  dict set unit_of [$inst getName] $unit
  if {$register} {
    lappend new_registers $inst
  }
}
set unit_of_interest [dict create]
foreach inst $new_cells {
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    dict set unit_of_interest $unit 1
  }
}
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $reference]
}

# taps on release nets
# a release net that feeds two or more new inputs feeds them through one new buffer beside its driver,
# so that its release loads see a single added input. the selects of the candidate list and of the
# lowest refinement point are on the worst path to search control.
set new_inputs [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $release_inst [$driver getInst]]} continue
    dict lappend new_inputs $net $iterm
  }
}
set tap_buffers {}
set tap_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
dict for {net iterms} $new_inputs {
  if {[llength $iterms] < 2} continue
  incr index
  set buffer [odb::dbInst_create $block $tap_master eco1_tap_$index]
  set tap_net [odb::dbNet_create $block eco1_tap_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lassign [inst_center [[$net getFirstOutput] getInst]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend tap_buffers $buffer
}
global_connect
puts "eco1: [llength $new_cells] cells added, [llength $new_registers] of them registers, [llength $eco_reconnect] pins reconnected, [llength $tap_buffers] tap buffers on release nets"

# placement targets
# a new cell starts at the mean of the release cells on its nets, and a cell with none of them at
# the mean of the new cells it connects to. a cell of a unit whose mean lies more than 10 um from
# every cell of that unit starts at the unit's cell nearest to the mean instead, so the new logic
# stays in the whitespace beside its unit. detailed placement then moves only the new cells.
set unit_centers [dict create]
foreach inst $release_cells {
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] && [dict exists $unit_of_interest $unit]} {
    dict lappend unit_centers $unit [inst_center $inst]
  }
}
set unit_reach [ord::microns_to_dbu 10.0]

proc beside_unit {inst target} {
  if {![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] || ![dict exists $::unit_centers $unit]} {
    return $target
  }
  lassign $target x y
  set best {}
  set distance inf
  foreach point [dict get $::unit_centers $unit] {
    lassign $point u v
    set d [expr {abs($u - $x) + abs($v - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $point
    }
  }
  expr {$distance > $::unit_reach ? $best : $target}
}

set placed [dict create]
foreach inst $release_cells {
  dict set placed $inst 1
}
foreach inst $tap_buffers {
  dict set placed $inst 2
}
for {set pass 0} {$pass < 6} {incr pass} {
  set targets [dict create]
  foreach inst $new_cells {
    if {[dict exists $placed $inst] && $pass > 0 && [dict get $placed $inst] == 1} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$net getName] in {clk}} continue
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor eq $inst || ![dict exists $placed $neighbor]} continue
        lassign [inst_center $neighbor] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set targets $inst [beside_unit $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    }
  }
  dict for {inst target} $targets {
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
    dict set placed $inst 2
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    flow_fail "eco1: [$inst getName] connects to no placed cell"
  }
}

proc lock_release_cells {} {
  foreach inst $::release_cells {
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_release_cells {} {
  foreach inst $::release_cells status $::release_status {
    $inst setPlacementStatus $status
  }
}

lock_release_cells
detailed_placement

# clock and scan
# new registers hang on leaves of their own: each group that shares its nearest release register's
# clock leaf gets a copy of that leaf's buffer, driven from the leaf buffer's input, so the release
# leaves keep their loads. a new register takes the scan enable of that release register and joins a
# chain just before the nearest release register of that chain on the free running clk tree, in the
# place of a register of its own clock. the chains were balanced within one flop, and each takes a
# share of the new registers set from its starting length, so they stay so.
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

set free_clock [clock_leaves clk]
set release_flops {}
foreach inst $release_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $chain_of [$inst getName]] && ![dict exists $chain_of [string map {\\ {}} [$inst getName]]]} continue
  if {![dict exists $free_clock [[$inst findITerm CLK] getNet]]} continue
  lappend release_flops $inst
}
puts "eco1: [llength $release_flops] release scan flops on the free running clk tree"

proc chain_index {inst} {
  set name [$inst getName]
  if {[dict exists $::chain_of $name]} {
    return [dict get $::chain_of $name]
  }
  dict get $::chain_of [string map {\\ {}} $name]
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

set total [expr {[tcl::mathop::+ {*}$chain_lengths] + [llength $new_registers]}]
set chain_count [llength $chain_lengths]
set room {}
foreach length [lsort -integer -decreasing $chain_lengths] index [lsort -integer -decreasing -indices $chain_lengths] {
  lappend room $index $length
}
set room_of [dict create]
set position 0
foreach {index length} $room {
  set target [expr {$total / $chain_count + ($position < $total % $chain_count ? 1 : 0)}]
  dict set room_of $index [expr {$target - $length}]
  incr position
}
puts "eco1: chain lengths $chain_lengths, new flops per chain [lmap index [lsort -integer [dict keys $room_of]] {dict get $room_of $index}]"

set leaf_groups [dict create]
foreach inst $new_registers {
  set ranked [by_distance $inst $release_flops]
  set nearest [lindex $ranked 0]
  set leaf_driver [[[$nearest findITerm CLK] getNet] getFirstOutput]
  dict lappend leaf_groups [$leaf_driver getInst] $inst
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set successor ""
  foreach candidate $ranked {
    set chain [chain_index $candidate]
    if {[dict get $room_of $chain] > 0} {
      set successor $candidate
      break
    }
  }
  if {$successor eq ""} {
    flow_fail "eco1: no chain has room for [$inst getName]"
  }
  dict incr room_of $chain -1
  set scan_input [$successor findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $previous
  $scan_input connect [[$inst findITerm QN] getNet]
  dict set chain_of [$inst getName] $chain
}

set clock_buffers {}
set index 0
dict for {driver registers} $leaf_groups {
  incr index
  set buffer [odb::dbInst_create $block [$driver getMaster] eco1_clkbuf_$index]
  set leaf [odb::dbNet_create $block eco1_clknet_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  set xs {}
  set ys {}
  foreach register $registers {
    [$register findITerm CLK] connect $leaf
    lassign [inst_center $register] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  lappend clock_buffers $buffer
}
global_connect
puts "eco1: [llength $clock_buffers] clock leaf buffers for the new registers"

# each new leaf buffer takes the size whose clock arrival at its registers at SS comes nearest that
# of the release leaf that it copies. the same buffer as the release leaf, lightly loaded, clocked the
# new registers about 20 ps early, which timing models of the block do not follow.
estimate_parasitics -placement
set leaf_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}
set file [open $reports/eco1_clock_leaves.txt w]
puts $file [format "%-16s %-22s %10s %10s %8s" buffer master release new difference]
foreach buffer $clock_buffers driver [dict keys $leaf_groups] {
  set vt [lindex [split [[$driver getMaster] getName] _] end]
  set release_sink {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set release_sink [get_pins [$iterm getName]]
      break
    }
  }
  set target [get_property $release_sink arrival_max_rise]
  set sink [get_pins [[lindex [dict get $leaf_groups $driver] 0] getName]/CLK]
  set best {}
  foreach size $leaf_sizes {
    $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_$vt]
    set difference [expr {abs([get_property $sink arrival_max_rise] - $target)}]
    if {$best eq {} || $difference < [lindex $best 1]} {
      set best [list $size $difference]
    }
  }
  $buffer swapMaster [$db findMaster [lindex $best 0]_ASAP7_75t_$vt]
  puts $file [format "%-16s %-22s %10.1f %10.1f %8.1f" [$buffer getName] [[$buffer getMaster] getName] $target \
    [get_property $sink arrival_max_rise] [expr {[get_property $sink arrival_max_rise] - $target}]]
}
close $file
puts [read [set file [open $reports/eco1_clock_leaves.txt]]][close $file]
set lengths [lrepeat $chain_count 0]
dict for {name chain} $chain_of {
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
set lengths [lsort -integer $lengths]
puts "scan_stitch: [tcl::mathop::+ {*}$lengths] flops in $chain_count chains of [lindex $lengths 0] to [lindex $lengths end], [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]] lockup latches"

# repair of the new logic
# release cells keep their masters and places, and only nets of the change take buffers. release cells
# stay locked for the rest of the stage, since the repairs legalise what they insert.
proc change_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::placed $inst] && [dict get $::placed $inst] == 1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets $net 1
      }
    }
  }
  foreach entry $::eco_reconnect {
    dict set nets [[[find_inst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet] 1
  }
  dict keys $nets
}

proc hold_release_logic {} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst [$::block getInsts] {
    if {![dict exists $::placed $inst] || [dict get $::placed $inst] != 1} {
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach net [change_nets] {
    unset_dont_touch [get_nets [$net getName]]
  }
}

lock_release_cells
hold_release_logic
estimate_parasitics -placement
stage_figures eco1_placed
repair_electrical $electrical_margin
repair_setup_and_hold $route_setup_margin $route_hold_margin
detailed_placement
check_placement -verbose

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

set touched [change_nets]
route_again $touched eco1_route
wiring_faults
puts "eco1: [llength $touched] nets routed again"

# timing on extracted wires, and repair
hold_release_logic
close_halo_above
extract_for_timing $extraction_rules
stage_figures eco1_routed
repair_on_extraction $route_setup_margin $route_hold_margin $extraction_rules $electrical_margin
open_halo_above

# frame-store bus
# as release 1.0's ECO stage did: the block is timed with a wire on every reserved M7 track, couplings
# to it doubled late and dropped early. nets of the change that carry 1 fF or more of it on a path short
# of the setup margin are routed again below M7, and what the bus still takes raises the repair's margins.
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

set change_names [lmap net [change_nets] {$net getName}]
for {set round 1} {$round <= $bus_rounds} {incr round} {
  set coupling [time_with_bus $bus_folder $tracks eco1_bus_$round]
  set setup_short [expr {$bus_setup_margin - [worst_over_scenes max]}]
  set hold_short [expr {$bus_hold_margin - [worst_over_scenes min]}]
  if {$setup_short <= 0 && $hold_short <= 0} {
    puts "eco1: bus round $round, setup and hold keep their margins with the bus"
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
  puts [format "eco1: bus round %d, setup %.1f ps and hold %.1f ps short of the margins, %d nets to move below M7" \
    $round [expr {max($setup_short, 0.0)}] [expr {max($hold_short, 0.0)}] [llength $nets]]

  if {[llength $nets]} {
    set file [open $reports/eco1_bus_${round}_nets.txt w]
    foreach name $nets {
      puts $file [format "%8.2f fF  %s" [dict get $coupling [string map {\\ {}} $name]] $name]
    }
    close $file
    set net_objects {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        flow_fail "eco1: net $name is not in the database"
      }
      keep_to_layers $name $below_bus
      lappend net_objects $net
    }
    route_again $net_objects eco1_bus_$round
    lappend moved_nets {*}$nets
  }

  # repair without the bus, with margins raised by what it still takes
  hold_release_logic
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

# markers the router can mend
set markers [router_markers $reports/eco1_drc_before.rpt]
if {$markers} {
  close_halo_above
  detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1
  open_halo_above
}
set coupling [time_with_bus $bus_folder $tracks eco1_bus]
puts [format "eco1: %d nets moved below M7; with the bus, setup %.1f ps, hold %.1f ps" \
  [llength [lsort -unique $moved_nets]] [worst_over_scenes max] [worst_over_scenes min]]

# release cells get their own placement status back, and no cell or net stays held
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
unlock_release_cells
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $placed $inst] || [dict get $placed $inst] != 1} {
    incr added
  }
}
puts "eco1: $added cells added in all, [llength [change_nets]] nets of the change"
save_stage eco
check_sensor_halo
extract_for_timing $extraction_rules
stage_figures eco

# release endpoints before and after, without the bus
set file [open $reports/eco1_release_slack.txt w]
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
puts [read [set file [open $reports/eco1_release_slack.txt]]][close $file]

# the change may cost release 1.0's paths a few ps of the loads it adds, and no more
set release_loss_limit 5.0
if {$worst_loss > $release_loss_limit} {
  flow_fail [format "eco1: release endpoints lost %.1f ps in a scene, more than %.1f" $worst_loss $release_loss_limit]
}
puts "eco1: [router_markers $reports/eco1_drc_after.rpt] router markers after the stage"

# the cells that the ECO added, and its placed layout for the floorplan checks: this database without
# its signal wires
set file [open $results/eco1_new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $release_inst $inst]} {
    puts $file [$inst getName]
  }
}
close $file
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $results/place.def
