source flow/setup.tcl

read_verilog $results/synth.v
link_design $design
read_constraints

# outline
# the cell area counts everything but the macros and the sensor, as synthesized
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_width eq {}} {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set height [expr {max(sqrt($core_area / $aspect_ratio), $min_core_height)}]
  set rows [expr {int(ceil($height / $row_height))}]
  set sites [expr {int(ceil($height * $aspect_ratio / $site_width))}]
} else {
  set rows [expr {int(round($core_height / $row_height))}]
  set sites [expr {int(round($core_width / $site_width))}]
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %d sites x %d rows" $cell_area $macro_area $sites $rows]

source flow/scan_swap.tcl
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
set core_area [expr {$rows * $row_height * $sites * $site_width}]
set figures [open $results/floorplan_figures.txt w]
puts $figures [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nstarting_utilization %.4f" \
  $cell_area $macro_area $core_area [expr {($cell_area + $macro_area) / $core_area}]]
close $figures
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

source flow/macros.tcl
source flow/sensor.tcl
source flow/regions.tcl

# taps
source flow/rows.tcl
cut_rows_under_blockages
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.5 -halo_width_y 0.5

source flow/pins.tcl
source flow/pdn.tcl

# gates
# a macro off its grid or too close, a cell in a keep-out, or an unconnected supply stops the flow here
check_macros
check_keep_outs
check_supplies

save_stage floorplan
