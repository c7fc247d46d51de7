proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  error $message
}

# macro grid
# a macro's origin lies on the site and row grid, and each of its signal pins on the pin layer holds a
# wire of that layer along one of its tracks, since the router reaches the pin only there. an SRAM pin
# is exactly one wire high, so rows of 0.27 um and M4 tracks of 0.048 um meet its pins every 2.16 um.
proc pin_tracks {} {
  set layer [[ord::get_db_tech] findLayer $::macro_pin_layer]
  set pattern [[[ord::get_db_block] findTrackGrid $layer] getGridPatternY 0]
  list [lindex $pattern 0] [lindex $pattern 2] [$layer getWidth]
}

proc pins_on_tracks {master y} {
  lassign [pin_tracks] origin pitch width
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $::macro_pin_layer} continue
        # lowest track whose wire clears the pin's lower edge, in doubled units to keep half widths whole
        set low [expr {2 * ($y + [$shape yMin]) + $width}]
        set track [expr {$origin - ((2 * $origin - $low) / (2 * $pitch)) * $pitch}]
        if {2 * $track + $width > 2 * ($y + [$shape yMax])} {
          return 0
        }
      }
    }
  }
  return 1
}

# gaps under the narrow width between two macros, or between a macro and the core edge
proc narrow_gaps {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_left core_bottom core_right core_top
  set narrow [ord::microns_to_dbu $::narrow_gap]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set gaps {}
  foreach box $boxes {
    lassign $box left bottom right top
    foreach other $boxes {
      lassign $other other_left other_bottom other_right other_top
      set low [expr {max($bottom, $other_bottom)}]
      set high [expr {min($top, $other_top)}]
      if {$other_left >= $right && $other_left - $right < $narrow && $high > $low} {
        lappend gaps [list $right $low $other_left $high]
      }
      set low [expr {max($left, $other_left)}]
      set high [expr {min($right, $other_right)}]
      if {$other_bottom >= $top && $other_bottom - $top < $narrow && $high > $low} {
        lappend gaps [list $low $top $high $other_bottom]
      }
      # the pocket between two corners, where the gaps of four macros cross, and the pocket between a
      # gap and the core edge where both macros stand close to that edge
      if {$other_left >= $right && $other_left - $right < $narrow} {
        if {$other_bottom >= $top && $other_bottom - $top < $narrow} {
          lappend gaps [list $right $top $other_left $other_bottom]
        }
        if {$bottom >= $other_top && $bottom - $other_top < $narrow} {
          lappend gaps [list $right $other_top $other_left $bottom]
        }
        if {$core_top - max($top, $other_top) < $narrow && $core_top > max($top, $other_top)} {
          lappend gaps [list $right [expr {max($top, $other_top)}] $other_left $core_top]
        }
        if {min($bottom, $other_bottom) - $core_bottom < $narrow && min($bottom, $other_bottom) > $core_bottom} {
          lappend gaps [list $right $core_bottom $other_left [expr {min($bottom, $other_bottom)}]]
        }
      }
      if {$other_bottom >= $top && $other_bottom - $top < $narrow} {
        if {min($left, $other_left) - $core_left < $narrow && min($left, $other_left) > $core_left} {
          lappend gaps [list $core_left $top [expr {min($left, $other_left)}] $other_bottom]
        }
        if {$core_right - max($right, $other_right) < $narrow && $core_right > max($right, $other_right)} {
          lappend gaps [list [expr {max($right, $other_right)}] $top $core_right $other_bottom]
        }
      }
    }
    # the corner between two edge strips of one macro
    foreach {near_x x_from x_to} [list [expr {$left - $core_left}] $core_left $left \
                                       [expr {$core_right - $right}] $right $core_right] {
      if {$near_x <= 0 || $near_x >= $narrow} continue
      if {$core_top - $top > 0 && $core_top - $top < $narrow} {
        lappend gaps [list $x_from $top $x_to $core_top]
      }
      if {$bottom - $core_bottom > 0 && $bottom - $core_bottom < $narrow} {
        lappend gaps [list $x_from $core_bottom $x_to $bottom]
      }
    }
    if {$left - $core_left > 0 && $left - $core_left < $narrow} {
      lappend gaps [list $core_left $bottom $left $top]
    }
    if {$core_right - $right > 0 && $core_right - $right < $narrow} {
      lappend gaps [list $right $bottom $core_right $top]
    }
    if {$core_top - $top > 0 && $core_top - $top < $narrow} {
      lappend gaps [list $left $top $right $core_top]
    }
    if {$bottom - $core_bottom > 0 && $bottom - $core_bottom < $narrow} {
      lappend gaps [list $left $core_bottom $right $bottom]
    }
  }
  return $gaps
}

