# units get regions by the data flow: the reconstruction writer at the West edge, the vector store
# and candidate unit between it and the banks under the vector SRAMs, the result queue beside the
# East pins, the command queue and the source FIFO's logic between the banks and the FIFO under the
# North pins, and the register file with the clk and reg_clk reset synchronisers along the South
# edge. the crossbar, aligner and cost and decision logic are left to the channel.
proc unit_region {name patterns box} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
  set count 0
  foreach pattern $patterns {
    foreach inst [module_insts $pattern] {
      $region addInst $inst
      incr count
    }
  }
  puts [format "region %s: %d cells in %.1f x %.1f um" $name $count \
    [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
}

set bank_right [expr {[lindex $column_x 3] + $bank_width}]
set fifo_left [expr {$core_right - [lindex [macro_size [lindex [find_macros $source_pattern] 0]] 0]}]
unit_region east_port $east_region_units \
  [list [expr {$bank_right + $macro_spacing}] $core_bottom $core_right [expr {$fifo_y - $macro_spacing}]]
unit_region north_port $north_region_units \
  [list [expr {$bank_right + $macro_spacing}] $fifo_y [expr {$fifo_left - 1.0}] $core_top]
set west_top [expr {$vector_bottom - $macro_spacing}]
unit_region west_edge $west_edge_units \
  [list $core_left $bank_bottom [expr {$core_left + $west_edge_width}] $west_top]
unit_region vector_store $west_region_units \
  [list [expr {$core_left + $west_edge_width}] $bank_bottom [expr {[lindex $column_x 0] - $macro_spacing}] $west_top]
unit_region south_port $south_region_units \
  [list $core_left $core_bottom $core_right [expr {$bank_bottom - 1.0}]]
