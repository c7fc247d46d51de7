source flow/settings.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/final.def"}]
set placed_layout [expr {[info exists ::env(CHECK_PLACED_DEF)] ? $::env(CHECK_PLACED_DEF) : "$results/place.def"}]
set figures_file [expr {[info exists ::env(CHECK_FIGURES)] ? $::env(CHECK_FIGURES) : "$results/floorplan_figures.txt"}]
# glob patterns of the items to run, such as sensor_* for the sensor's placement, halo and supply alone
set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : "*"}]

set lef_folder $platform/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $lef_folder/$macro.lef
}
read_lef $::env(SENSOR_LEF)

set failures 0
set reported 0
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
  incr ::reported
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc um {value} { ord::dbu_to_microns $value }
proc overlaps {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}
}
proc inside {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  expr {$x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2}
}
proc clip {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  list [expr {max($x1, $u1)}] [expr {max($y1, $v1)}] [expr {min($x2, $u2)}] [expr {min($y2, $v2)}]
}
proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# a box of a master, where it lands in the placed instance
proc placed_box {inst box} {
  lassign [box_of [$inst getBBox]] left bottom right top
  lassign [box_of $box] x1 y1 x2 y2
  set orient [$inst getOrient]
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
  }
  if {$orient ni {R0 MY MX R180}} {
    error "placed_box: orientation $orient of [$inst getName]"
  }
  list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]
}

# cell and macro area over the core, taps and fill left out
proc utilization {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {$area / (double([$core dx]) * [$core dy])}
}

# placed utilization: the placed DEF is read first and dropped again
if {[wanted utilization] && [file exists $placed_layout]} {
  read_def $placed_layout
  set placed_utilization [utilization [ord::get_db_block]]
  odb::dbChip_destroy [[ord::get_db] getChip]
} else {
  set placed_utilization {}
}

read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# outline and utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set routed_utilization [utilization $block]
if {![file exists $figures_file] || $placed_utilization eq {}} {
  result utilization 0 "no figures file $figures_file or no placed layout $placed_layout"
} else {
  set figures [read [set file [open $figures_file]]][close $file]
  set start [dict get $figures starting_utilization]
  set written_core [dict get $figures core_area_um2]
  result utilization [expr {abs($written_core - $core_area) < 1.0}] \
    [format "cells and macros over the core: routed %.1f%%, placed %.1f%%, starting %.1f%% against %.0f%%, core %.0f um2 (floorplan %.0f)" \
      [expr {100 * $routed_utilization}] [expr {100 * $placed_utilization}] [expr {100 * $start}] \
      [expr {100 * $target_utilization}] $core_area $written_core]
}

# threshold voltage mix
# the kit's cells end in _R, _L and _SL; fill and taps are left out of both counts
set cells 0
set slvt 0
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {![string match *_ASAP7_75t_R $name] && ![string match *_ASAP7_75t_L $name]} {
    lappend others $name
  }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
result slvt_share [expr {$cells > 0 && $share <= 0.35 && ![llength $others]}] \
  [format "%d of %d cells SLVT, %.1f%% (at most 35%%), taps and fill left out%s" $slvt $cells [expr {100 * $share}] \
    [expr {[llength $others] ? ", unknown masters such as [lindex $others 0]" : ""}]]

# sensor and its halo
set sensor {}
foreach inst [$block getInsts] {
  if {[string match $sensor_pattern [$inst getName]]} {
    set sensor $inst
  }
}
if {$sensor eq {}} {
  result sensor_found 0 "no instance matches $sensor_pattern"
  puts "check_layout: no sensor in $layout"
  exit 1
}
set sensor_box [box_of [$sensor getBBox]]
lassign $sensor_box sensor_left sensor_bottom sensor_right sensor_top
set halo_width [ord::microns_to_dbu $sensor_halo]
set halo [list [expr {$sensor_left - $halo_width}] [expr {$sensor_bottom - $halo_width}] \
  [expr {$sensor_right + $halo_width}] [expr {$sensor_top + $halo_width}]]

