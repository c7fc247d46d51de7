# reserved M7 tracks by x in database units
proc reserved_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::reserved_layer]
  set tracks {}
  set index 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % $::reserved_track_step == 0} {
      dict set tracks $x 1
    }
    incr index
  }
  return $tracks
}

# frame-store bus
# each reserved track gets a minimum-width M7 wire over the full height of the die, on a net of its
# own. the extraction takes a net without a pin for surrounding metal and grounds what couples to it,
# so every bus net gets one input pin at the south edge.
proc add_bus_wires {tracks} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::reserved_layer]
  set die [$block getDieArea]
  set half_width [expr {[$layer getWidth] / 2}]
  set index 0
  foreach x [dict keys $tracks] {
    set net [odb::dbNet_create $block frame_bus_$index]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {[$die yMin] + $half_width}]
    $encoder addPoint $x [expr {[$die yMax] - $half_width}]
    $encoder end
    set port [odb::dbBTerm_create $net frame_bus_$index]
    $port setIoType INPUT
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] \
      [expr {[$die yMin] + [$layer getPitch]}]
    $pin setPlacementStatus PLACED
    incr index
  }
  return $index
}

proc remove_bus_wires {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![string match frame_bus_* [$net getName]]} continue
    foreach port [$net getBTerms] {
      odb::dbBTerm_destroy $port
    }
    odb::dbNet_destroy $net
  }
}

# couplings to the bus, scaled
# read_spef scales every coupling of a file, those between block nets too, so the couplings to the
# bus get their own copies of the file: by 2 for a bus net switching against the block net, which
# slows it, and by 0 for one switching with it, which speeds it up. the timer takes the first for
# late arrivals and the second for early ones, clock paths included. returns the coupling of each
# block net to the bus, in fF.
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
            set before [expr {[dict exists $per_net $net] ? [dict get $per_net $net] : 0.0}]
            dict set per_net $net [expr {$before + 1000.0 * $value}]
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
    flow_fail "bus: $source has no coupling to a bus net"
  }
  puts "bus: $scaled couplings to the bus scaled by $scale"
  return $per_net
}

# parasitics of the block alone, with the bus
# for sessions without the bus nets: each coupling to the bus becomes a capacitance to ground on the
# block's node, scaled as above, and the bus's own nets and ports are left out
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
    flow_fail "bus: $source has no coupling to a bus net to ground"
  }
  puts "bus: $grounded couplings to the bus grounded by $scale in [file tail $target]"
}
