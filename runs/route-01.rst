route-01: first routes and the SRAM pins off the M4 tracks
==========================================================

Global routing of the first clock-tree database (cts-01, balanced tree) ended with no overflow after
three rounds of rip-up (26,525 tracks short on the first routes, then 315, 11, 2 and none), and the
timing on the global routes was nearly met, so detailed routing was started. The congestion report
put 12.9% of the routing resources in use, the busiest layer M6 at 18.2%, and the tightest gcell at
(175.6, 95.8) um, east of the channel.

Detailed routing stopped at once: 2,714 SRAM pins had no access point. The fakeram pins
are 0.024 um high M4 stubs on a 0.288 um pitch, centred 0.060 um above the macro's origin, and the
router reaches them only on an M4 track (0.048 um pitch, offset 0.012 um). The floorplan snaps the
macros to the 0.27 um rows alone, so a macro's pins sit on the tracks only when its y origin is a
multiple of 48 nm. 16 of the 21 were 12, 24 or 36 nm off. Letting wires leave the tracks did not
help.

The clock stage now moves each such SRAM by at most 24 nm (36 nm where the core's top edge forbids
the shorter move) onto the tracks before anything else. The move stays inside the SRAMs' 0.096 um high
supply pins, so the grid's M4 to M5 vias still land on them, and the grid check finds every supply
whole afterwards. The lasting fix belongs to the floorplan: macro origins on a 2.16 um grid in
y (the common multiple of the rows and the M4 pitch), which then needs a row count of 4 modulo 8 for
the banks to stay flush with the north edge.

With the SRAMs on the tracks the route closed but for 55 markers: 54 at the sensor's 18 signal pins
(the router's vias onto the 0.048 um pins came within spacing of the sensor's own M4 obstruction) and
one M8 spacing fault between VSS and AVDD above the sensor. The sensor's views were reworked before
the next placement, and its pins routed clean from then on. The M8 fault stands in the power grid,
which the router does not move.

===========================  ==========  ==========  ==========
Figure                       route-01    route-02    route-03
===========================  ==========  ==========  ==========
Cells placed                 43,052      43,052      later RTL
SRAMs on M4 tracks           no          script      clock stage
Global route overflow        0           0           0
Setup WNS at global route,   -18.2 /     -22.9 /     -35.3 /
before / after repair (ps)   +24.4       +54.6       +25.1
Router markers               stopped     55          1
Setup WNS, SS, extracted     --          +53.4       +38.8
Hold WNS, FF, extracted      --          +10.5       +12.9
Cell area (um2)              7,556       7,567       7,510
===========================  ==========  ==========  ==========

The figures are the flow's own, on its extraction, with the SRAMs' and the sensor's typical-only
views, so they are estimates. route-03 was the first layout of ``make finish`` and was read by
sign-off (``--only slack,electrical,clocks,placement,routing``)::

  PASS  placement    4 of 4 items passed
  FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 18 pins over; worst rebuffer76/A 0.3742 ns (at most 0.32)
        fail port_buffers: 164 ports meet logic with no buffer or pad between
  FAIL  slack        33 of 36 items passed
        fail hold/shift/SS: -0.091995 ns, u_register_file.status_acknowledge$_DFF_P_/QN to
             u_register_file.u_status_acknowledge_sync.stage1$_DFF_P_/D; 65 of 22531 endpoints miss
  PASS  routing      6 of 6 items passed
  PASS  clocks       22 of 22 items passed

Sign-off read +45.6 ps of setup at SS and +11.9 ps of hold at FF in the functional mode, against the
flow's +38.8 and +12.9. Its clock figures were 225 ps of insertion for ``clk`` at SS, 30.4 ps of
skew, 45.6 ps of clock slew at typical and 11.4 ps of port skew. The three failures are the subject
of route-04.

Not checked here: drc, lvs, antenna, grid and ir (left to the whole sign-off). The router's full
check also marks fixed shapes: 25 spacing faults between M7 VSS straps and the reserved-track
obstructions, and the M8 fault. Sign-off's routing check did not count them.