# the opening spans the signal pins and reaches from the pins down through the halo
set margin [ord::microns_to_dbu $sensor_opening_margin]
set sensor_nets {}
set pin_boxes {}
foreach iterm [$sensor getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} continue
  lappend pin_boxes [box_of [$iterm getBBox]]
  set net [$iterm getNet]
  if {$net ne "NULL" && $net ne {}} {
    dict set sensor_nets [$net getName] 1
  }
}
set opening [list [expr {[tcl::mathfunc::min {*}[lmap pin $pin_boxes {lindex $pin 0}]] - $margin}] \
  [lindex $halo 1] [expr {[tcl::mathfunc::max {*}[lmap pin $pin_boxes {lindex $pin 2}]] + $margin}] \
  [expr {$sensor_bottom + $margin}]]

set sum_x 0.0
set sum_y 0.0
set count 0
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_of [$inst getBBox]]
  if {[string match $sensor_module_pattern [$inst getName]]} {
    lassign $box x1 y1 x2 y2
    set sum_x [expr {$sum_x + ($x1 + $x2) / 2.0}]
    set sum_y [expr {$sum_y + ($y1 + $y2) / 2.0}]
    incr count
  }
  if {[overlaps $box $halo]} {
    lappend intruders [$inst getName]
  }
}
if {$count == 0} {
  result sensor_centroid 0 "no cell matches $sensor_module_pattern"
} else {
  set distance [expr {hypot($sum_x / $count - ($sensor_left + $sensor_right) / 2.0, \
    $sum_y / $count - ($sensor_bottom + $sensor_top) / 2.0) / [$block getDbUnitsPerMicron]}]
  result sensor_centroid [expr {$distance <= $sensor_max_offset}] \
    [format "%.2f um from the centroid of %d cells (at most %.0f)" $distance $count $sensor_max_offset]
}
result sensor_halo_cells [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" : "no cell, tap or fill within $sensor_halo um of the sensor"}]

# clock networks: from the port through every cell that is not a register or a macro, clock gates included
proc clock_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq {}} { return {} }
  set queue [list [$bterm getNet]]
  set found [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}
set other_clock_nets [dict merge [clock_nets clk] [clock_nets reg_clk]]
set sensor_clock_nets [clock_nets sensor_clk]

# routing layers
set lower_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 5} {
    dict set lower_layers [$layer getName] 1
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [dict exists $lower_layers [[$layer getUpperLayer] getName]]} {
    dict set lower_layers [$layer getName] 1
  }
}
set m7 [$tech findLayer $reserved_layer]
set half_width [expr {[$m7 getWidth] / 2}]

# reserved tracks
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % $reserved_track_step == 0} {
    lappend reserved $x
  }
  incr index
}
set reserved_count [llength $reserved]
set track_pitch [expr {[$m7 getPitch] * $reserved_track_step}]
set first_track [lindex $reserved 0]
# the reserved track under an M7 shape, if any; a shape counts when it overlaps a minimum-width wire
# centred on the track
proc reserved_track_under {x1 x2} {
  set offset [expr {$x1 - $::half_width - $::first_track}]
  set track [expr {$offset < 0 ? 0 : $offset / $::track_pitch + 1}]
  if {$track < $::reserved_count && [lindex $::reserved $track] - $::half_width < $x2} {
    return [lindex $::reserved $track]
  }
  return {}
}
set on_tracks {}
set used_tracks [dict create]
set check_reserved [wanted reserved_tracks]
proc on_reserved {what box layer} {
  if {!$::check_reserved || $layer ne $::m7} return
  lassign $box x1 y1 x2 y2
  set track [reserved_track_under $x1 $x2]
  if {$track ne {}} {
    lappend ::on_tracks "$what at x [um $track] um"
    dict set ::used_tracks $track 1
  }
}

