# free spare cells
# a spare cell (spare_*) is free while none of its outputs drives a net, so a spare that an earlier
# change took into use is never taken again. cells of one function differ only in drive strength and
# threshold voltage, which the name carries after the function (NAND2xp5_ASAP7_75t_R is a NAND2).
proc cell_function {master_name} {
  if {[regexp {^([A-Z0-9]+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $master_name -> base]} {
    return $base
  }
  return $master_name
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares [cell_function [[$inst getMaster] getName]] $inst
  }
}
puts "$change: free spare cells by function: [join [lmap kind [lsort [dict keys $free_spares]] {
  format "%s %d" $kind [llength [dict get $free_spares $kind]]}] {, }]"

# functions that the patch needs
# a new register takes a spare of its own master's function or a spare scan flop (SDFH)
proc spare_kinds {master_name register} {
  set function [cell_function $master_name]
  if {$register && $function eq "DFFHQN"} {
    return [list $function SDFH]
  }
  return [list $function]
}

set needed [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name unit register
  dict lappend needed [spare_kinds $master_name $register] $name
}
set short {}
dict for {kinds names} $needed {
  set free 0
  foreach kind $kinds {
    if {[dict exists $free_spares $kind]} {
      incr free [llength [dict get $free_spares $kind]]
    }
  }
  if {[llength $names] > $free} {
    lappend short "[llength $names] [join $kinds { or }] for $free free"
  }
}
if {[llength $short]} {
  flow_fail "$change: the patch needs more cells than the free spares provide: [join $short {, }]"
}

# mapping
# each cell of the patch takes the nearest free spare of its function to its target: the cell that it
# replaces, else the mean of the released cells and the cells already mapped on its nets. a spare
# further than mapping_reach (ECO_SPARE_REACH) from the target is not taken, since the wires to it would cost the change
# more than its logic.
set mapping_reach [expr {[info exists ::env(ECO_SPARE_REACH)] ? $::env(ECO_SPARE_REACH) : 40.0}]
set new_net_points [dict create]
set spare_registers {}

proc target_of {entry} {
  lassign $entry name master_name unit register clock pins near
  if {$near ne {}} {
    return [inst_center [find_inst $near]]
  }
  set points {}
  foreach {pin reference} $pins {
    lassign $reference kind net_name
    if {$kind eq "old"} {
      foreach iterm [[find_net $reference] getITerms] {
        lappend points [inst_center [$iterm getInst]]
      }
    } elseif {$kind eq "new" && [dict exists $::new_net_points $net_name]} {
      lappend points {*}[dict get $::new_net_points $net_name]
    }
  }
  mean_point $points
}

proc map_entry {entry target report} {
  lassign $entry name master_name unit register clock pins near
  set best {}
  set nearest inf
  foreach kind [spare_kinds $master_name $register] {
    if {![dict exists $::free_spares $kind]} continue
    foreach inst [dict get $::free_spares $kind] {
      if {[dict exists $::taken_spares $inst]} continue
      set d [distance $target [inst_center $inst]]
      if {$d < $nearest} {
        set nearest $d
        set best $inst
      }
    }
  }
  set reach [ord::microns_to_dbu $::mapping_reach]
  if {$best eq {} || $nearest > $reach} {
    set where [format "(%.1f, %.1f)" {*}[lmap value $target {ord::dbu_to_microns $value}]]
    set nearest_text [expr {$best eq {} ? "none is free" : \
      [format "the nearest free one, %s, stands %.1f um away" [$best getName] [ord::dbu_to_microns $nearest]]}]
    flow_fail "$::change: $name needs a spare [join [spare_kinds $master_name $register] { or }] within\
      $::mapping_reach um of $where, and $nearest_text"
  }
  dict set ::taken_spares $best 1
  set point [inst_center $best]
  foreach {pin reference} $pins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "$::change: spare [$best getName] ([[$best getMaster] getName]) has no pin $pin for $name"
    }
    rewire $iterm [find_net $reference $point]
    if {[lindex $reference 0] eq "new"} {
      dict lappend ::new_net_points [lindex $reference 1] $point
    }
  }
  if {$register} {
    lappend ::spare_registers [list $best $clock $name]
  }
  puts $report [format "%-48s %-24s %-28s %-24s %8.1f" $name $master_name [$best getName] \
    [[$best getMaster] getName] [ord::dbu_to_microns $nearest]]
}

foreach name $eco_nets {
  odb::dbNet_create $block [db_name $name]
}
foreach entry $eco_disconnect {
  lassign $entry name pin
  rewire [[find_inst $name] findITerm $pin] NULL
}

set report [open $reports/${change}_spares.txt w]
puts $report [format "%-48s %-24s %-28s %-24s %8s" cell master spare "spare master" um]
set pending $eco_cells
while {[llength $pending]} {
  set left {}
  foreach entry $pending {
    set target [target_of $entry]
    if {$target eq {}} {
      lappend left $entry
    } else {
      map_entry $entry $target $report
    }
  }
  if {[llength $left] == [llength $pending]} {
    close $report
    flow_fail "$change: [lindex $left 0 0] connects to no placed cell"
  }
  set pending $left
}
close $report
puts [read [set file [open $reports/${change}_spares.txt]]][close $file]

foreach entry $eco_reconnect {
  lassign $entry name pin reference
  rewire [[find_inst $name] findITerm $pin] [find_net $reference]
}

# clocks of new registers
# a spare flop is clocked from the leaf net of the nearest released register on its clock's
# free-running tree, which adds one load to that leaf. its scan enable is held low and its scan input
# stays tied, so it joins no scan chain.
set clock_leaves_used {}
foreach item $spare_registers {
  lassign $item inst clock name
  set ranked [by_distance $inst [release_flops $clock]]
  if {![llength $ranked]} {
    flow_fail "$change: no released register on the $clock tree for $name"
  }
  set nearest [lindex $ranked 0]
  if {[distance [inst_center $inst] [inst_center $nearest]] > [ord::microns_to_dbu $mapping_reach]} {
    flow_fail "$change: no leaf of the $clock tree within $mapping_reach um of [$inst getName] for $name"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set loads [llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  rewire [$inst findITerm CLK] $leaf
  set enable [$inst findITerm SE]
  if {$enable ne "NULL"} {
    set driver [[$enable getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_tie [$driver getInst] 0]} {
      rewire $enable [tie_net 0 [inst_center $inst]]
    }
  }
  lappend clock_leaves_used [list $inst $name $leaf [$nearest getName] $loads]
}
puts "$change: [llength $spare_registers] new registers on spare flops, clocked from leaves of their trees;\
  they join no scan chain"

# skew and load of the leaves that took a spare flop, once the wires are extracted
proc report_spare_clocks {path} {
  set file [open $path w]
  puts $file [format "%-28s %-40s %6s %6s %10s %10s %8s %8s" spare leaf loads after arrival leaf skew slew]
  foreach item $::clock_leaves_used {
    lassign $item inst name leaf neighbor loads
    set arrivals {}
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
      lappend arrivals [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
    set pin [get_pins [$inst getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $file [format "%-28s %-40s %6d %6d %10.1f %10.1f %8.1f %8.1f" [$inst getName] [$leaf getName] $loads \
      [expr {$loads + 1}] $arrival $mean [expr {$arrival - $mean}] [get_property $pin slew_max_rise]]
  }
  close $file
  puts [read [set file [open $path]]][close $file]
}
