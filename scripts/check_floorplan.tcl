source flow/settings.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/place.def"}]
set figures_file [expr {[info exists ::env(CHECK_FIGURES)] ? $::env(CHECK_FIGURES) : "$results/floorplan_figures.txt"}]
set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : "*"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$results/floorplan.def"}]

set lef_folder $platform/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $lef_folder/$macro.lef
}
read_lef $::env(SENSOR_LEF)
read_def $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
proc wanted {name} {
  foreach pattern $::items {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc result {name passed detail} {
  if {![wanted $name]} return
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc um {value} { ord::dbu_to_microns $value }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlaps {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}
}
proc inside {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  expr {$x1 >= $u1 - 1e-6 && $y1 >= $v1 - 1e-6 && $x2 <= $u2 + 1e-6 && $y2 <= $v2 + 1e-6}
}

set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# starting utilization, from the synthesized netlist's figures that the floorplan wrote
if {![file exists $figures_file]} {
  result utilization 0 "no figures file $figures_file"
} else {
  set figures [read [set file [open $figures_file]]][close $file]
  set start [dict get $figures starting_utilization]
  set written_core [dict get $figures core_area_um2]
  result utilization [expr {abs($start - $target_utilization) <= 0.03 && abs($written_core - $core_area) < 1.0}] \
    [format "starting %.1f%% against %.0f%%, core %.0f um2" [expr {100 * $start}] [expr {100 * $target_utilization}] $core_area]
}
set ratio [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
result aspect_ratio [expr {abs($ratio - $aspect_ratio) < 0.02}] [format "%.3f" $ratio]

# macros: orientation, grid, spacing
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orientations} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "[llength $macros] macros R0 or MY"}]

# every signal pin on the pin layer must hold a wire of that layer along one of its tracks
set pin_layer [$tech findLayer $macro_pin_layer]
set pin_tracks [lsort -integer [[$block findTrackGrid $pin_layer] getGridY]]
set wire_width [$pin_layer getWidth]
set bad {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set column [expr {($x1 - $core_left) / $site_width}]
  set row [expr {($y1 - $core_bottom) / $row_height}]
  if {abs($column - round($column)) > 1e-3 || abs($row - round($row)) > 1e-3} {
    lappend bad "[$inst getName] off the site and row grid"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layers [lsort -unique [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {lmap shape [$mpin getGeometry] {[$shape getTechLayer] getName}}]]]
    if {$layers ne [list $macro_pin_layer]} continue
    set box [$iterm getBBox]
    set index [lsearch -sorted -integer -bisect $pin_tracks [expr {(2 * [$box yMax] - $wire_width) / 2}]]
    if {$index < 0 || 2 * [lindex $pin_tracks $index] < 2 * [$box yMin] + $wire_width} {
      lappend bad "[$inst getName] pin [[$iterm getMTerm] getName] off the $macro_pin_layer tracks"
      break
    }
  }
}
result macro_grid [expr {![llength $bad] && [llength $macros]}] [expr {[llength $bad] ? "[llength $bad] of [llength $macros] macros off their grid, such as [lindex $bad 0]" : "[llength $macros] macros on the site and row grid with their signal pins on the $macro_pin_layer tracks"}]

