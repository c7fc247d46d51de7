source flow/setup.tcl
read_db $results/global_place.odb
set block [ord::get_db_block]

set missed 0
proc expect_failure {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "PASS  $name stops the flow: $message"
  } else {
    puts "FAIL  $name let a bad input through"
    incr ::missed
  }
}

# a constraint with a port name that matches nothing
set planted $results/gates/planted.sdc
file mkdir [file dirname $planted]
set text [read [set file [open $::env(SDC_FILE)]]][close $file]
set file [open $planted w]
puts $file [string map {{west_data[*]} {west_dat[*]}} $text]
close $file
expect_failure constraint_query {
  strict_queries
  read_sdc $planted
}

# an endpoint without a constraint
read_constraints
unset_output_delay -clock clk [get_ports east_valid]
expect_failure unconstrained_endpoint {check_constraints $results/gates/check_setup.rpt}

# a bank moved 1 um east, off the site grid and nearer its neighbour
set bank [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [string match $bank_pattern [$inst getName]] ? $inst : [continue]}}] 0]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + [ord::microns_to_dbu 1.0]}] $y
$bank setPlacementStatus FIRM
expect_failure macro_placement {check_macros}
$bank setPlacementStatus PLACED
$bank setLocation $x $y
$bank setPlacementStatus FIRM

# the same bank one row lower, on the rows but with its pins off the M4 tracks
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y - [ord::microns_to_dbu $row_height]}]
$bank setPlacementStatus FIRM
expect_failure macro_pin_tracks {check_macros}

# the same bank 12 nm lower than the floorplan put it
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y - 12}]
$bank setPlacementStatus FIRM
expect_failure macro_position {check_macros_at $results/floorplan.def}
$bank setPlacementStatus PLACED
$bank setLocation $x $y
$bank setPlacementStatus FIRM

# a cell moved into the first narrow gap. global placement leaves cells in the gaps, which only the
# legalizer takes out, so the placement is made legal and must pass first.
detailed_placement
check_keep_outs
set moved [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}] 0]
lassign [$moved getLocation] moved_x moved_y
lassign [lindex [narrow_gaps] 0] x1 y1 x2 y2
$moved setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
expect_failure keep_out {check_keep_outs}
$moved setLocation $moved_x $moved_y

# a cell whose VDD pin is left open
set cell [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}] 0]
[$cell findITerm VDD] disconnect
expect_failure supply_pin {check_supplies}

if {$missed} {
  error "check_gates: $missed gates let a bad input through"
}
puts "check_gates: every gate stopped its planted fault"
