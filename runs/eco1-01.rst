eco1-01: the origin field as an ECO on route-13
===============================================

Release 1.1 is made by ``make eco1`` on release 1.0's routed database (route-13, as ``make``
rebuilds it from the committed scripts). The plan is *ibc_search ECO 1: origin of the block winner*.
Five layouts were made in this session, eco1-a to eco1-e. Each of the first four found something
that the next one fixes, and eco1-e is the layout of release 1.1. Figures are the stage's own, from the layout tool's
extraction, at 8 threads.

The patch
---------

The patched RTL synthesizes to 38,038 cells with 10,349 registers, 63 more than release 1.0. The
patch script simulates both netlists on 4,096 random patterns and copies the cones of the registers
that differ, until each meets a net that release 1.0 has. From ``patch/summary.txt``::

  registers added 63, changed 18
  cells added 197 (63 registers), nets added 197, routed nets reused 70
  cells by unit:  8, u_candidate_unit 7, u_cost_decision 116, u_result_queue 18, u_search_control 48

The 18 changed registers are ``entries[0..1][8:0]`` of the result queue, which release 1.0 kept as
constant registers, so only their data pins move to the new nets. No output, macro pin or other
register differs. Sign-off's equivalence check then proved the patched database equal to the new
synthesis register by register (eco1_frozen, 6 of 6 items, 201 s).

Holding release 1.0
-------------------

The first try held the release cells but not the release nets. Its repair on extracted wires found one
hold end under the 20 ps margin (the new ``head_position[0]``, 17.7 ps in ``shift`` at FF) and then
mended every release end that this session's extraction read under 20 ps, with 2,165 hold buffers on
release nets. Since then the stage holds every release cell and every net outside the change before
each repair, so buffers go only on nets that a new cell or pin touches, and the repair legalizes with
the release cells locked. That try is not counted below.

Clock leaves and taps
---------------------

eco1-a hung each new register on the clock leaf of its nearest release register. One leaf took most
of the cost and decision registers, and its release registers were clocked 6 ps later with 12 ps more
slew. The worst path at SS, ``u_reference_store.lane_first_row[0]`` to
``u_difference_array.difference[327]``, fell from 70.5 to 61.1 ps. eco1-b allowed two new registers a
leaf, which spread the loads over 32 leaves. Hold at FF then fell to 17.9 ps at a release register
whose capture clock moved, under the 20 ps margin, and the repair could not mend it because release
nets are held. The new encoder's loads on the lowest-point select and a net moved below M7 took the
path from the candidate unit to ``u_search_control.candidate_slice_x[7]`` to 42.7 ps.

eco1-c to eco1-e leave every release leaf as it was. Each group of new registers that shares a
nearest release leaf gets a new leaf buffer driven from that leaf buffer's input. Release nets that
feed two or more new inputs (29 of them) feed them through one new buffer beside their driver. In
eco1-c the new leaves, which copied the release leaf's BUFx12f at a tenth of its load, clocked the new
registers about 20 ps early. The block was right, but the timing model of ``shift`` read ``rst_n``
40.7 ps more slack than the block (``make check-model``), because the worst ``rst_n`` path now ended
at a new register with that early clock. eco1-d and eco1-e size each new leaf buffer to the release
leaf's arrival at SS. Six sizes are tried, and the remaining spread is the step between them.

