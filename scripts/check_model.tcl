set role $::env(MODEL_ROLE)
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set folder $::env(MODEL_WORK)
set slack_file $folder/${role}_slacks.txt
file delete $slack_file

# mode constraints without the input drivers, as the timing model was written
proc filtered_constraints {source target dropped} {
  set input [open $source]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $target w]
  foreach line $lines {
    set command [lindex [split [string trim $line]] 0]
    if {$command ni $dropped} {
      puts $output $line
    }
  }
  close $output
}

proc time_text {value} {
  set value [sta::time_sta_ui $value]
  expr {abs($value) > 1e6 ? "none" : [format %.2f $value]}
}

# worst path from an input or to an output: slack, and the capture clock's latency where a path
# delay bound ends it
proc worst_path_end {port delay} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach path_end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
    if {$worst eq {} || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq {}} {
    return {none -}
  }
  list [time_text [$worst slack]] [expr {[$worst is_path_delay] ? [time_text [$worst target_clk_delay]] : "-"}]
}

# the worst slack at the port's own vertex is quick, but a port with no timed fanout shows a
# required time of zero there, so such a port is searched path by path
proc worst_slack_through {port delay} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set path [sta::vertex_worst_slack_path $vertex $delay]
  if {$path eq "NULL" || $path eq {} || [$path required] == 0} {
    return [lindex [worst_path_end $port $delay] 0]
  }
  time_text [$path slack]
}

# worst setup and hold slack of the paths through each port, clock sources left out
proc port_slacks {ports clock_ports} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      lassign [worst_path_end $port max] setup bound_latency
    } else {
      set setup [worst_slack_through $port max]
      set bound_latency -
    }
    dict set found $name [list $direction $setup [worst_slack_through $port min] $bound_latency]
  }
  return $found
}

proc write_slacks {path slacks} {
  set output [open $path.part w]
  dict for {name values} $slacks {
    puts $output "port $name [join $values]"
  }
  close $output
  file rename -force $path.part $path
}

if {$role eq "block"} {
  # routed block at one corner, with the libraries of the views
  source flow/settings.tcl
  source flow/openroad_views.tcl
  filtered_constraints constraints/$mode.sdc $folder/block.sdc {set_driving_cell}
  set ::clock_tree_built 1
  read_sdc $folder/block.sdc
  source $platform/setRC.tcl
  read_spef $::env(MODEL_PARASITICS)

  # this timer passes no clock edge through a clock gate whose test enable is held at 1, as in shift,
  # and leaves the registers behind it untimed. the layout tool and sign-off time them, so the test
  # enables are held at 0 here, which lets the clock through the gate as its enable allows.
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }

  # clock arrival at each budget's reference register, early and late, for the top's budgets
  set clock_ports {}
  set latencies {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    with_output_to_variable text [list report_arrival -digits 4 $::clock_arrival::chosen($key)]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "check_model: no rising arrival of $clock at $label: $text"
    }
    lappend latencies [list $clock $label $early $late]
  }
  if {![llength $latencies]} {
    error "check_model: the constraints name no reference register"
  }
  set output [open $folder/latencies.txt w]
  foreach entry $latencies {
    puts $output "latency [join $entry]"
  }
  close $output

  set ports [get_ports -filter "direction == input || direction == output"]
  set output [open $folder/ports.txt w]
  foreach port $ports {
    puts $output "[get_full_name $port] [get_property $port direction]"
  }
  close $output
  write_slacks $slack_file [port_slacks $ports $clock_ports]
} else {
  # timing model in a top that wires every port straight to the block
  read_liberty $::env(MODEL_LIBERTY)
  read_verilog $folder/top.v
  link_design ibc_search_top

  # the constraints of the model, without the input drivers
  filtered_constraints constraints/$mode.sdc $folder/top.sdc {set_driving_cell}

  # the budgets count from the block's reference registers, which the model does not show, so each
  # port delay moves by the clock arrival there, late for -max and early for -min
  set input [open $folder/latencies.txt]
  foreach line [split [string trim [read $input]] "\n"] {
    lassign $line keyword clock label early late
    dict set reference_arrivals $clock [dict create early $early late $late]
  }
  close $input
  proc shifted_delay {command direction args} {
    set at [lsearch -exact $args -clock]
    if {$at < 0 || ![dict exists $::reference_arrivals [lindex $args $at+1]]} {
      error "check_model: $command $args has no clock with a reference register"
    }
    set arrivals [dict get $::reference_arrivals [lindex $args $at+1]]
    set options [lrange $args 0 end-2]
    set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
    set others [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
    foreach side [expr {[llength $sides] ? $sides : {-max -min}}] {
      set arrival [dict get $arrivals [expr {$side eq "-max" ? "late" : "early"}]]
      set value [expr {$direction eq "input" ? [lindex $args end-1] + $arrival : [lindex $args end-1] - $arrival}]
      $command {*}$others $side $value [lindex $args end]
    }
  }
  rename ::set_input_delay ::model_set_input_delay
  rename ::set_output_delay ::model_set_output_delay
  proc ::set_input_delay {args} {shifted_delay ::model_set_input_delay input {*}$args}
  proc ::set_output_delay {args} {shifted_delay ::model_set_output_delay output {*}$args}
  read_sdc $folder/top.sdc

  # the clocks reach the model's pins through the top's bare wires
  set_propagated_clock [all_clocks]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  write_slacks $slack_file [port_slacks [get_ports -filter "direction == input || direction == output"] $clock_ports]
}
