# spare groups
# the cells of group N are spare_gNNN_KIND_I and its tie cell spare_gNNN_tie, whose net holds every
# input of the group low. a spare's distance from a point is measured as the specification measures a
# group within reach of a cell: from the point to the farthest corner of the box around its group.
set group_boxes [dict create]
set group_low [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_(.+)$} [$inst getName] -> group kind]} continue
  set box [$inst getBBox]
  if {[dict exists $group_boxes $group]} {
    lassign [dict get $group_boxes $group] x1 y1 x2 y2
    dict set group_boxes $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$kind eq "tie"} {
    dict set group_low $group [output_net $inst]
  }
}

proc spare_group {inst} {
  if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    return $group
  }
  return {}
}

proc spare_box {inst} {
  set group [spare_group $inst]
  if {$group ne {}} {
    return [dict get $::group_boxes $group]
  }
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc box_reach {point box} {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  expr {max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2))}
}

proc spare_reach {point inst} {
  box_reach $point [spare_box $inst]
}

proc microns {value} {
  format %.1f [ord::dbu_to_microns $value]
}

proc where {point} {
  format "(%.1f, %.1f)" {*}[lmap value $point {ord::dbu_to_microns $value}]
}

# free spare cells
# a spare logic cell is free while none of its outputs drives a net, so a spare that an earlier change
# took into use is never taken again. the revision spares serve only their own bits, and the group's
# tie cell holds its inputs, so neither is in the pool. cells of one function differ only in drive
# strength and threshold voltage, which the name carries after the function (NAND2xp5_ASAP7_75t_R is
# a NAND2).
proc cell_function {master_name} {
  if {[regexp {^([A-Z0-9]+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $master_name -> base]} {
    return $base
  }
  return $master_name
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[spare_group $inst] eq {} || [string match spare_g*_tie [$inst getName]] || ![is_free $inst]} continue
  dict lappend free_spares [cell_function [[$inst getMaster] getName]] $inst
}
puts "$change: free spare cells by function: [join [lmap kind [lsort [dict keys $free_spares]] {
  format "%s %d" $kind [llength [dict get $free_spares $kind]]}] {, }]"

# functions that the patch needs
# a new register takes a spare of its own master's function or a spare scan flop (SDFH). a constant
# that is not a revision bit is driven by a spare inverter (1) or buffer (0) with its input on its
# group's tie-low net, since a group has no tie-high cell.
proc spare_kinds {master_name register} {
  set function [cell_function $master_name]
  if {$register && $function eq "DFFHQN"} {
    return [list $function SDFH]
  }
  switch $function {
    TIEHI {return INV}
    TIELO {return BUF}
  }
  return [list $function]
}

# the spare flops serve the core's clk alone. a new register of reg_clk or sensor_clk, or one behind a
# clock gate, needs a functional change.
set spare_flop_clocks {clk}
foreach entry $eco_cells {
  lassign $entry name master_name unit register clock
  if {$register && $clock ni $spare_flop_clocks} {
    flow_fail "$change: new register $name is clocked by $clock, and the spare flops serve only\
      [join $spare_flop_clocks {, }]; this change needs a functional change"
  }
}

# stand-ins: a spare of another function does a gate's work with some inputs held, 0 on its group's
# tie-low net and 1 from a spare inverter. it is taken where no spare of the gate's own function is
# within reach, so that a patch of many gates of one function can still be made.
set stand_ins {
  NOR2  {AOI21 {A A1 B B} {A2 1} OAI21 {A A1 B A2} {B 1} AOI22 {A A1 B B1} {A2 1 B2 1}}
  NAND2 {OAI21 {A A1 B B} {A2 0} AOI21 {A A1 B A2} {B 0} OAI22 {A A1 B B1} {A2 0 B2 0}
         AOI22 {A A1 B A2} {B1 0 B2 0}}
  INV   {NAND2 {A A} {B 1} NOR2 {A A} {B 0}}
  AOI21 {AOI22 {A1 A1 A2 A2 B B1} {B2 1}}
  OAI21 {OAI22 {A1 A1 A2 A2 B B1} {B2 0}}
}

