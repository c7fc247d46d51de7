spares-01: spare groups placed for the cells of the placement
==============================================================

The first spare groups were placed for the cells that stood after the first legalization: a grid
point kept its group only where a placed cell lay within its square, groups were added while any
placed cell was more than 18 um from a whole group, and the 2 um between 18 and 20 um were left for
what later stages add. Placing them on the global placement instead failed at once, because cells
still stood inside the banks there (``rebuffer1821`` at 79.4, 181.3 um, within bank 0), so the
stage was moved behind the first legalization. A trial that kept groups 2 um clear of the macros
found no free place within reach of the cells in the corners where two 6 um gaps between banks cross
(``u_reference_store.u_ref_bank[12].u_sram._011_`` at 196.9, 153.8 um), so groups keep 1 um off the
macros and may stand in those corners, which are not blocked.

The routed layout of spares-01 had 99 groups, 172.5 um2 of spares (2.16% of the routed cells), and
every item of ``make check-spares`` passed but the reach::

  FAIL  coverage           19 of 52805 cells without a whole group within 20.0 um, such as clkbuf_leaf_2_u_reference_store__03268_

All 19 are cells that the clock tree stage added where no cell had stood at placement: the port
buffers of the South inputs in the south-east corner (``input6804`` to ``input6810``, 29.9 to 43.5 um
from a group), ten buffers of East outputs on the east edge (20.6 to 25.5 um), one leaf buffer of the
``clk`` tree in the west (28.8 um) and one repair buffer in the north of the channel (29.3 um).

The groups are now placed for the rows rather than for the cells. Reach is measured at points 1 um
apart on every second row boundary, which lie within 0.64 um of any cell's centre, and every such
point must have a whole group within 19.3 um. The grid radius becomes 19.3 - 1.49 = 17.8 um. A group
added for points out of reach now takes, among 16 free places around the worst point, the one that
brings the most points within reach, where spares-01 took the nearest place to the worst cell.

==================================  ============  ============  ============
Figure                              spares-01     spares-02     limit
==================================  ============  ============  ============
Groups (grid, added)                99 (65, 34)   98 (64, 34)
Spare area (um2)                    172.5         170.7
Share of the placed cells           2.41%         2.39%         3%
Share of the routed cells           2.16%         2.13%         3%
Cells out of reach, routed          19            0             0
Farthest whole group, routed (um)   43.5          19.30         20
Setup WNS at SS, final (ps)         71.1          63.0          0
Hold WNS at FF, final (ps)          20.6          20.7          0
==================================  ============  ============  ============

Without spares, the same flow at 4 threads ended at 102.1 ps of setup slack on the release 2.0 RTL
(spares-00) and at 81.6 ps on the commit before it, which lacks only the 16 revision tie cells
(spares-00b). Both spare runs meet timing at every stage after repair. Their worst setup path at the
end is a North or East input behind hold buffers (``north_pix_valid`` into
``u_source_fifo.north_pix_ready`` in spares-02). How much of the gap to spares-00 is due to the spares
and how much to the flow's spread between nearly equal netlists was not measured further.

Three placements of spares-02's flow gave the same database, so the clock tree stage and the stages
after it were not run again. On spares-02, ``make check-spares``, ``make check-spares-bad``, ``make
check-floorplan``, ``make equiv``, ``make scan-sim`` and ``make early`` passed.

Sign-off on spares-02 (``--only equiv,structure,clocks,electrical,placement,slack``) failed on slew
alone::

  fail slew/func/SS: 26 pins over; worst u_reference_store.pin_enable[11]$_SDFF_PP0_/SE 0.3729 ns (at most 0.32), u_difference_array.g_source_beat[2].beat_rows[331]$_DFF_P_/SE 0.3468 ns (at most 0.32)

Both pins hang on ``net360``, driven by ``rebuffer360`` (INVx2), which timing-driven global placement
had put into the scan enable tree: 14 pins over 131 um. The placed DEF of spares-00 holds the same
net. Both modes hold ``scan_en`` by case analysis, so only the clock stage's one repair with the case
lifted can see that net, and that repair, on placement wires, left it. In spares-00 the
setup repair of the clock stage happened to rebuild the net (626 buffers removed in its buffering
step), and in spares-02 that step was taken back. On spares-02's clock tree database, global routes
and the case lifted, the flow's own repair found 16 nets over the limit, up to 348 ps on the global
routes, and mended them. The
routing stage now repairs slew on the global routes with the case lifted, as the clock stage does.

==================================  ============  ============  ============
Figure                              spares-02     spares-03     spares-00c
==================================  ============  ============  ============
Spares                              98 groups     98 groups     none
Sign-off slew at SS, scan enable    26 pins over  passes        (not run)
Sign-off setup / hold slack (ps)    55.4 / 19.7   45.9 / 19.4   (not run)
Flow's setup WNS at SS, final (ps)  63.0          52.7          102.1
Flow's hold WNS at FF, final (ps)   20.7          20.5          20.5
==================================  ============  ============  ============

spares-00c is spares-00 with the same change of the routing stage. Its lifted repair found nothing to
mend, and its repair on extracted wires left the database as it was, so the ECO stage mended its hold.
``make check-spares`` passes on spares-03, whose placement is that of spares-02.

The reach points of spares-01 to spares-03 stood 1 um apart from the left end of each row piece,
which could leave up to 1 um of row at the right end without a point, so a cell there might stand
0.9 um from the nearest point where the derivation allows 0.64 um. No routed cell was out of reach
because of it (the farthest group was 19.30 um away in spares-03), but the points are now spread
evenly over each piece, at most 1 um apart. That takes seven more groups (spares-04).

==================================  ============  ============
Figure                              spares-03     spares-04
==================================  ============  ============
Groups (grid, added)                98 (64, 34)   105 (64, 41)
Spare area (um2)                    170.7         182.9
Share of the placed cells           2.39%         2.56%
Share of the routed cells           2.13%         2.30%
Farthest whole group, routed (um)   19.30         19.30
Flow's setup WNS at SS, final (ps)  52.7          55.3
Flow's hold WNS at FF, final (ps)   20.5          20.4
Sign-off setup / hold slack (ps)    45.9 / 19.4   65.5 / 15.7
==================================  ============  ============

On spares-04, ``make check-spares``, ``make check-spares-bad``, ``make check-floorplan``, ``make
early``, ``make equiv``, ``make scan-sim``, ``make check-layout`` and ``make check-clocks`` pass, and
sign-off's electrical, slack, clocks, equivalence and structure checks pass (``--only``; the whole
sign-off run was not made).
