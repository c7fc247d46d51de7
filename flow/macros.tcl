set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc find_macros {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set names [dict create]
  foreach inst $found {
    dict set names [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $names]] {dict get $names $name}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# origins go on the site grid and on the rows that put the signal pins on the tracks (pins_on_tracks).
# positions are rounded away from the neighbour already placed, so gaps never shrink below the spacing.
proc snap_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}
proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
proc snap_row_down {value inst} {
  set row [ord::microns_to_dbu $::row_height]
  set y [ord::microns_to_dbu [snap_down $value $::core_bottom $::row_height]]
  for {set step 0} {$step < 64} {incr step} {
    if {[pins_on_tracks [$inst getMaster] $y]} {
      return [ord::dbu_to_microns $y]
    }
    incr y -$row
  }
  error "macros: no row below $value um puts the pins of [$inst getName] on the tracks"
}
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# vector store along the north edge at the west corner, pins facing east
set vector_x $core_left
foreach inst [find_macros $vector_pattern] {
  lassign [macro_size $inst] width height
  set vector_bottom [snap_row_down [expr {$core_top - $height}] $inst]
  place_fixed $inst $vector_x $vector_bottom MY
  set vector_right [expr {$vector_x + $width}]
  set vector_x [snap_up [expr {$vector_right + $macro_spacing}] $core_left $site_width]
}

# reference banks in four columns of four around the channel, flush with the north edge
# inner columns face the channel; outer columns stand behind them facing the same way
set banks [find_macros $bank_pattern]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_block_width [expr {4 * $bank_width + 2 * $macro_spacing + $channel_width}]
set bank_left [expr {max(($core_left + $core_right - $bank_block_width) / 2, $vector_right + 2 * $macro_spacing)}]
set column_x [list [snap_up $bank_left $core_left $site_width]]
foreach gap [list $macro_spacing $channel_width $macro_spacing] {
  lappend column_x [snap_up [expr {[lindex $column_x end] + $bank_width + $gap}] $core_left $site_width]
}
set column_orientation {MY MY R0 R0}
set channel_left [expr {[lindex $column_x 1] + $bank_width}]
set channel_right [lindex $column_x 2]
set column_y [lrepeat 4 [expr {$core_top + $macro_spacing}]]
set index 0
foreach inst $banks {
  set column [expr {$index / 4}]
  set y [snap_row_down [expr {[lindex $column_y $column] - $macro_spacing - $bank_height}] $inst]
  lset column_y $column $y
  place_fixed $inst [lindex $column_x $column] $y [lindex $column_orientation $column]
  incr index
}
set bank_bottom [tcl::mathfunc::min {*}$column_y]

# source FIFO stacked in the north-east corner, pins facing west
set fifo_y [expr {$core_top + $macro_spacing}]
foreach inst [find_macros $source_pattern] {
  lassign [macro_size $inst] width height
  set fifo_y [snap_row_down [expr {$fifo_y - $macro_spacing - $height}] $inst]
  place_fixed $inst [snap_down [expr {$core_right - $width}] $core_left $site_width] $fifo_y R0
}

# rows under 14 um beside a macro get no taps, so every such gap between macros, or between a macro
# and the core edge, is closed to cells
foreach gap [narrow_gaps] {
  create_blockage -region [lmap value $gap {ord::dbu_to_microns $value}]
}