set needed [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name unit register
  dict lappend needed [spare_kinds $master_name $register] $name
}
set short {}
dict for {kinds names} $needed {
  set free 0
  set function [lindex $kinds 0]
  if {[dict exists $stand_ins $function]} {
    lappend kinds {*}[lmap {kind map hold} [dict get $stand_ins $function] {set kind}]
  }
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

# nearest free spares
# the free spares of some kinds nearest a point, by the reach measure and then by their own centres,
# none further than the bound
set spare_bound [expr {[info exists ::env(ECO_SPARE_REACH)] ? $::env(ECO_SPARE_REACH) : 40.0}]

proc nearest_spares {kinds point count} {
  set ranked {}
  foreach kind $kinds {
    if {![dict exists $::free_spares $kind]} continue
    foreach inst [dict get $::free_spares $kind] {
      if {[dict exists $::taken_spares $inst]} continue
      lappend ranked [list [spare_reach $point $inst] [distance $point [inst_center $inst]] $inst]
    }
  }
  set ranked [lsort -integer -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]
  set bound [ord::microns_to_dbu $::spare_bound]
  set found {}
  foreach item [lrange $ranked 0 [expr {$count - 1}]] {
    if {[lindex $item 0] <= $bound} {
      lappend found [lindex $item 2]
    }
  }
  if {[llength $found] < $count} {
    set nearest [expr {[llength $ranked] ? [format "the nearest free one, %s, has %s um" \
      [[lindex $ranked 0 2] getName] [microns [lindex $ranked 0 0]]] : "none is free"}]
    return [list {} $nearest]
  }
  return [list $found {}]
}

# every spare taken, with what it serves, where and how far, for the report
set spare_lines [dict create]

proc take_spare {inst purpose point} {
  dict set ::taken_spares $inst 1
  dict set ::spare_lines $inst [format "%-48s %-28s %-24s %-16s %6s" $purpose [$inst getName] \
    [[$inst getMaster] getName] [where $point] [microns [spare_reach $point $inst]]]
  if {[info exists ::try_spares]} {
    lappend ::try_spares $inst
  }
}

proc release_spare {inst} {
  dict unset ::taken_spares $inst
  dict unset ::spare_lines $inst
}

# constants for the inputs of spares
# a constant 0 is the group's tie-low net. a constant 1 comes from a spare inverter whose input stays on
# its group's tie-low net, one for each group that needs it.
set high_nets [dict create]

proc spare_constant {level point} {
  set near [lindex [lsort -integer -index 0 [lmap {group box} $::group_boxes {
    list [box_reach $point $box] $group}]] 0 1]
  if {$level == 0} {
    return [dict get $::group_low $near]
  }
  if {[dict exists $::high_nets $near]} {
    return [dict get $::high_nets $near]
  }
  lassign [nearest_spares INV $point 1] found nearest
  if {![llength $found]} {
    flow_fail "$::change: a constant 1 at [where $point] needs a spare INV within $::spare_bound um, and $nearest"
  }
  set inverter [lindex $found 0]
  set net [odb::dbNet_create $::block ${::change}_high_$near]
  rewire [$inverter findITerm Y] $net
  take_spare $inverter "constant 1 for $near" $point
  dict set ::high_nets $near $net
  return $net
}

# mapping
# each cell of the patch takes the nearest free spare of its function to its target: the mean of the
# released cells and of the cells already mapped on its nets. a spare beyond ECO_SPARE_REACH is not
# taken, since the wires to it would cost the change more than its logic.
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

proc map_entry {entry target} {
  lassign $entry name master_name unit register clock pins near
  set kinds [spare_kinds $master_name $register]
  set function [cell_function $master_name]
  lassign [nearest_spares $kinds $target 1] found nearest
  set pin_map {}
  set held {}
  if {[string match TIE* $function]} {
    set pin_map [list [lindex $pins 0] Y]
  }
  if {![llength $found] && !$register && [dict exists $::stand_ins $function]} {
    set best {}
    foreach {kind map hold} [dict get $::stand_ins $function] {
      lassign [nearest_spares $kind $target 1] other
      if {![llength $other]} continue
      set reach [spare_reach $target [lindex $other 0]]
      if {$best eq {} || $reach < [lindex $best 0]} {
        set best [list $reach $other $map $hold $kind]
      }
    }
    if {$best ne {}} {
      lassign $best reach found pin_map held kind
      set name "$name (as $kind)"
    }
  }
  if {![llength $found]} {
    flow_fail "$::change: $name needs a spare [join $kinds { or }] within $::spare_bound um of [where $target],\
      and $nearest"
  }
  set spare [lindex $found 0]
  take_spare $spare $name $target
  set point [inst_center $spare]
  foreach {pin reference} $pins {
    set spare_pin [expr {[dict exists $pin_map $pin] ? [dict get $pin_map $pin] : $pin}]
    set iterm [$spare findITerm $spare_pin]
    if {$iterm eq "NULL"} {
      flow_fail "$::change: spare [$spare getName] ([[$spare getMaster] getName]) has no pin $spare_pin for $name"
    }
    set net [find_net $reference $point]
    if {[$iterm getNet] ne $net} {
      rewire $iterm $net
    }
    if {[lindex $reference 0] eq "new"} {
      dict lappend ::new_net_points [lindex $reference 1] $point
    }
  }
  foreach {pin level} $held {
    set net [spare_constant $level $point]
    if {[[$spare findITerm $pin] getNet] ne $net} {
      rewire [$spare findITerm $pin] $net
    }
  }
  if {$register} {
    lappend ::spare_registers [list $spare $clock $name]
  }
}

foreach name $eco_nets {
  odb::dbNet_create $block [db_name $name]
}
foreach entry $eco_disconnect {
  lassign $entry name pin
  rewire [[find_inst $name] findITerm $pin] NULL
}

# the cell whose nearest free spare lies farthest is mapped first, so that the cells with the fewest
# spares in reach are not left the far ones
proc nearest_free {entry target} {
  lassign $entry name master_name unit register
  set nearest inf
  foreach kind [spare_kinds $master_name $register] {
    if {![dict exists $::free_spares $kind]} continue
    foreach inst [dict get $::free_spares $kind] {
      if {![dict exists $::taken_spares $inst]} {
        set nearest [expr {min($nearest, [spare_reach $target $inst])}]
      }
    }
  }
  return $nearest
}

set pending $eco_cells
while {[llength $pending]} {
  set best {}
  foreach entry $pending {
    set target [target_of $entry]
    if {$target eq {}} continue
    set nearest [nearest_free $entry $target]
    if {$best eq {} || $nearest > [lindex $best 0]} {
      set best [list $nearest $entry $target]
    }
  }
  if {$best eq {}} {
    flow_fail "$change: [lindex $pending 0 0] connects to no placed cell"
  }
  lassign $best nearest entry target
  map_entry $entry $target
  set pending [lsearch -all -inline -not -exact $pending $entry]
}

foreach entry $eco_reconnect {
  lassign $entry name pin reference
  rewire [[find_inst $name] findITerm $pin] [find_net $reference]
}

# clocks of new registers
# a spare flop's clock pin joins the nearest wire of the free-running clk network: a net reached from
# the clk port through buffers and inverters alone, never behind a clock gate, and carrying clk
# uninverted. a leaf (a net that clocks registers) is taken where one is within the specification's
# spare clock reach, else a trunk net. the distance runs from the nearest point of the net's wires to
# the farthest corner of the flop's group box. the flop's scan enable and scan input stay on the
# group's tie-low net, so it joins no scan chain.
proc free_running_nets {port} {
  set nets {}
  set queue [list [list [[$::block findBTerm $port] getNet] 0]]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        incr registers
        continue
      }
      if {![regexp {^(BUF|INV)} $master -> kind]} continue
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$inverted ^ ($kind eq "INV")}]]
      }
    }
    if {!$inverted && [$net getFirstOutput] ne "NULL"} {
      lappend nets [list $net [expr {$registers > 0}]]
    }
  }
  return $nets
}

proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $boxes
}

# the reach measure from a wire: the point of the wire nearest the box's centre on each axis
proc wire_reach {box boxes} {
  lassign $box x1 y1 x2 y2
  set best inf
  foreach shape $boxes {
    lassign $shape u1 v1 u2 v2
    set x [expr {min(max(($x1 + $x2) / 2, $u1), $u2)}]
    set y [expr {min(max(($y1 + $y2) / 2, $v1), $v2)}]
    set best [expr {min($best, [box_reach [list $x $y] $box])}]
  }
  return $best
}

set clock_bound [ord::microns_to_dbu $spare_clock_reach]
set clock_leaves_used {}
set clock_wires [dict create]
foreach item $spare_registers {
  lassign $item inst clock name
  if {![dict exists $clock_wires $clock]} {
    dict set clock_wires $clock [lmap entry [free_running_nets $clock] {
      list {*}$entry [wire_boxes [lindex $entry 0]]}]
  }
  set box [spare_box $inst]
  set best {}
  foreach want_leaf {1 0} {
    foreach entry [dict get $clock_wires $clock] {
      lassign $entry net leaf boxes
      if {$leaf != $want_leaf} continue
      set reach [wire_reach $box $boxes]
      if {$reach <= $clock_bound && ($best eq {} || $reach < [lindex $best 1])} {
        set best [list $net $reach $leaf]
      }
    }
    if {$best ne {}} break
  }
  if {$best eq {}} {
    flow_fail "$change: no wire of the free-running $clock network within [microns $clock_bound] um of\
      [$inst getName] for $name"
  }
  lassign $best net reach leaf
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  rewire [$inst findITerm CLK] $net
  lappend clock_leaves_used [list $inst $name $net [expr {$leaf ? "leaf" : "trunk"}] $loads $reach]
}
puts "$change: [llength $spare_registers] new registers on spare flops, clocked from the free-running\
  clk network; they join no scan chain"

