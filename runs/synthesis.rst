Synthesis and the lane count
============================

The RTL is synthesized flat at the SS corner (0.63 V, 100 C) against the functional constraints, with
LVT, RVT and SLVT cells mixed, the SRAM and sensor views read last, ``DFFHQx4`` barred because it has
no scan twin, and the RTL's registers and clock gates kept under their own names. Every cell of the
netlist carries the path of its unit, so the floorplan can place whole units. The script and its
options are described under ``tools/``.

The three lane counts were synthesized from one snapshot of the RTL (sources hashed to
2210000f8860, on top of commit 47709fc), changing only ``LANES`` in a copy of the package. Each run
took about 15 s on 8 threads and under 0.6 GB.

=====  ======  =========  ===============  ==============  ====  ============================
LANES  Cells   Registers  Cell area (um2)  Slack (ps)      SLVT  Placed cells (scan, repair)
=====  ======  =========  ===============  ==============  ====  ============================
48     35,533  9,855      5,207            +6              2.5%  not placed
64     37,709  10,317     5,538            +3              3.2%  43,146 (place-05)
80     39,825  10,779     5,870            +1              2.4%  45,343 (place-06)
=====  ======  =========  ===============  ==============  ====  ============================

Cells and slack are those of the synthesis estimate (FLOW-040). Cell area is the Liberty area less
the macros; the floorplan's own figure from the cells' LEF outlines is about 7% higher (6,261 um2 at
80 lanes). The placed count holds the scan flops, the scan_en tree, the lockup latches and the
buffers of repair, and leaves out taps.

LANES = 80 comes nearest the planned 50,000 cells, at 39,825 synthesized and 45,343 placed. It keeps
four slices a candidate (rows 0-4, 5-7, 8-12, 13-15), so the throughput and latency budgets stay as
planned, and it placed with +36 ps of setup slack (place-06). The package keeps 64 until it is
changed there.

SLVT stays far below the 35% bound (the synthesis run takes LVT first, and placement repair swapped
thresholds on 4,362 cells but left SLVT at 4% of the placed cells in place-03).

Not checked here: the RTL kept changing while these runs were made, so each figure holds for the
snapshot named above only.
