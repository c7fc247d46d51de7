floorplan-02: macros held on their grid, keep-outs held after the floorplan
===========================================================================

Release 1.0's routed layout has bank 0 (``u_reference_store.u_ref_bank[0]``) 12 nm below its row
grid and 35 cells of the clock trees and repairs in gaps under 14 um between macros, although its
placed layout has neither (*eco1-01*, section Frozen and placed). Four layouts were made on the RTL of
commit 5662211, all with ``make finish THREADS=4``:

- floorplan-02a: the scripts of 5662211, unchanged.
- floorplan-02b: floorplan-02a with the sensor one row (0.27 um) lower, to see how far the figures
  move with a small change of the floorplan.
- floorplan-02c: the fix, with the vector store's bottom still taken as the core top less its height.
- floorplan-02d: the fix as committed (63913f1), the vector store's bottom taken from the macro.

Cause
-----

The floorplan put the macros on the 0.27 um rows alone, which left the M4 pins of 16 of the 21 SRAMs
12 to 36 nm off the M4 tracks. The clock stage then moved each of them by 12 or 24 nm onto the tracks
(*ibc_search design review*, row B4), after the floorplan had drawn the blockages and cut the rows for
the gaps beside them. From ``cts.log`` of floorplan-02a::

  cts: u_reference_store.u_ref_bank\[0\].u_sram.u_macro moved -0.012 um onto the M4 tracks
  cts: u_reference_store.u_ref_bank\[11\].u_sram.u_macro moved -0.024 um onto the M4 tracks

A bank moved down reaches into the row below it, and so does the gap beside the bank, measured from
the moved bank. Every cell found in a gap stands in one of two such rows, row 569 (155.79 to 156.06
um) under the top banks and row 35 (11.61 to 11.88 um) under the bottom banks, between the bank
columns and between the vector store and the west banks. None of them overlaps a blockage of the
floorplan. Port buffering, the tree builder and repair put their cells down where the nets need them,
and global placement leaves cells in the gaps too (278 in floorplan-02d, ``make check-gates``), but
the legalizer takes every cell to a row site, and the cut rows offer none inside a gap. In a rebuild
of release 1.0's layout with the same 35 cells, they are 16 hold buffers, 9 tie cells, 4 rebuffers, 4
clock tree buffers, an inverter and a buffer. In floorplan-02a they are 14 tie cells that the clock
stage's repair moved, a clock leaf buffer, a hold buffer and three rebuffers, besides 10 endcaps and,
in the final layout, 232 fill cells. The floorplan check read the placed layout alone, so none of
this was seen before the ECO.

Fix
---

The floorplan places every macro on the site and row grid at a row where each signal pin on M4 holds
a wire along an M4 track (*ibc_search specification*, section Floorplan). For the SRAMs the rows and
tracks meet every 2.16 um. The sensor's 0.12 um pins hold a track in every row, so the sensor keeps
the row grid. Every macro is FIXED from the floorplan on, and the clock stage no longer moves any.
The bank columns keep their x positions. With at least 6 um between macros, the banks of a column
stand 7.68 um apart, the top banks 0.66 um below the north edge and the bottom banks 4.32 um above the
south edge, in strips closed to cells. The register file's region is 3.3 um high (8.7 um in
floorplan-02a), and the sensor's center moves from 74.93 to 72.23 um with the channel's middle.

Each stage from placement to the finish stops when a macro is off its grid, when it stands elsewhere
than in ``floorplan.def``, or when a cell of any kind, taps and fill included, stands in a narrow gap
or in the sensor halo. The floorplan checks its keep-outs after the taps. From ``cts.log`` of
floorplan-02d::

  check_macros: 22 macros legal
  check_macros_at: 22 macros where build/ibc_search/floorplan.def puts them
  check_keep_outs: 40 keep-outs free of cells

``make check-floorplan-routed`` runs the floorplan check on ``final.def``, with the new items
``macro_grid`` and ``macro_positions``. All 20 items pass on floorplan-02d (66 s). On floorplan-02a
four fail::

  FAIL  macro_grid             16 of 22 macros off their grid, such as u_reference_store.u_ref_bank\[0\].u_sram.u_macro off the site and row grid
  FAIL  macro_spacing          u_reference_store.u_ref_bank\[0\].u_sram.u_macro 0.132 um from the core edge, the strip open to cells
  FAIL  macro_positions        16 macros not as in the floorplan, such as u_reference_store.u_ref_bank\[0\].u_sram.u_macro at 76.356 156.048 MY, where the floorplan has 76.356 156.060 MY
  FAIL  keep_outs              261 cells, such as FILLER_35_1695 (FILLER_ASAP7_75t_R) in a narrow gap