# skew and load of the nets that took a spare flop, once the wires are extracted
proc report_spare_clocks {path} {
  set file [open $path w]
  puts $file [format "%-28s %-36s %-6s %6s %6s %8s %10s %10s %8s %8s" spare net kind loads after um arrival \
    others skew slew]
  foreach item $::clock_leaves_used {
    lassign $item inst name net kind loads reach
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
      lappend arrivals [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
    set pin [get_pins [$inst getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : $arrival}]
    puts $file [format "%-28s %-36s %-6s %6d %6d %8s %10.1f %10.1f %8.1f %8.1f" [$inst getName] [$net getName] \
      $kind $loads [expr {$loads + 1}] [microns $reach] $arrival $mean [expr {$arrival - $mean}] \
      [get_property $pin slew_max_rise]]
  }
  close $file
  puts [read [set file [open $path]]][close $file]
}

# slew and load limits of the kit
# a pin's load limit is its max_capacitance in the slow corner's library, and every input carries the
# library's default_max_transition
set limit_cache [dict create]

proc liberty_limit {master pin} {
  if {[dict exists $::limit_cache $master $pin]} {
    return [dict get $::limit_cache $master $pin]
  }
  foreach path [dict get $::corner_libraries [lindex $::corner_names 0]] {
    set file [open $path rb]
    set text [read $file]
    close $file
    if {[string match *.gz $path]} {
      set text [zlib gunzip $text]
    }
    set start [string first "cell ($master)" $text]
    if {$start < 0} continue
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set cell [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [string map [list PIN $pin] {pin \(PIN\) \{[^{}]*max_capacitance : ([0-9.]+)}]
    if {![regexp $pattern $cell -> capacitance]} {
      set capacitance inf
    }
    if {![regexp {default_max_transition : ([0-9.]+)} $text -> transition]} {
      flow_fail "$::change: $path has no default_max_transition"
    }
    dict set ::limit_cache $master $pin [list $capacitance $transition]
    return [list $capacitance $transition]
  }
  flow_fail "$::change: no library holds $master"
}

# slew at each pin and load on the driver of a net, the worst of the scenes, in ps and fF
proc net_electrical {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin]} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  set load 0.0
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net]} {
    foreach scene $::scene_names {
      set load [expr {max($load, 1e15 * [sta::Net_capacitance $sta_net [sta::find_scene $scene] max])}]
    }
  }
  list $slew $load
}

# nets of the change whose slew or load is over the electrical margin and over what the release had
proc electrical_misses {} {
  set misses {}
  foreach net [change_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    if {[$net getWire] eq "NULL"} continue
    lassign [net_electrical $net] slew load
    lassign [liberty_limit [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]] load_limit slew_limit
    set share [expr {1.0 - $::electrical_margin / 100.0}]
    lassign [expr {[dict exists $::release_electrical $net] ? [dict get $::release_electrical $net] : {0 0}}] \
      release_slew release_load
    if {$slew > $share * $slew_limit && $slew > $release_slew + 0.5} {
      lappend misses [list $net slew $slew [expr {$share * $slew_limit}]]
    } elseif {$load > $share * $load_limit && $load > $release_load + 0.05} {
      lappend misses [list $net load $load [expr {$share * $load_limit}]]
    }
  }
  return $misses
}