eco1-d placed each new cell at the mean of the release cells on its nets. Six cells of search control
whose nets lie mostly in cost and decision came to stand up to 33.2 um from any cell of their unit
(``new_beside_unit`` of the ECO's placement check). With the bus, its worst path was new, from
``u_search_control.state[0]`` through the commit condition that the patch copied (five gates) to
``u_search_control.result_summary[6]``, at -26.1 ps before the stage moved six change nets below M7
and 23.3 ps after.

eco1-e
------

eco1-e starts a cell of a unit at that unit's cell nearest to the mean where the mean lies more than
10 um from the unit. The stage's own lines::

  eco1: 197 cells added, 63 of them registers, 18 pins reconnected, 29 tap buffers on release nets
  eco1: chain lengths 1286 1286 1286 1286 1286 1286 1285 1285, new flops per chain 8 8 8 8 8 7 8 8
  eco1: 8 clock leaf buffers for the new registers
  scan_stitch: 10349 flops in 8 chains of 1293 to 1294, 2 lockup latches
  eco1: 379 nets routed again
  eco1: bus round 1, setup and hold keep their margins with the bus
  eco1: 0 nets moved below M7; with the bus, setup 27.9 ps, hold 15.1 ps
  eco1: 267 cells added in all, 379 nets of the change
  eco1: 0 router markers after the stage

The new leaves arrive 10.4 ps early to 2.6 ps late against the release leaves they copy
(``reports/eco1_clock_leaves.txt``)::

  buffer           master                    release        new difference
  eco1_clkbuf_1    BUFx2_ASAP7_75t_SL          253.2      250.0     -3.2
  eco1_clkbuf_4    BUFx8_ASAP7_75t_SL          255.5      258.1      2.6
  eco1_clkbuf_5    BUFx8_ASAP7_75t_SL          256.4      246.0    -10.4

With the bus, the worst path is release 1.0's own, ``north_cmd_valid`` to
``u_command_queue.count[3]``, at 27.9 ps as in route-13. Release endpoints, timed without the bus
before and after in the same session (``reports/eco1_release_slack.txt``)::

  scene          check     release        eco   change
  slow           setup        70.5       65.5     -4.9
  fast           hold         20.7       20.7     -0.0
  shift_slow     setup       408.4      408.4     -0.0
  shift_fast     hold         20.7       20.7     -0.0

The stage fails if a release endpoint's worst slack falls by more than 5 ps in any scene, so eco1-e
keeps 0.1 ps of that bound at SS.

====================  ==========  ======  ======  ======  ======  ======
Figure                route-13    eco1-a  eco1-b  eco1-c  eco1-d  eco1-e
====================  ==========  ======  ======  ======  ======  ======
Setup at SS, ps       70.5        61.1    42.7    50.1    55.5    65.2
Hold at FF, ps        20.7        20.1    17.9    20.7    20.7    20.7
Setup with bus, ps    27.9        28.0    26.7    27.9    23.3    27.9
Hold with bus, ps     14.9        15.1    11.2    15.1    15.0    15.1
Cells                 52,513      52,745  52,737  52,788  52,796  52,780
Nets moved below M7   5           0       9       0       6       0
====================  ==========  ======  ======  ======  ======  ======

The worst setup at SS of eco1-e (65.2 ps) is a new path, from ``u_cost_decision.block_cost`` through
the block compare to ``block_origin[0]``. Cell area rose from 7,952 to 7,995 um2 and utilization from
49.6% to 49.7%.

Frozen and placed
-----------------

Sign-off's frozen check against route-13 (eco1_frozen, on eco1-a's layout) found no release cell
moved or removed, and ports, pins, outline and M8, V8 and M9 unchanged, with fill not counted as a
change. eco1-e's figures are those of the whole sign-off run in ``runs/signoff.rst``, and so are the
lines of the own checks on it (``make eco1-checks``).

Release 1.0's routed layout, read by the floorplan check for the first time here, has two faults
that its placed layout did not have: bank 0 (``u_reference_store.u_ref_bank[0]``) stands 12 nm below
its row grid since the clock tree stage, and 35 cells of the clock trees and repairs stand in gaps
under 14 um between macros. Both are release cells, which the ECO may not move, so the ECO's floorplan
check judges those two items for the new cells alone (``scripts/check_eco_placement.tcl``), and both
stay in release 1.1 as they were in release 1.0.

Not run
-------

No sign-off run was made on eco1-b to eco1-d. The bus allowance is timed as release 1.0's is,
without timing windows, typical corner or noise.
