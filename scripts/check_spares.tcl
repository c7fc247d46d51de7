source flow/settings.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/final.def"}]
set placed_layout [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$results/place.def"}]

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
proc result {name passed detail} {
  puts [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc um {value} { format %.2f [ord::dbu_to_microns $value] }
proc spare {name} { regexp {^spare_} $name }
proc area_um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# each spare and revision tie as it stands: cell, place and the nets of its pins
proc spare_record {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? {} : [$net getName]}]
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}
proc spare_records {block} {
  set records [dict create]
  foreach inst [$block getInsts] {
    if {[spare [$inst getName]] || [string match $::revision_pattern [$inst getName]]} {
      dict set records [$inst getName] [spare_record $inst]
    }
  }
  return $records
}

# placed layout, read first and dropped again
set placed_records {}
if {[file exists $placed_layout]} {
  read_def $placed_layout
  set placed_records [spare_records [ord::get_db_block]]
  odb::dbChip_destroy [[ord::get_db] getChip]
}

if {![file exists $layout]} {
  result layout 0 "no layout $layout"
  exit 1
}
read_def $layout
set block [ord::get_db_block]

# spares by group
set logic_cells {}
set logic_area 0.0
set flavours [dict create R 0 L 0 SL 0]
set groups [dict create]
set partners [dict create]
set ties [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  if {[regexp {^spare_g(\d+)_(\w+)$} $name -> group kind]} {
    dict set groups $group $kind $inst
    set spare_area [expr {$spare_area + [area_um2 $master]}]
    continue
  }
  if {[regexp {^spare_revision_(\d+)$} $name -> bit]} {
    dict set partners $bit $inst
    set spare_area [expr {$spare_area + [area_um2 $master]}]
    continue
  }
  if {[spare $name]} {
    result spare_names 0 "$name fits no group and no revision bit"
    continue
  }
  if {[string match $revision_pattern $name] && [regexp {g_bit\\?\[(\d+)\\?\]} $name -> bit]} {
    dict set ties $bit $inst
  }
  lappend logic_cells $inst
  set logic_area [expr {$logic_area + [area_um2 $master]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
result spares_found [expr {[dict size $groups] > 0 && [dict size $partners] > 0}] \
  "[dict size $groups] groups and [dict size $partners] revision spares in $layout"
if {![dict size $groups]} {
  puts "check_spares: no spares in $layout"
  exit 1
}

# group contents
set expected [dict create tie ${spare_tie}_ASAP7_75t_$flavour]
foreach {kind cell count} $spare_kinds {
  for {set index 0} {$index < $count} {incr index} {
    dict set expected ${kind}_$index ${cell}_ASAP7_75t_$flavour
  }
}
set complete {}
set problems {}
dict for {group cells} $groups {
  set wrong {}
  dict for {kind master} $expected {
    if {![dict exists $cells $kind]} {
      lappend wrong "no $kind"
    } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master} {
      lappend wrong "$kind is [[[dict get $cells $kind] getMaster] getName]"
    }
  }
  foreach kind [dict keys $cells] {
    if {![dict exists $expected $kind]} {
      lappend wrong "extra $kind"
    }
  }
  if {[llength $wrong]} {
    lappend problems "spare_g$group: [join $wrong {, }]"
  } else {
    lappend complete $group
  }
}
result group_kinds [expr {![llength $problems]}] [expr {[llength $problems] ? "[llength $problems] groups incomplete, such as [lindex $problems 0]" : \
  "[llength $complete] groups of [dict size $expected] cells, flavour _$flavour like most cells"}]

# coverage
# the distance from a cell to a group is the manhattan distance from the cell's centre to the farthest
# corner of the box around the group's cells
set reach [ord::microns_to_dbu $spare_reach]
set squares [dict create]
set boxes [dict create]
foreach group $complete {
  set xs {}
  set ys {}
  foreach inst [dict values [dict get $groups $group]] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  dict set boxes $group $box
  lassign $box x1 y1 x2 y2
  dict lappend squares [list [expr {($x1 + $x2) / 2 / $reach}] [expr {($y1 + $y2) / 2 / $reach}]] [list $group {*}$box]
}
set worst 0
set worst_cell {}
set uncovered {}
foreach inst $logic_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [list [expr {$x / $reach + $i}] [expr {$y / $reach + $j}]]
      if {![dict exists $squares $key]} continue
      foreach entry [dict get $squares $key] {
        lassign $entry group x1 y1 x2 y2
        set distance [expr {max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2))}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $group]
        }
      }
    }
  }
  if {$best eq {} || [lindex $best 0] > $reach} {
    lappend uncovered [$inst getName]
  } elseif {[lindex $best 0] > $worst} {
    set worst [lindex $best 0]
    set worst_cell "[$inst getName] to spare_g[lindex $best 1]"
  }
}
result coverage [expr {[llength $logic_cells] > 0 && ![llength $uncovered]}] \
  [expr {[llength $uncovered] ? "[llength $uncovered] of [llength $logic_cells] cells without a whole group within $spare_reach um, such as [lindex $uncovered 0]" : \
    "[llength $logic_cells] cells, each within [um $worst] um of a whole group (at most $spare_reach), the farthest $worst_cell"}]

