ibc_search integration notes
============================

``ibc_search`` is delivered as one flat hard block with the thermal and droop
sensor inside. The block is 278.59 x 200.34 um, with a core of 274.27 x 196.02
um, an outline fixed at RTL freeze (*ibc_search specification*, section
Floorplan). Signals use M1 to M7, with every third M7 track left open for the
top level, and M8 and M9 carry the supplies.


Views
-----

``make finish`` writes the routed block, and ``make views`` writes the hand-off
views of the final database under the functional constraints.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``final.gds``
     - the routed block, with the fakeram macros and the sensor as black boxes,
       since neither has a layout
   * - netlist
     - ``final.v``
     - the final gate-level netlist, scan chains stitched
   * - LEF abstract
     - ``ibc_search.lef``
     - outline, signal pins, supply pins on M9, and obstructions over the
       whole block that leave M7 open on the 1,451 reserved tracks only
   * - Liberty timing model
     - ``ibc_search_slow.lib``, ``ibc_search_fast.lib``
     - the block's port timing at SS and at FF, in the functional mode, built
       from the final database on its own extraction
   * - SPEF
     - ``ibc_search_slow.spef``, ``ibc_search_fast.spef``
     - parasitics of the final layout for each corner, without any top-level
       wire
   * - SDC
     - ``ibc_search.sdc``
     - the functional constraints of the final database. The ``shift`` mode's
       constraints are kept with the project's constraints.
   * - sensor views
     - ``thermal_droop_sensor``
     - LEF, Liberty at SS, TT and FF, and a behavioral model

The timing model is built without the input drivers of the constraints, which
it would otherwise count into its arcs. Path exceptions with ``-through`` or
``-to`` are left out of it, so it may be tighter than the block. The kit has
one set of extraction rules for both corners, so the two SPEF files carry
nearly the same parasitics. The fakeram macros have typical timing only,
derated by 10%, so every timing figure of the block and its timing model that
rests on them is an estimate.


Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Load
     - Pins
   * - ``VDD``
     - 0.7 V (0.63 V at SS)
     - 122.7 mW for the whole block at TT on the workload run's activity
       (power group of full1, estimate)
     - M9 mesh
   * - ``VSS``
     - 0 V
     - return of VDD and AVDD
     - M9 mesh
   * - ``AVDD``
     - 0.7 V
     - 0.4 mA, sensor only
     - M9, one pin above the sensor

The block's static IR drop must stay within 2% of 0.7 V, 14 mV, on each rail,
with ideal sources at bumps above the block. The analysis assumes VDD and VSS
bumps every 50 um in each direction and one AVDD bump directly above the
sensor. The top must provide bumps at least that dense over the block, or the
block's IR figure no longer holds. The drop of the top's own grid and package
ahead of the bumps adds to the block's, so the top's budget has to leave the
block its 2%. AVDD is its own net, fed from its own bump, and must not be
joined to VDD anywhere in the top.

With those bumps, each taken as a 16 um pad over the M9 straps of its net, the
whole sign-off run full3 on route-11 found 5.23 mV (0.75%) on VDD at a bank
SRAM, 5.63 mV (0.80%) on VSS at a leaf buffer of ``clk`` at the north edge, and
4.33 mV (0.62%) on AVDD at the sensor (ir-01). The figures rest on estimated
power.


Reserved M7 tracks
------------------

Tracks 0, 3, 6 and so on of the block's M7 grid (vertical, pitch 0.064 um,
first track 0.016 um from the block's origin, so one reserved track every 0.192
um) are left to the top level for the frame-store bus that crosses the block.
The block has no wire, pin, via pad or fill on them, and the LEF abstract
leaves only them open on M7. 1,451 of the 4,353 M7 tracks across the block are
reserved. The top must place the block so that its M7 grid falls on the top's
M7 tracks and route nothing but the frame-store bus on those tracks over the
block. The top routes nothing else over the block on M1 to M7, and M8 and M9
carry supplies only.

The reserved tracks stay open above the sensor. A net that crosses the sensor
halo on them must not be a clock, because the sensor allows no clock but its
own in its halo.

Every block wire on M7 runs beside a reserved track, because each of the two
free tracks in three lies next to one. The flow and sign-off extract the layout
as it is, with the reserved tracks empty, and so does the delivered SPEF.
``make bus-coupling`` times
a copy of the final database with the bus in place: one minimum-width M7 wire
over the full height on each reserved track, extraction with the couplings kept
by pairs of nets, and timing of the functional mode at SS and FF with the
couplings to the bus doubled for late arrivals and dropped for early ones. It
is part of ``make signoff`` and fails on any miss. On route-11 the bus adds 6.8
pF of coupling to 3,877 block nets (coupling-02).

