source flow/settings.tcl

# clock tree
# sign-off bounds clock slew at 60 ps at TT. the tree is built at SS, where a 60 ps target gave 46.8 ps
# at TT on route-11; 50 keeps about a third of the bound in hand at TT.
set clock_max_skew 30
set clock_max_slew 50
set cts_setup_margin 10
set cts_hold_margin 20

# repair margins
# a parent's flat timing reads hold inside a block 4 to 6 ps worse than the block alone, and a rebuild
# moves the worst hold end by a few ps more, so hold is repaired to 20 ps. route-11 ended with 312 ps of
# slew against the 320 ps limit at SS, so slew and load are repaired to 15% under their limits.
set route_setup_margin 10
set route_hold_margin 20
set electrical_margin 15

# frame-store bus
# the eco stage times the routed block with the bus on the reserved M7 tracks (couplings to it doubled
# late and dropped early) and mends the ends that keep less than these margins. the early allowance
# already takes every coupling to the bus away, so hold keeps the flat-timing share alone.
set bus_setup_margin 15
set bus_hold_margin 10
set bus_rounds 2

# technology and cells
set lef_folder $platform/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $lef_folder/$macro.lef
}
read_lef $::env(SENSOR_LEF)

# corners
# the flow repairs at slow and fast; typical serves the hand-off views only. the fakeram views are
# typical only, so the same file serves every corner under the SDC's 10% derate.
set lib_folder $platform/lib/NLDM
# a hand-off view is written with its own corner alone, since with both loaded the fast view takes
# the slow corner's clock-to-output
set corner_tags {slow SS typical TT fast FF}
set corner_libraries {}
set corner_names [expr {[info exists ::env(VIEW_CORNER)] ? [list $::env(VIEW_CORNER)] : {slow fast}}]
define_corners {*}$corner_names
foreach corner $corner_names {
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_folder/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_folder/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_folder/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_folder/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    lappend files $lib_folder/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    lappend files $lib_folder/$macro.lib
  }
  lappend files [file join [file dirname $::env(SENSOR_LEF)] thermal_droop_sensor_[string tolower $tag].lib]
  foreach file $files {
    read_liberty -corner $corner $file
  }
  dict set corner_libraries $corner $files
}

set_thread_count $threads
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

source flow/checks.tcl
source $::env(LAYOUT_HOOKS)

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
  write_sdc $::results/$name.sdc
}

# modes
# the functional constraints take the corners' own scenes. scan shift gets a scene at each corner
# too, so that hold between the domains, which shift times as one clock, is repaired with the rest.
# a hand-off view times one mode alone, VIEW_MODE (func by default).
set shift_sdc [file join [file dirname $::env(SDC_FILE)] shift.sdc]
set scene_names $corner_names
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set mode_constraints [dict create func $::env(SDC_FILE) shift $shift_sdc]

# the port budgets of the SDC follow the tree once clock_tree_built is set, so the SDC is read again after it
proc read_constraints {} {
  strict_queries
  if {[info exists ::env(VIEW_CORNER)]} {
    read_sdc [dict get $::mode_constraints $::view_mode]
  } else {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::shift_sdc
    foreach corner $::corner_names {
      if {"shift_$corner" ni $::scene_names} {
        define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
        lappend ::scene_names shift_$corner
      }
    }
    set_mode func
  }
  source $::platform/setRC.tcl
  # M8 and M9 carry only the grid, but reports stop without their values (PSM-0021); these are the
  # extraction rules' resistances
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
}

