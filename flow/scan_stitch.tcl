set block [ord::get_db_block]
set libs [ord::get_db]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq {} || $net eq "NULL"} {
    return {}
  }
  return $net
}

# the clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [net_of $iterm]
    if {$net eq {}} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq {} || $driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
set domains {sensor_clk reg_clk clk}
set by_domain [dict create sensor_clk {} reg_clk {} clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF\[HL\]* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni $domains} {
    flow_fail "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  dict lappend by_domain $root $inst
}

# within a domain the flops follow a snake over vertical strips, so neighbours in a chain are
# neighbours on the die. domains come one after another and the clk domain last, so each chain
# crosses a domain at most twice and ends on a clk flop.
set strip [ord::microns_to_dbu 20.0]
set order {}
foreach domain $domains {
  set keyed {}
  foreach inst [dict get $by_domain $domain] {
    lassign [location $inst] x y
    set column [expr {$x / $strip}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [list [lindex $entry 2] $domain]
  }
}

# a synchroniser's first stage may feed its second stage and nothing else, so the second stage follows
# it in the chain, and no domain or chain ends between them
proc first_stage {inst} {
  string match {*.stage1*} [$inst getName]
}
proc second_stage {inst} {
  string match {*.stage2*} [$inst getName]
}
proc partner_name {inst} {
  set name [$inst getName]
  set base [string range $name 0 [expr {[string first .stage1 $name] - 1}]]
  foreach candidate [list [string map {.stage1 .stage2} $name] $base.stage2] {
    if {[$::block findInst $candidate] ne "NULL" && [$::block findInst $candidate] ne {}} {
      return $candidate
    }
  }
  return $base.stage2
}
set index 0
while {$index < [llength $order]} {
  set inst [lindex $order $index 0]
  if {[first_stage $inst]} {
    set partner [lsearch -exact -index 0 $order [$block findInst [partner_name $inst]]]
    if {$partner < 0} {
      flow_fail "scan_stitch: [$inst getName] has no second stage among the scan flops"
    }
    set entry [lindex $order $partner]
    set order [lreplace $order $partner $partner]
    if {$partner < $index} {
      incr index -1
    }
    set order [linsert $order [expr {$index + 1}] $entry]
  }
  incr index
}

# balanced chains, each within one flop of the others. where a cut would fall between the two stages,
# the nearest plain flop of that domain before them moves to the start of the next chain.
set total [llength $order]
set cut 0
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  incr cut [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set last [lindex $order [expr {$cut - 1}]]
  if {![first_stage [lindex $last 0]]} continue
  set plain [expr {$cut - 2}]
  while {$plain >= 0 && ([first_stage [lindex $order $plain 0]] || [second_stage [lindex $order $plain 0]]
                         || [lindex $order $plain 1] ne [lindex $last 1])} {
    incr plain -1
  }
  if {$plain < 0} {
    flow_fail "scan_stitch: no plain flop to move before [[lindex $last 0] getName]"
  }
  set entry [lindex $order $plain]
  set order [linsert [lreplace $order $plain $plain] $cut $entry]
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}
set index 0
foreach chain $chains {
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set inst [lindex $chain $position 0]
    if {![first_stage $inst]} continue
    set next [lindex $chain [expr {$position + 1}] 0]
    if {$next eq {} || [$next getName] ne [partner_name $inst]} {
      flow_fail "scan_stitch: chain $index does not take [$inst getName] straight to its second stage"
    }
  }
  incr index
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [net_of $iterm]
  if {$net eq {}} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq {} || $net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# stitching
set lockup [$libs findMaster ${lockup_master}_R]
set lockups 0
set index 0
foreach chain $chains {
  set previous {}
  set previous_domain {}
  foreach entry $chain {
    lassign $entry inst domain
    set si [$inst findITerm SI]
    set old [net_of $si]
    if {$old ne {}} {
      $si disconnect
    }
    if {$previous eq {}} {
      $si connect [port_net "scan_in\[$index\]"]
    } elseif {$domain ne $previous_domain} {
      # lockup latch on the launching flop's clock, so the next domain samples a stable value
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${index}_$lockups"]
      [$latch findITerm CLK] connect [net_of [$previous findITerm CLK]]
      [$latch findITerm D] connect [output_net $previous QN]
      set latch_net [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
      [$latch findITerm Q] connect $latch_net
      $si connect $latch_net
      $latch setLocation {*}[location $previous]
      $latch setPlacementStatus PLACED
      incr lockups
    } else {
      $si connect [output_net $previous QN]
    }
    set previous $inst
    set previous_domain $domain
  }

  # the RTL ties scan_out low. the port now takes the chain's last output through an AND with scan_en,
  # so it stays low and known in the functional mode, where the last flop may hold no reset value.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  set gate [odb::dbInst_create $block [$libs findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
  [$gate findITerm A] connect [output_net $previous QN]
  [$gate findITerm B] connect [port_net scan_en]
  set gated [odb::dbNet_create $block "scan_out_gate_${index}_y"]
  [$gate findITerm Y] connect $gated
  $bterm connect $gated
  $gate setLocation {*}[location $previous]
  $gate setPlacementStatus PLACED
  if {$tied ne {} && $tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  incr index
}
puts "scan_stitch: $total flops in $chain_count chains of [llength [lindex $chains end]] to [llength [lindex $chains 0]], $lockups lockup latches"

# scan_en tree: leaves of at most 24 pins, then levels of at most 16 buffers, by recursive bisection
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]
}

set scan_en_net [port_net scan_en]
set sinks {}
foreach iterm [$scan_en_net getITerms] {
  lassign [location [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
}
set level 0
set limit 24
set buffer_master [$libs findMaster BUFx4_ASAP7_75t_R]
while {[llength $sinks] > $limit} {
  set next {}
  set group 0
  foreach cluster [bisect $sinks $limit] {
    set name "scan_en_tree_${level}_$group"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set x 0
    set y 0
    foreach sink $cluster {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr group
  }
  set sinks $next
  set limit 16
  incr level
}
puts "scan_stitch: scan_en tree of $level levels"