``make check-floorplan-routed-bad`` moves bank 0 12 nm down in one copy of the routed DEF and a clock
tree buffer between the two west bank columns in another. The first copy fails ``macro_grid``,
``macro_spacing``, ``macro_positions`` and ``keep_outs``, the second ``keep_outs`` alone. The check's
``routing_layers`` item had never read a routed layout, and stopped on one with an unknown method. It
now decodes the wires, and was seen to name a clock net when its top layer was set to M5.

Results
-------

Macros and cells by stage, from the floorplan check (``macro_*`` and ``keep_outs``) on each stage's DEF.
A macro off its grid in floorplan-02a is off the M4 tracks up to placement and off the rows from the
clock stage on.

==========  ============  ============  ============  ============  ============  ============
Stage       02a off grid  02a moved     02a in gaps   02d off grid  02d moved     02d in gaps
==========  ============  ============  ============  ============  ============  ============
floorplan   16            0             0             0             0             0
place       16            0             0             0             0             0
cts         16            16            30            0             0             0
route       16            16            29            0             0             0
eco         16            16            29            0             0             0
final       16            16            261           0             0             0
==========  ============  ============  ============  ============  ============  ============

Timing and routing of the final layouts, at SS for setup and FF for hold:

=========================  =============  =============  =============  =============
Figure                     floorplan-02a  floorplan-02b  floorplan-02c  floorplan-02d
=========================  =============  =============  =============  =============
Setup, ps                  102.1          30.8           33.8           50.8
Hold, ps                   20.6           21.2           20.8           20.0
Setup with the bus, ps     68.3           22.0           27.1           17.8
Hold with the bus, ps      18.0           18.3           18.3           15.7
Nets moved below M7        0              13             3              9
Router markers             0              0              0              0
Cells                      51,678         51,900         53,164         50,624
Cell area, um2             7,900          7,890          7,988          7,786
=========================  =============  =============  =============  =============

Moving the sensor by one row took 71 ps of setup from floorplan-02a, so the spread between these runs
is that of the flow, and shows no effect of the fix beyond it. Setup TNS is 0 in every scene of all
four. The worst path of floorplan-02d, ``u_candidate_unit.measured_right[3]`` to
``u_search_control.chosen_position[1]``, has 32 ps of clock skew against it. With the bus the eco
stage moved 9 nets below M7 and kept 17.8 ps against its 15 ps margin. The router left 89 uncounted
violations among cells and supplies in the final layouts of both floorplan-02a and 02d.

Open and not checked
--------------------

The plan's rule that a macro is flush with a core edge or at least 6 um from it cannot be kept on the
2.16 um grid in the frozen outline. Four banks 6 um apart take 191.04 um of the 196.02 um core
height, which leaves 4.98 um for the two strips. Both strips are therefore closed to cells instead,
and the checks accept a strip under 6 um only when it is closed.

``make check-layout`` fails ``sensor_routing`` on floorplan-02a and 02d alike. In each, one net that
is not the sensor's drops a V4 via in the pin opening (``net4608`` at 142.704, 69.696 um and
``net3116`` at 144.96, 66.72 um), while floorplan-02b and 02c pass. This change does not cause it,
and it is not mended here.

The whole sign-off was not run on floorplan-02d. A sign-off run of the groups placement, macros,
grid, routing, antenna, slack, electrical and clocks passed each of them, with the antenna group not
applicable to the kit::

  figures: die_area_um2=55812 core_area_um2=53762 cell_area_um2=7786.1 wire_length_um=6.3696e+05 period_ns=1 setup_slack_ns=0.066821 hold_slack_ns=0.018104

``make early``, ``make equiv``, ``make check-clocks``, ``make check-floorplan``, ``make
check-floorplan-bad`` and ``make check-gates`` pass on it. DRC, LVS, IR drop, power, the faults of
the sign-off configuration, the typical corner and the timing models were not run. The design review's row B4 and the sensor's
position in *ibc_search integration notes*, section Sensor, still describe release 1.0.
