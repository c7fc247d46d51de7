place-07: the committed RTL at 80 lanes
=======================================

The committed RTL (75b2eac, LANES 80) ran through the whole flow with the sensor's own views:
synthesis, floorplan, power grid, scan, placement and repair, then the floorplan check, the gate
self-test, the equivalence proof and the early sign-off run. From an empty build folder synthesis
took 13 s, the floorplan 5 s, placement with its reports 35 s, the proof 19 s and the floorplan
check 36 s; the early sign-off run took 5 minutes. A second ``make place equiv`` with nothing
changed did nothing, and a rebuild gave the same figures.

Synthesis gave 37,878 cells (10,286 registers, the clock met by the estimate with 0 ps to spare).
The outline follows from 5,993 um2 of cells and 18,701 um2 of macros at 46%: 274.16 x 196.02 um of
core, 53,740 um2.

=======================  ==============================
Figure                   place-07
=======================  ==============================
WNS clk (ps)             +35.3
TNS (ps)                 0.0
Hold, ideal clocks (ps)  +19.2
WNS reg_clk (ps)         +1,723.7
WNS sensor_clk (ps)      +8,210.5
Cells (taps left out)    43,183, of which 10,279 scan flops
SLVT                     2,020 cells, 4.7%
Utilization              46.0% at the start, 48.1% placed
Route overflow           0 after global routing
Sensor offset            0.9 um from the difference array's centroid
Scan chains              8 of 1,284 or 1,285 flops, 2 lockup latches
=======================  ==============================

Nearest setup endpoints by unit (``build/ibc_search/reports/place_paths_by_unit.rpt``)::

  u_difference_array     worst    35.3 ps,    27 endpoints under 100 ps, from u_difference_array.sum_tag[0]
  u_search_control       worst    49.6 ps,    19 endpoints under 100 ps, from u_candidate_unit.snapshot[63]
  u_cost_decision        worst    50.3 ps,    10 endpoints under 100 ps, from u_difference_array.sad_quadrant1[2]
  u_reference_store      worst    54.7 ps,     1 endpoints under 100 ps, from u_recon_writer.word_row[0]
  u_candidate_unit       worst    59.2 ps,     8 endpoints under 100 ps, from u_cost_decision.block_vector[8]
  u_recon_writer         worst    92.5 ps,     9 endpoints under 100 ps, from u_recon_writer.word_column[3]

The early sign-off run (``signoff run --early`` on the placed DEF, with a configuration kept in the
build folder because the project's own is not written yet) passed lock, placement (taps),
exceptions, constrained and sdc in both modes, after the sensor was given the same 10% derate as
the SRAMs: its views repeat the data sheet's figures at every corner, so sign-off counts them as
typical only.

Not checked: clock tree, routing, DRC, IR drop and hold after the tree. All timing here is with
ideal clocks, SS libraries, 5% derates, uncertainty and scan, and rests on typical-only views of the
SRAMs and the sensor, so it is an estimate.