# every shape of the layout, as its layer and box
set over_sensor {}
set sensor_own_outside {}
set clocks_in_halo {}
# the boxes of each via are read once, since every object that the database returns stays in memory
set via_shapes {}
proc via_boxes {via x y} {
  if {![dict exists $::via_shapes $via]} {
    dict set ::via_shapes $via [lmap box [$via getBoxes] {list [$box getTechLayer] [box_of $box]}]
  }
  set boxes {}
  foreach item [dict get $::via_shapes $via] {
    lassign $item layer box
    lassign $box x1 y1 x2 y2
    lappend boxes [list $layer [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
  }
  return $boxes
}
proc shape_boxes {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL" || $via eq {}} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    return [via_boxes $via $x $y]
  }
  list [list [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
}

# supply wires and vias, AVDD first
proc special_boxes {net} {
  set items {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL" || $via eq {}} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach item [via_boxes $via $x $y] {
          lappend items [list {*}$item 1 $sbox]
        }
      } else {
        lappend items [list [$sbox getTechLayer] [box_of $sbox] 0 $sbox]
      }
    }
  }
  return $items
}
set avdd [$block findNet AVDD]
set avdd_shapes {}
set avdd_bounds {}
if {$avdd ne "NULL" && $avdd ne {}} {
  set avdd_shapes [special_boxes $avdd]
}
foreach shape $avdd_shapes {
  lassign [lindex $shape 1] x1 y1 x2 y2
  if {$avdd_bounds eq {}} {
    set avdd_bounds [list $x1 $y1 $x2 $y2]
  }
  lassign $avdd_bounds u1 v1 u2 v2
  set avdd_bounds [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
}

# the sensor's own supply pins, where the grid may land on M5
set supply_pins {}
set sensor_supplies {}
foreach iterm [$sensor getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND}} continue
  if {[$iterm getNet] ne "NULL"} {
    dict set sensor_supplies [[$iterm getNet] getName] 1
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend supply_pins [list [[$iterm getMTerm] getName] [$box getTechLayer] [placed_box $sensor $box]]
    }
  }
}
proc on_own_pin {name layer box} {
  foreach pin $::supply_pins {
    lassign $pin pin_name pin_layer pin_box
    if {$pin_name eq $name && $pin_layer eq $layer && [inside $box $pin_box]} {
      return 1
    }
  }
  return 0
}

set shorts {}
set supply_over_sensor {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set name [$net getName]
  foreach item [special_boxes $net] {
    lassign $item layer box
    on_reserved "$name [$layer getName]" $box $layer
    if {$name ne "AVDD" && $avdd_bounds ne {} && [overlaps $box $avdd_bounds]} {
      foreach shape $avdd_shapes {
        if {[lindex $shape 0] eq $layer && [overlaps $box [lindex $shape 1]]} {
          dict set shorts $name 1
        }
      }
    }
    if {[overlaps $box $halo] && [dict exists $lower_layers [$layer getName]] && ![on_own_pin $name $layer $box] \
        && !([dict exists $sensor_supplies $name] && [inside [clip $box $halo] $opening])} {
      dict set supply_over_sensor $name "[$layer getName] [lmap value $box {um $value}]"
    }
  }
}

# signal wires and vias
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq {}} continue
  set name [$net getName]
  set clock [dict exists $other_clock_nets $name]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      foreach item [shape_boxes [odb::dbWirePathShape_shape_get $path_shape]] {
        lassign $item layer box
        on_reserved "$name [$layer getName]" $box $layer
        if {$avdd_bounds ne {} && [overlaps $box $avdd_bounds]} {
          foreach shape $avdd_shapes {
            if {[lindex $shape 0] eq $layer && [overlaps $box [lindex $shape 1]]} {
              dict set shorts $name 1
            }
          }
        }
        if {![overlaps $box $halo]} continue
        if {$clock} {
          dict set clocks_in_halo $name 1
        }
        if {![dict exists $lower_layers [$layer getName]]} continue
        if {![dict exists $sensor_nets $name]} {
          dict set over_sensor $name "[$layer getName] [lmap value $box {um $value}]"
        } elseif {![inside [clip $box $halo] $opening]} {
          dict set sensor_own_outside $name "[$layer getName] [lmap value $box {um $value}]"
        }
      }
    }
  }
}

# pins, fill, and cell and macro geometry on M7
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      on_reserved "pin [$bterm getName]" [box_of $box] [$box getTechLayer]
    }
  }
}
foreach fill [$block getFills] {
  set rect [odb::new_Rect 0 0 0 0]
  $fill getRect $rect
  on_reserved "fill" [box_of $rect] [$fill getTechLayer]
}
set masters_on_m7 {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set found 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m7} { set found 1 }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m7} { set found 1 }
        }
      }
    }
    if {$found} {
      dict set masters_on_m7 [$master getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $masters_on_m7 [[$inst getMaster] getName]]} continue
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $m7} continue
    on_reserved "cell [$inst getName]" [placed_box $inst $box] $m7
  }
}

result reserved_tracks [expr {$reserved_count > 0 && ![llength $on_tracks]}] \
  [format "%d reserved M7 tracks, %d shapes on %d of them%s" $reserved_count [llength $on_tracks] \
    [dict size $used_tracks] [expr {[llength $on_tracks] ? ", such as [lindex $on_tracks 0]" : ""}]]