# spacing: a strip under the spacing between a macro and the core edge must be closed, under a hard
# placement blockage and clear of rows
proc strip_closed {strip} {
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft] && [inside $strip [box_um [$blockage getBBox]]]} {
      foreach row [$::block getRows] {
        if {[overlaps $strip [box_um [$row getBBox]]]} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}
set bad {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  foreach {gap strip} [list [expr {$x1 - $core_left}] [list $core_left $y1 $x1 $y2] \
      [expr {$core_right - $x2}] [list $x2 $y1 $core_right $y2] \
      [expr {$y1 - $core_bottom}] [list $x1 $core_bottom $x2 $y1] \
      [expr {$core_top - $y2}] [list $x1 $y2 $x2 $core_top]] {
    if {$gap > 1e-6 && $gap < $macro_spacing - 1e-6 && ![strip_closed $strip]} {
      lappend bad "[$inst getName] [format %.3f $gap] um from the core edge, the strip open to cells"
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] u1 v1 u2 v2
    set gap [expr {max($u1 - $x2, $x1 - $u2, $v1 - $y2, $y1 - $v2)}]
    if {$gap < $macro_spacing - 1e-6} {
      lappend bad "[$inst getName] $gap um from [$other getName]"
    }
  }
}
result macro_spacing [expr {![llength $bad]}] [expr {[llength $bad] ? [lindex $bad 0] : "at least $macro_spacing um apart, narrower strips at the core edge closed"}]

# each macro where the floorplan put it, fixed, by its DEF
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set wanted_macros [dict create]
foreach inst $macros {
  dict set wanted_macros [$inst getName] $inst
}
set bad {}
set found 0
if {![file readable $floorplan_file]} {
  lappend bad "no floorplan DEF $floorplan_file"
} else {
  set file [open $floorplan_file]
  set section 0
  while {[gets $file line] >= 0} {
    if {!$section} {
      set section [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*- (\S+) } $line -> name] || ![dict exists $wanted_macros $name]} continue
    incr found
    set inst [dict get $wanted_macros $name]
    if {![regexp {\+ FIXED \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient] || ![dict exists $orients $orient]} {
      lappend bad "$name not fixed in the floorplan"
      continue
    }
    lassign [$inst getLocation] here_x here_y
    if {$here_x != $x || $here_y != $y || [$inst getOrient] ne [dict get $orients $orient]} {
      lappend bad [format "%s at %.3f %.3f %s, where the floorplan has %.3f %.3f %s" $name [um $here_x] [um $here_y] \
        [$inst getOrient] [um $x] [um $y] [dict get $orients $orient]]
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend bad "$name [$inst getPlacementStatus]"
    }
  }
  close $file
  if {$found != [llength $macros]} {
    lappend bad "[llength $macros] macros, [expr {[llength $macros] - $found}] of them not in the floorplan"
  }
}
result macro_positions [expr {![llength $bad] && $found > 0}] [expr {[llength $bad] ? "[llength $bad] macros not as in the floorplan, such as [lindex $bad 0]" : "$found macros fixed where [file tail $floorplan_file] put them"}]

# keep-outs: no cell in a gap under the narrow width between macros or between a macro and the core edge
set gaps {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  foreach other $macros {
    lassign [box_um [$other getBBox]] u1 v1 u2 v2
    if {$u1 >= $x2 && $u1 - $x2 < $narrow_gap && min($y2, $v2) > max($y1, $v1)} {
      lappend gaps [list $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}]]
    }
    if {$v1 >= $y2 && $v1 - $y2 < $narrow_gap && min($x2, $u2) > max($x1, $u1)} {
      lappend gaps [list [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1]
    }
    if {$u1 >= $x2 && $u1 - $x2 < $narrow_gap && $v1 >= $y2 && $v1 - $y2 < $narrow_gap} {
      lappend gaps [list $x2 $y2 $u1 $v1]
    }
    if {$u1 >= $x2 && $u1 - $x2 < $narrow_gap && $y1 >= $v2 && $y1 - $v2 < $narrow_gap} {
      lappend gaps [list $x2 $v2 $u1 $y1]
    }
    if {$u1 >= $x2 && $u1 - $x2 < $narrow_gap} {
      if {$core_top > max($y2, $v2) && $core_top - max($y2, $v2) < $narrow_gap} {
        lappend gaps [list $x2 [expr {max($y2, $v2)}] $u1 $core_top]
      }
      if {min($y1, $v1) > $core_bottom && min($y1, $v1) - $core_bottom < $narrow_gap} {
        lappend gaps [list $x2 $core_bottom $u1 [expr {min($y1, $v1)}]]
      }
    }
    if {$v1 >= $y2 && $v1 - $y2 < $narrow_gap} {
      if {min($x1, $u1) > $core_left && min($x1, $u1) - $core_left < $narrow_gap} {
        lappend gaps [list $core_left $y2 [expr {min($x1, $u1)}] $v1]
      }
      if {$core_right > max($x2, $u2) && $core_right - max($x2, $u2) < $narrow_gap} {
        lappend gaps [list [expr {max($x2, $u2)}] $y2 $core_right $v1]
      }
    }
  }
  foreach {near x_from x_to} [list [expr {$x1 - $core_left}] $core_left $x1 [expr {$core_right - $x2}] $x2 $core_right] {
    if {$near <= 0 || $near >= $narrow_gap} continue
    if {$core_top > $y2 && $core_top - $y2 < $narrow_gap} { lappend gaps [list $x_from $y2 $x_to $core_top] }
    if {$y1 > $core_bottom && $y1 - $core_bottom < $narrow_gap} { lappend gaps [list $x_from $core_bottom $x_to $y1] }
  }
  if {$x1 > $core_left && $x1 - $core_left < $narrow_gap} { lappend gaps [list $core_left $y1 $x1 $y2] }
  if {$core_right > $x2 && $core_right - $x2 < $narrow_gap} { lappend gaps [list $x2 $y1 $core_right $y2] }
  if {$core_top > $y2 && $core_top - $y2 < $narrow_gap} { lappend gaps [list $x1 $y2 $x2 $core_top] }
  if {$y1 > $core_bottom && $y1 - $core_bottom < $narrow_gap} { lappend gaps [list $x1 $core_bottom $x2 $y1] }
}
set sensor {}
foreach inst $macros {
  if {[string match $sensor_pattern [$inst getName]]} {
    set sensor $inst
  }
}
set halo {}
if {$sensor ne {}} {
  lassign [box_um [$sensor getBBox]] sensor_left sensor_bottom sensor_right sensor_top
  set halo [list [expr {$sensor_left - $sensor_halo}] [expr {$sensor_bottom - $sensor_halo}] \
    [expr {$sensor_right + $sensor_halo}] [expr {$sensor_top + $sensor_halo}]]
}

