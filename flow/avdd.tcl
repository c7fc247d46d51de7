set avdd [$block findNet AVDD]
$avdd setSpecial
$avdd setSigType POWER
set avdd_pin [$sensor findITerm AVDD]
set pin_box [$avdd_pin getBBox]

proc supply_boxes {layer} {
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        if {[$sbox getTechLayer] ne $layer} continue
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

proc box_is_free {box boxes margin} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 + $margin && $ox1 < $x2 + $margin && $y1 < $oy2 + $margin && $oy1 < $y2 + $margin} {
      return 0
    }
  }
  return 1
}

# the cut column: a free M7 track over the pin, at a height where M6, M7 and M8 are free of VDD and VSS
set m6 [$tech findLayer M6]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set cut_pitch [to_dbu 0.078]
set column_length [expr {($avdd_cuts - 1) * $cut_pitch + [to_dbu 0.032]}]
set pad_half [expr {$column_length / 2 + [to_dbu 0.011]}]
set margin [to_dbu 0.1]
set wide_margin [to_dbu 1.05]
set m8_half [expr {[to_dbu 0.5] / 2 > $pad_half ? [to_dbu 0.25] : $pad_half}]
set m9_half [to_dbu [expr {$grid_width_m9 / 2}]]
set m6_boxes [supply_boxes $m6]
set m7_boxes [supply_boxes $m7]
set m8_boxes [supply_boxes $m8]
set column {}
foreach x $free_x {
  if {$x - [to_dbu 0.05] < [$pin_box xMin] || $x + [to_dbu 0.05] > [$pin_box xMax]} continue
  for {set y [expr {[$pin_box yMin] + $pad_half}]} {$y + $pad_half <= [$pin_box yMax]} {incr y [to_dbu 0.054]} {
    set pad [list [expr {$x - [to_dbu 0.06]}] [expr {$y - $pad_half}] [expr {$x + [to_dbu 0.06]}] [expr {$y + $pad_half}]]
    # the M8 strip to the pin runs 2 um beside the wide VDD and VSS straps, so the wide-metal spacing
    # of 1 um holds for it, not the pad's
    set strip [list [expr {$x - $m9_half}] [expr {$y - $m8_half}] [expr {$x + $m9_half}] [expr {$y + $m8_half}]]
    if {[box_is_free $pad $m6_boxes $margin] && [box_is_free $pad $m7_boxes $margin] \
        && [box_is_free $strip $m8_boxes $wide_margin]} {
      set column [list $x $y]
      break
    }
  }
  if {$column ne {}} break
}
if {$column eq {}} {
  error "avdd: no free place for the via stack over the sensor's AVDD pin"
}
lassign $column column_x column_y

# M9 pin: a strap between the VDD and VSS straps, joined to the column by an M8 strip. the pin runs
# 4 um beside wide straps, so it keeps the wide-metal spacing too.
set m9_boxes [supply_boxes $m9]
set m9_length [to_dbu 4.0]
set pin_x {}
for {set step 0} {$step < 400} {incr step} {
  foreach x [list [expr {$column_x + $step * [to_dbu 0.08]}] [expr {$column_x - $step * [to_dbu 0.08]}]] {
    set strap [list [expr {$x - $m9_half}] [expr {$column_y - $m9_length / 2}] [expr {$x + $m9_half}] [expr {$column_y + $m9_length / 2}]]
    set strip [list [expr {min($column_x, $x) - $m9_half}] [expr {$column_y - $m8_half}] \
      [expr {max($column_x, $x) + $m9_half}] [expr {$column_y + $m8_half}]]
    if {[box_is_free $strap $m9_boxes $wide_margin] && [box_is_free $strip $m8_boxes $wide_margin]} {
      set pin_x $x
      break
    }
  }
  if {$pin_x ne {}} break
}
if {$pin_x eq {}} {
  error "avdd: no free M9 track near the sensor"
}

set swire [odb::dbSWire_create $avdd ROUTED]
odb::dbSBox_create $swire $m6 [expr {$column_x - [to_dbu 0.04]}] [expr {$column_y - $pad_half}] \
  [expr {$column_x + [to_dbu 0.04]}] [expr {$column_y + $pad_half}] STRIPE
odb::dbSBox_create $swire $m7 [expr {$column_x - [$m7 getWidth] / 2}] [expr {$column_y - $pad_half}] \
  [expr {$column_x + [$m7 getWidth] / 2}] [expr {$column_y + $pad_half}] STRIPE
odb::dbSBox_create $swire $m8 [expr {min($column_x, $pin_x) - $m9_half}] [expr {$column_y - $m8_half}] \
  [expr {max($column_x, $pin_x) + $m9_half}] [expr {$column_y + $m8_half}] STRIPE
odb::dbSBox_create $swire $m9 [expr {$pin_x - $m9_half}] [expr {$column_y - $m9_length / 2}] \
  [expr {$pin_x + $m9_half}] [expr {$column_y + $m9_length / 2}] STRIPE

# cuts: V5 to the pin, V6 and V7 through the M7 pad, V8 under the M9 pin
set first_cut [expr {$column_y - ($avdd_cuts - 1) * $cut_pitch / 2}]
for {set cut 0} {$cut < $avdd_cuts} {incr cut} {
  set y [expr {$first_cut + $cut * $cut_pitch}]
  foreach via {VIA56 VIA67 VIA78} {
    odb::dbSBox_create $swire [$tech findVia $via] $column_x $y STRIPE
  }
}
set m9_cut_pitch [to_dbu 0.114]
set first_cut [expr {$column_y - ($avdd_cuts - 1) * $m9_cut_pitch / 2}]
for {set cut 0} {$cut < $avdd_cuts} {incr cut} {
  odb::dbSBox_create $swire [$tech findVia VIA89] $pin_x [expr {$first_cut + $cut * $m9_cut_pitch}] STRIPE
}

set avdd_term [odb::dbBTerm_create $avdd AVDD]
$avdd_term setIoType INOUT
$avdd_term setSigType POWER
$avdd_term setSpecial
set avdd_bpin [odb::dbBPin_create $avdd_term]
odb::dbBox_create $avdd_bpin $m9 [expr {$pin_x - $m9_half}] [expr {$column_y - $m9_length / 2}] \
  [expr {$pin_x + $m9_half}] [expr {$column_y + $m9_length / 2}]
$avdd_bpin setPlacementStatus FIRM
puts [format "avdd: stack at %.3f %.3f, pin at %.3f" [ord::dbu_to_microns $column_x] \
  [ord::dbu_to_microns $column_y] [ord::dbu_to_microns $pin_x]]
