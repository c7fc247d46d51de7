cts-01: clock trees under the unit regions
==========================================

The first trees were built on a placement of 43,052 cells with the SRAM clock pins taken off before
the tree and hung afterwards on the leaf net of the registers that capture their read data, the leaf
whose driver lay nearest the SRAM. Those registers lie in the channel, 117 to 170 um from the source
FIFO and vector store SRAMs, so the hung pins came out 590 ps late with up to 1,050 ps of slew, and
hold into the source FIFO missed by 262 ps. That attempt was dropped before repair.

With the SRAMs left as sinks of the register tree, the tree builder balanced them with their capture
registers, but the tree of ``clk`` still spread over 113.6 ps at SS and 2,230 register clock pins
saw more than 60 ps of slew. All of them sat on leaf nets whose buffers stood on the edges of the
unit regions (at y = 48.5 and 101.4 um around the difference array, and at x = 221.1 um beside the
East and North port regions)::

  net clknet_leaf_3_u_difference_array__02848_ sinks_over 58 fanout 59 driver ... at 126.9 48.5
  net clknet_leaf_97_clk sinks_over 50 fanout 51 driver ... at 221.1 148.1

The legalizer keeps every cell that is not a member out of a region, and clock buffers join none.
The clock stage now dissolves the regions before the tree. They have done their work in global
placement, and later legalizing moves the units' cells only locally. The tree is built balanced,
with no skew on purpose and a 30 ps bound on skew, since the tree with skew on purpose gave 10 ps less
setup slack and the same spread. The builder had put the tree's latency at 215.6 to 289.7 ps with the
regions in place.

===============================  ==========  ==========  ==========
Figure (SS, before repair)       regions     dissolved,  dissolved,
                                 kept        timing      balanced
===============================  ==========  ==========  ==========
Tree skew by the builder (ps)    74.2        22.6        19.1
Register arrival spread (ps)     113.6       56.6        54.3
Clock pins over 60 ps of slew    2,230       118         23
Setup WNS (ps)                   -16.7       +9.7        +18.5
Hold WNS, FF (ps)                -55.4       -32.7       -34.8
Hold TNS, FF (ps)                -28,447     -8,812      -8,129
===============================  ==========  ==========  ==========

With the balanced tree every SRAM clock arrives within 16 ps of the mean of its capture registers at
SS (``reports/cts_sram_clocks.rpt`` of each run), so the SRAM pins stay on the register tree and are
not moved by hand. The spread includes the 5% early and late derates on about 250 ps of insertion.

The builder still reports one leaf of ``clk`` at up to 216 ps of slew on its estimate (162 ps after
the tree's own repair), and that repair left 53.6 ps of skew against the 30 ps asked. Sign-off, on
extracted wires, later read 30.4 and 38.6 ps of skew and 45.6 and 53.8 ps of clock slew at typical
(limit 60) on route-03 and route-04, so that leaf was not traced further.
