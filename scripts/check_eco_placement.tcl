source flow/settings.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/place.def"}]
set new_cells_file [expr {[info exists ::env(CHECK_NEW_CELLS)] ? $::env(CHECK_NEW_CELLS) : "$results/eco_new_cells.txt"}]
set unit_distance 15.0

set lef_folder $platform/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $lef_folder/$macro.lef
}
read_lef $::env(SENSOR_LEF)
read_def $layout

set block [ord::get_db_block]
set failures 0
proc result {name passed detail} {
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc um {value} { ord::dbu_to_microns $value }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc center {inst} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# the cells that the ECO added, one name a line
if {![file exists $new_cells_file]} {
  puts "FAIL  new_cells              no list $new_cells_file"
  exit 1
}
set new_names [split [string trim [read [set file [open $new_cells_file]]][close $file]] "\n"]
set new [dict create]
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result new_cells 0 "$name is not in $layout"
    exit 1
  }
  dict set new $inst 1
}
result new_cells [expr {[dict size $new] > 0}] "[dict size $new] cells added by the ECO in $layout"

set by_unit [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $new $inst] && [regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    dict lappend by_unit $unit [center $inst]
  }
}

# each new cell of a unit stands in the whitespace next to that unit's cells
set far {}
set worst 0.0
foreach inst [dict keys $new] {
  if {![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] || ![dict exists $by_unit $unit]} continue
  lassign [center $inst] x y
  set nearest inf
  foreach point [dict get $by_unit $unit] {
    lassign $point u v
    set nearest [expr {min($nearest, abs($u - $x) + abs($v - $y))}]
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $unit_distance} {
    lappend far "[$inst getName] [format %.1f $nearest] um"
  }
}
result new_beside_unit [expr {![llength $far]}] [expr {[llength $far] ? \
  "[llength $far] new cells further than $unit_distance um from their unit, such as [lindex $far 0]" : \
  [format "every new cell of a unit within %.1f um of that unit's cells (at most %.1f)" $worst $unit_distance]}]

if {$failures} {
  puts "check_eco_placement: $failures checks failed on $layout"
  exit 1
}
puts "check_eco_placement: all checks passed on $layout"
exit 0