# repair with spares
# a setup or hold miss on a path of the change, or a slew or load over its margin on a net of the change,
# is mended by wiring free spares into it: a spare buffer or two spare inverters, or the signal taken
# from a later point of the release's own buffering. each try is routed and timed on extracted wires,
# and kept only where it helps.
set repair_lines {}
set repair_index 0
set repair_attempts 16

# ends whose path crosses a net of the change or ends on a spare in use, and which are short of the
# margins. ends that the release already had as short, and that the change made no worse, are the
# release's own, so the release's figures of the same timing, without the bus or with it, are taken.
proc change_ends {setup_margin hold_margin {timing nobus}} {
  set keys [dict create]
  foreach net [change_nets] {
    dict set keys [string map {\\ {}} [$net getName]] 1
  }
  set ends [dict create]
  foreach delay {max min} margin [list $setup_margin $hold_margin] {
    foreach scene $::scene_names {
      foreach path_end [find_timing_paths -path_delay $delay -corner $scene -slack_max $margin \
                          -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path_end endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path_end slack]
        if {[dict exists $::failed_ends "$delay $name"]} continue
        if {[dict exists $ends "$delay $name"] && [lindex [dict get $ends "$delay $name"] 2] <= $slack} continue
        if {[dict exists $::release_short $timing $delay $name]
            && $slack >= [dict get $::release_short $timing $delay $name] - 0.5} continue
        set ours [expr {![get_property $pin is_port] && [dict exists $::taken_spares [lookup_inst [file dirname $name]]]}]
        foreach point [get_property $path_end points] {
          set net [get_nets -quiet -of_objects [get_property $point pin]]
          if {[llength $net] && [dict exists $keys [string map {\\ {}} [get_full_name $net]]]} {
            set ours 1
            break
          }
        }
        if {$ours} {
          dict set ends "$delay $name" [list $delay $name $slack $margin]
        }
      }
    }
  }
  lsort -real -index 0 [lmap item [dict values $ends] {list [expr {[lindex $item 2] - [lindex $item 3]}] {*}$item}]
}

proc end_slack {delay name} {
  get_property [sta::find_pin $name] [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
}

proc lookup_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  return $inst
}

proc sta_iterm {pin} {
  set name [get_full_name $pin]
  [find_inst [file dirname $name]] findITerm [file tail $name]
}

# nets that carry a net's value further along the release's own buffers, or a pair of its inverters
proc later_points {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $::release_inst $inst] || [dict exists $::taken_spares $inst]} continue
    set master [[$inst getMaster] getName]
    set output [output_net $inst]
    if {$output eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {[string match BUF* $master]} {
      lappend found $output
    } elseif {[string match INV* $master]} {
      foreach second [$output getITerms] {
        set next [$second getInst]
        if {[$second isInputSignal] && [string match INV* [[$next getMaster] getName]] && [dict exists $::release_inst $next]
            && ![string match spare_* [$next getName]] && [output_net $next] ne "NULL"} {
          lappend found [output_net $next]
        }
      }
    }
  }
  return $found
}

# pins that the change put on a net, which the release did not have there
proc is_change_pin {iterm} {
  set net [$iterm getNet]
  if {[dict exists $::release_pins $net]} {
    return [expr {![dict exists $::release_pins $net $iterm]}]
  }
  expr {![dict exists $::release_nets $net]}
}

proc change_pins {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [is_change_pin $iterm] ? $iterm : [continue]}}
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    rewire $iterm $net
  }
  return "[llength $iterms] pins to the later point [$net getName]"
}