# area
set share [expr {$logic_area > 0 ? $spare_area / $logic_area : 1.0}]
result spare_area [expr {$share <= $spare_share}] [format "%.2f um2 of spares against %.1f um2 of other cells, %.2f%% (at most %.0f%%)" \
  $spare_area $logic_area [expr {100 * $share}] [expr {100 * $spare_share}]]

# ties and open outputs
proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne $direction} continue
    lappend found $iterm
  }
  return $found
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc open_output {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}
set untied {}
set used {}
set tie_nets [dict create]
dict for {group cells} $groups {
  if {![dict exists $cells tie]} continue
  set tie [dict get $cells tie]
  set output [lindex [signal_pins $tie OUTPUT] 0]
  set low [$output getNet]
  if {$low eq "NULL"} {
    lappend untied "spare_g${group}_tie drives no net"
    continue
  }
  dict set tie_nets $group $low
  set wanted [list [pin_name $output]]
  dict for {kind inst} $cells {
    if {$kind eq "tie"} continue
    foreach iterm [signal_pins $inst INPUT] {
      lappend wanted [pin_name $iterm]
      if {[$iterm getNet] ne $low} {
        lappend untied "[pin_name $iterm] is not on spare_g${group}_tie"
      }
    }
    foreach iterm [signal_pins $inst OUTPUT] {
      if {![open_output $iterm]} {
        lappend used "[pin_name $iterm] drives [[$iterm getNet] getName]"
      }
    }
  }
  foreach iterm [$low getITerms] {
    if {[pin_name $iterm] ni $wanted} {
      lappend untied "[pin_name $iterm] is on the tie net of spare_g$group"
    }
  }
  if {[llength [$low getBTerms]]} {
    lappend untied "the tie net of spare_g$group reaches a port"
  }
}
dict for {bit inst} $partners {
  foreach iterm [signal_pins $inst OUTPUT] {
    if {![open_output $iterm]} {
      lappend used "[pin_name $iterm] drives [[$iterm getNet] getName]"
    }
  }
}
result tied_inputs [expr {![llength $untied]}] [expr {[llength $untied] ? "[llength $untied] faults, such as [lindex $untied 0]" : \
  "every input of [dict size $tie_nets] groups on its group's tie cell, and nothing else on those nets"}]
result open_outputs [expr {![llength $used]}] [expr {[llength $used] ? "[llength $used] outputs in use, such as [lindex $used 0]" : \
  "every spare output open"}]

# scan chains
# a spare flop is outside every chain when its scan input, scan enable and clock are on its group's
# tie net and its output is open
set chained {}
set flops 0
dict for {group cells} $groups {
  dict for {kind inst} $cells {
    if {![[$inst getMaster] isSequential]} continue
    incr flops
    foreach pin {SI SE CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![dict exists $tie_nets $group] || [$iterm getNet] ne [dict get $tie_nets $group]} {
        lappend chained "[$inst getName]/$pin"
      }
    }
    foreach iterm [signal_pins $inst OUTPUT] {
      if {![open_output $iterm]} {
        lappend chained [pin_name $iterm]
      }
    }
  }
}
result scan_chains [expr {$flops > 0 && ![llength $chained]}] [expr {[llength $chained] ? "[llength $chained] spare flop pins off the tie net, such as [lindex $chained 0]" : \
  "$flops spare flops with SI, SE and CLK tied low and QN open, in no chain"}]

