source flow/settings.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/final.def"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$results/final.spef"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$results/reports/check_clocks.rpt"}]
set clocks {clk reg_clk sensor_clk}
set sram_limit 50.0

set lef_folder $platform/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $lef_folder/$macro.lef
}
read_lef $::env(SENSOR_LEF)

# three corners
# the fakeram views are typical only, so the same file serves every corner under the SDC's 10% derate
set lib_folder $platform/lib/NLDM
set corners {ss SS tt TT ff FF}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $lib_folder/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $lib_folder/$macro.lib
  }
  read_liberty -corner $corner [file join [file dirname $::env(SENSOR_LEF)] thermal_droop_sensor_[string tolower $tag].lib]
}

read_def $layout
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $parasitics
}
set block [ord::get_db_block]

set failures 0
proc result {name passed detail} {
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# latest rising arrival of a clock pin, in ps
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "check_clocks: no rising clock arrival at [get_full_name $pin] in $corner: $text"
  }
  return $late
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# clock pins of the flops and SRAMs of each clock. the fakeram views carry no macro flag, so the macro
# test drops only the sensor, and all_registers gives no clock gate for the second test to drop.
set registers {}
foreach clock $clocks {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lappend pins $pin
  }
  dict set registers $clock $pins
}

# registers hung on the clock port's own net have no tree
proc untreed {port} {
  set count 0
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      incr count
    }
  }
  return $count
}

set table [format "%-11s %-6s %9s %9s %9s %9s %9s" clock corner registers min mean max spread]
foreach clock $clocks {
  set pins [dict get $registers $clock]
  set direct [untreed $clock]
  set lowest {}
  foreach corner [dict keys $corners] {
    set times [lmap pin $pins {arrival $pin $corner}]
    if {![llength $times]} {
      append table "\n[format "%-11s %-6s %9d" $clock $corner 0]"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    append table "\n[format "%-11s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] $low [mean $times] $high [expr {$high - $low}]]"
    if {$lowest eq {} || $low < $lowest} {
      set lowest $low
    }
  }
  result tree_$clock [expr {[llength $pins] > 0 && $direct == 0 && $lowest ne {} && $lowest > 0.0}] \
    [expr {![llength $pins] ? "no registers" : $direct ? "$direct registers on the port's own net" : \
      [format "%d registers, least insertion %.1f ps" [llength $pins] $lowest]}]
}

# registers that capture each SRAM's read data, found through the logic behind its outputs
proc capture_registers {inst} {
  set found {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set found [$cell getName] 1
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict keys $found
}

append table "\n\n[format "%-52s %-6s %8s %8s %8s %6s" SRAM corner clock capture offset count]"
set worst 0.0
set problems {}
set sram_count 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  incr sram_count
  set name [$inst getName]
  set captures {}
  foreach register [capture_registers $inst] {
    set pin [get_pins -quiet $register/CLK]
    if {[llength $pin]} {
      lappend captures $pin
    }
  }
  if {![llength $captures]} {
    lappend problems "$name has no capture registers"
    continue
  }
  set clock_pin [get_pins $name/clk]
  foreach corner [dict keys $corners] {
    set sram_time [arrival $clock_pin $corner]
    set capture_time [mean [lmap pin $captures {arrival $pin $corner}]]
    set offset [expr {$sram_time - $capture_time}]
    append table "\n[format "%-52s %-6s %8.1f %8.1f %8.1f %6d" $name $corner $sram_time $capture_time $offset [llength $captures]]"
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_place "$name at $corner"
    }
    if {abs($offset) > $sram_limit} {
      lappend problems [format "%s %.1f ps from its capture registers at %s" $name $offset $corner]
    }
  }
}
result sram_clocks [expr {$sram_count > 0 && ![llength $problems]}] \
  [expr {[llength $problems] ? "[llength $problems] misses, such as [lindex $problems 0]" : \
    [format "%d SRAMs within %.0f ps of their capture registers, worst %.1f ps (%s)" $sram_count $sram_limit $worst $worst_place]}]

file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file $table
close $file
puts $table

if {$failures} {
  puts "check_clocks: $failures checks failed on $layout"
  exit 1
}
puts "check_clocks: all checks passed on $layout"
exit 0
