set role $::env(PORT_ROLE)
set folder $::env(PORT_REPORTS)
set corners {slow SS fast FF}

# interface of each port, by its name without the bit index
set groups {
  west_valid west_in  west_data west_in  west_pos west_in  west_ready west_out
  north_pix_valid north_pix_in  north_pix_data north_pix_in  north_pix_ready north_pix_out
  north_cmd_valid north_cmd_in  north_cmd_data north_cmd_in  north_cmd_ready north_cmd_out
  east_ready east_in  east_valid east_out  east_data east_out
  reg_req reg_in  reg_write reg_in  reg_addr reg_in  reg_wdata reg_in  reg_ack reg_out  reg_rdata reg_out
  sensor_code sensor_code_out
  test_mode test_in  scan_en test_in  scan_in test_in  scan_out scan_out
  rst_n reset_in  reg_rst_n reset_in  sensor_rst_n reset_in
}
set group_order {west_in west_out north_pix_in north_pix_out north_cmd_in north_cmd_out east_in east_out
  reg_in reg_out sensor_code_out test_in scan_out reset_in}

proc group_of {name} {
  set base [regsub {\[[0-9]+\]$} $name {}]
  if {![dict exists $::groups $base]} {
    error "port $name belongs to no interface"
  }
  dict get $::groups $base
}

if {$role eq "time"} {
  if {[catch {
    set corner $::env(PORT_CORNER)
    set tag [dict get $corners $corner]
    file mkdir $folder
    file delete $folder/ports_$tag.txt
    source flow/settings.tcl
    set parasitics [expr {[info exists ::env(PORT_PARASITICS)] ? $::env(PORT_PARASITICS) : "$results/handoff/ibc_search_$corner.spef"}]
    if {![file readable $parasitics]} {
      error "no parasitics in $parasitics"
    }
    source flow/openroad_views.tcl

    # the SPEF is read again after the constraints, since a load that they set is timed wrongly until then
    read_spef $parasitics
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $parasitics

    # open outputs of the spares and unused carry outputs have no wire, so only a driver with a load
    # must have parasitics
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
      error "unreadable or partial annotation: [string range $annotation 0 300]"
    }
    set unannotated 0
    foreach line [split $annotation "\n"] {
      if {![regexp {^\s+(\S+)$} $line -> name]} continue
      set driver [get_pins -quiet $name]
      if {![llength $driver]} {
        set driver [sta::get_port_pin [get_ports $name]]
      }
      set net [get_nets -quiet -of_objects $driver]
      if {$net in {{} NULL}} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
        incr unannotated
      }
    }
    if {$unannotated} {
      error "$unannotated loaded drivers without parasitics in $parasitics"
    }

    set clock_ports {}
    foreach clock [all_clocks] {
      lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }

    # worst setup and hold path of each port: from an input, or to an output
    set rows {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$name in $clock_ports || $direction ni {input output}} continue
      set group [group_of $name]
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach {side delay} {setup max hold min} {
        set worst {}
        foreach path_end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {$worst eq {} || [$path_end slack] < [$worst slack]} {
            set worst $path_end
          }
        }
        if {$worst eq {}} {
          lappend rows [list $side $group $name $direction none -]
          continue
        }
        set far [expr {$direction eq "input" ? [get_property $worst endpoint] : [get_property $worst startpoint]}]
        lappend rows [list $side $group $name $direction [format %.1f [expr {[$worst slack] * 1e12}]] [get_full_name $far]]
      }
    }

    set output [open $folder/ports_$tag.txt.part w]
    puts $output "corner $tag $parasitics"
    foreach row [lsort -index 2 $rows] {
      puts $output "port [join $row]"
    }
    close $output
    file rename -force $folder/ports_$tag.txt.part $folder/ports_$tag.txt
    puts "port_slacks: [llength $rows] port sides timed at $tag"
  } message]} {
    puts "port_slacks: $message"
    exit 1
  }
  exit 0
}

# ports without a path of their own in func, and why
# test_mode and scan_en are held at 0, which also holds scan_out low. the reset pins have no hold check.
# scan_in[0] enters chain 0 at a sensor_clk flop, and paths from clk to sensor_clk have no hold check.
set pathless {
  test_mode {setup hold}  scan_en {setup hold}  scan_out* {setup hold}
  rst_n hold  reg_rst_n hold  sensor_rst_n hold  scan_in[0] hold
}
# inputs that no register reads, as sign-off's configuration allows them
foreach name {west_pos[0] west_pos[1] west_pos[2] west_pos[3] north_cmd_data[26] north_cmd_data[27]
    north_cmd_data[28] north_cmd_data[29] north_cmd_data[30] north_cmd_data[31] reg_wdata[24] reg_wdata[25]
    reg_wdata[26] reg_wdata[27] reg_wdata[28] reg_wdata[29] reg_wdata[30] reg_wdata[31]} {
  dict set pathless $name {setup hold}
}

proc pathless {name side} {
  dict for {pattern sides} $::pathless {
    if {($name eq $pattern || [string match $pattern $name]) && $side in $sides} {
      return 1
    }
  }
  return 0
}

proc fail {message} {
  puts "port_slacks: $message"
  exit 1
}

# table of the interfaces, setup at SS and hold at FF, with the port and far end of each worst path
set failures {}
set worst {}
set names {}
foreach {tag side} {SS setup FF hold} {
  set path $folder/ports_$tag.txt
  if {![file readable $path]} {
    fail "no report $path"
  }
  set input [open $path]
  set lines [split [string trim [read $input]] "\n"]
  close $input
  if {![regexp {^corner (\S+) (\S+)$} [lindex $lines 0] -> corner parasitics] || $corner ne $tag} {
    fail "$path does not begin with its corner: [lindex $lines 0]"
  }
  dict set names $tag {}
  foreach line [lrange $lines 1 end] {
    if {![regexp {^port (setup|hold) (\S+) (\S+) (input|output) (none|-?[0-9]+\.[0-9]) (\S+)$} $line -> line_side group name direction slack far]} {
      fail "unreadable line in $path: $line"
    }
    if {$line_side ne $side} continue
    dict lappend names $tag $name
    set known [pathless $name $side]
    if {$slack eq "none"} {
      if {!$known} {
        lappend failures "$name has no $side path at $tag"
      }
      continue
    }
    if {$known} {
      lappend failures "$name has a $side path at $tag, which the list of ports without one denies"
    }
    if {$slack < 0} {
      lappend failures "$name misses $side at $tag by $slack ps"
    }
    set key [list $group $side]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $name $far]
    }
  }
  if {![llength [dict get $names $tag]]} {
    fail "no $side rows in $path"
  }
  puts "$side at $tag: [llength [dict get $names $tag]] ports, parasitics $parasitics"
}
if {[lsort [dict get $names SS]] ne [lsort [dict get $names FF]]} {
  fail "the reports of SS and FF name different ports"
}

puts ""
set layout "%-16s %9s  %-20s %-46s %9s  %-20s %s"
puts [format $layout interface "setup SS" port "endpoint or startpoint" "hold FF" port "endpoint or startpoint"]
foreach group $group_order {
  set cells {}
  foreach side {setup hold} {
    if {[dict exists $worst [list $group $side]]} {
      lassign [dict get $worst [list $group $side]] slack name far
      lappend cells [format %+.1f $slack] $name $far
    } else {
      lappend cells none - -
    }
  }
  puts [format $layout $group {*}$cells]
}

if {[llength $failures]} {
  puts ""
  foreach failure $failures {
    puts "port_slacks: FAIL $failure"
  }
  exit 1
}
puts "\nport_slacks: every port has its own paths, and none misses"
exit 0
