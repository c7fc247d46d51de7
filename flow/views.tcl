source flow/corners.tcl

set corner [lindex $corner_names 0]
read_db $results/final.odb
set views $results/views
file mkdir $views

# constraints without the input drivers
# the timing model would count the driving cell of each input into its arcs
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set constraints [open $views/constraints.sdc w]
foreach line $lines {
  if {![string match {set_driving_cell *} [string trim $line]]} {
    puts $constraints $line
  }
}
close $constraints
set ::env(SDC_FILE) $views/constraints.sdc
set ::clock_tree_built 1
read_constraints

# parasitics of this corner, as built
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/ibc_search_$corner.spef

# timing model of this corner, with the frame-store bus on the reserved M7 tracks
# the bus-coupling stage writes the block's parasitics with each coupling to the bus grounded, doubled
# for the slow view and dropped for the fast one
set bus_parasitics $results/coupling/model_$corner.spef
if {![file exists $bus_parasitics]} {
  flow_fail "views: no parasitics with the frame-store bus in $bus_parasitics"
}
read_spef -corner $corner $bus_parasitics
write_timing_model -corner $corner -library_name ibc_search_$corner $views/ibc_search_$corner.lib

# abstract and constraints, once
if {$corner eq "slow"} {
  file copy -force $results/final.sdc $views/ibc_search.sdc

  # abstract
  # M7 is closed over the die but for the reserved tracks, each left open by the width of a wire and
  # its spacing on either side, so the top level can route on them
  write_abstract_lef -bloat_occupied_layers $views/abstract.lef
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set die [$block getDieArea]
  set opening [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set reserved {}
  set index 0
  foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % $reserved_track_step == 0} {
      lappend reserved $x
    }
    incr index
  }
  set left [$die xMin]
  set rectangles {}
  foreach x $reserved {
    if {$x - $opening > $left} {
      lappend rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $left] \
        [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [expr {$x - $opening}]] [ord::dbu_to_microns [$die yMax]]]
    }
    set left [expr {$x + $opening}]
  }
  if {$left < [$die xMax]} {
    lappend rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $left] \
      [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  }
  set source [open $views/abstract.lef]
  set text [read $source]
  close $source
  set pattern {(\n    LAYER M7 ;\n)(     RECT [^\n]*\n)+}
  if {![regexp $pattern $text]} {
    flow_fail "views: the abstract has no M7 obstruction to open"
  }
  regsub $pattern $text "\\1[join $rectangles "\n"]\n" text
  set abstract [open $views/ibc_search.lef w]
  puts -nonewline $abstract $text
  close $abstract
  file delete $views/abstract.lef
  puts "views: M7 open on [llength $reserved] reserved tracks"
}
