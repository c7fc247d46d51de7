set reports $results/reports
file mkdir $reports

# timing at SS, ideal clocks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
set summary [open $reports/place_summary.txt w]
foreach clock {clk reg_clk sensor_clk} {
  foreach side {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -path_group $clock]
    set slack [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
    puts $summary "${name}_wns_${clock}_ps $slack"
  }
}
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]

# size
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary "cells $cells"
puts $summary "scan_flops $flops"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "core_um %.2f x %.2f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# worst setup paths by unit, from every endpoint under 100 ps
set units [dict create]
set counts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 100] {
  set pin [get_full_name [$path pin]]
  set unit [expr {[string first . $pin] > 0 ? [lindex [split $pin .] 0] : "output ports"}]
  if {![dict exists $units $unit] || [$path slack] < [lindex [dict get $units $unit] 0]} {
    dict set units $unit [list [$path slack] $pin [get_full_name [$path startpoint]]]
  }
  dict incr counts $unit
}
set by_unit [open $reports/place_paths_by_unit.rpt w]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] slack endpoint startpoint
  puts $summary [format "unit %-22s worst %7.1f ps, %5d endpoints under 100 ps, from %s" $unit [expr {$slack * 1e12}] \
    [dict get $counts $unit] $startpoint]
  puts $by_unit "### $unit"
  set target [get_pins -quiet $endpoint]
  if {![llength $target]} {
    set target [get_ports -quiet $endpoint]
  }
  with_output_to_variable text {report_checks -path_delay max -to $target -digits 1}
  puts $by_unit $text
}
close $by_unit

# routing estimate
with_output_to_variable text {global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose}
set file [open $reports/place_route.log w]
puts $file $text
close $file
set overflow {}
foreach line [split $text "\n"] {
  regexp {Overflow of the first routes: (\d+) tracks} $line -> first_overflow
  regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow
}
if {$overflow eq {}} {
  flow_fail "report: no overflow line in the global route's log"
}
puts $summary "route_overflow $overflow"
if {[info exists first_overflow]} {
  puts $summary "route_overflow_first_pass_tracks $first_overflow"
}
close $summary
puts [read [set file [open $reports/place_summary.txt]]][close $file]