# a spare buffer, or two spare inverters, in front of pins of one net, taken near the pins
proc insert_spares {iterms kinds} {
  set source [[lindex $iterms 0] getNet]
  set point [mean_point [lmap iterm $iterms {inst_center [$iterm getInst]}]]
  lassign [nearest_spares [lindex $kinds 0] $point [llength $kinds]] found
  if {![llength $found]} {
    return {}
  }
  set net $source
  foreach spare $found {
    incr ::repair_index
    set next [odb::dbNet_create $::block ${::change}_repair_$::repair_index]
    lappend ::created_nets $next
    take_spare $spare "repair of [$source getName]" $point
    rewire [$spare findITerm A] $net
    rewire [$spare findITerm Y] $next
    set net $next
  }
  foreach iterm $iterms {
    rewire $iterm $net
  }
  return "[join [lmap spare $found {$spare getName}] { and }] in front of [llength $iterms] pins of [$source getName]"
}

proc repair_candidates {delay name} {
  set worst {}
  foreach scene $::scene_names {
    foreach path_end [find_timing_paths -to [sta::find_pin $name] -path_delay $delay -corner $scene] {
      if {$worst eq {} || [get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
      }
    }
  }
  if {$worst eq {} || [get_property [sta::find_pin $name] is_port]} {
    return {}
  }
  set points [lmap point [get_property $worst points] {get_property $point pin}]
  set end [sta_iterm [lindex $points end]]
  set candidates {}
  if {$delay eq "min"} {
    foreach pin [lreverse $points] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set iterm [sta_iterm $pin]
      set net [$iterm getNet]
      if {![is_change_pin $iterm]} continue
      foreach later [later_points $net] {
        lappend candidates [list move_pins [list $iterm] $later]
      }
    }
    lappend candidates [list insert_spares [list $end] BUF] [list insert_spares [list $end] {INV INV}]
    return $candidates
  }
  set stages {}
  foreach pin $points {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    set iterm [sta_iterm $pin]
    set net [$iterm getNet]
    set side [lsearch -all -inline -not [change_pins $net] $iterm]
    if {[llength $side]} {
      foreach later [later_points $net] {
        lappend candidates [list move_pins $side $later]
      }
      lappend candidates [list insert_spares $side BUF]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $::touched $net]} {
      set delay_ps [expr {[get_property $pin arrival_max] - [get_property [get_pins [$driver getName]] arrival_max]}]
      lappend stages [list $delay_ps $iterm]
    }
  }
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 1] {
    lappend candidates [list insert_spares [list [lindex $stage 1]] BUF]
  }
  return $candidates
}

# a try is undone by putting every pin back on its former net, in the reverse order
proc undo_try {log} {
  unset ::rewire_log
  foreach entry [lreverse $log] {
    lassign $entry iterm net
    rewire $iterm $net
  }
  foreach net $::created_nets {
    dict unset ::touched $net
    odb::dbNet_destroy $net
  }
  foreach spare $::try_spares {
    release_spare $spare
  }
}

proc try_nets {log} {
  set nets [dict create]
  foreach entry $log {
    lassign $entry iterm net
    foreach candidate [list $net [$iterm getNet]] {
      if {$candidate ne "NULL"} {
        dict set nets $candidate 1
      }
    }
  }
  dict keys $nets
}

proc route_and_time {nets name} {
  route_again $nets $name
  close_halo_above
  extract_for_timing $::extraction_rules
  open_halo_above
}

# one try: the change is wired, routed and timed, and judged by the script given, else undone
proc path_report {delay name} {
  with_output_to_variable text {
    report_checks -path_delay $delay -to [sta::find_pin $name] -fields {slew cap} -digits 1
  }
  return $text
}

proc try_repair {candidate judge label} {
  set ::rewire_log {}
  set ::created_nets {}
  set ::try_spares {}
  set action [{*}$candidate]
  set log $::rewire_log
  if {$action eq {}} {
    undo_try $log
    unset ::try_spares
    return {}
  }
  route_and_time [try_nets $log] ${::change}_repair
  if {[{*}$judge]} {
    unset ::rewire_log ::try_spares
    lappend ::repair_lines "$label: $action"
    puts "$::change: repair, $label: $action"
    return $action
  }
  undo_try $log
  unset ::try_spares
  route_and_time [try_nets $log] ${::change}_repair
  puts "$::change: repair undone, $label: $action"
  return {}
}

proc timing_mended {delay name before other other_floor} {
  expr {[end_slack $delay $name] > $before + 0.5 && [end_slack $other $name] >= $other_floor}
}

proc electrical_mended {net} {
  expr {[lsearch -exact -index 0 [electrical_misses] $net] < 0}
}

