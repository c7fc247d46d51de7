place-08: the west side by the data flow
========================================

In place-07 the placer had drawn the candidate unit, the vector store's logic and part of the
reconstruction writer into the top of the channel, leaving the area west of the banks empty and the
channel crowded around the aligner. Two more regions now follow the data flow: the reconstruction
writer in a 25 um strip at the West edge, beside the West pins, and the vector store with the
candidate unit between that strip and the banks, under the vector SRAMs. The channel keeps the
crossbar and aligner at its middle, the difference array around the sensor below them, and the
cost and decision logic under the array.

=======================  ========  ========
Figure                   place-07  place-08
=======================  ========  ========
WNS clk (ps)             +35.3     +39.8
TNS (ps)                 0.0       0.0
Hold, ideal clocks (ps)  +19.2     +18.0
Cells (taps left out)    43,183    43,511
SLVT                     4.7%      3.8%
Route overflow           0         0
=======================  ========  ========

The nearest endpoints are now in the difference array (+50 ps, from
``u_reference_store.lane_first_row[1]``, the row select of every lane) and the candidate unit
(+40 ps, from ``u_search_control.threshold[0]``). The floorplan check, the gate self-test and the
equivalence proof passed on this layout.