# clock of the spare flops
# a spare flop's clock pin joins the nearest wire of the free-running clk network: a net reached from
# the clk port through buffers and inverters alone, carrying clk uninverted, a leaf where one is in
# reach, else a trunk. clock gates end the search. the spare flops serve the core only, so reg_clk and
# sensor_clk are not looked for.
set leaves {}
set free_nets {}
set port [$block findBTerm clk]
set queue [expr {$port eq "NULL" ? {} : [list [list [$port getNet] 0 {}]]}]
set visited [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted driver
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  if {!$inverted} {
    lappend free_nets $net
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
      continue
    }
    if {![regexp {^(BUF|INV)} [$master getName] -> kind]} continue
    foreach output [signal_pins $inst OUTPUT] {
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}] $inst]
      }
    }
  }
  if {$registers && !$inverted && $driver ne {}} {
    lappend leaves $driver
  }
}

# wire boxes of those nets, by 10 um squares
set wire_squares [dict create]
set square [ord::microns_to_dbu 10.0]
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set wire_count 0
foreach net $free_nets {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq {}} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
      for {set column [expr {[$shape xMin] / $square}]} {$column <= [$shape xMax] / $square} {incr column} {
        for {set line [expr {[$shape yMin] / $square}]} {$line <= [$shape yMax] / $square} {incr line} {
          dict lappend wire_squares [list $column $line] $box
        }
      }
      incr wire_count
    }
  }
}
set far {}
set worst 0
set worst_flop {}
set clock_reach [ord::microns_to_dbu $spare_clock_reach]
set rings [expr {int(ceil(double($clock_reach) / $square)) + 1}]
dict for {group cells} $groups {
  if {![dict exists $cells flop_0]} continue
  set box [[dict get $cells flop_0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  for {set i -$rings} {$i <= $rings} {incr i} {
    for {set j -$rings} {$j <= $rings} {incr j} {
      set key [list [expr {$x / $square + $i}] [expr {$y / $square + $j}]]
      if {![dict exists $wire_squares $key]} continue
      foreach wire_box [dict get $wire_squares $key] {
        lassign $wire_box x1 y1 x2 y2 name
        set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $name]
        }
      }
    }
  }
  if {$best eq {} || [lindex $best 0] > $clock_reach} {
    lappend far [expr {$best eq {} ? "spare_g${group}_flop_0 has no free-running clk wire within [um $clock_reach] um" : \
      "spare_g${group}_flop_0 [um [lindex $best 0]] um from [lindex $best 1]"}]
  }
  if {$best ne {} && [lindex $best 0] > $worst} {
    set worst [lindex $best 0]
    set worst_flop "spare_g${group}_flop_0 to [lindex $best 1]"
  }
}
foreach line $far {
  puts "      $line"
}
result spare_clock_leaves [expr {$wire_count > 0 && $flops > 0 && ![llength $far]}] \
  [expr {!$wire_count ? "no wire of the free-running clk network found" : [llength $far] ? \
    "[llength $far] of $flops spare flops without a free-running clk wire within [um $clock_reach] um, the farthest $worst_flop" : \
    "$flops spare flops, each within [um $worst] um of a free-running clk wire ([llength $free_nets] nets, [llength $leaves] of them leaves; at most [um $clock_reach]), the farthest $worst_flop"}]