# routing over the sensor and its halo
set found [dict keys $over_sensor]
set outside [dict keys $sensor_own_outside]
set supplies [dict keys $supply_over_sensor]
result sensor_routing [expr {![llength $found] && ![llength $outside] && ![llength $supplies]}] \
  [expr {[llength $found] ? "[llength $found] other nets on M1 to M5 over the sensor or halo" : \
    [llength $outside] ? "[llength $outside] sensor nets outside the pin opening" : \
    [llength $supplies] ? "supply shapes off the sensor's pins and the pin opening" : \
    "M1 to M5 over the sensor and halo hold only the [dict size $sensor_nets] sensor nets in the pin opening"}]
foreach shapes [list $over_sensor $sensor_own_outside $supply_over_sensor] {
  dict for {name shape} $shapes {
    puts "      $name on [lindex $shape 0] at [lrange $shape 1 end]"
  }
}

set found [dict keys $clocks_in_halo]
result sensor_clocks [expr {[dict size $other_clock_nets] > 0 && ![llength $found]}] \
  [expr {[llength $found] ? "[llength $found] nets of clk or reg_clk cross the halo, such as [lindex $found 0]" : \
    "none of the [dict size $other_clock_nets] nets of clk and reg_clk crosses the halo, [dict size $sensor_clock_nets] nets of sensor_clk"}]

# AVDD: its own M9 pin, one connected stack down to the sensor's pin with enough cuts on every level
set problems {}
set levels {V5 V6 V7 V8}
set cuts [dict create]
foreach level $levels {
  dict set cuts $level 0
}
set sensor_avdd [$sensor findITerm AVDD]
if {$avdd eq "NULL" || $avdd eq {}} {
  lappend problems "no AVDD net"
} else {
  if {[$sensor_avdd getNet] ne $avdd} {
    lappend problems "the sensor's AVDD pin is not on AVDD"
  }
  foreach iterm [$avdd getITerms] {
    if {$iterm ne $sensor_avdd} {
      lappend problems "AVDD reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set pins {}
  foreach bterm [$avdd getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend pins [box_of $box]
        }
      }
    }
  }
  if {![llength $pins]} {
    lappend problems "no AVDD pin on M9"
  }

  # shapes touching on one layer, or the layers of one via, are joined
  set count [llength $avdd_shapes]
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group $i
  }
  proc root {i} {
    while {[lindex $::group $i] != $i} {
      set i [lindex $::group $i]
    }
    return $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $avdd_shapes $i] layer box via sbox
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $avdd_shapes $j] other_layer other_box other_via other_sbox
      set joined [expr {$sbox eq $other_sbox}]
      if {!$joined && $layer eq $other_layer} {
        lassign $box x1 y1 x2 y2
        lassign $other_box u1 v1 u2 v2
        set joined [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
      }
      if {$joined} {
        lset group [root $i] [root $j]
      }
    }
  }
  set pin_box [box_of [$sensor_avdd getBBox]]
  set pin_layer [$tech findLayer M5]
  set feed {}
  foreach pin $pins {
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $avdd_shapes $i] layer box
      if {[$layer getName] eq "M9" && [overlaps $box $pin]} {
        lappend feed [root $i]
      }
    }
  }
  set reached 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $avdd_shapes $i] layer box via
    if {[root $i] ni $feed} continue
    if {$via && [dict exists $cuts [$layer getName]]} {
      dict incr cuts [$layer getName]
    }
    if {$layer eq $pin_layer && [overlaps $box $pin_box]} {
      set reached 1
    }
  }
  if {!$reached} {
    lappend problems "no AVDD stack from the M9 pin reaches the sensor's pin"
  }
  dict for {level number} $cuts {
    if {$number < $avdd_cuts} {
      lappend problems "$number cuts on $level"
    }
  }

  foreach name [dict keys $shorts] {
    lappend problems "AVDD shorted to $name"
  }
}
result sensor_supply [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : \
  "AVDD from its M9 pin to the sensor with [join [dict values $cuts] /] cuts on [join $levels /], apart from VDD and VSS"}]

if {!$reported} {
  puts "check_layout: no item matches $items"
  exit 1
}
if {$failures} {
  puts "check_layout: $failures of $reported checks failed on $layout"
  exit 1
}
puts "check_layout: all $reported checks passed on $layout"
exit 0
