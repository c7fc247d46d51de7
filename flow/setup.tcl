source flow/settings.tcl

# technology and cells
set lef_folder $platform/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $lef_folder/$macro.lef
}
read_lef $::env(SENSOR_LEF)

# slow corner
set lib_folder $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_folder/$macro.lib
}
read_liberty $::env(SENSOR_LIB)

set_thread_count $threads

# the same cells as synthesis bars; scan flops and clock gates are placed by the flow and the RTL alone
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# stage helpers
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

source flow/checks.tcl

proc read_constraints {} {
  strict_queries
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}