=========================  ==========  ==========  ============
Figure (ps)                without     bus quiet   bus
                           bus                     switching
=========================  ==========  ==========  ============
Setup WNS, SS              +51.8       +46.1       +7.8
Hold WNS, FF               +10.7       +10.6       +10.0
=========================  ==========  ==========  ============

With the bus switching, setup at SS keeps 7.8 ps on a path from the candidate
unit to the search control, two of whose nets run on M7. On route-04 the same
stage missed by 4.1 ps (coupling-01). Rerouting such nets on M2 to M6 is not a
step of the flow, so the margin is that of this layout. The same stage writes
the block's parasitics with the bus for the timing models: each coupling to a
bus wire becomes a capacitance to ground on the block's node, doubled in the
slow view and dropped in the fast one, and the bus nets themselves are left
out. The timing models therefore carry the bus allowance on the port arcs,
while the SPEF, the GDS and the abstract hold the block as built. The figures are the flow's own
extraction and rest on the typical-only SRAM views. The ``shift`` mode, the
typical corner, timing windows, the bus's own slew, and noise and glitches on
the clock leaf nets and the reset nets with M7 wire beside the bus were not
analysed.


Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Clock
     - Budget outside the block (``func``)
     - Left inside the block
   * - West
     - west
     - ``clk``
     - 0.40 ns in and out
     - 0.57 ns
   * - North pixels and commands
     - north
     - ``clk``
     - 0.45 ns in and out
     - 0.52 ns
   * - East
     - east
     - ``clk``
     - 0.50 ns in and out
     - 0.47 ns
   * - Register port
     - south
     - ``reg_clk``
     - 2.5 ns in and out
     - 2.35 ns
   * - ``sensor_code``
     - south
     - ``sensor_clk``
     - 10 ns out
     - 9.4 ns
   * - clocks and resets
     - south
     -
     -
     -
   * - test ports
     - south
     -
     - 50% of the period
     -

Pins of the west and east edges are on M4 and those of the north and south
edges on M5. The West pins stay below the vector store in the north-west
corner, the East pins below the source FIFO in the north-east corner, and the
North pins east of the bank columns. The budget of an interface applies to its
handshake signals in both directions, measured from the clock's mean arrival at
the port registers. The time left inside the block is the period less the
budget and the setup uncertainty (3% of the period). In ``shift`` every port is
held to 40% of the 10 ns period, which leaves 5.7 ns inside. The block's timing
assumes that every input is driven by ``BUFx2_ASAP7_75t_R`` and that every
output drives 5 fF. A stronger load or a weaker driver in the top must be
checked against the block's Liberty model. Every output of the block comes from
a flop, through at most one gate and the port buffer (``BUFx3``) that the
layout puts on every port that switches. The signal formats and the protocol
are given in *ibc_search interface*.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Drives
   * - ``clk``
     - 1.000 ns
     - the search, all four streaming ports
   * - ``reg_clk``
     - 5.000 ns
     - the register port
   * - ``sensor_clk``
     - 20.000 ns
     - the sensor and ``sensor_code``, from the SoC sensor hub

The three clocks are asynchronous to each other, and every crossing inside
the block is synchronized, so the top must not time paths between them. In
``shift`` all three run at 10.000 ns from the tester. The sensor is rated at
50 MHz, and ``sensor_clk`` must never run faster in ``func``. In test mode the
block stops the sensor's clock itself.

The clock trees are balanced, with the SRAMs as sinks of the register tree.
In the sign-off of route-04 the tree of ``clk`` reaches its registers about
226 ps after the port at SS and that of ``reg_clk`` about 65 ps, with 38.6 ps
of skew, 53.8 ps of clock slew at typical against a limit of 60 ps, and 16.0
ps of skew between the port registers of ``clk``. The SRAM clocks arrive up to
43 ps before the mean of their capture registers at SS, and sign-off met setup
and hold with that. On route-11 the whole sign-off run full3 read 46.8 ps of
clock slew at typical and 9.9 ps of port register skew on ``clk`` at SS, with
setup +60.6 ps at SS and hold +11.2 ps. The tree of ``clk`` reaches its first
register 152.6 ps after the port at SS, and every SRAM's clock lies within
28.9 ps of its capture registers (``make check-clocks``).

