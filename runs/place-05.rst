place-05: unit regions and the sensor's height
==============================================

In place-03 the placer had put the result queue and the register file into the cluster west of the
banks, 130 um from their pins, and the East outputs arrived with 475 ps of slew. Regions now hold
the result queue east of the banks, the command queue and the source FIFO's logic between the banks
and the FIFO under the North pins, and the register file with the three reset synchronisers along the
South edge (place-04). The netlist's cells carry their unit's path, so the regions and the
difference array's region take whole units.

With the sensor 20 um below the channel's middle, the difference array's region (59.9 x 48.1 um)
reached up to the middle and the reference store's logic split above and below it. The sensor now
stands 30 um below the middle, so the crossbar and aligner take the channel's upper half.

================  ========  ========  ========
Figure            place-03  place-04  place-05
================  ========  ========  ========
WNS clk (ps)      +32.1     +38.2     +44.5
TNS (ps)          0.0       0.0       0.0
Hold, ideal (ps)  +17.7     +17.9     +19.5
Sensor offset     0.1 um    0.6 um    0.6 um
Cells             41,926    42,678    43,146
================  ========  ========  ========

The reference store still spreads to both sides of the region, since it also feeds the lower banks'
addresses. The picture of the layout is ``build/ibc_search/reports/place.png`` (``flow/image.py``).

The sensor's own views were not written yet, so this run used a stand-in LEF and Liberty of the
same size and pins, kept outside the repository.
