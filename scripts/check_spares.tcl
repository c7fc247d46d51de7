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

set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : "*"}]
set failures 0
proc result {name passed detail} {
  if {![llength [lmap pattern $::items {expr {[string match $pattern $name] ? 1 : [continue]}}]]} return
  puts [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc um {value} { format %.2f [expr {double($value) / [ord::microns_to_dbu 1.0]}] }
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

# spares that a change took into use, one name a line. without the list, as on the release's layout,
# no spare may be in use.
set change [info exists ::env(CHECK_TAKEN)]
set taken [dict create]
if {$change} {
  if {![file readable $::env(CHECK_TAKEN)]} {
    result taken_list 0 "no list of the spares that the change took ($::env(CHECK_TAKEN))"
  } else {
    foreach line [split [read [set file [open $::env(CHECK_TAKEN)]]][close $file] "\n"] {
      if {[string trim $line] ne {}} {
        dict set taken [string trim $line] 1
      }
    }
  }
}

# spares by group
set other_cells {}
set other_area 0.0
set flavours [dict create R 0 L 0 SL 0]
set groups [dict create]
set partners [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  if {[regexp {^spare_g(\d+)_(\w+)$} $name -> group kind]} {
    dict set groups $group $kind $inst
    continue
  }
  if {[regexp {^spare_revision_(\d+)$} $name -> bit]} {
    dict set partners $bit $inst
    continue
  }
  if {[spare $name]} {
    result spare_names 0 "$name fits no group and no revision bit"
    continue
  }
  if {[string match $revision_pattern $name] && [regexp {g_bit\\?\[(\d+)\\?\]} $name -> bit]} {
    dict set ties $bit $inst
  }
  lappend other_cells $inst
  set other_area [expr {$other_area + [area_um2 $master]}]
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

# spares in use
# a spare is in use once one of its outputs is on a net, as the ECO stage counts it, and a group's tie
# cell once its net reaches a cell that is no spare. a change may hold an input of a spare in use low on
# the tie net of another group. a spare in use is no longer a spare: it counts among the cells that need
# a group within reach, and its area among theirs.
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
proc use_of {inst group} {
  foreach iterm [signal_pins $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {![string match *_tie [$inst getName]]} {
      return "[pin_name $iterm] on [$net getName]"
    }
    if {[llength [$net getBTerms]]} {
      return "[pin_name $iterm] reaches a port"
    }
    foreach other [$net getITerms] {
      if {![string match spare_g* [[$other getInst] getName]]} {
        return "[pin_name $iterm] reaches [pin_name $other]"
      }
    }
  }
  return {}
}
proc drives_load {inst} {
  foreach iterm [signal_pins $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 1
    }
  }
  return 0
}
proc cell_function {master_name} {
  if {[regexp {^([A-Z0-9]+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $master_name -> base]} {
    return $base
  }
  return $master_name
}
set used [dict create]
set free_by_group [dict create]
set whole {}
set partly 0
set logic_cells $other_cells
set spare_area 0.0
dict for {group cells} $groups {
  set free [dict create]
  set in_use 0
  dict for {kind inst} $cells {
    set use [use_of $inst $group]
    if {$use ne {}} {
      dict set used $inst $use
      lappend logic_cells $inst
      incr in_use
      continue
    }
    set spare_area [expr {$spare_area + [area_um2 [$inst getMaster]]}]
    if {$kind ne "tie"} {
      dict incr free [cell_function [[$inst getMaster] getName]]
    }
  }
  dict set free_by_group $group $free
  if {$in_use} {
    incr partly
  } elseif {$group in $complete} {
    lappend whole $group
  }
}

# each revision bit is driven by its own tie cell or by its spare, and the other one is the spare
set drivers [dict create]
dict for {bit inst} $partners {
  if {[dict exists $ties $bit] && [drives_load $inst] && ![drives_load [dict get $ties $bit]]} {
    dict set drivers $bit $inst
    lappend logic_cells $inst
    set spare_area [expr {$spare_area + [area_um2 [[dict get $ties $bit] getMaster]]}]
  } else {
    set spare_area [expr {$spare_area + [area_um2 [$inst getMaster]]}]
  }
}

# coverage
# the distance from a cell to a group is the manhattan distance from the cell's centre to the farthest
# corner of the box around the group's cells as placed, all of them, also when some are in use. the rule
# holds on the groups as placed: every cell needs a group within reach. the spares that a change took are
# then counted apart, as the cells that have no free spare of some function within reach, and the unit
# table lists what is left in reach of each unit.
set reach [ord::microns_to_dbu $spare_reach]
set squares [dict create]
dict for {group cells} $groups {
  set xs {}
  set ys {}
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] x1 y1 x2 y2
  set key [list [expr {int(floor(($x1 + $x2) / 2.0 / $reach))}] [expr {int(floor(($y1 + $y2) / 2.0 / $reach))}]]
  dict lappend squares $key [list $group $x1 $y1 $x2 $y2 [expr {$group in $whole}]]
}

# free spares in reach of each unit's cells, by function. a fix anywhere in a unit can count on the
# fewest that any one of its cells has in reach; all those in reach of some cell of the unit are its
# pool. cells outside the top level's instances stand as the top level.
set functions [lmap {kind cell count} $spare_kinds {cell_function ${cell}_ASAP7_75t_$flavour}]
set counts_of_reach [dict create]
set fewest [dict create]
set pools [dict create]
set unit_cells [dict create]
set worst 0
set worst_cell {}
set uncovered {}
set without_whole 0
foreach inst $logic_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {int(floor($x / $reach))}]
  set line [expr {int(floor($y / $reach))}]
  set best {}
  set in_reach {}
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [list [expr {$column + $i}] [expr {$line + $j}]]
      if {![dict exists $squares $key]} continue
      foreach entry [dict get $squares $key] {
        lassign $entry group x1 y1 x2 y2 is_whole
        set distance [expr {max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2))}]
        if {$distance > $reach} continue
        lappend in_reach $group
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $group]
        }
      }
    }
  }
  if {$best eq {}} {
    incr without_whole
  } elseif {[lindex $best 0] > $worst} {
    set worst [lindex $best 0]
    set worst_cell "[$inst getName] to spare_g[lindex $best 1]"
  }

  set in_reach [lsort $in_reach]
  if {![dict exists $counts_of_reach $in_reach]} {
    set counts [lrepeat [expr {[llength $functions] + 1}] 0]
    foreach group $in_reach {
      set free [dict get $free_by_group $group]
      set index 0
      foreach function $functions {
        if {[dict exists $free $function]} {
          lset counts $index [expr {[lindex $counts $index] + [dict get $free $function]}]
        }
        incr index
      }
      if {$group in $whole} {
        lset counts end [expr {[lindex $counts end] + 1}]
      }
    }
    dict set counts_of_reach $in_reach $counts
  }
  set counts [dict get $counts_of_reach $in_reach]
  set missing [lmap function $functions count [lrange $counts 0 end-1] {expr {$count ? [continue] : $function}}]
  if {[llength $missing]} {
    lappend uncovered "[$inst getName] (no free [join $missing {, }])"
  }
  set unit [expr {[regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit] ? $unit : "top level"}]
  dict incr unit_cells $unit
  if {[dict exists $fewest $unit]} {
    dict set fewest $unit [lmap a [dict get $fewest $unit] b $counts {expr {min($a, $b)}}]
  } else {
    dict set fewest $unit $counts
  }
  foreach group $in_reach {
    dict set pools $unit $group 1
  }
}
set depleted [expr {[llength $uncovered] ? ", [llength $uncovered] of them without a free spare of every function in reach, such as [lindex $uncovered 0]" : ""}]
result coverage [expr {[llength $logic_cells] > 0 && !$without_whole}] \
  [expr {$without_whole ? "$without_whole of [llength $logic_cells] cells without a group within $spare_reach um$depleted" : \
    "[llength $logic_cells] cells, each within [um $worst] um of a group as placed (at most $spare_reach), the farthest $worst_cell$depleted"}]

