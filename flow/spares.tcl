set block [ord::get_db_block]
set libs [ord::get_db]
set core [$block getCoreArea]
set row_step [ord::microns_to_dbu $row_height]
set site_step [ord::microns_to_dbu $site_width]

proc area_um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# flavour of most cells
set flavours [dict create R 0 L 0 SL 0]
set logic_cells {}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lappend logic_cells $inst
  set logic_area [expr {$logic_area + [area_um2 $master]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
puts "spares: cells by flavour $flavours, spares take _$flavour"

proc spare_master {name} {
  set master [$::libs findMaster ${name}_ASAP7_75t_$::flavour]
  if {$master eq "NULL"} {
    flow_fail "spares: no cell ${name}_ASAP7_75t_$::flavour"
  }
  return $master
}

# group layout
# the cells of a group are shared out over a few rows, widest first, each into the shortest row
set entries [list [list [[spare_master $spare_tie] getWidth] tie [spare_master $spare_tie]]]
foreach {kind cell count} $spare_kinds {
  for {set index 0} {$index < $count} {incr index} {
    lappend entries [list [[spare_master $cell] getWidth] ${kind}_$index [spare_master $cell]]
  }
}
set group_rows [lrepeat $spare_group_rows {}]
set row_widths [lrepeat $spare_group_rows 0]
foreach entry [lsort -integer -decreasing -index 0 $entries] {
  set shortest 0
  for {set row 1} {$row < $spare_group_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
      set shortest $row
    }
  }
  lset group_rows $shortest [concat [lindex $group_rows $shortest] [list $entry]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $entry 0]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {$spare_group_rows * $row_step}]
set group_area 0.0
foreach entry $entries {
  set group_area [expr {$group_area + [area_um2 [lindex $entry 2]]}]
}

# rows, fixed cells and places kept free
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc take {x1 y1 x2 y2} {
  for {set y $y1} {$y < $y2} {incr y $::row_step} {
    dict lappend ::taken $y [list $x1 $x2]
  }
}
set halo [ord::microns_to_dbu $spare_macro_halo]
set keep_out {}
proc keep_out {box margin} {
  lappend ::keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    keep_out $box $halo
  } elseif {[$inst isFixed]} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    keep_out [$blockage getBBox] 0
  }
}
foreach region [$block getRegions] {
  if {[$region getName] in $spare_free_regions} {
    foreach box [$region getBoundaries] {
      keep_out $box 0
    }
  }
}

proc fits {x y width rows} {
  set right [expr {$x + $width}]
  set top [expr {$y + $rows * $::row_step}]
  foreach box $::keep_out {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x1 < $right && $y < $y2 && $y1 < $top} {
      return 0
    }
  }
  for {set row_y $y} {$row_y < $top} {incr row_y $::row_step} {
    if {![dict exists $::row_pieces $row_y]} {
      return 0
    }
    set inside 0
    foreach piece [dict get $::row_pieces $row_y] {
      lassign $piece left piece_right
      if {$left <= $x && $right <= $piece_right} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $::taken $row_y]} {
      foreach span [dict get $::taken $row_y] {
        lassign $span left span_right
        if {$x < $span_right && $left < $right} {
          return 0
        }
      }
    }
  }
  return 1
}

proc row_orient {x y} {
  foreach piece [dict get $::row_pieces $y] {
    lassign $piece left right orient
    if {$left <= $x && $x < $right} {
      return $orient
    }
  }
}

# search steps of four sites and one row, nearest first by manhattan distance
proc search_offsets {limit} {
  set step_x [expr {4 * $::site_step}]
  set reach_x [expr {$limit / $step_x}]
  set reach_y [expr {$limit / $::row_step}]
  set offsets {}
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
      set dx [expr {$i * $step_x}]
      set dy [expr {$j * $::row_step}]
      if {abs($dx) + abs($dy) <= $limit} {
        lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
  }
  lsort -integer -index 0 $offsets
}

# lower left corners of free places nearest a centre, on the site and row grid, at least spacing apart
proc find_spots {x y width rows offsets count spacing} {
  set left [expr {[$::core xMin] + round(double($x - $width / 2 - [$::core xMin]) / $::site_step) * $::site_step}]
  set bottom [expr {[$::core yMin] + round(double($y - $rows * $::row_step / 2 - [$::core yMin]) / $::row_step) * $::row_step}]
  set spots {}
  foreach offset $offsets {
    lassign $offset distance dx dy
    set spot_x [expr {$left + $dx}]
    set spot_y [expr {$bottom + $dy}]
    set apart 1
    foreach spot $spots {
      if {abs([lindex $spot 0] - $spot_x) + abs([lindex $spot 1] - $spot_y) < $spacing} {
        set apart 0
        break
      }
    }
    if {$apart && [fits $spot_x $spot_y $width $rows]} {
      lappend spots [list $spot_x $spot_y]
      if {[llength $spots] == $count} break
    }
  }
  return $spots
}
proc find_spot {x y width rows offsets} {
  lindex [find_spots $x $y $width $rows $offsets 1 0] 0
}

