# the routed block at one corner, for the sessions that time it outside the layout database
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_folder $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_folder/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_folder/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_folder/$macro.lib
}
read_liberty [file join [file dirname $::env(SENSOR_LEF)] thermal_droop_sensor_[string tolower $tag].lib]

set lef_folder $platform/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $lef_folder/$macro.lef
}
read_lef $::env(SENSOR_LEF)
read_def $results/final.def