# area
# the free spares against every other cell: a group partly in use counts only its free cells, and of
# each revision bit's pair the cell that does not drive the bit
set logic_area [expr {$other_area + [tcl::mathop::+ 0.0 {*}[lmap inst [dict keys $used] {area_um2 [$inst getMaster]}]]}]
dict for {bit inst} $drivers {
  set logic_area [expr {$logic_area + [area_um2 [$inst getMaster]] - [area_um2 [[dict get $ties $bit] getMaster]]}]
}
set share [expr {$logic_area > 0 ? $spare_area / $logic_area : 1.0}]
result spare_area [expr {$share <= $spare_share}] [format "%.2f um2 of free spares (%d whole groups, %d partly in use) against %.1f um2 of other cells, %.2f%% (at most %.0f%%)" \
  $spare_area [llength $whole] $partly $logic_area [expr {100 * $share}] [expr {100 * $spare_share}]]

# free spares by unit
set reach_report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$results/reports/spare_reach.txt"}]
set lines [list "free spares within $spare_reach um of the cells of each unit, as fewest for any one cell / all for the unit's cells" \
  [string trimright [format "%-22s %6s %-8s%s" unit cells groups [join [lmap function $functions {format %-8s $function}] {}]]]]
foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $unit_cells] "top level"]] \
    [lsearch -all -inline [dict keys $unit_cells] "top level"]] {
  set pool [dict create]
  set pool_whole 0
  if {![dict exists $pools $unit]} {
    dict set pools $unit {}
  }
  foreach group [dict keys [dict get $pools $unit]] {
    dict for {function count} [dict get $free_by_group $group] {
      dict incr pool $function $count
    }
    if {$group in $whole} {
      incr pool_whole
    }
  }
  set columns [list [format %-8s "[lindex [dict get $fewest $unit] end]/$pool_whole"]]
  set index 0
  foreach function $functions {
    lappend columns [format %-8s "[lindex [dict get $fewest $unit] $index]/[expr {[dict exists $pool $function] ? [dict get $pool $function] : 0}]"]
    incr index
  }
  lappend lines [format "%-22s %6d %s" $unit [dict get $unit_cells $unit] [string trimright [join $columns {}]]]
}
foreach line $lines {
  puts "      $line"
}
set written [expr {![catch {
  file mkdir [file dirname $reach_report]
  set file [open $reach_report w]
  puts $file [join $lines "\n"]
  close $file
}]}]
result unit_reach [expr {$written && [dict size $unit_cells] > 0}] [expr {$written ? "[dict size $unit_cells] units in $reach_report" : "$reach_report not written"}]

