place-01: first placement of the full RTL
=========================================

The first placement of the full-size RTL (LANES 64, sources 2210000f8860) ran the whole flow:
floorplan at the derived outline (280.04 x 200.07 um, 44% at the start, since the bank stack then
set a 200 um minimum height), power grid, scan flops, a first global placement, eight chains
stitched by location, timing-driven global placement and legal placement. The gates for
unconstrained endpoints, illegal macros and open supplies passed.

Setup on clk missed by 113 ps, with ideal clocks, SS libraries and 5% derates::

  startpoint u_difference_array.difference[112]  endpoint u_difference_array.row_right[9]
  143.1 ^ difference[112]/QN (SDFHx1)
  220.4 v _51003_/SN (FAx1_ASAP7_75t_L)
  195.6 ^ _51005_/Y (NAND2xp33_ASAP7_75t_L)
  -113.1 slack (VIOLATED)

The timing-driven placer's repair had used ``xp`` cells, which synthesis is barred from, and the
adder tree was built with only 3 ps of margin by the synthesis estimate. The flow now bars the same
cells as synthesis, and synthesis keeps a 5% late margin over the layout's derates
(``set_layout_estimate`` figure ``derate``). That run, place-02, reached -54 ps.

================  ========  ========
Figure            place-01  place-02
================  ========  ========
WNS clk (ps)      -113.1    -54.3
TNS (ps)          -842.7    -285.2
Hold, ideal (ps)  +17.8     +17.5
Cells             41,507    41,547
================  ========  ========

The worst path of place-02 runs from ``u_reference_store.lane_first_row[1]`` through the source row
select of every lane and the absolute difference into ``u_difference_array.difference[105]``: one
register selects among the source rows of all 64 lanes, and 133 ps of that path are its buffer tree.
A copy of that register per group of lanes, or the row select registered one stage earlier, would
remove it in the RTL.

A check of scan_in[0] in the functional mode also showed that a chain beginning in the sensor_clk
domain is timed from clk to sensor_clk there. That crossing now has its own bounded exception in the
functional constraints.

The sensor's own views were not written yet, so this run used a stand-in LEF and Liberty of the
same size and pins, kept outside the repository.
