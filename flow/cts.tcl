source flow/corners.tcl

read_db $results/place.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# macros
# every macro must stand where the floorplan put it, on its grid, with no cell in a keep-out
check_floorplan_held

# regions
# the legalizer keeps every cell that is not a member out of a region, and clock and repair buffers
# join none, so leaf buffers stood at the region edges with up to 215 ps of slew. the regions have
# done their work in global placement and are dissolved here.
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# port buffers
buffer_ports -inputs -outputs
detailed_placement

# clock wires
# the platform prices clock wire at 51 ohm/um, and M5 has 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# trees of clk, reg_clk and sensor_clk
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# a tree with skew on purpose gave less setup slack and the same spread, so this one is balanced
build_clock_trees BUFx12f_ASAP7_75t_SL $clock_buffers $clock_max_skew $clock_max_slew

# trunk rule
# nets of the tree that drive no register get double spacing and stay on M5 and M6
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  keep_to_layers [$net getName] M5-M6
  incr trunks
}
puts "cts: $trunks trunk nets"

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
even_clock_trees $clock_max_skew $clock_max_slew
estimate_parasitics -placement

# spare flops
# the tree builder stops on a dont_touch flop, so spare flops are held only once the trees stand
set_dont_touch [get_cells spare_g*_flop_*]

# SRAM clock pins
# the SRAMs stay sinks of the register tree, which balances them with the registers that capture their
# read data
sram_clock_report $results/reports/cts_sram_clocks.rpt

# repair at both corners
estimate_parasitics -placement
# both modes hold test_mode and scan_en by case analysis, and repair then leaves their trees as they
# are, so the case is lifted for one electrical repair
set test_ports [get_ports {test_mode scan_en}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $test_ports
}
set_mode func
repair_electrical $electrical_margin
set_case_analysis 0 $test_ports
set_mode shift
set_case_analysis 1 $test_ports
set_mode func
repair_setup_and_hold $cts_setup_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
stage_figures cts