proc place_cell {inst x y} {
  $inst setOrient [row_orient $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# revision ties
# each bit's tie cell from the RTL gets a spare of the other level beside it, all in one row next to
# the register file
set revision_ties [dict create]
foreach inst [$block getInsts] {
  if {[string match $revision_pattern [$inst getName]] && [regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict set revision_ties $bit $inst
  }
}
set bits {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  lappend bits $bit
}
if {[lsort -integer [dict keys $revision_ties]] ne $bits} {
  flow_fail "spares: revision ties found for bits [lsort -integer [dict keys $revision_ties]], not 0 to [expr {$revision_bits - 1}]"
}
set sum_x 0
set sum_y 0
set count 0
foreach inst $logic_cells {
  if {![string match $revision_unit [$inst getName]] || [string match $revision_pattern [$inst getName]]} continue
  set box [$inst getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr count
}
set revision_width 0
foreach bit $bits {
  incr revision_width [expr {2 * [[[dict get $revision_ties $bit] getMaster] getWidth]}]
}
set spot [find_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}] $revision_width 1 \
  [search_offsets [ord::microns_to_dbu $spare_flow_reach]]]
if {$spot eq {}} {
  flow_fail "spares: no free row for the revision ties beside the register file"
}
lassign $spot x y
set spares {}
foreach bit $bits {
  set tie [dict get $revision_ties $bit]
  set other [$libs findMaster [string map {TIEHI TIELO TIELO TIEHI} [[$tie getMaster] getName]]]
  set partner [odb::dbInst_create $block $other spare_revision_$bit]
  place_cell $tie $x $y
  incr x [[$tie getMaster] getWidth]
  place_cell $partner $x $y
  incr x [$other getWidth]
  foreach inst [list $tie $partner] {
    $inst setDoNotTouch 1
  }
  [[$tie getFirstOutput] getNet] setDoNotTouch 1
  lappend spares $partner
}
take [lindex $spot 0] $y $x [expr {$y + $row_step}]
puts [format "spares: revision ties at %.3f %.3f, beside %d register file cells" \
  [ord::dbu_to_microns [lindex $spot 0]] [ord::dbu_to_microns $y] $count]

# reach
# the reach of a group from a cell is the manhattan distance from the cell's centre to the farthest
# corner of the group, which bounds the wire to any of its pins. it is measured from points at most
# 1 um apart, centred on each row piece, on every second row boundary. they stand within 0.64 um of
# any cell's centre, so that the cells that the clock trees and repair add later find a group too.
set reach [ord::microns_to_dbu $spare_flow_reach]
set points {}
set point_step [ord::microns_to_dbu 1.0]
dict for {row_y pieces} $row_pieces {
  if {(($row_y - [$core yMin]) / $row_step) % 2} continue
  foreach piece $pieces {
    lassign $piece left right
    set count [expr {int(ceil(double($right - $left) / $point_step))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend points [list [expr {$left + ($right - $left) * (2 * $index + 1) / (2 * $count)}] [expr {$row_y + $row_step}]]
    }
  }
}

# groups are looked up in squares of the reach, so a group in reach of a point is in its square or the next
set group_squares [dict create]
proc nearest_group {x y} {
  set best {}
  set column [expr {$x / $::reach}]
  set line [expr {$y / $::reach}]
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [list [expr {$column + $i}] [expr {$line + $j}]]
      if {![dict exists $::group_squares $key]} continue
      foreach group [dict get $::group_squares $key] {
        lassign $group name x1 y1 x2 y2
        set distance [expr {max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2))}]
        if {$best eq {} || $distance < $best} {
          set best $distance
        }
      }
    }
  }
  return $best
}
proc uncovered {points} {
  set found {}
  foreach point $points {
    lassign $point x y
    set distance [nearest_group $x $y]
    if {$distance eq {} || $distance > $::reach} {
      lappend found [list $x $y [expr {$distance eq {} ? 1e12 : $distance}]]
    }
  }
  return $found
}