# figures of a stage, one line each, at both corners
proc stage_figures {stage} {
  set reports $::results/reports
  file mkdir $reports
  set figures [open $reports/${stage}_figures.txt w]
  foreach scene $::scene_names {
    puts $figures [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -corner $scene]]
    puts $figures [format "setup_tns_%s_ps %.1f" $scene [total_negative_slack -max -corner $scene]]
    puts $figures [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -corner $scene]]
    puts $figures [format "hold_tns_%s_ps %.1f" $scene [total_negative_slack -min -corner $scene]]
  }
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![string match {TAPCELL*} [$master getName]] && ![string match {FILLER*} [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts $figures "cells $cells"
  puts $figures [format "cell_area_um2 %.0f" $area]
  puts $figures [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
  close $figures
  foreach corner $::corner_names {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/${stage}_hold_$corner.rpt
  }
  set file [open $reports/${stage}_clocks.rpt w]
  foreach corner $::corner_names {
    with_output_to_variable text {report_clock_skew -digits 1 -corner $corner}
    with_output_to_variable latency {report_clock_latency -digits 1 -corner $corner}
    puts $file "corner $corner\n$text\n$latency"
  }
  close $file
  puts [read [set file [open $reports/${stage}_figures.txt]]][close $file]
}

# each SRAM's clock arrival against those of the registers that capture its read data
proc sram_clock_report {path} {
  set file [open $path w]
  puts $file [format "%-52s %8s %8s %8s %8s %6s" SRAM clock capture earliest latest count]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set cell [sta::find_instance [$inst getName]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set times {}
    foreach endpoint [capture_endpoints $outputs] {
      set clock_pin [get_pins -quiet -of_objects [$endpoint instance] -filter "name == CLK"]
      if {[llength $clock_pin]} {
        lappend times [get_property [lindex $clock_pin 0] arrival_max_rise]
      }
    }
    set sram_time [get_property [get_pins -of_objects $cell -filter "name == clk"] arrival_max_rise]
    puts $file [format "%-52s %8.1f %8.1f %8.1f %8.1f %6d" [$inst getName] $sram_time \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  close $file
}

# sensor halo
# no clock net but the sensor clock's may cross the halo on any layer. M1 to M5 are closed over it by
# the floorplan; while nets are routed, M6 and M7 over it are closed too, and opened again before the
# database is saved, so the reserved M7 tracks above it stay open to the top level.
proc halo_box {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::sensor_pattern [$inst getName]]} {
      set box [$inst getBBox]
    }
  }
  set halo [ord::microns_to_dbu $::sensor_halo]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

proc close_halo_above {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::halo_obstructions {}
  foreach name {M6 M7} {
    lappend ::halo_obstructions [odb::dbObstruction_create $block [$tech findLayer $name] {*}[halo_box]]
  }
}

proc open_halo_above {} {
  foreach obstruction $::halo_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::halo_obstructions {}
}

# nets of a clock: from its port through clock gates and every cell that is not a register or a macro
proc clock_network_nets {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set found [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [string match ICG* [$master getName]]
      if {[$master isBlock] || ([$master isSequential] && !$gate)} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict keys $found
}

proc check_sensor_halo {} {
  lassign [halo_box] x1 y1 x2 y2
  set allowed [clock_network_nets sensor_clk]
  set crossing {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach port {clk reg_clk} {
    foreach name [clock_network_nets $port] {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire eq "NULL" || $wire eq {}} continue
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
          lappend crossing $name
          break
        }
      }
    }
  }
  if {[llength $crossing]} {
    flow_fail "clock nets [lsort -unique $crossing] cross the sensor halo"
  }
  puts "check_sensor_halo: no clock net but those of sensor_clk ([llength $allowed] nets) crosses the halo"
}

# nets other than the sensor's that run through the sensor's pin opening on M1 to M5
# the M4 band along the pins joins the M5 corridors, and the detailed router can take a net up one
# corridor, along the band and down another. such nets are routed again with the band closed between the
# corridors for them, which the band must stay open for the global router's reach into the pins.
proc sensor_nets {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::sensor_pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne {}} {
        dict set names [$net getName] 1
      }
    }
  }
  return $names
}

proc opening_intruders {} {
  lassign [halo_box] x1 y1 x2 y2
  set own [sensor_nets]
  set lower {M1 M2 M3 M4 M5}
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $own [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq {}} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape xMin] >= $x2 || [$shape xMax] <= $x1 || [$shape yMin] >= $y2 || [$shape yMax] <= $y1} continue
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getName] in $lower} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

proc mend_sensor_opening {reports} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set intruders [opening_intruders]
  puts "sensor opening: [llength $intruders] other nets in it ([join $intruders {, }])"
  if {![llength $intruders]} return

  # the band between the corridors, closed on M4 while the intruders are routed again
  foreach inst [$block getInsts] {
    if {[string match $::sensor_pattern [$inst getName]]} {
      set sensor $inst
    }
  }
  set sensor_bottom [[$sensor getBBox] yMin]
  set band_bottom [expr {$sensor_bottom - [ord::microns_to_dbu $::sensor_pin_band]}]
  set band_top [expr {$sensor_bottom + [ord::microns_to_dbu $::sensor_opening_margin]}]
  set margin [ord::microns_to_dbu $::sensor_corridor_margin]
  set corridors {}
  foreach iterm [$sensor getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend corridors [list [expr {[$pin xMin] - $margin}] [expr {[$pin xMax] + $margin}]]
  }
  set corridors [lsort -integer -index 0 $corridors]
  set m4 [$tech findLayer $::sensor_band_layer]
  set closed {}
  for {set index 1} {$index < [llength $corridors]} {incr index} {
    set left [lindex $corridors [expr {$index - 1}] 1]
    set right [lindex $corridors $index 0]
    if {$right > $left} {
      lappend closed [odb::dbObstruction_create $block $m4 $left $band_bottom $right $band_top]
    }
  }

  global_route -start_incremental
  foreach name $intruders {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/sensor_opening_drc.rpt -verbose 1
  foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
  }
  set left [opening_intruders]
  if {[llength $left]} {
    flow_fail "sensor opening: [join $left {, }] still run through the pin opening"
  }
  puts "sensor opening: [llength $intruders] nets routed again around the opening"
}