# ties and open outputs
proc open_output {iterm} {
  expr {[$iterm getNet] eq "NULL"}
}
set untied {}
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
  dict for {kind inst} $cells {
    if {$kind eq "tie" || [dict exists $used $inst]} continue
    foreach iterm [signal_pins $inst INPUT] {
      if {[$iterm getNet] ne $low} {
        lappend untied "[pin_name $iterm] is not on spare_g${group}_tie"
      }
    }
  }
  if {![dict exists $taken [$tie getName]]} {
    foreach iterm [$low getITerms] {
      set inst [$iterm getInst]
      if {!([string match spare_g${group}_* [$inst getName]] || [dict exists $used $inst]) || ([$iterm isOutputSignal] && $iterm ne $output)} {
        lappend untied "[pin_name $iterm] is on the tie net of spare_g$group"
      }
    }
  }
  if {[llength [$low getBTerms]]} {
    lappend untied "the tie net of spare_g$group reaches a port"
  }
}
result tied_inputs [expr {![llength $untied]}] [expr {[llength $untied] ? "[llength $untied] faults, such as [lindex $untied 0]" : \
  "every input of the free spares of [dict size $tie_nets] groups on its group's tie cell, and nothing else on those nets"}]

# a spare in use must be one that the change took, and each one that it took must be in use. on a
# change's layout the revision pairs are judged by revision_ties alone.
set stray {}
set idle {}
dict for {inst use} $used {
  if {![dict exists $taken [$inst getName]]} {
    lappend stray $use
  }
}
if {!$change} {
  dict for {bit inst} $partners {
    foreach iterm [signal_pins $inst OUTPUT] {
      if {![open_output $iterm]} {
        lappend stray "[pin_name $iterm] on [[$iterm getNet] getName]"
      }
    }
  }
}
foreach name [dict keys $taken] {
  if {[regexp {^spare_revision_\d+$} $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_g\d+_\w+$} $name]} {
    lappend idle "$name, which is no spare of a group"
  } elseif {![dict exists $used $inst]} {
    lappend idle "$name, which is still free"
  }
}
result open_outputs [expr {![llength $stray] && ![llength $idle]}] [expr {[llength $stray] ? "[llength $stray] outputs in use, such as [lindex $stray 0]" : \
  [llength $idle] ? "[llength $idle] spares taken but not in use, such as [lindex $idle 0]" : \
  [dict size $used] ? "every spare output open but those of the [dict size $used] spares that the change took" : "every spare output open"}]

