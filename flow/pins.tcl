set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# edges by interface
# west pins stay below the vector store and east pins below the source FIFO, since the macros
# stand flush with those edges further up. north pins sit east of the banks, over the source FIFO.
set west_top [expr {$vector_bottom - 2.0}]
set east_top [expr {$fifo_y - 2.0}]
set north_left [expr {[lindex $column_x 3] + $bank_width + 2.0}]
set edge_regions [dict create \
  west [format "left:%.2f-%.2f" [expr {$die_bottom + 2.0}] $west_top] \
  north [format "top:%.2f-%.2f" $north_left [expr {$die_right - 2.0}]] \
  east [format "right:%.2f-%.2f" [expr {$die_bottom + 2.0}] $east_top] \
  south [format "bottom:%.2f-%.2f" [expr {$die_left + 2.0}] [expr {$die_right - 2.0}]]]
dict for {edge patterns} $pin_edges {
  set_io_pin_constraint -pin_names [ports_matching $patterns] -region [dict get $edge_regions $edge]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 \
  -min_distance 2 -min_distance_in_tracks
