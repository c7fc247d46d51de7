# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net AVDD -inst_pattern [string map {* .*} $sensor_pattern] -pin_pattern {^AVDD$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 tracks
# every third M7 track from track 0 is the top level's. straps and pads on M7 use the two tracks between.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set reserved_x {}
set free_x {}
set index 0
foreach x $m7_tracks {
  if {$index % $reserved_track_step == 0} {
    lappend reserved_x $x
  } else {
    lappend free_x $x
  }
  incr index
}

# core grid: rails, M5 and M6 straps, thin M7 straps on free tracks, and the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_pitch_m6 -offset 0.513
# the first pair of straps sits on the ninth pair of free tracks, clear of the die edge
set m7_first [lindex $free_x 16]
set m7_offset [ord::dbu_to_microns [expr {$m7_first - [$core xMin] - [$m7 getWidth] / 2}]]
set m7_pitch [expr {$grid_m7_tracks * [ord::dbu_to_microns [$m7 getPitch]]}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $grid_width_m8 -spacing 2.0 -pitch $grid_pitch_m8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $grid_width_m9 -spacing 2.0 -pitch $grid_pitch_m9 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias between the m6 and m7 straps get a wider pitch, since the default array breaks the v6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs join the M5 straps through their M4 pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 0.5
add_pdn_connect -grid sram -layers {M4 M5}

# the sensor's VDD and VSS pins on M5 join the M6 straps that cross it
define_pdn_grid -name sensor -voltage_domains CORE -macro -instances [list [$sensor getName]] \
  -halo 0.5 -grid_over_boundary
add_pdn_connect -grid sensor -layers {M5 M6}

pdngen

# AVDD
# AVDD has its own M9 pin above the sensor and a stack down to the sensor's M5 pin, with avdd_cuts cuts
# on each via level, placed where no VDD or VSS shape lies on any of the layers it uses.
source flow/avdd.tcl

# reserved M7 tracks, closed to routing over the whole die
set die [$block getDieArea]
set m7_half [expr {[$m7 getWidth] / 2}]
foreach x $reserved_x {
  odb::dbObstruction_create $block $m7 [expr {$x - $m7_half}] [$die yMin] [expr {$x + $m7_half}] [$die yMax]
}
