place-03: repair after legal placement
======================================

place-02 left 10 endpoints in ``u_difference_array`` and one East output under 0 ps. The placement
stage now runs electrical repair and setup repair on the legal placement, then legalizes again.
Registers are not copied, so the netlist keeps the RTL's registers one to one for the equivalence
check.

Repair inserted 125 buffers, resized 6,520 cells (4,362 of them to another threshold) and swapped pins
on 29. SLVT stayed at 4% of the placed cells.

================  ========  ========
Figure            place-02  place-03
================  ========  ========
WNS clk (ps)      -54.3     +32.1
TNS (ps)          -285.2    0.0
Hold, ideal (ps)  +17.5     +17.7
Cells             41,547    41,926
Utilization       45.8%     45.9%
================  ========  ========

The repair reported 101 outputs without a slew limit, the slowest ``east_data[18]`` at 475 ps at
the port, because the result queue then sat in the west cluster. Units with a fixed place at the
die's edge got regions in place-04 and place-05.

The sensor's own views were not written yet, so this run used a stand-in LEF and Liberty of the
same size and pins, kept outside the repository.