Each clock has its own active-low reset (``rst_n``, ``reg_rst_n``,
``sensor_rst_n``). The block samples each one on its own clock, so the clock
must run while the reset is asserted, and the reset must last at least four
cycles of that clock. At power-up all three resets must be asserted together
and held until every domain has reset, at least four ``sensor_clk`` cycles (80
ns) with all three clocks running, and they can then be released in any order.
Otherwise a domain whose handshake flops are still unknown can start a transfer
into one that has already left reset. After power-up, a reset of one domain
alone is allowed in mid-traffic, and what it does is specified in *ibc_search
interface*, section Resets. After a core reset the encoder must restart both
North streams at the first block of a picture.


Scan
----

Full scan has 8 chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, balanced to
within one flop and stitched in the layout, so the netlist delivered holds the
chains while the RTL ties ``scan_out`` low. Each chain reaches its ``scan_out``
through an AND with ``scan_en``, so the outputs stay low outside shift. The
10,286 flops form eight chains of 1,285 or 1,286 flops, and the scan shift
check shifts a stream through each of them in the routed netlists of route-05
and route-11.
Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high. Chains cross
clock domains only through lockup latches. While ``test_mode`` is high the
reset synchronizers are bypassed, so the reset pins act directly, and the
sensor's clock, its enable and ``sensor_code`` are held low. Only ``func`` and
``shift`` are timed. The capture cycle has no timing mode of its own.


What the top provides
---------------------

* VDD and VSS bumps every 50 um or closer over the block, and one AVDD bump
  directly above the sensor, with AVDD kept apart from VDD.
* The three clocks, asynchronous, with ``sensor_clk`` at 50 MHz from the
  sensor hub, and each reset held for at least four cycles of its running
  clock.
* At power-up, the three resets asserted together and held for at least 80
  ns with the clocks running, then released in any order.
* The block placed on the top's M7 grid, with the frame-store bus on the
  reserved tracks only, no clock among the bus nets that cross the sensor
  halo, and no other top-level wire over the block below M8.
* The coupling analysis of the frame-store bus against the block's M7 wires
  with the top's real bus, because the block's own stage misses setup with
  the bus switching (section Reserved M7 tracks).
* Port drivers and loads no worse than those the block was timed with, and
  the outside share of each port budget.
* A tester that shifts at 100 MHz with ``test_mode`` high.


Sensor
------

The sensor (``thermal_droop_sensor``, 14 x 10 um) stands inside the block, in
the middle of the central channel, its center 30 um below the byte aligner.
Its origin is at (138.78, 69.93) um from the block's origin, unrotated, so its
center is at (145.78, 74.93) um. Its center lies within 20 um of the cell
centroid of ``difference_array``, the hot spot it watches. Its signal pins are
on M4 along its south long edge and its supply pins on M5. A 3 um halo around
it holds no cells and no routing on M1 to M5 except the sensor's own nets where
they enter, and no clock net but ``sensor_clk`` crosses the halo on any layer.
AVDD comes down from its bump to the M5 pin through its own via stack with at
least four cuts on every level.

The floorplan check and the check of the routed layout pass on route-11. The
sensor's center lies 0.59 um from the centroid of the cells of
``difference_array``, the halo is free of cells, taps and fill and blocked on
M1 to M5 outside the pin opening, only the sensor's 18 signal nets use the
opening, no net of ``clk`` or ``reg_clk`` crosses the halo, and the AVDD stack
has four cuts on each of V5 to V8 from its own M9 pin.

The code launches 0.4 to 2.5 ns after the sensor's clock and is captured at the
next rising edge of ``sensor_clk``. Enable and trim are launched on the falling
edge of ``sensor_clk``, so the 1 ns of setup and 0.5 ns of hold that the sensor
needs each get half a period, 10 ns. These arcs are inside the block and are
timed with the sensor's Liberty views. The top sees only ``sensor_code`` on
``sensor_clk``.


Open items
----------

* With the frame-store bus switching on the reserved M7 tracks, setup at SS
  keeps 7.8 ps on route-11 (coupling-02) and missed by 4.1 ps on route-04.
  Rerouting the nets that cannot take the coupling is not a flow step.
* The SRAMs are moved onto the M4 tracks in the clock stage instead of being
  placed on a track-aligned grid by the floorplan.
* Sign-off's DRC deck ran on 118 of the die's 588 windows in full3, and
  92,665 markers in 13 rules that stock blocks also break were not judged.
* A listing of the chain order for the tester is not among the views.
