set sensor [lindex [find_macros $sensor_pattern] 0]
if {$sensor eq {}} {
  error "sensor: no instance matches $sensor_pattern"
}
lassign [macro_size $sensor] sensor_width sensor_height

# sensor in the channel, below the aligner at the channel's vertical middle, pins facing south
set channel_middle [expr {($bank_bottom + $core_top) / 2}]
set sensor_x [expr {($channel_left + $channel_right - $sensor_width) / 2}]
set sensor_y [expr {$channel_middle - $sensor_below_middle - $sensor_height / 2}]
place_fixed $sensor [snap_down $sensor_x $core_left $site_width] [snap_row_down $sensor_y $sensor] R0
set box [$sensor getBBox]
set sensor_left [ord::dbu_to_microns [$box xMin]]
set sensor_bottom [ord::dbu_to_microns [$box yMin]]
set sensor_right [ord::dbu_to_microns [$box xMax]]
set sensor_top [ord::dbu_to_microns [$box yMax]]
set sensor_center_x [expr {($sensor_left + $sensor_right) / 2}]
set sensor_center_y [expr {($sensor_bottom + $sensor_top) / 2}]

# halo, closed to cells
set halo_left [expr {$sensor_left - $sensor_halo}]
set halo_bottom [expr {$sensor_bottom - $sensor_halo}]
set halo_right [expr {$sensor_right + $sensor_halo}]
set halo_top [expr {$sensor_top + $sensor_halo}]
create_blockage -region [list $halo_left $halo_bottom $halo_right $halo_top]
set halo_dbu [ord::microns_to_dbu $sensor_halo]
odb::dbBox_create $sensor $halo_dbu $halo_dbu $halo_dbu $halo_dbu

# pin corridors on M5, one under each signal pin, from the pin down through the halo, and a band of M4
# along the pins. the sensor's nets leave each pin on M5 and jog on M4 below the halo. a corridor no
# wider than its pin is a dead end for other nets, where one open bay across all the pins was taken by
# local nets as a routing channel. the band gives the global router a way into each pin's cell.
set corridor_top [expr {$sensor_bottom + $sensor_opening_margin}]
set band_bottom [expr {$sensor_bottom - $sensor_pin_band}]
set corridors {}
foreach iterm [$sensor getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} continue
  set pin [$iterm getBBox]
  lappend corridors [list [expr {[ord::dbu_to_microns [$pin xMin]] - $sensor_corridor_margin}] \
    [expr {[ord::dbu_to_microns [$pin xMax]] + $sensor_corridor_margin}]]
}
set corridors [lsort -real -index 0 $corridors]
set band_left [lindex $corridors 0 0]
set band_right [lindex $corridors end 1]

# routing blockages over sensor and halo, but for the corridors and the band
set closed [list [list $halo_left $corridor_top $halo_right $halo_top]]
set gaps {}
set left $halo_left
foreach corridor $corridors {
  lassign $corridor corridor_left corridor_right
  lappend gaps [list $left $halo_bottom $corridor_left $corridor_top]
  set left $corridor_right
}
lappend gaps [list $left $halo_bottom $halo_right $corridor_top]
set around_band [list \
  [list $halo_left $halo_bottom $halo_right $band_bottom] \
  [list $halo_left $band_bottom $band_left $corridor_top] \
  [list $band_right $band_bottom $halo_right $corridor_top]]

set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} { expr {int(round($value * $::dbu))} }
set tech [ord::get_db_tech]
foreach name $sensor_blocked_layers {
  set layer [$tech findLayer $name]
  set areas $closed
  if {$name eq $sensor_corridor_layer} {
    lappend areas {*}$gaps
  } elseif {$name eq $sensor_band_layer} {
    lappend areas {*}$around_band
  } else {
    lappend areas [list $halo_left $halo_bottom $halo_right $corridor_top]
  }
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    odb::dbObstruction_create $block $layer [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  }
}

# sensor clock domain beside the opening: its control, reset synchroniser and clock gate
proc module_insts {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}
set control_cells {}
foreach pattern $sensor_clock_units {
  lappend control_cells {*}[module_insts $pattern]
}
set control_height [expr {max(2.16, [cell_area $control_cells] / 0.4 / ($halo_right - $halo_left))}]
set control_height [expr {ceil($control_height / $row_height) * $row_height}]
set control_box [list $halo_left [expr {$halo_bottom - $control_height}] $halo_right $halo_bottom]
set control_region [odb::dbRegion_create $block sensor_control]
odb::dbBox_create $control_region {*}[lmap value $control_box {to_dbu $value}]
foreach inst $control_cells {
  $control_region addInst $inst
}

# region for the whole difference array, symmetric about the sensor centre: the channel's width, and the
# height that its cells need at the region density. halo and control box are cut out of it.
set array_cells [module_insts $sensor_module_pattern]
set array_width [expr {$channel_right - $channel_left - 2 * $site_width}]
set array_height [expr {[cell_area $array_cells] / $region_density / $array_width}]
set array_half_width [expr {$array_width / 2}]
set array_half_height [expr {max($array_height / 2, $sensor_center_y - [lindex $control_box 1] + 1.0)}]
set array_left [expr {$sensor_center_x - $array_half_width}]
set array_right [expr {$sensor_center_x + $array_half_width}]
set array_bottom [expr {max($core_bottom, $sensor_center_y - $array_half_height)}]
set array_top [expr {min($core_top, $sensor_center_y + $array_half_height)}]
set array_region [odb::dbRegion_create $block difference_array]
set cut_bottom [lindex $control_box 1]
foreach area [list \
    [list $array_left $array_bottom $array_right $cut_bottom] \
    [list $array_left $cut_bottom $halo_left $halo_top] \
    [list $halo_right $cut_bottom $array_right $halo_top] \
    [list $array_left $halo_top $array_right $array_top]] {
  odb::dbBox_create $array_region {*}[lmap value $area {to_dbu $value}]
}
foreach inst $array_cells {
  $array_region addInst $inst
}
puts [format "sensor: centre %.2f %.2f, difference array %d cells in %.1f x %.1f um" \
  $sensor_center_x $sensor_center_y [llength $array_cells] $array_width [expr {$array_top - $array_bottom}]]