proc mend_with_spares {setup_margin hold_margin} {
  set attempts 0
  while {1} {
    set ends [change_ends $setup_margin $hold_margin]
    if {![llength $ends]} break
    lassign [lindex $ends 0] short delay name slack margin
    set slack [end_slack $delay $name]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set other [expr {$delay eq "max" ? "min" : "max"}]
    set other_margin [expr {$delay eq "max" ? $hold_margin : $setup_margin}]
    set other_before [end_slack $other $name]
    set mended 0
    set before [path_report $delay $name]
    foreach candidate [repair_candidates $delay $name] {
      if {[incr attempts] > $::repair_attempts} break
      set judge [list timing_mended $delay $name $slack $other [expr {min($other_before, $other_margin)}]]
      set label [format "%s of %s, %.1f ps against %.1f" $check $name $slack $margin]
      if {[try_repair $candidate $judge $label] ne {}} {
        lset ::repair_lines end [format "%s, now %.1f ps\n\nbefore\n%s\nafter\n%s" [lindex $::repair_lines end] \
          [end_slack $delay $name] $before [path_report $delay $name]]
        set mended 1
        break
      }
    }
    if {!$mended} {
      dict set ::failed_ends "$delay $name" 1
      flow_fail [format "%s: no spare can mend the %s of %s, %.1f ps against a margin of %.1f ps (%s)" $::change \
        $check $name $slack $margin [path_text $delay $name]]
    }
  }
  set clock_nets [dict create]
  dict for {port entries} $::clock_wires {
    foreach entry $entries {
      dict set clock_nets [lindex $entry 0] 1
    }
  }
  foreach miss [electrical_misses] {
    lassign $miss net kind value limit
    set candidates {}
    set side [change_pins $net]
    if {[llength $side] && ![dict exists $clock_nets $net]} {
      foreach later [later_points $net] {
        lappend candidates [list move_pins $side $later]
      }
      lappend candidates [list insert_spares $side BUF]
    }
    set mended 0
    foreach candidate $candidates {
      set judge [list electrical_mended $net]
      if {[try_repair $candidate $judge [format "%s of %s, %.1f against %.1f" $kind [$net getName] $value $limit]] ne {}} {
        set mended 1
        break
      }
    }
    if {!$mended} {
      flow_fail [format "%s: no spare can mend the %s of net %s, %.1f against %.1f" $::change $kind [$net getName] \
        $value $limit]
    }
  }
}

proc path_text {delay name} {
  set worst {}
  foreach scene $::scene_names {
    foreach path_end [find_timing_paths -to [sta::find_pin $name] -path_delay $delay -corner $scene] {
      if {$worst eq {} || [get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
      }
    }
  }
  if {$worst eq {}} {
    return "no path"
  }
  join [lmap point [get_property $worst points] {get_full_name [get_property $point pin]}] { > }
}

# ends of the change's paths: what the spares in use and the moved revision bits fan out to
proc change_endpoints {} {
  set pins {}
  foreach inst [dict keys $::taken_spares] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$iterm getName]]
      }
    }
  }
  foreach entry $::eco_ties {
    set driver [[find_net [list old [lindex $entry 0]]] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend pins [get_pins [$driver getName]]
    }
  }
  if {![llength $pins]} {
    return {}
  }
  set names {}
  foreach pin [capture_endpoints $pins] {
    set name [get_full_name $pin]
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      lappend names $name
    }
  }
  lsort -unique $names
}

proc change_end_slacks {} {
  set slacks [dict create]
  foreach name [change_endpoints] {
    dict set slacks $name [list [end_slack max $name] [end_slack min $name]]
  }
  return $slacks
}

proc report_change_ends {path without with} {
  set file [open $path w]
  puts $file [format "%-64s %10s %10s %10s %10s" end setup hold "setup bus" "hold bus"]
  dict for {name slacks} $without {
    lassign $slacks setup hold
    if {$setup eq "inf" && $hold eq "inf"} continue
    lassign [expr {[dict exists $with $name] ? [dict get $with $name] : {NaN NaN}}] bus_setup bus_hold
    puts $file [format "%-64s %10.1f %10.1f %10.1f %10.1f" $name $setup $hold $bus_setup $bus_hold]
  }
  close $file
  puts [read [set file [open $path]]][close $file]
}
