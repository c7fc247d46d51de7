source flow/corners.tcl

set corner [lindex $corner_names 0]
set mode $view_mode
read_db $results/final.odb
set views [expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : "$results/views"}]
set scratch $views/work
file mkdir $scratch

# constraints without the input drivers, as the timing models are written, so that the port budgets
# resolve to the same reference pins
set original [dict get $mode_constraints $mode]
set source [open $original]
set lines [split [read $source] "\n"]
close $source
set stripped $scratch/constraints_${mode}_$corner.sdc
set constraints [open $stripped w]
foreach line $lines {
  if {![string match {set_driving_cell *} [string trim $line]]} {
    puts $constraints $line
  }
}
close $constraints
dict set mode_constraints $mode $stripped
set ::clock_tree_built 1
read_constraints

# constraints that stand alone, once a mode
# the port budgets are resolved to the reference pins that the sign-off helper picks on this layout,
# so the copy sources nothing. the helper also propagates the clocks once the trees are built, so the
# copy does that where it sourced the helper. the driving cells stay, as the block was timed with them.
if {$corner eq "slow"} {
  set text [join $lines "\n"]
  set clocks [lsort -unique [regexp -all -inline {\[at_mean_arrival \S+\]} $text]]
  foreach call $clocks {
    regexp {\[at_mean_arrival (\S+)\]} $call -> clock
    set words [at_mean_arrival $clock]
    if {![dict exists $words -reference_pin]} {
      flow_fail "views: $clock has no reference pin in the $mode constraints"
    }
    set reference [dict get $words -reference_pin]
    set resolved "\[list -clock $clock -reference_pin \[get_pins {[get_full_name $reference]}\]\]"
    set text [string map [list $call $resolved] $text]
  }
  set text [regsub -all -line {^source \S*/signoff/sdc\.tcl[ \t]*\n} $text "set_propagated_clock \[all_clocks\]\n"]
  foreach pattern {{^\s*source\s} {at_mean_arrival} {mean_clock_arrival} {(^|[\s\"\{])/[A-Za-z]}} {
    if {[regexp -line $pattern $text match]} {
      flow_fail "views: the $mode constraints still hold '[string trim $match]' after flattening"
    }
  }
  set file [open $views/ibc_search_$mode.sdc w]
  puts $file "# flattened by flow/views.tcl from $original, with the port budgets resolved on this layout"
  puts -nonewline $file $text
  close $file
  puts "views: $mode constraints flattened, [llength $clocks] clocks resolved to reference pins"
}

# parasitics of this corner, as built, once a corner
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/ibc_search_$corner.spef
}

proc obstruction_rects {boxes} {
  lmap box $boxes {
    format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {ord::dbu_to_microns $value}]
  }
}

proc replace_obstruction {text layer rects} {
  set pattern "(\n    LAYER $layer ;\n)(     RECT \[^\n\]*\n)+"
  if {![regexp $pattern $text]} {
    flow_fail "views: the abstract has no $layer obstruction to open"
  }
  regsub $pattern $text "\\1[join $rects "\n"]\n" text
  return $text
}

# abstract and netlists, once
if {$corner eq "slow" && $mode eq "func"} {
  # netlists, with and without the fill and tap cells
  write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views/ibc_search.v
  write_verilog -include_pwr_gnd $views/ibc_search_physical.v

  # abstract
  # every occupied layer is closed over the die. M7 is then opened on the reserved tracks, each by the
  # width of a wire and its spacing on either side, so the top level can route on them, and M9 is opened
  # over the supply pins, so the top's grid can land on them.
  write_abstract_lef -bloat_occupied_layers $scratch/abstract.lef
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]

  # M7 between the reserved tracks
  set m7 [$tech findLayer $reserved_layer]
  set opening [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set reserved {}
  set index 0
  foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % $reserved_track_step == 0} {
      lappend reserved $x
    }
    incr index
  }
  set boxes {}
  set left [$die xMin]
  foreach x $reserved {
    if {$x - $opening > $left} {
      lappend boxes [list $left [$die yMin] [expr {$x - $opening}] [$die yMax]]
    }
    set left [expr {$x + $opening}]
  }
  if {$left < [$die xMax]} {
    lappend boxes [list $left [$die yMin] [$die xMax] [$die yMax]]
  }
  set m7_rects [obstruction_rects $boxes]

  # M9 around the supply pins
  # the die is cut into slabs at every pin edge, and each slab is closed where no pin covers it
  set m9 [$tech findLayer M9]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m9} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $pins]} {
    flow_fail "views: no supply pin on M9"
  }
  set edges [list [$die xMin] [$die xMax]]
  foreach pin $pins {
    lappend edges [lindex $pin 0] [lindex $pin 2]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set covered {}
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      if {$px1 <= $x1 && $px2 >= $x2} {
        lappend covered [list $py1 $py2]
      }
    }
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y1 y2
      if {$y1 > $bottom} {
        lappend boxes [list $x1 $bottom $x2 $y1]
      }
      set bottom [expr {max($bottom, $y2)}]
    }
    if {$bottom < [$die yMax]} {
      lappend boxes [list $x1 $bottom $x2 [$die yMax]]
    }
  }
  set m9_rects [obstruction_rects $boxes]

  set source [open $scratch/abstract.lef]
  set text [read $source]
  close $source
  set text [replace_obstruction $text $reserved_layer $m7_rects]
  set text [replace_obstruction $text M9 $m9_rects]
  set abstract [open $views/ibc_search.lef w]
  puts -nonewline $abstract $text
  close $abstract
  file delete $scratch/abstract.lef
  puts "views: M7 open on [llength $reserved] reserved tracks, M9 open over [llength $pins] supply pin shapes"
}
