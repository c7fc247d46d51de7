ibc_search integration notes
============================

``ibc_search`` is delivered as one flat hard block with the thermal and droop
sensor inside. Its outline is a 1.4:1 rectangle, 274.16 x 196.02 um in the
placement of the committed RTL (place-07). The outline is fixed at RTL freeze
from the synthesized cell area, so it is an estimate until then (*ibc_search
specification*, section Floorplan). Signals use M1 to M7, with every third M7
track left open for the top level, and M8 and M9 carry the supplies.


Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, with the sensor as a black box
   * - LEF abstract
     - outline, signal pins, supply pins on M9, obstruction of M1 to M7 over
       the whole block except the reserved M7 tracks
   * - Liberty timing model
     - the block's port timing, built from the routed database
   * - netlist
     - the final gate-level netlist, scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout, without any top-level
       wire
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - sensor views
     - ``thermal_droop_sensor`` LEF, Liberty at SS, TT and FF, and a
       behavioral model

The sensor has no layout among the block's views, so it stays a black box in
the GDS. The corners of the block's Liberty model and the file names are those
of the Makefile's hand-off target and will be listed here once it builds
them. The fakeram macros have typical timing only, derated by 10%, so every
timing figure of the block that rests on them is an estimate.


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
     - 47 mW of SRAM plus the cells, the latter from the power run
     - M9 mesh
   * - ``VSS``
     - 0 V
     - return of VDD and AVDD
     - M9 mesh
   * - ``AVDD``
     - 0.7 V
     - 0.4 mA, sensor only
     - M9, one pin above the sensor

The block's static IR drop is held within 2% of 0.7 V, 14 mV, on each rail,
with ideal sources at bumps above the block. The analysis assumes VDD and VSS
bumps every 50 um in each direction and one AVDD bump directly above the
sensor. The top must provide bumps at least that dense over the block, or the
block's IR figure no longer holds. The drop of the top's own grid and package
ahead of the bumps adds to the block's, so the top's budget has to leave the
block its 2%. AVDD is its own net, fed from its own bump, and must not be
joined to VDD anywhere in the top.


Reserved M7 tracks
------------------

Tracks 0, 3, 6 and so on of the block's M7 grid (vertical, pitch 0.064 um,
first track 0.016 um from the block's origin, so one reserved track every 0.192
um) are left to the top level for the frame-store bus that crosses the block.
The block has no wire, pin, via pad or fill on them, and the LEF abstract
leaves only them open on M7. About 1,428 of the 4,284 M7 tracks across the
width of place-07 are reserved. The top must place the block so that its M7
grid falls on the top's M7 tracks and route nothing but the frame-store bus on
those tracks over the block. The top routes nothing else over the block on M1
to M7, and M8 and M9 carry supplies only.

The reserved tracks stay open above the sensor. A net that crosses the sensor
halo on them must not be a clock, because the sensor allows no clock but its
own in its halo.

Coupling to the bus is open. A block wire can run on the tracks on either side
of every reserved track, and the block's extraction and timing do not include
the bus. Neither the block's timing model nor its SPEF accounts for that
coupling capacitance or for crosstalk from the bus. The item stays open until
the top's extraction includes the block's M7 wires beside the reserved tracks,
or the block's M7 nets next to the bus are rechecked with the bus in place.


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
a flop, through at most one gate. The signal formats and the protocol are given
in *ibc_search interface*.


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

Each clock has its own active-low reset (``rst_n``, ``reg_rst_n``,
``sensor_rst_n``), which may be asserted and released at any time. The block
samples each one on its own clock, so the clock must run while the reset is
asserted, and the reset must last at least four cycles of that clock. A
reset of one domain alone is allowed in mid-traffic, and what it does is
specified in *ibc_search interface*, section Resets. After a core reset the
encoder must restart both North streams at the first block of a picture.


Scan
----

Full scan has 8 chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, balanced to
within one flop and stitched in the layout, so the netlist delivered holds the
chains while the RTL ties ``scan_out`` low. Each chain reaches its ``scan_out``
through an AND with ``scan_en``, so the outputs stay low outside shift. In the
placement of commit 014b49d the 10,286 flops form eight chains of 1,285 or
1,286 flops. Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high.
Chains cross clock domains only through lockup latches. While ``test_mode`` is
high the reset synchronizers are bypassed, so the reset pins act directly, and
the sensor's clock, its enable and ``sensor_code`` are held low. Only ``func``
and ``shift`` are timed. The capture cycle has no timing mode of its own. A
listing of the chain order is not among the delivered views yet.


What the top provides
---------------------

* VDD and VSS bumps every 50 um or closer over the block, and one AVDD bump
  directly above the sensor, with AVDD kept apart from VDD.
* The three clocks, asynchronous, with ``sensor_clk`` at 50 MHz from the
  sensor hub, and each reset held for at least four cycles of its running
  clock.
* The block placed on the top's M7 grid, with the frame-store bus on the
  reserved tracks only, no clock among the bus nets that cross the sensor
  halo, and no other top-level wire over the block below M8.
* The coupling analysis of the frame-store bus against the block's M7 wires,
  which is open (section Reserved M7 tracks).
* Port drivers and loads no worse than those the block was timed with, and
  the outside share of each port budget.
* A tester that shifts at 100 MHz with ``test_mode`` high.


Sensor
------

The sensor (``thermal_droop_sensor``, 14 x 10 um) stands inside the block, in
the middle of the central channel, 20 um below the byte aligner. Its center
lies within 20 um of the cell centroid of ``difference_array``, the hot spot it
watches. Its signal pins are on M4 along its south long edge and its supply
pins on M5. A 3 um halo around it holds no cells and no routing on M1 to M5
except the sensor's own nets where they enter, and no clock net but
``sensor_clk`` crosses the halo on any layer. AVDD comes down from its bump to
the M5 pin through its own via stack with at least four cuts on every level.
The sensor's coordinates in the block come from the floorplan run and will be
given here with the result of the floorplan check. That check confirms the
position, the halo and the AVDD pin on M9, but it does not yet count the cuts
of the AVDD stack or look for clock nets over the halo.

The code launches 0.4 to 2.5 ns after the sensor's clock and is captured at the
next rising edge of ``sensor_clk``. Enable and trim are launched on the falling
edge of ``sensor_clk``, so the 1 ns of setup and 0.5 ns of hold that the sensor
needs each get half a period, 10 ns. These arcs are inside the block and are
timed with the sensor's Liberty views. The top sees only ``sensor_code`` on
``sensor_clk``.


Open items
----------

* Coupling between the frame-store bus on the reserved M7 tracks and the
  block's M7 wires is not in the block's extraction (second review case S3
  in *ibc_search design review*).
* The outline and the cell count are estimates until RTL freeze, and the
  power of the cells and the sensor's coordinates are not given until the
  first routed run.
* The corners of the Liberty model, the file names of the views and a chain
  listing for the tester are not fixed yet.
