source flow/corners.tcl

set coupling $results/coupling
read_db $coupling/final.odb
set ::clock_tree_built 1
strict_queries
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set die [$block getDieArea]
set extraction_rules $platform/rcx_patterns.rules

# reserved tracks
set reserved_x {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % $reserved_track_step == 0} {
    dict set reserved_x $x 1
  }
  incr index
}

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
# each reserved track gets a minimum-width M7 wire over the full height of the die, on a net of its
# own. the wires stay in this session, which writes no database, DEF or GDS.
# the extraction takes a net without a pin for surrounding metal and grounds what couples to it, so
# every bus net gets one input pin at the south edge.
set half_width [expr {[$m7 getWidth] / 2}]
set bus_index 0
foreach x [dict keys $reserved_x] {
  set net [odb::dbNet_create $block frame_bus_$bus_index]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m7 ROUTED
  $encoder addPoint $x [expr {[$die yMin] + $half_width}]
  $encoder addPoint $x [expr {[$die yMax] - $half_width}]
  $encoder end
  set port [odb::dbBTerm_create $net frame_bus_$bus_index]
  $port setIoType INPUT
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] \
    [expr {[$die yMin] + $pitch}]
  $pin setPlacementStatus PLACED
  incr bus_index
}
puts "bus_coupling: $bus_index bus wires of [ord::dbu_to_microns [$die dy]] um on $reserved_layer"

extract_with_couplings $extraction_rules
write_spef $coupling/with_bus.spef

# bus couplings alone, scaled
# read_spef scales every coupling of a file, those between block nets too, so the couplings to the
# bus get their own copies of the file: by 2 for a bus net switching against the block net, which
# slows it, and by 0 for one switching with it, which speeds it up. the timer takes the first for
# late arrivals and the second for early ones, clock paths included.
proc scale_bus_coupling {source target scale} {
  set input [open $source]
  set output [open $target w]
  set names {}
  set bus_ids {}
  set section {}
  set net {}
  set scaled 0
  set per_net {}
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
        dict set names $id [string map {\\ {}} $name]
        if {[string match frame_bus_* $name]} {
          dict set bus_ids $id 1
        }
      }
      set section [lindex [split $line] 0]
      if {$section eq "*D_NET"} {
        set net [string map {\\ {}} [lindex [split $line] 1]]
        if {[regexp {^\*(\d+)$} $net -> id]} {
          set net [expr {[dict exists $bus_ids $id] ? {} : [dict get $names $id]}]
        }
      }
    } elseif {$section eq "*CAP" && [regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> index first second value]} {
      foreach node [list $first $second] {
        if {[regexp {^frame_bus_\d+$} $node]
            || ([regexp {^\*(\d+):} $node -> id] && [dict exists $bus_ids $id])} {
          set line "$index $first $second [format %.6g [expr {$value * $scale}]]"
          incr scaled
          if {$net ne {} && ![string match frame_bus_* $net]} {
            if {![dict exists $per_net $net]} {
              dict set per_net $net 0.0
            }
            dict set per_net $net [expr {[dict get $per_net $net] + 1000.0 * $value}]
          }
          break
        }
      }
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    flow_fail "bus_coupling: $source has no coupling to a bus net"
  }
  puts "bus_coupling: $scaled couplings to the bus scaled by $scale"
  return $per_net
}

set bus_coupling [scale_bus_coupling $coupling/with_bus.spef $coupling/bus_against.spef 2.0]
scale_bus_coupling $coupling/with_bus.spef $coupling/bus_along.spef 0.0

# parasitics of the block alone, with the bus for the timing model
# the views are written in sessions without the bus nets, so each coupling to the bus becomes a
# capacitance to ground on the block's node, scaled as above, and the bus's own nets and ports are
# left out: by 2 for the slow view and by 0 for the fast one.
proc ground_bus_coupling {source target scale} {
  set input [open $source]
  set output [open $target w]
  set bus_ids {}
  set section {}
  set skip 0
  set grounded 0
  while {[gets $input line] >= 0} {
    set fields [split $line]
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name] && [string match frame_bus_* $name]} {
      dict set bus_ids $id 1
    }
    if {[string index $line 0] eq "*"} {
      set section [lindex $fields 0]
    }
    if {$section eq "*D_NET"} {
      set skip [regexp {^\*(\d+)$} [lindex $fields 1] -> id]
      set skip [expr {$skip && [dict exists $bus_ids $id]}]
      set section *D_NET_BODY
    }
    if {$skip} {
      if {$section eq "*END"} {
        set skip 0
      }
      continue
    }
    if {$section eq "*PORTS" && [regexp {^frame_bus_\d+ } $line]} continue
    if {$section eq "*CAP" && [regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> index first second value]} {
      foreach {node other} [list $second $first $first $second] {
        if {[regexp {^frame_bus_\d+$} $node]
            || ([regexp {^\*(\d+)(:\S+)?$} $node -> id] && [dict exists $bus_ids $id])} {
          set line "$index $other [format %.6g [expr {$value * $scale}]]"
          incr grounded
          break
        }
      }
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$grounded} {
    flow_fail "bus_coupling: $source has no coupling to a bus net to ground"
  }
  puts "bus_coupling: $grounded couplings to the bus grounded by $scale in [file tail $target]"
}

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
  if {$late eq $early} {
    read_spef -keep_capacitive_coupling -coupling_reduction_factor $factor $::coupling/$late
  } else {
    read_spef -max -keep_capacitive_coupling -coupling_reduction_factor $factor $::coupling/$late
    read_spef -min -keep_capacitive_coupling -coupling_reduction_factor $factor $::coupling/$early
  }
}

# paths are chosen with the bus switching
set checks {
  setup max slow
  hold  min fast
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
puts $figures [format "%-14s %-6s %12s %12s %12s %12s" case corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
set paths {}
foreach {name late early factor} $cases {
  read_case $late $early $factor
  foreach corner $corner_names {
    puts $figures [format "%-14s %-6s %12.1f %12.1f %12.1f %12.1f" $name $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  dict set worst $name setup [tcl::mathfunc::min {*}[lmap corner $corner_names {worst_slack -max -corner $corner}]]
  dict set worst $name hold [tcl::mathfunc::min {*}[lmap corner $corner_names {worst_slack -min -corner $corner}]]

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
puts $report "[format "%-5s %-5s" check corner] [join [lmap {name late early factor} $cases {format %14s $name}]]  path"
foreach path $paths {
  lassign $path check delay corner pins near
  set values {}
  foreach {name late early factor} $cases {
    lappend values [format %14.1f [dict get $slacks $name $check [get_full_name [lindex $pins end]]]]
  }
  puts $report [format "%-5s %-5s %s  %s -> %s" $check $corner [join $values " "] \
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
