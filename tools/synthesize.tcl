# gatesyn script: gatesyn tools/synthesize.tcl OUT_FOLDER THREADS SOURCE..
lassign $argv out threads
set sources [lrange $argv 2 end]
set libs $::env(PLATFORM_LIB)

# standard cells at SS, LVT first so flops and clock buffers take it
foreach vt {LVT RVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# macros last, since the first library sets the units
read_liberty $libs/fakeram_256x64.lib
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram7_64x256.lib
read_liberty $::env(SENSOR_LIB)

set_thread_count $threads

# DFFHQx4 has no scan twin; scan flops and clock gates are placed by the flow and the RTL. a metal-only
# change names a file of further patterns in SYNTH_DONT_USE, so that its logic has spare cells to go to.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
  lappend dont_use {*}[read [set file [open $::env(SYNTH_DONT_USE)]]][close $file]
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# units stay as groups while logic is still optimised across them, so every cell of the flat netlist
# carries its unit's path; the floorplan places whole units by that name.
set_keep_hierarchy -all -across

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top ibc_search {*}$sources

set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01

# a 5% late margin over the layout's derates, since placed paths came out 10% longer than estimated
set_layout_estimate -figures {derate 0.05}
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
report_results > $out/synth.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/synth.v
