proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  error $message
}

# macros: placed, R0 or MY, on the site grid, inside the core, no overlap, and either flush with a core
# edge or at least the macro spacing from the edge and from every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu $::site_width]
  set row [ord::microns_to_dbu $::row_height]
  set spacing [ord::microns_to_dbu $::macro_spacing]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      flow_fail "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
      flow_fail "macro $name is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name leaves the core"
    }
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
      if {$gap >= $row && $gap < $spacing} {
        flow_fail "macro $name stands [ord::dbu_to_microns $gap] um from a core edge"
      }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach first $macros {
    lassign $first name x1 y1 x2 y2
    foreach second $macros {
      lassign $second other ox1 oy1 ox2 oy2
      if {$name eq $other} continue
      set dx [expr {max($ox1 - $x2, $x1 - $ox2)}]
      set dy [expr {max($oy1 - $y2, $y1 - $oy2)}]
      if {max($dx, $dy) < $spacing} {
        flow_fail "macros $name and $other are [ord::dbu_to_microns [expr {max($dx, $dy)}]] um apart"
      }
    }
  }
  puts "check_macros: [llength $macros] macros legal"
}

# supplies: every supply pin of every instance on a net, and each supply net one connected grid
proc check_supplies {{floorplan 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq {} || $net eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS AVDD} {
    if {$floorplan} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "check_supplies: supply pins connected, grids whole"
}

# constraints: a query of the SDC with a name or pattern that finds nothing stops the read
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::flow_original_$command] ne {}} continue
    rename ::$command ::flow_original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::flow_original_COMMAND {*}$args]
      if {"-quiet" in $args || "-of_objects" in $args || [llength $args] == 0} {
        return $found
      }
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {![llength [::flow_original_COMMAND -quiet {*}$options $pattern]]} {
          flow_fail "COMMAND $pattern matches nothing"
        }
      }
      return $found
    }]
  }
}

proc check_constraints {{report {}}} {
  if {$report eq {}} {
    set report $::results/check_setup.rpt
  }
  check_setup -verbose > $report
  set text [read [set file [open $report]]][close $file]
  set lines [lmap line [split $text "\n"] {expr {[string trim $line] eq {} ? [continue] : $line}}]
  if {[llength $lines]} {
    puts $text
    flow_fail "check_setup reports [llength $lines] lines, see $report"
  }
  puts "check_constraints: check_setup clean"
}
