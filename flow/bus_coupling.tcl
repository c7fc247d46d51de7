source flow/corners.tcl
source flow/bus.tcl

set coupling $results/coupling
read_db $coupling/final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set extraction_rules $platform/rcx_patterns.rules
set reserved_x [reserved_tracks]

# nets beside the reserved tracks
set pitch [$m7 getPitch]
set beside {}
set beside_length 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {[dict exists $reserved_x $x]} {
      flow_fail "bus_coupling: [$net getName] has M7 wire on the reserved track at [ord::dbu_to_microns $x] um"
    }
    if {[dict exists $reserved_x [expr {$x - $pitch}]] || [dict exists $reserved_x [expr {$x + $pitch}]]} {
      dict set beside [$net getName] 1
      incr beside_length [expr {[$shape yMax] - [$shape yMin]}]
    }
  }
}
set beside [dict keys $beside]
if {![llength $beside]} {
  flow_fail "bus_coupling: no signal wire lies beside a reserved track"
}
set beside_nets [get_nets $beside]
puts [format "bus_coupling: %d nets with %.0f um of M7 beside the reserved tracks" \
  [llength $beside] [ord::dbu_to_microns $beside_length]]

# extraction as built
# the couplings stay in the SPEF by pairs of nets, over all layers, so that read_spef can scale them
extract_with_couplings $extraction_rules
write_spef $coupling/without_bus.spef

# frame-store bus
# the wires stay in this session, which writes no database, DEF or GDS
set bus_count [add_bus_wires $reserved_x]
puts "bus_coupling: $bus_count bus wires of [ord::dbu_to_microns [[$block getDieArea] dy]] um on $reserved_layer"

extract_with_couplings $extraction_rules
write_spef $coupling/with_bus.spef

# bus couplings alone, scaled
set bus_coupling [scale_bus_coupling $coupling/with_bus.spef $coupling/bus_against.spef 2.0]
scale_bus_coupling $coupling/with_bus.spef $coupling/bus_along.spef 0.0

# parasitics of the block alone, with the bus for the timing model
# the views are written in sessions without the bus nets: doubled for the slow view, dropped for the fast one
ground_bus_coupling $coupling/with_bus.spef $coupling/model_slow.spef 2.0
ground_bus_coupling $coupling/with_bus.spef $coupling/model_fast.spef 0.0

# block nets by their coupling to the bus
set total 0.0
set file [open $coupling/bus_coupling.txt w]
foreach {net value} [lsort -stride 2 -index 1 -real -decreasing $bus_coupling] {
  puts $file [format "%8.2f fF  %s" $value $net]
  set total [expr {$total + $value}]
}
close $file
puts [format "bus_coupling: %d block nets with %.0f fF of coupling to the bus" [dict size $bus_coupling] $total]

# timing cases
# each case names its late and early SPEF and the factor of read_spef on all their couplings. the
# last two are the plain read_spef allowance, which also doubles the couplings between block nets.
set cases {
  without_bus   without_bus.spef without_bus.spef 1.0
  bus_quiet     with_bus.spef    with_bus.spef    1.0
  bus_switching bus_against.spef bus_along.spef   1.0
  all_x2        with_bus.spef    with_bus.spef    2.0
  without_x2    without_bus.spef without_bus.spef 2.0
}

proc read_case {late early factor} {
  foreach scene $::scene_names {
    read_spef -corner $scene -max -keep_capacitive_coupling -coupling_reduction_factor $factor $::coupling/$late
    read_spef -corner $scene -min -keep_capacitive_coupling -coupling_reduction_factor $factor $::coupling/$early
  }
}

# paths are chosen with the bus switching, in both modes
set checks {
  setup max slow
  hold  min fast
  setup max shift_slow
  hold  min shift_fast
}
set path_count 10

proc path_pins {path_end} {
  lmap point [get_property $path_end points] {get_property $point pin}
}

# slack of one path, found again by every pin it passes
proc path_slack {pins delay corner} {
  set through {}
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through $pin
  }
  set ends [find_timing_paths -from [lindex $pins 0] {*}$through -to [lindex $pins end] \
    -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $ends] != 1} {
    flow_fail "bus_coupling: the path to [get_full_name [lindex $pins end]] is not found again"
  }
  get_property [lindex $ends 0] slack
}

set figures [open $coupling/figures.txt w]
puts $figures [format "%-14s %-10s %12s %12s %12s %12s" case scene setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
set paths {}
foreach {name late early factor} $cases {
  read_case $late $early $factor
  foreach scene $scene_names {
    puts $figures [format "%-14s %-10s %12.1f %12.1f %12.1f %12.1f" $name $scene \
      [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
      [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
  }
  dict set worst $name setup [tcl::mathfunc::min {*}[lmap scene $scene_names {worst_slack -max -corner $scene}]]
  dict set worst $name hold [tcl::mathfunc::min {*}[lmap scene $scene_names {worst_slack -min -corner $scene}]]

  # worst paths through the nets beside the bus
  if {$name ne "bus_switching"} continue
  foreach {check delay corner} $checks {
    report_checks -through $beside_nets -path_delay $delay -corner $corner -group_path_count $path_count \
      -sort_by_slack -fields {cap slew net} -digits 1 > $coupling/${check}_$corner.rpt
    set ends [find_timing_paths -through $beside_nets -path_delay $delay -corner $corner \
      -group_path_count $path_count -sort_by_slack]
    foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] {
      set pins [path_pins $path_end]
      set near {}
      foreach pin $pins {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {$net in $beside && $net ni $near} {
          lappend near $net
        }
      }
      lappend paths [list $check $delay $corner $pins $near]
    }
  }
}
close $figures

# slack of each chosen path in every case
foreach {name late early factor} $cases {
  read_case $late $early $factor
  foreach path $paths {
    lassign $path check delay corner pins
    dict set slacks $name $check [get_full_name [lindex $pins end]] [path_slack $pins $delay $corner]
  }
}

# paths beside the bus
set report [open $coupling/paths.txt w]
puts $report "[format "%-5s %-10s" check scene] [join [lmap {name late early factor} $cases {format %14s $name}]]  path"
foreach path $paths {
  lassign $path check delay corner pins near
  set values {}
  foreach {name late early factor} $cases {
    lappend values [format %14.1f [dict get $slacks $name $check [get_full_name [lindex $pins end]]]]
  }
  puts $report [format "%-5s %-10s %s  %s -> %s" $check $corner [join $values " "] \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  set listed {}
  foreach net $near {
    set key [string map {\\ {}} $net]
    set value [expr {[dict exists $bus_coupling $key] ? [dict get $bus_coupling $key] : 0.0}]
    lappend listed [format "%s (%.2f fF)" $net $value]
  }
  puts $report "      M7 nets: [join $listed {, }]"
}
close $report

puts [read [set file [open $coupling/figures.txt]]][close $file]
puts [read [set file [open $coupling/paths.txt]]][close $file]

# verdict
set misses {}
foreach check {setup hold} {
  if {[dict get $worst bus_switching $check] < 0} {
    lappend misses [format "%s %.1f ps" $check [dict get $worst bus_switching $check]]
  }
}
if {[llength $misses]} {
  flow_fail "bus_coupling: with the bus switching, [join $misses {, }]"
}
puts "bus_coupling: setup and hold met with the bus switching"