# a strip is closed when a hard placement blockage covers it and no row reaches into it
proc strip_closed {strip} {
  lassign $strip x1 y1 x2 y2
  set block [ord::get_db_block]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    return 0
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 0
    }
  }
  return 1
}

# macros: fixed, R0 or MY, on the macro grid, inside the core, at least the macro spacing from every
# other macro, and that far from each core edge too unless the strip between is closed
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
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      flow_fail "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
      flow_fail "macro $name is off the site and row grid"
    }
    if {![pins_on_tracks [$inst getMaster] [$box yMin]]} {
      flow_fail "macro $name has signal pins off the $::macro_pin_layer tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name leaves the core"
    }
    foreach {gap strip} [list \
        [expr {[$box xMin] - [$core xMin]}] [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]] \
        [expr {[$core xMax] - [$box xMax]}] [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]] \
        [expr {[$box yMin] - [$core yMin]}] [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] \
        [expr {[$core yMax] - [$box yMax]}] [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]] {
      if {$gap > 0 && $gap < $spacing && ![strip_closed $strip]} {
        flow_fail "macro $name stands [ord::dbu_to_microns $gap] um from a core edge, and the strip is open to cells"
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

# macros where the floorplan put them: the location, orientation and fixed status of its DEF
proc check_macros_at {def} {
  set block [ord::get_db_block]
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  set masters [dict create]
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set masters [[$inst getMaster] getName] 1
      dict set macros [$inst getName] $inst
    }
  }
  if {![file readable $def]} {
    flow_fail "no floorplan DEF $def"
  }
  set file [open $def]
  set placed [dict create]
  set section 0
  while {[gets $file line] >= 0} {
    if {!$section} {
      set section [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*- (\S+) (\S+)(.*)} $line -> name master rest] || ![dict exists $masters $master]} continue
    if {![regexp {\+ FIXED \( (-?\d+) (-?\d+) \) (\S+)} $rest -> x y orient] || ![dict exists $orients $orient]} {
      flow_fail "macro $name is not fixed in $def: $line"
    }
    dict set placed $name [list $x $y [dict get $orients $orient]]
  }
  close $file
  dict for {name inst} $macros {
    if {![dict exists $placed $name]} {
      flow_fail "macro $name is not in $def"
    }
    lassign [dict get $placed $name] x y orient
    lassign [$inst getLocation] here_x here_y
    if {$here_x != $x || $here_y != $y || [$inst getOrient] ne $orient} {
      flow_fail "macro $name stands at $here_x $here_y [$inst getOrient], where the floorplan put it at $x $y $orient"
    }
  }
  if {[dict size $placed] != [dict size $macros]} {
    flow_fail "$def holds [dict size $placed] macros, the layout [dict size $macros]"
  }
  puts "check_macros_at: [dict size $macros] macros where $def puts them"
}

# keep-outs: no cell of any kind in a narrow gap or in the sensor halo
proc check_keep_outs {} {
  set block [ord::get_db_block]
  set boxes [narrow_gaps]
  set halo [ord::microns_to_dbu $::sensor_halo]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $::sensor_pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  # keep-outs by 10 um columns, so that each cell meets only those of its own columns
  set width [ord::microns_to_dbu 10.0]
  set columns [dict create]
  set index 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set column [expr {$x1 / $width}]} {$column <= ($x2 - 1) / $width} {incr column} {
      dict lappend columns $column $index
    }
    incr index
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set inside 0
    for {set column [expr {$x1 / $width}]} {$column <= ($x2 - 1) / $width && !$inside} {incr column} {
      if {![dict exists $columns $column]} continue
      foreach index [dict get $columns $column] {
        lassign [lindex $boxes $index] u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found]} {
    flow_fail "[llength $found] cells stand in a narrow gap or the sensor halo, such as [lrange $found 0 4]"
  }
  puts "check_keep_outs: [llength $boxes] keep-outs free of cells"
}

# the floorplan's macros and keep-outs, held at every later stage
proc check_floorplan_held {} {
  check_macros
  check_macros_at $::results/floorplan.def
  check_keep_outs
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
