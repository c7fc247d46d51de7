source flow/corners.tcl

read_db $results/eco.odb
set ::clock_tree_built 1
read_constraints
set reports $results/reports
file mkdir $reports
check_floorplan_held

# fill
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect

# checks
check_placement -verbose
set wiring_faults [wiring_faults]
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
set markers [router_markers $reports/final_drc.rpt]
check_sensor_halo
check_supplies 0
check_floorplan_held

# layout files
# the DEF is written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
write_sdc $results/final.sdc

# GDS
# the kit's cell layouts are merged in; the SRAMs and the sensor have no layout and stay black boxes
set gds_folder $platform/gds
stream_gds $platform/KLayout/asap7.lyt [lmap vt {R L SL} {file join $gds_folder asap7sc7p5t_28_${vt}_220121a.gds}] \
  {fakeram.*|thermal_droop_sensor} $results/final.gds

# timing on extracted wires, each scene read from the SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach scene $scene_names {
  read_spef -corner $scene $results/final.spef
}
stage_figures final
sram_clock_report $reports/final_sram_clocks.rpt
puts "finish: $wiring_faults wiring faults, $antennas antenna violations, $markers router markers"
