# nets and cells of the patch
# new registers become scan flops of the same threshold voltage, as the floorplan stage swaps them
foreach name $eco_nets {
  odb::dbNet_create $block [db_name $name]
}
set new_cells {}
set new_registers {}
set near_of [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name unit register clock pins near
  if {$register} {
    register_clock $name $clock
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master_name -> vt]} {
      flow_fail "$change: register $name maps to $master_name, which has no scan twin"
    }
    set master_name SDFHx1_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "$change: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "$change: $master_name has no pin $pin"
    }
    rewire $iterm [find_net $reference [entry_point $pins $near]]
  }
  lappend new_cells $inst
  if {$near ne {}} {
    dict set near_of $inst [find_inst $near]
  }
  if {$register} {
    lappend new_registers [list $inst $clock]
  }
}
set unit_of_interest [dict create]
foreach inst $new_cells {
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    dict set unit_of_interest $unit 1
  }
}
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  rewire [[find_inst $name] findITerm $pin] [find_net $reference]
}
foreach entry $eco_disconnect {
  lassign $entry name pin
  rewire [[find_inst $name] findITerm $pin] NULL
}

# taps on release nets
# a release net that feeds two or more new inputs feeds them through one new buffer beside its driver,
# so that its release loads see a single added input
set new_inputs [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $release_inst [$driver getInst]]} continue
    dict lappend new_inputs $net $iterm
  }
}
set tap_buffers {}
set tap_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
dict for {net iterms} $new_inputs {
  if {[llength $iterms] < 2} continue
  incr index
  set buffer [odb::dbInst_create $block $tap_master ${change}_tap_$index]
  set tap_net [odb::dbNet_create $block ${change}_tap_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap_net
  foreach iterm $iterms {
    rewire $iterm $tap_net
  }
  lassign [inst_center [[$net getFirstOutput] getInst]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend tap_buffers $buffer
}
global_connect
puts "$change: [llength $new_cells] cells added, [llength $new_registers] of them registers, [llength $eco_reconnect] pins reconnected, [llength $tap_buffers] tap buffers on release nets"

# placement targets
# a new cell starts at the mean of the release cells on its nets, and a cell with none of them at
# the mean of the new cells it connects to. a cell of a unit whose mean lies more than 10 um from
# every cell of that unit starts at the unit's cell nearest to the mean instead, so the new logic
# stays in the whitespace beside its unit. a tie cell of a changed constant starts at the tie cell it
# replaces. detailed placement then moves only the new cells.
set unit_centers [dict create]
foreach inst $release_cells {
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] && [dict exists $unit_of_interest $unit]} {
    dict lappend unit_centers $unit [inst_center $inst]
  }
}
set unit_reach [ord::microns_to_dbu 10.0]

proc beside_unit {inst target} {
  if {![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] || ![dict exists $::unit_centers $unit]} {
    return $target
  }
  set best {}
  set nearest inf
  foreach point [dict get $::unit_centers $unit] {
    set d [distance $target $point]
    if {$d < $nearest} {
      set nearest $d
      set best $point
    }
  }
  expr {$nearest > $::unit_reach ? $best : $target}
}

set placed [dict create]
foreach inst $release_cells {
  dict set placed $inst 1
}
foreach inst $tap_buffers {
  dict set placed $inst 2
}
dict for {inst near} $near_of {
  $inst setLocation {*}[inst_center $near]
  $inst setPlacementStatus PLACED
  dict set placed $inst 2
}
for {set pass 0} {$pass < 6} {incr pass} {
  set targets [dict create]
  foreach inst $new_cells {
    if {[dict exists $near_of $inst]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[dict exists $free_clock [$net getName]]} continue
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor eq $inst || ![dict exists $placed $neighbor]} continue
        lassign [inst_center $neighbor] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set targets $inst [beside_unit $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    }
  }
  dict for {inst target} $targets {
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
    dict set placed $inst 2
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    flow_fail "$change: [$inst getName] connects to no placed cell"
  }
}

