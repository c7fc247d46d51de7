source flow/corners.tcl

set corner [lindex $corner_names 0]
set mode $view_mode
read_db $results/final.odb
set views $::env(VIEW_FOLDER)
set scratch $views/work
file mkdir $scratch

# constraints without the input drivers
# write_timing_model would count each input's driving cell into its arcs, and the top drives the ports
set source [open [dict get $mode_constraints $mode]]
set lines [split [read $source] "\n"]
close $source
set stripped $scratch/model_${mode}_$corner.sdc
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

# parasitics with the frame-store bus
# a Liberty arc has one delay at a corner, so the slow and typical models take the late allowance and
# the fast model, which the top reads for hold, the early one
read_spef -corner $corner $::env(VIEW_PARASITICS)

set model $views/ibc_search_${mode}_$corner.lib
write_timing_model -corner $corner -library_name ibc_search_${mode}_$corner $model.part
file rename -force $model.part $model
puts "timing_model: $model written from $::env(VIEW_PARASITICS)"