# keep-outs: macros and their halo, hard blockages (sensor halo and narrow gaps)
set halo [ord::microns_to_dbu $spare_macro_halo]
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}] "the halo of [$inst getName]"]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "a placement blockage"]
}
set intruders {}
foreach inst [concat {*}[lmap cells [dict values $groups] {dict values $cells}] [dict values $partners]] {
  set box [$inst getBBox]
  foreach area $keep_out {
    lassign $area x1 y1 x2 y2 what
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend intruders "[$inst getName] in $what"
      break
    }
  }
}
result keep_outs [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] spares, such as [lindex $intruders 0]" : \
  "no spare within $spare_macro_halo um of a macro or on a placement blockage"}]

# revision ties
# each bit's tie cell abuts a spare tie of the other level in one row, within reach of the register
# file's cells
set problems {}
set value 0
set row {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  if {![dict exists $ties $bit] || ![dict exists $partners $bit]} {
    lappend problems "bit $bit lacks its tie or its spare"
    continue
  }
  set tie [dict get $ties $bit]
  set partner [dict get $partners $bit]
  set tie_master [[$tie getMaster] getName]
  set partner_master [[$partner getMaster] getName]
  if {[string map {TIEHI TIELO TIELO TIEHI} $tie_master] ne $partner_master} {
    lappend problems "bit $bit: $tie_master beside $partner_master"
  }
  if {[string match TIEHI* $tie_master]} {
    set value [expr {$value | (1 << $bit)}]
  }
  set net [[lindex [signal_pins $tie OUTPUT] 0] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    lappend problems "bit $bit: the tie cell drives nothing"
  }
  set a [$tie getBBox]
  set b [$partner getBBox]
  if {[$a yMin] != [$b yMin] || ([$a xMax] != [$b xMin] && [$b xMax] != [$a xMin])} {
    lappend problems "bit $bit: its spare does not abut the tie cell"
  }
  lappend row $a $b
}
if {[llength $row]} {
  set x1 [tcl::mathfunc::min {*}[lmap box $row {$box xMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $row {$box xMax}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $row {$box yMin}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $row {$box yMax}]]
  set width [tcl::mathop::+ {*}[lmap box $row {expr {[$box xMax] - [$box xMin]}}]]
  if {$y2 - $y1 > [ord::microns_to_dbu $row_height] || $x2 - $x1 != $width} {
    lappend problems "the revision ties do not form one unbroken row"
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
  set distance [expr {$count ? abs($sum_x / $count - ($x1 + $x2) / 2) + abs($sum_y / $count - ($y1 + $y2) / 2) : 1e12}]
  if {$distance > $reach} {
    lappend problems "the row stands [um $distance] um from the register file's cells"
  }
}
result revision_ties [expr {![llength $problems]}] [expr {[llength $problems] ? "[llength $problems] faults, such as [lindex $problems 0]" : \
  [format "%d bits read 0x%04X, each tie abutting its spare in one row at %s %s, %s um from the centroid of %d register file cells" \
    $revision_bits $value [um $x1] [um $y1] [um $distance] $count]}]

# spares unchanged since placement
if {![dict size $placed_records]} {
  result spares_kept 0 "no spares read from the placed layout $placed_layout"
  result spares_in_place 0 "no spares read from the placed layout $placed_layout"
} else {
  set records [spare_records $block]
  set changed {}
  set moved {}
  dict for {name record} $placed_records {
    if {![dict exists $records $name]} {
      lappend changed "$name removed"
      continue
    }
    lassign $record master location orient pins
    lassign [dict get $records $name] now_master now_location now_orient now_pins
    if {$master ne $now_master || $pins ne $now_pins} {
      lappend changed $name
    }
    if {$location ne $now_location || $orient ne $now_orient} {
      lappend moved $name
    }
  }
  result spares_kept [expr {![llength $changed]}] [expr {[llength $changed] ? "[llength $changed] changed since placement, such as [lindex $changed 0]" : \
    "[dict size $placed_records] spares and revision ties with the cells and nets they had at placement"}]
  result spares_in_place [expr {![llength $moved]}] [expr {[llength $moved] ? "[llength $moved] moved since placement, such as [lindex $moved 0]" : \
    "every one where it was placed"}]
}

if {$failures} {
  puts "check_spares: $failures checks failed on $layout"
  exit 1
}
puts "check_spares: all checks passed on $layout"
exit 0