proc lock_release_cells {} {
  foreach inst $::release_cells {
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_release_cells {} {
  foreach inst $::release_cells status $::release_status {
    $inst setPlacementStatus $status
  }
}

lock_release_cells
detailed_placement

# clock and scan
# new registers hang on leaves of their own: each group that shares its nearest release register's
# clock leaf gets a copy of that leaf's buffer, driven from the leaf buffer's input, so the release
# leaves keep their loads. a new register takes the scan enable of that release register and joins a
# chain just before the nearest release register of that chain on the same free-running tree, in the
# place of a register of its own clock. the chains were balanced within one flop, and each takes a
# share of the new registers set from its starting length, so they stay so.
proc chain_index {inst} {
  set name [$inst getName]
  if {[dict exists $::chain_of $name]} {
    return [dict get $::chain_of $name]
  }
  dict get $::chain_of [string map {\\ {}} $name]
}

set chained_flops [dict create]
foreach entry $new_registers {
  set clock [lindex $entry 1]
  if {[dict exists $chained_flops $clock]} continue
  set flops {}
  foreach inst [release_flops $clock] {
    if {[dict exists $chain_of [$inst getName]] || [dict exists $chain_of [string map {\\ {}} [$inst getName]]]} {
      lappend flops $inst
    }
  }
  dict set chained_flops $clock $flops
  puts "$change: [llength $flops] release scan flops on the free-running $clock tree"
}

set total [expr {[tcl::mathop::+ {*}$chain_lengths] + [llength $new_registers]}]
set chain_count [llength $chain_lengths]
set room {}
foreach length [lsort -integer -decreasing $chain_lengths] index [lsort -integer -decreasing -indices $chain_lengths] {
  lappend room $index $length
}
set room_of [dict create]
set position 0
foreach {index length} $room {
  set target [expr {$total / $chain_count + ($position < $total % $chain_count ? 1 : 0)}]
  dict set room_of $index [expr {$target - $length}]
  incr position
}
puts "$change: chain lengths $chain_lengths, new flops per chain [lmap index [lsort -integer [dict keys $room_of]] {dict get $room_of $index}]"

set leaf_groups [dict create]
foreach entry $new_registers {
  lassign $entry inst clock
  set ranked [by_distance $inst [dict get $chained_flops $clock]]
  if {![llength $ranked]} {
    flow_fail "$change: no release scan flop on the $clock tree for [$inst getName]"
  }
  set nearest [lindex $ranked 0]
  set leaf_driver [[[$nearest findITerm CLK] getNet] getFirstOutput]
  dict lappend leaf_groups [$leaf_driver getInst] $inst
  rewire [$inst findITerm SE] [[$nearest findITerm SE] getNet]
  set successor ""
  foreach candidate $ranked {
    set chain [chain_index $candidate]
    if {[dict get $room_of $chain] > 0} {
      set successor $candidate
      break
    }
  }
  # a clock whose flops stand in a few chains only may leave none of them with room; the register
  # then joins the one of those chains with the most room, and the chains part by one more flop
  if {$successor eq ""} {
    set most -inf
    foreach candidate $ranked {
      set room [dict get $room_of [chain_index $candidate]]
      if {$room > $most} {
        set most $room
        set successor $candidate
      }
    }
    set chain [chain_index $successor]
    puts "$change: no chain of the $clock tree has room for [$inst getName], which joins chain $chain"
  }
  dict incr room_of $chain -1
  set scan_input [$successor findITerm SI]
  set previous [$scan_input getNet]
  rewire $scan_input [[$inst findITerm QN] getNet]
  rewire [$inst findITerm SI] $previous
  dict set chain_of [$inst getName] $chain
}

set clock_buffers {}
set index 0
dict for {driver registers} $leaf_groups {
  incr index
  set buffer [odb::dbInst_create $block [$driver getMaster] ${change}_clkbuf_$index]
  set leaf [odb::dbNet_create $block ${change}_clknet_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  set xs {}
  set ys {}
  foreach register $registers {
    rewire [$register findITerm CLK] $leaf
    lassign [inst_center $register] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  lappend clock_buffers $buffer
}
global_connect
puts "$change: [llength $clock_buffers] clock leaf buffers for the new registers"

# each new leaf buffer takes the size whose clock arrival at its registers at SS comes nearest that
# of the release leaf that it copies. the same buffer as the release leaf, lightly loaded, clocked new
# registers about 20 ps early, which timing models of the block do not follow.
estimate_parasitics -placement
set leaf_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}
set file [open $reports/${change}_clock_leaves.txt w]
puts $file [format "%-24s %-22s %10s %10s %8s" buffer master release new difference]
foreach buffer $clock_buffers driver [dict keys $leaf_groups] {
  set vt [lindex [split [[$driver getMaster] getName] _] end]
  set release_sink {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set release_sink [get_pins [$iterm getName]]
      break
    }
  }
  set target [get_property $release_sink arrival_max_rise]
  set sink [get_pins [[lindex [dict get $leaf_groups $driver] 0] getName]/CLK]
  set best {}
  foreach size $leaf_sizes {
    $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_$vt]
    set difference [expr {abs([get_property $sink arrival_max_rise] - $target)}]
    if {$best eq {} || $difference < [lindex $best 1]} {
      set best [list $size $difference]
    }
  }
  $buffer swapMaster [$db findMaster [lindex $best 0]_ASAP7_75t_$vt]
  puts $file [format "%-24s %-22s %10.1f %10.1f %8.1f" [$buffer getName] [[$buffer getMaster] getName] $target \
    [get_property $sink arrival_max_rise] [expr {[get_property $sink arrival_max_rise] - $target}]]
}
close $file
puts [read [set file [open $reports/${change}_clock_leaves.txt]]][close $file]
set lengths [lrepeat $chain_count 0]
dict for {name chain} $chain_of {
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
set lengths [lsort -integer $lengths]
puts "scan_stitch: [tcl::mathop::+ {*}$lengths] flops in $chain_count chains of [lindex $lengths 0] to [lindex $lengths end], [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]] lockup latches"

# repair of the new logic
# release cells keep their masters and places, and only nets of the change take buffers. release cells
# stay locked for the rest of the stage, since the repairs legalise what they insert.
proc hold_release_logic {} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst [$::block getInsts] {
    if {![dict exists $::placed $inst] || [dict get $::placed $inst] != 1} {
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach net [change_nets] {
    unset_dont_touch [get_nets [$net getName]]
  }
}

lock_release_cells
hold_release_logic
estimate_parasitics -placement
stage_figures ${change}_placed
repair_electrical $electrical_margin
repair_setup_and_hold $route_setup_margin $route_hold_margin
detailed_placement
check_placement -verbose