# groups
# inputs go to the group's tie cell and outputs stay open. flops are held from the clock tree stage on,
# because the tree builder stops on a dont_touch flop.
set groups {}
proc place_group {x y} {
  set prefix [format "spare_g%03d" [llength $::groups]]
  set low [odb::dbNet_create $::block ${prefix}_low]
  set row_y $y
  foreach row $::group_rows {
    set cell_x $x
    foreach entry $row {
      lassign $entry width name master
      set inst [odb::dbInst_create $::block $master ${prefix}_$name]
      place_cell $inst $cell_x $row_y
      incr cell_x $width
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$name eq "tie" || [$iterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend ::spares $inst
    }
    incr row_y $::row_step
  }
  $low setDoNotTouch 1
  take $x $y [expr {$x + $::group_width}] [expr {$y + $::group_height}]
  set group [list $prefix $x $y [expr {$x + $::group_width}] [expr {$y + $::group_height}]]
  lappend ::groups $group
  set key [list [expr {($x + $::group_width / 2) / $::reach}] [expr {($y + $::group_height / 2) / $::reach}]]
  dict lappend ::group_squares $key $group
}

# lattice
# a group at the centre of each square of a grid turned by 45 degrees. a square holds the points within
# the radius of its centre in manhattan distance, so the squares tile the plane, and the radius leaves
# room for the group's own size.
set radius [expr {$reach - ($group_width + $group_height) / 2}]
set lattice_offsets [search_offsets [expr {$radius / 2}]]
set lattice_points 0
set point_squares [dict create]
foreach point $points {
  dict lappend point_squares [list [expr {[lindex $point 0] / $radius}] [expr {[lindex $point 1] / $radius}]] $point
}
for {set row 0} {[$core yMin] + $row * $radius < [$core yMax] + $radius} {incr row} {
  set y [expr {[$core yMin] + $row * $radius}]
  for {set x [expr {[$core xMin] + ($row % 2) * $radius}]} {$x < [$core xMax] + $radius} {incr x [expr {2 * $radius}]} {
    set near 0
    foreach i {-1 0 1} {
      foreach j {-1 0 1} {
        set key [list [expr {$x / $radius + $i}] [expr {$y / $radius + $j}]]
        if {![dict exists $point_squares $key]} continue
        foreach point [dict get $point_squares $key] {
          lassign $point point_x point_y
          if {abs($point_x - $x) + abs($point_y - $y) <= $radius} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} continue
    incr lattice_points
    set spot [find_spot $x $y $group_width $spare_group_rows $lattice_offsets]
    if {$spot ne {}} {
      place_group {*}$spot
    }
  }
}
set lattice_groups [llength $groups]

# groups added where the lattice left rows out
# around the point farthest from any group, the free place that brings the most points in reach wins
set fill_offsets [search_offsets $radius]
set missing [uncovered $points]
while {[llength $missing]} {
  lassign [lindex [lsort -real -decreasing -index 2 $missing] 0] x y
  set best {}
  set best_gain 0
  foreach spot [find_spots $x $y $group_width $spare_group_rows $fill_offsets 16 [ord::microns_to_dbu 2.0]] {
    lassign $spot x1 y1
    set x2 [expr {$x1 + $group_width}]
    set y2 [expr {$y1 + $group_height}]
    set gain 0
    foreach entry $missing {
      lassign $entry point_x point_y
      if {max(abs($point_x - $x1), abs($point_x - $x2)) + max(abs($point_y - $y1), abs($point_y - $y2)) <= $reach} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $spot
      set best_gain $gain
    }
  }
  if {$best eq {}} {
    flow_fail [format "spares: no free place for a group in reach of the row at %.2f %.2f" \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  place_group {*}$best
  set missing [uncovered [lmap entry $missing {lrange $entry 0 1}]]
}
set worst 0
foreach point $points {
  set worst [expr {max($worst, [nearest_group {*}$point])}]
}

# share of the area
set spare_area 0.0
foreach inst $spares {
  set spare_area [expr {$spare_area + [area_um2 [$inst getMaster]]}]
}
set share [expr {$spare_area / $logic_area}]
file mkdir $results/reports
set figures [open $results/reports/spares_figures.txt w]
puts $figures [format "flavour %s" $flavour]
puts $figures [format "group_cells %d" [llength $entries]]
puts $figures [format "group_um %.3f x %.3f" [ord::dbu_to_microns $group_width] [ord::dbu_to_microns $group_height]]
puts $figures [format "group_area_um2 %.3f" $group_area]
puts $figures [format "lattice_row_pitch_um %.3f" [ord::dbu_to_microns $radius]]
puts $figures [format "lattice_group_pitch_um %.3f" [ord::dbu_to_microns [expr {2 * $radius}]]]
puts $figures [format "lattice_points %d" $lattice_points]
puts $figures [format "lattice_groups %d" $lattice_groups]
puts $figures [format "added_groups %d" [expr {[llength $groups] - $lattice_groups}]]
puts $figures [format "groups %d" [llength $groups]]
puts $figures [format "spare_cells %d" [llength $spares]]
puts $figures [format "spare_area_um2 %.2f" $spare_area]
puts $figures [format "logic_area_um2 %.1f" $logic_area]
puts $figures [format "spare_share_pct %.2f" [expr {100 * $share}]]
puts $figures [format "worst_reach_um %.2f" [ord::dbu_to_microns $worst]]
close $figures
puts [read [set file [open $results/reports/spares_figures.txt]]][close $file]
if {$share > $spare_share} {
  flow_fail [format "spares: %.2f um2 of spares are %.2f%% of the cells' area" $spare_area [expr {100 * $share}]]
}
global_connect