# keep-outs by 10 um columns, so that each cell meets only those of its own columns
set keep_outs $gaps
if {$halo ne {}} {
  lappend keep_outs $halo
}
set columns [dict create]
set index 0
foreach box $keep_outs {
  lassign $box x1 y1 x2 y2
  for {set column [expr {int(floor($x1 / 10.0))}]} {$column <= int(floor($x2 / 10.0))} {incr column} {
    dict lappend columns $column $index
  }
  incr index
}
set intruders {}
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  set hit {}
  for {set column [expr {int(floor([lindex $box 0] / 10.0))}]} {$column <= int(floor([lindex $box 2] / 10.0)) && $hit eq {}} {incr column} {
    if {![dict exists $columns $column]} continue
    foreach index [dict get $columns $column] {
      if {[overlaps $box [lindex $keep_outs $index]]} {
        set hit [expr {$index < [llength $gaps] ? "a narrow gap" : "the sensor halo"}]
        break
      }
    }
  }
  if {$hit ne {}} {
    lappend intruders "[$inst getName] ([[$inst getMaster] getName]) in $hit"
  }
}
result keep_outs [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" : "[llength $gaps] narrow gaps and the sensor halo free of cells of any kind"}]

# sensor halo: a hard placement blockage over sensor and halo, and routing blockages on M1-M5 over
# all of it outside the pin opening, which spans the signal pins and reaches down through the halo
if {$sensor eq {}} {
  result sensor_halo 0 "no instance matches $sensor_pattern"
} else {
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [inside $halo [box_um [$blockage getBBox]]]} {
      set blocked 1
    }
  }
  result placement_halo $blocked "hard placement blockage over the sensor and $sensor_halo um"
  set pins {}
  set pin_layers {}
  foreach iterm [$sensor getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend pins [box_um [$iterm getBBox]]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  set halo_area [expr {([lindex $halo 2] - [lindex $halo 0]) * ([lindex $halo 3] - [lindex $halo 1])}]
  set pin_left [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
  set pin_right [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
  set opening_area [expr {($pin_right - $pin_left + 2 * $sensor_opening_margin) * ($sensor_halo + $sensor_opening_margin)}]
  set blocked_area [expr {$halo_area - $opening_area}]
  # blockages inside the opening (the corridors' sides) are not counted, the rest of the halo must be covered
  set opening [list [expr {$pin_left - $sensor_opening_margin}] [lindex $halo 1] \
    [expr {$pin_right + $sensor_opening_margin}] [expr {[lindex $halo 1] + $sensor_halo + $sensor_opening_margin}]]
  foreach name $sensor_blocked_layers {
    set covered 0.0
    set open_pins 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne [$tech findLayer $name]} continue
      lassign [box_um $box] x1 y1 x2 y2
      lassign $halo u1 v1 u2 v2
      set w [expr {min($x2, $u2) - max($x1, $u1)}]
      set h [expr {min($y2, $v2) - max($y1, $v1)}]
      if {$w > 0 && $h > 0} {
        set covered [expr {$covered + $w * $h}]
      }
      lassign $opening u1 v1 u2 v2
      set w [expr {min($x2, $u2) - max($x1, $u1)}]
      set h [expr {min($y2, $v2) - max($y1, $v1)}]
      if {$w > 0 && $h > 0} {
        set covered [expr {$covered - $w * $h}]
      }
      if {$name in $pin_layers} {
        foreach pin $pins {
          if {[overlaps $pin [box_um $box]]} {
            incr open_pins
          }
        }
      }
    }
    result routing_halo_$name [expr {abs($covered - $blocked_area) < 0.5 && $open_pins == 0}] \
      [format "%.1f of %.1f um2 blocked outside the pin opening, %d signal pins under a blockage of their layer" \
        $covered $blocked_area $open_pins]
  }
}