# scan chains
# a spare flop is outside every chain when its scan input and scan enable are tied low. a free one also
# has its clock on its group's tie net and its output open.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set chained {}
set flops 0
set flops_used 0
dict for {group cells} $groups {
  dict for {kind inst} $cells {
    if {![[$inst getMaster] isSequential]} continue
    incr flops
    if {[dict exists $used $inst]} {
      incr flops_used
      foreach pin {SI SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![tied_low $iterm]} {
          lappend chained "[$inst getName]/$pin"
        }
      }
      continue
    }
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
  $flops_used ? "[expr {$flops - $flops_used}] free spare flops with SI, SE and CLK tied low and QN open, $flops_used in use with SI and SE tied low, in no chain" : \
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
set free_flops [expr {$flops - $flops_used}]
dict for {group cells} $groups {
  if {![dict exists $cells flop_0] || [dict exists $used [dict get $cells flop_0]]} continue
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
result spare_clock_leaves [expr {$wire_count > 0 && $free_flops > 0 && ![llength $far]}] \
  [expr {!$wire_count ? "no wire of the free-running clk network found" : [llength $far] ? \
    "[llength $far] of $free_flops free spare flops without a free-running clk wire within [um $clock_reach] um, the farthest $worst_flop" : \
    "$free_flops free spare flops, each within [um $worst] um of a free-running clk wire ([llength $free_nets] nets, [llength $leaves] of them leaves; at most [um $clock_reach]), the farthest $worst_flop"}]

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
# file's cells, and one of the two drives the bit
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
  set driver [expr {[dict exists $drivers $bit] ? $partner : $tie}]
  if {![drives_load $driver]} {
    lappend problems "bit $bit: neither its tie cell nor its spare drives a load"
  } elseif {[drives_load $partner] && [drives_load $tie]} {
    lappend problems "bit $bit: both its tie cell and its spare drive a load"
  } elseif {[string match TIEHI* [[$driver getMaster] getName]]} {
    set value [expr {$value | (1 << $bit)}]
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
  [format "%d bits read 0x%04X, %d of them from their spare, each tie abutting its spare in one row at %s %s, %s um from the centroid of %d register file cells" \
    $revision_bits $value [dict size $drivers] [um $x1] [um $y1] [um $distance] $count]}]

# spares unchanged since placement
# a spare in use keeps its cell and place but not its nets, and on a change's layout neither do the
# revision ties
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
    set inst [$block findInst $name]
    if {[dict exists $used $inst] || ($change && ([string match spare_revision_* $name] || [string match $revision_pattern $name]))} {
      set pins $now_pins
    }
    if {$master ne $now_master || $pins ne $now_pins} {
      lappend changed $name
    }
    if {$location ne $now_location || $orient ne $now_orient} {
      lappend moved $name
    }
  }
  result spares_kept [expr {![llength $changed]}] [expr {[llength $changed] ? "[llength $changed] changed since placement, such as [lindex $changed 0]" : \
    "[dict size $placed_records] spares and revision ties with the cells and nets they had at placement[expr {$change ? {, those in use and the revision ties with their cells} : {}}]"}]
  result spares_in_place [expr {![llength $moved]}] [expr {[llength $moved] ? "[llength $moved] moved since placement, such as [lindex $moved 0]" : \
    "every one where it was placed"}]
}

if {$failures} {
  puts "check_spares: $failures checks failed on $layout"
  exit 1
}
puts "check_spares: all checks passed on $layout"
exit 0