# sensor supply: AVDD on its own M9 pin and a stack with enough cuts on every level over the AVDD pin,
# VDD and VSS reaching the sensor's pins, and no other supply shape on the AVDD pin
if {$sensor ne {}} {
  set avdd_pin [box_um [[$sensor findITerm AVDD] getBBox]]
  set cuts [dict create V5 0 V6 0 V7 0 V8 0]
  set avdd [$block findNet AVDD]
  set problems {}
  if {$avdd eq {} || $avdd eq "NULL"} {
    lappend problems "no AVDD net"
  } else {
    lassign $avdd_pin ax1 ay1 ax2 ay2
    foreach swire [$avdd getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq {} || $via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {![dict exists $cuts $layer]} continue
          set x [um [expr {$vx + ([$box xMin] + [$box xMax]) / 2}]]
          set y [um [expr {$vy + ([$box yMin] + [$box yMax]) / 2}]]
          if {$layer ne "V5" || ($x > $ax1 && $x < $ax2 && $y > $ay1 && $y < $ay2)} {
            dict incr cuts $layer
          }
        }
      }
    }
    dict for {layer count} $cuts {
      if {$count < $avdd_cuts} {
        lappend problems "$count AVDD cuts on $layer"
      }
    }
  }
  foreach net {VDD VSS} {
    set found [$block findNet $net]
    set reached 0
    set pin [box_um [[$sensor findITerm $net] getBBox]]
    foreach swire [$found getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] vx vy
          if {[overlaps [list [um $vx] [um $vy] [expr {[um $vx] + 0.001}] [expr {[um $vy] + 0.001}]] $pin]} {
            set reached 1
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M5" && [overlaps [box_um $sbox] $avdd_pin]} {
          lappend problems "$net on M5 over the AVDD pin"
        }
      }
    }
    if {!$reached} {
      lappend problems "no $net via on the sensor's $net pin"
    }
  }
  result sensor_supply [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "AVDD stack with [join [dict values $cuts] /] cuts on V5/V6/V7/V8, VDD and VSS joined"}]
}

# pin sides by interface
set edges [dict create west {} north {} east {} south {}]
set misplaced {}
lassign $die die_left die_bottom die_right die_top
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected {}
  dict for {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x1 y1 x2 y2
  set side [expr {$x1 <= $die_left + 0.01 ? "west" : $x2 >= $die_right - 0.01 ? "east" : $y1 <= $die_bottom + 0.01 ? "south" : $y2 >= $die_top - 0.01 ? "north" : "inside"}]
  if {$side ne $expected} {
    lappend misplaced "$name on $side, not $expected"
  }
}
result pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] ports, such as [lindex $misplaced 0]" : "every port on its interface's edge"}]

# supply pins on M9, signal pins on M4 and M5
set wrong {}
foreach net {VDD VSS AVDD} {
  set bterm [$block findBTerm $net]
  if {$bterm eq {} || $bterm eq "NULL"} {
    lappend wrong "$net has no pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend wrong "$net pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
result supply_pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "VDD, VSS and AVDD on M9"}]

# routing layers
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set decoder [odb::new_dbWireDecoder]
set layer_opcodes [lmap name {PATH JUNCTION SHORT VWIRE RECT VIA TECH_VIA} {set ::odb::dbWireDecoder_$name}]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne {} && $wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $layer_opcodes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
        break
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
}
result routing_layers [expr {$min_routing_layer in {M1 M2} && $max_routing_layer eq "M7" && ![llength $high]}] \
  [expr {[llength $high] ? "signals above M7: [lindex $high 0]" : "signals routed on $min_routing_layer to $max_routing_layer, M8 and M9 for supplies"}]

# reserved M7 tracks: closed over the die height, and free of supply shapes and pins
set m7 [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $m7] getGridX]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [[$block getDieArea] yMin] || [$box yMax] < [[$block getDieArea] yMax]} continue
  dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set supply_shapes {}
foreach net {VDD VSS AVDD} {
  set found [$block findNet $net]
  if {$found eq {} || $found eq "NULL"} continue
  foreach swire [$found getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq {} || $via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend supply_shapes [list [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $m7} {
        lappend supply_shapes [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend supply_shapes [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set open_tracks 0
set crossed 0
set index 0
set half [expr {[$m7 getWidth] / 2}]
foreach x $tracks {
  if {$index % $reserved_track_step == 0} {
    if {![dict exists $obstructed $x]} {
      incr open_tracks
    }
    foreach shape $supply_shapes {
      lassign $shape x1 x2
      if {$x1 < $x + $half && $x2 > $x - $half} {
        incr crossed
        break
      }
    }
  }
  incr index
}
result reserved_tracks [expr {$open_tracks == 0 && $crossed == 0 && [llength $tracks] > 0}] \
  "[expr {([llength $tracks] + 2) / 3}] reserved tracks, $open_tracks not blocked, $crossed under a supply shape or pin"

# sensor centre against the difference array's cell centroid
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst $cells {
  if {![string match $sensor_module_pattern [$inst getName]]} continue
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set sum_x [expr {$sum_x + ($x1 + $x2) / 2}]
  set sum_y [expr {$sum_y + ($y1 + $y2) / 2}]
  incr count
}
if {$count == 0 || $sensor eq {}} {
  result sensor_centroid 0 "no difference_array cells or no sensor"
} else {
  set distance [expr {hypot($sum_x / $count - ($sensor_left + $sensor_right) / 2, $sum_y / $count - ($sensor_bottom + $sensor_top) / 2)}]
  result sensor_centroid [expr {$distance <= $sensor_max_offset}] [format "%.1f um from the centroid of %d cells (at most %.0f)" $distance $count $sensor_max_offset]
}

# scan chains, traced from scan_in to scan_out through SI and lockup latches
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq {} || $net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq {} || $driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[one_input_one_output $inst]} {
      set iterm [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    } else {
      return {}
    }
  }
  return {}
}
# spare flops stand outside the chains
set flops 0
set spare_flops 0
foreach inst $cells {
  if {![string match SDF\[HL\]* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr flops }
}
# repair may put buffers or inverters between a flop and the next scan input, so the walk passes
# through any cell of one input and one output to find the next SI, lockup latch or scan_out.
proc one_input_one_output {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF\[HL\]* $master]} {
          lappend found [list flop $inst]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
          lappend found [list latch $inst]
        } elseif {[one_input_one_output $inst] || [enabled_by_scan $inst $iterm]} {
          set out [[$inst getFirstOutput] getNet]
          if {$out ne {} && $out ne "NULL"} {
            lappend next_nets $out
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# the gate in front of each scan_out passes the chain when its other input is on the scan_en tree
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $enable_nets [$net getName]]} continue
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[one_input_one_output $inst]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne {} && $out ne "NULL"} {
        lappend pending $out
      }
    }
  }
}
proc enabled_by_scan {inst data} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 2} { return 0 }
  foreach iterm $inputs {
    if {$iterm eq $data} continue
    set net [$iterm getNet]
    if {$net ne {} && $net ne "NULL" && [dict exists $::enable_nets [$net getName]]} { return 1 }
  }
  return 0
}
set lengths {}
set problems {}
set seen 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq {} || $bterm eq "NULL"} {
    lappend problems "no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous_domain {}
  set last {}
  set ends 0
  for {set step 0} {$step < 100000} {incr step} {
    set successors {}
    foreach successor [scan_successors $net] {
      lassign $successor kind item
      if {$kind ne "port"} {
        lappend successors $successor
      } elseif {$item eq "scan_out\[$chain\]"} {
        set ends 1
      }
    }
    if {[llength $successors] == 0} break
    if {[llength $successors] > 1} {
      lappend problems "chain $chain forks after [expr {$last eq {} ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $successors 0] kind inst
    if {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
      set previous_domain lockup
      continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    if {$previous_domain ne {} && $previous_domain ne "lockup" && $previous_domain ne $domain} {
      lappend problems "chain $chain crosses from $previous_domain to $domain without a lockup latch"
    }
    set previous_domain $domain
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq {} || $net eq "NULL"} break
  }
  if {!$ends} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne {} && [string match {*stage1*} [$last getName]]} {
    lappend problems "chain $chain ends on the synchroniser stage [$last getName]"
  }
  lappend lengths $length
  incr seen $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result scan_chains [expr {[llength $lengths] == $chain_count && $spread <= 1 && $seen == $flops && ![llength $problems]}] \
  [expr {[llength $problems] ? [lindex $problems 0] : "$chain_count chains of [join [lsort -unique $lengths] {, }] flops, $seen of $flops scan flops, $spare_flops spare flops outside"}]

if {$failures} {
  puts "check_floorplan: $failures checks failed on $layout"
  exit 1
}
puts "check_floorplan: all checks passed on $layout"
exit 0
