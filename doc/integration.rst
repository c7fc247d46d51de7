ibc_search integration notes
============================

``ibc_search`` is the intra block copy vector search engine of one encoder
pipe, delivered as one flat hard block in ASAP7 for 1.0 GHz at SS (0.63 V,
100 C). Release 3.0 holds 54,162 cells with 8,217 um2 of cell area, 95 groups
of spare cells among them, 21 SRAMs and the thermal and droop sensor, and the
cells and macros fill 50.1% of the core (r30c). The die is 278.586 x 200.34 um
with its origin at the lower left corner, and the core is 274.266 x 196.02 um
inside a 2.16 um margin. The outline was fixed at RTL freeze (*ibc_search
specification*, section Floorplan). Signals use M1 to M7, every third M7 track
is left to the top level, and M8 and M9 carry the supplies only. All
coordinates below are in um from the die origin.

Every figure in these notes names the run that made it. The runs are these:

============  ==================================================================
Run           What it is
============  ==================================================================
r30c          release 3.0's routed layout, with the flow's own extraction and
              the ECO stage's timing with the frame-store bus
r30c-ports    ``make port-slacks`` on r30c, with the layout's SPEF of each
              corner
r30-release2  the clean-checkout release run of ``make signoff`` with the
              release bars on release 3.0, sign-off and every own check
r2b           release 2.0's routed layout, with the flow's own extraction, the
              ECO stage's timing with the frame-store bus, and the project's
              layout, clock, spare and scan checks on it
r2b-full1     the whole sign-off run on r2b, in both modes at SS, TT and FF
              with sign-off's own extraction
r2b-paced     sign-off's power check on r2b with the paced run's activity
r2b-release   the clean-checkout release run of ``make signoff`` with the
              release bars on r2b, sign-off and every own check
r2b-slack     sign-off's slack check alone on r2b as ``make finish handoff``
              rebuilt it from release 2.0's sources, with sign-off's own
              extraction
r2b-ports     ``make port-slacks`` on the same rebuilt r2b, with the
              layout's SPEF of each corner
eco1-e        release 1.1's routed layout, the ECO on release 1.0's layout
eco1-full1    the whole sign-off run on eco1-e
ir-01         the run record of the power grid and bump model
============  ==================================================================


Release 3.0
-----------

Release 3.0 is a new base-layer revision with release 2.1's function and the
mends that *ibc_search release 3.0* describes. Every mask is new. The LEF
abstract is held to release 1.1's pins, outline and reserved tracks, as in
release 2.0. For the top level the items below change. The sections after
Release 2.1 give release 2.0's figures unless they say otherwise.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 3.0
     - Run
   * - ID register (0x00)
     - 0x1BC5_0201
     - 0x1BC5_0300
     - r30-release2 (bench)
   * - Register reset alone
     - at least 100 ns with ``sensor_clk`` running while a setting is in
       flight
     - four ``reg_clk`` cycles, with ``sensor_clk`` running or stopped; STATUS[2]
       reads 1 until the reset setting is in force (*ibc_search interface*,
       section Sensor setting)
     - r30-release2 (bench)
   * - West master
     - no rule at a picture change
     - the rules of *ibc_search interface*, section West beats, for beats of
       the previous picture after a ``new_picture`` command and after a core
       reset
     - r30-release2 (bench)
   * - Cells, cell area
     - 52,860, 8,041 um2
     - 54,162, 8,217 um2
     - r30c
   * - Setup and hold, sign-off
     - +36.6 ps, +17.8 ps
     - +78.5 ps, +16.9 ps
     - r30-release2
   * - Setup and hold with the frame-store bus
     - +21.7 ps, +16.2 ps
     - +22.8 ps, +13.5 ps
     - r30c
   * - West inputs, setup at SS and hold at FF
     - +114.7 ps, +27.0 ps
     - +88.6 ps (``west_valid`` into the input stage), +25.5 ps
     - r2b-ports, r30c-ports
   * - ``east_ready``, setup at SS and hold at FF
     - +33.5 ps, +45.3 ps
     - +87.9 ps, +33.4 ps
     - r2b-ports, r30c-ports
   * - North pixel and command inputs, setup at SS
     - +93.1 ps, +85.1 ps
     - +77.4 ps, +91.1 ps
     - r2b-ports, r30c-ports
   * - Register port inputs and outputs, setup at SS and hold at FF
     - inputs +1553.7 ps and +23.6 ps, outputs +1858.8 ps and +59.9 ps
     - inputs +1456.9 ps and +22.1 ps, outputs +1783.9 ps and +58.1 ps
     - eco21-ports, r30c-ports
   * - Static IR drop
     - VDD 0.84%, VSS 0.78%, AVDD 0.76%
     - VDD 1.07%, VSS 0.78%, AVDD 0.76%
     - r30-release2
   * - Scan chains
     - 8 chains of 1,293 and 1,294 flops
     - 8 chains of 1,329 and 1,330 flops (10,637 in all), in a new order; the
       spare flops are in no chain
     - r30-release2 (``make scan-sim``)

The GDS, both netlists, the SPEF files with the bus allowance, the timing
models, the standalone SDCs and the spare list are new and stand in
``build/ibc_search/handoff/``, and a tester must take the new chain order.
Release 2.1's change runs at commit 1ccf64b and does not apply to release
3.0.


Release 2.0
-----------

Release 2.0 is a new base-layer revision with release 1.1's function. For the
top level these change, and nothing else does.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
     - Run
   * - LEF abstract
     - pins, outline, reserved M7 tracks and obstructions of eco1-e
     - byte for byte release 1.1's, so no difference of the abstract
       (``make check-abstract-release``: 553 pin shapes, the outline and the
       reserved tracks equal)
     - handoff of r2b
   * - ID register (0x00)
     - 0x1BC5_0100
     - 0x1BC5_0200; bits 15:0 from tie cells that a metal-only change can
       rewire, so later metal revisions read 0x1BC5_02xx
     - r2b-full1 (bench), eco-metal-01
   * - Spare cells
     - none
     - 95 groups of 15 cells and 16 revision spares, listed by name, cell and
       place in ``ibc_search_spares.csv``; they have no function and hold no
       state that the top sees
     - r2b, ``make check-spares``
   * - Cells, cell area
     - 52,780, 7,995 um2
     - 52,860, 8,041 um2
     - eco1-e, r2b
   * - Scan chains
     - 8 chains of 1,293 and 1,294 flops
     - 8 chains of 1,293 and 1,294 flops, in a new order; the spare flops are
       in no chain; chain 0 starts on a ``sensor_clk`` flop of the falling
       edge, so ``scan_in[0]`` is timed to the falling edge of
       ``sensor_clk`` in ``shift``
     - r2b, ``make scan-sim``
   * - Port timing, ``func`` at SS, by the timing models
     - eco1-e's models
     - outputs of ``clk`` 17 to 237 ps later at the largest table entry
       (``north_pix_ready``), of ``reg_clk`` 141 to 480 ps
       (``reg_rdata[27]``), of ``sensor_clk`` 107 to 213 ps; input setup
       and hold of ``clk`` ports within -127 to +99 ps; ``reg_clk``'s
       minimum period 1.72 ns against 5 ns; every port still meets its budget
       at sign-off
     - handoff of eco1-e and r2b, ``scripts/compare_models.py``
   * - Setup and hold, sign-off
     - +76.6 ps, +20.0 ps
     - +35.3 ps, +17.8 ps
     - eco1-full1, r2b-full1
   * - Setup and hold with the frame-store bus
     - +27.9 ps, +15.1 ps
     - +21.7 ps, +16.2 ps
     - eco1-e, r2b
   * - Static IR drop
     - VDD 0.79%, VSS 0.79%, AVDD 0.62%
     - VDD 0.84%, VSS 0.78%, AVDD 0.76%
     - eco1-full1, r2b-full1
   * - Power at TT, workload run
     - 123.5 mW by sign-off's figure, which counts the SRAMs twice
     - 76.46 mW with the SRAMs by their views, 63.42 mW with the
       specification's SRAM figures (section Power)
     - eco1-full1, r2b-full1
   * - Power at TT, at the specified pace
     - not measured
     - 69.80 mW with the SRAMs by their views, 57.40 mW with the
       specification's SRAM figures (section Power)
     - r2b-paced

The GDS, both netlists, the SPEF files with the bus allowance, the timing
models and the standalone SDCs are new and stand in
``build/ibc_search/handoff/``. A top level balanced to release 1.1's models
must take release 2.0's: the outputs leave later, most of all on the register
port. The register file's cells stand in a narrower south region than in
release 1.1, since the strips along the south edge under the banks are closed,
which is the likely cause; it was not traced path by path. A tester must take the new chain
order. The sections below give release 2.0's figures.


Release 2.1
-----------

Release 2.1 (``eco21``) changes release 2.0 in metal alone, as *ibc_search
release 2.1* describes. Every cell keeps its master and place, and the
change's sign-off holds its pins, outline and supply grid to release 2.0's.
For the top level the items below change. The figures of release 2.1 come
from its routed layout (run eco21-01) and from ``make port-slacks`` on it with
its hand-off parasitics (run eco21-ports). The LEF abstract equals release
2.0's byte for byte, so the abstract, the pins and the reserved tracks do not
change.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
     - Run
   * - STATUS[2]
     - reads 0
     - reads 1 from a write of SENSOR_CONTROL until the ``sensor_clk``
       domain has taken the setting (*ibc_search interface*, section
       Sensor setting)
     - eco21-01 (crossed runs)
   * - ID register (0x00)
     - 0x1BC5_0200
     - 0x1BC5_0201
     - eco21-01 (crossed runs)
   * - Mask layers new in the release
     - all, since release 2.0 is a new base-layer revision
     - M1 to M7 and V1 to V6; no layer below M1, and none of V7, M8, V8
       and M9
     - eco21-01
   * - ``reg_rdata``, setup at SS and hold at FF
     - +1858.7 ps (``reg_rdata[27]``) and +59.7 ps (``reg_rdata[8]``)
     - +1858.8 ps (``reg_rdata[27]``) and +59.9 ps (``reg_rdata[6]``)
     - r2b-ports, eco21-ports
   * - ``reg_rdata[2]``, setup at SS and hold at FF
     - +2162.2 ps and +63.5 ps
     - +2162.8 ps and +63.6 ps
     - r2b-ports, eco21-ports
   * - register port inputs, setup at SS and hold at FF
     - +1609.4 ps (``reg_addr[12]``) and +23.2 ps (``reg_wdata[23]``)
     - +1553.7 ps (``reg_addr[10]`` into ``reg_rdata[10]``) and +23.6 ps
       (``reg_wdata[21]``)
     - r2b-ports, eco21-ports

The worst setup and hold of every other interface group is within 0.6 ps of
release 2.0's in eco21-ports.

The change's new paths run from the register port's inputs and from the
setting sender's three registers into ``reg_rdata[2]``: ``reg_addr[2]``
reaches it with +1657.8 ps of setup at SS, and ``reg_write`` with +39.8 ps of
hold at FF.

The mask layers are listed by ``make eco-handoff ECO=eco21`` in
``ibc_search_masks.txt`` of that layout's hand-off set, beside the spare list,
in which the 24 spares that release 2.1 took into use read ``in use`` with the
net that each drives, and the port timing
comes from ``make port-slacks OUT=build/ibc_search_eco21`` (section Port
timing).


Ports and budgets
-----------------

Each interface has its pins on its own edge. Pins on the west and east edges
are on M4, and pins on the north and south edges on M5. The supply pins are the
M9 straps.

=====  =====  ============================================  =====  ==================
Edge   Layer  Ports                                         Pins   Span on the edge
=====  =====  ============================================  =====  ==================
west   M4     ``west_*``                                    154    y 2.03 to 106.86
north  M5     ``north_pix_*``, ``north_cmd_*``              164    x 217.36 to 276.49
east   M4     ``east_*``                                    66     y 7.69 to 58.09
south  M5     clocks, resets, ``reg_*``, ``sensor_code``,   117    x 2.03 to 276.49
              ``test_mode``, ``scan_*``
top    M9     ``VDD`` (25 straps), ``VSS`` (26 straps),     52
              ``AVDD`` (one pin)
=====  =====  ============================================  =====  ==================

The West pins stay below the vector store in the north-west corner, the East
pins below the source FIFO in the north-east corner, and the North pins east of
the bank columns. On the south edge the register port spans x 2.03 to 147.18,
``sensor_code`` x 140.17 to 143.05, and the test ports x 88.04 to 276.49. The
positions are those of the r2b DEF.

The budget of an interface is the time that the top level may use outside the
block. It applies to the handshake signals in both directions and is measured
from the clock's mean arrival at the block's port registers (see Clocks). The
time left inside the block is the period less the budget and the setup
uncertainty. The slack that each port keeps is given in section Port timing.

==============  ==============  ==============  ========
Interface       Clock           Budget outside  Left
                                (in and out)    inside
==============  ==============  ==============  ========
West            ``clk``         0.40 ns         0.57 ns
North pixels    ``clk``         0.45 ns         0.52 ns
North commands  ``clk``         0.45 ns         0.52 ns
East            ``clk``         0.50 ns         0.47 ns
Register port   ``reg_clk``     2.5 ns          2.35 ns
Sensor code     ``sensor_clk``  10 ns           9.4 ns
Test ports      ``clk``         0.50 ns         0.47 ns
==============  ==============  ==============  ========

In ``shift`` every port is held to 40% of the 10 ns period, which leaves 5.7
ns inside. The block was timed with every input driven by
``BUFx2_ASAP7_75t_R`` and every output driving 5 fF. A weaker driver or a
larger load in the top must be checked against the block's timing model. Every output comes from a flop, through at most one gate
and the port buffer that the layout puts on every port that switches. The
signal formats and the protocol are given in *ibc_search interface*.


Port timing
-----------

The slack of a port is that of its own paths, from an input or to an output,
in ``func``. ``make port-slacks`` reads the routed layout with the layout's
SPEF of one corner in each session, the files delivered with the hand-off,
and the constraints of ``func`` as sign-off reads them: clocks propagated,
on-chip variation, and the budgets referenced to the register that the
constraints choose at that corner. It finds the worst setup and hold path
from or to every port at SS and at FF and fails where a port has no path,
unless it is one of the ports listed below, or where a report is missing or
cannot be read. The table gives the worst setup path of each group at SS and
its worst hold path at FF (r2b-ports). For an input the far end is the
capturing register, and for an output the launching one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Worst setup path
     - Hold at FF
     - Worst hold path
   * - West inputs
     - +114.7 ps
     - ``west_valid`` to ``u_recon_writer.stage_row[6]``
     - +27.0 ps
     - ``west_data[96]`` to ``u_recon_writer.stage_data[96]``
   * - ``west_ready``
     - +368.3 ps
     - from ``u_recon_writer.west_ready``
     - +69.4 ps
     - from ``u_recon_writer.west_ready``
   * - North pixel inputs
     - +93.1 ps
     - ``north_pix_valid`` to ``u_source_fifo.north_pix_ready``
     - +30.0 ps
     - ``north_pix_data[74]`` to ``u_source_fifo.pack_data[74]``
   * - ``north_pix_ready``
     - +242.9 ps
     - from ``u_source_fifo.north_pix_ready``
     - +106.3 ps
     - from ``u_source_fifo.north_pix_ready``
   * - North command inputs
     - +85.1 ps
     - ``north_cmd_valid`` to ``u_command_queue.count[4]``
     - +35.8 ps
     - ``north_cmd_data[22]`` to ``u_command_queue.entries[1][22]``
   * - ``north_cmd_ready``
     - +253.5 ps
     - from ``u_command_queue.north_cmd_ready``
     - +98.3 ps
     - from ``u_command_queue.north_cmd_ready``
   * - ``east_ready``
     - +33.5 ps
     - to ``u_result_queue.east_data[50]``
     - +45.3 ps
     - to ``u_result_queue.spare_data[13]``
   * - ``east_valid``, ``east_data``
     - +168.2 ps
     - ``east_data[42]`` from ``u_result_queue.east_data[42]``
     - +75.8 ps
     - ``east_data[2]`` from ``u_result_queue.east_data[2]``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - +1609.4 ps
     - ``reg_addr[12]`` to ``u_register_file.reg_rdata[10]``
     - +23.2 ps
     - ``reg_wdata[23]`` to ``u_register_file.default0[7]``
   * - ``reg_ack``, ``reg_rdata``
     - +1858.7 ps
     - ``reg_rdata[27]`` from ``u_register_file.reg_rdata[27]``
     - +59.7 ps
     - ``reg_rdata[8]`` from ``u_register_file.reg_rdata[8]``
   * - ``sensor_code``
     - +9053.5 ps
     - ``sensor_code[2]`` from ``u_sensor_control.code[2]``
     - +111.6 ps
     - ``sensor_code[9]`` from ``u_sensor_control.code[9]``
   * - ``scan_in``
     - +98.9 ps
     - ``scan_in[0]`` to ``u_sensor_control.launch_trim[5]``, bounded to
       one ``clk`` period
     - +37.2 ps
     - ``scan_in[3]`` to ``u_difference_array.difference[156]``
   * - ``rst_n``, ``reg_rst_n``, ``sensor_rst_n``
     - +448.0 ps
     - ``rst_n`` to ``u_core_reset_sync.stage1``, bounded to one ``clk``
       period
     - none
     - no hold check

Some ports have no path of their own in ``func``, and the script requires
that they have none. ``test_mode`` and ``scan_en`` are held at 0, which also
holds ``scan_out`` low. Eighteen inputs are read by no register
(``west_pos[3:0]``, ``north_cmd_data[31:26]``, ``reg_wdata[31:24]``). The
reset pins have no hold check, and neither has ``scan_in[0]``, which enters
chain 0 at a ``sensor_clk`` flop. Per port, both corners and both checks
stand in ``build/ibc_search/reports/ports/``. For release 2.1 the same
figures come from ``make port-slacks OUT=build/ibc_search_eco21`` once that
layout's hand-off set is written.

``east_ready`` is the block's worst setup path in ``func`` at SS. Sign-off
gives it +35.3 ps on its own extraction, into ``u_result_queue.east_data[4]``,
and its five worst ``clk`` paths all start at ``east_ready`` (r2b-slack). The
path carries two hold buffers on the port (79.8 ps at SS) ahead of a buffer
tree that ends in 39 loads, and then the select logic of the beat register.
The minimum input delay of 0 counts from the reference register, so the
clock's insertion delay stands on both sides of the hold check. On sign-off's
extraction at FF the result queue's registers get their clock up to 30.1 ps
later than the reference register, counting the early and late derates, for
which a path from an input delay gets no reconvergence credit. With the hold
uncertainty and the hold time the port path must take 48.3 ps. Its gates
alone take 63.0 ps, which keeps 14.7 ps, less than the flow's 20 ps hold
margin, so the hold repair after global routing added the two buffers. The
run record release2-01 gives the path and what a base revision would change
on it.

On sign-off's own extraction of the same layout (r2b-slack) the script gives
sign-off's figures, such as +35.3 ps for ``east_ready`` (run record
ports-01). Against that extraction the delivered SPEF gives each group of the
table from 15.0 ps less (register port inputs) to 1.0 ps more setup slack at
SS, and from 0.5 ps less to 2.9 ps more hold slack at FF. The table gives what
a top level sees that times the block with the delivered SPEF.


Clocks
------

The three clocks are asynchronous to each other. Every crossing inside the
block is synchronized, so the top must not time paths between them. In
``shift`` all three run at 10.000 ns from one tester source and are timed as
one synchronous group, with 300 ps of setup uncertainty. The uncertainties in
the table are those of ``func``, and the register counts those of ``make
check-clocks`` in r2b-release, with the 21 SRAMs among the 10,057 of ``clk``.

==============  ========  ==========  ==========  ===========  ===========  =========
Clock           Port x    Period      Period      Setup        Hold         Registers
                (south)   ``func``    ``shift``   uncertainty  uncertainty
==============  ========  ==========  ==========  ===========  ===========  =========
``clk``         127.31    1.000 ns    10.000 ns   30 ps        10 ps        10,057
``reg_clk``     128.94    5.000 ns    10.000 ns   150 ps       10 ps        268
``sensor_clk``  144.40    20.000 ns   10.000 ns   600 ps       10 ps        45
==============  ========  ==========  ==========  ===========  ===========  =========

The clock trees are balanced and built in the layout. The SRAMs are sinks of
the ``clk`` tree, and clock gates are ASAP7 ICG cells inside it. The
insertion delay below runs from the clock port to the clock pins of the flops
and of the 21 SRAMs, which ``make check-clocks`` counts alike, so the ``clk``
rows include the SRAMs. Clock gates and the sensor are not counted. The check
took the late arrival of each clock pin on the flow's extraction of r2b in
r2b-release, and the spread is the latest arrival less the earliest.

==============  ======  =========  =========  =========  =========
Clock           Corner  Min (ps)   Mean (ps)  Max (ps)   Spread (ps)
==============  ======  =========  =========  =========  =========
``clk``         SS      237.8      292.1      344.5      106.6
``clk``         TT      187.2      221.6      267.8      80.6
``clk``         FF      161.0      184.5      227.0      65.9
``reg_clk``     SS      104.6      108.9      112.1      7.5
``reg_clk``     TT      77.7       80.8       84.0       6.3
``reg_clk``     FF      62.9       66.0       69.2       6.4
``sensor_clk``  SS      94.6       97.4       98.2       3.6
``sensor_clk``  TT      67.0       69.1       69.7       2.6
``sensor_clk``  FF      52.5       54.1       54.6       2.1
==============  ======  =========  =========  =========  =========

Sign-off references the port budgets to the mean arrival at the registers,
taken midway between early and late arrival on its own extraction. Its port
register skew is the largest distance of a port register from that mean.

==============  ==========================  ==============  ====================
Clock           Mean arrival, SS / TT / FF  Port registers  Port register
                (ps, r2b-release)                           skew at SS
                                                            (r2b-release, limit)
==============  ==========================  ==============  ====================
``clk``         267.7 / 204.2 / 170.7       1,121           14.1 ps (50 ps)
``reg_clk``     101.9 / 76.1 / 62.7         114             4.4 ps (250 ps)
``sensor_clk``  88.5 / 63.3 / 50.1          10              0.6 ps (1 ns)
==============  ==========================  ==============  ====================

The worst clock slew in r2b-release was 41.9 ps at TT, where sign-off's limit
of 60 ps applies, and 51.9 ps at SS. Every SRAM clock pin lies within 45.7 ps
of the mean arrival at its capture registers (``u_vec_above`` at SS, early,
``make check-clocks`` in r2b-release). The flow's own clock report of r2b,
which counts the SRAM clock pins and applies the early and late derates, gives
``clk`` a latency of 208.8 to 344.5 ps at SS.

The timing models are written from the final database with its clock trees
built. In the delivered constraints each port budget is referenced to the
register of this layout whose clock arrival lies nearest the mean at every
corner, as the layout tool found it. On sign-off's extraction these registers
lie within 3.1 ps of sign-off's own mean (``clk`` at SS, 270.8 against 267.7
ps, r2b-release), so a top that times the block with the delivered constraints
sees the ``clk`` ports referenced up to 3.1 ps later than sign-off did.


Resets
------

Each clock has its own active-low reset (``rst_n``, ``reg_rst_n``,
``sensor_rst_n``), on the south edge at x 138.25, 146.41 and 146.12. The block
samples each one through a two-stage synchronizer of its own clock, so the
clock must run while the reset is asserted, and the reset must last at least
four cycles of that clock. At power-up all three resets must be asserted
together and held until every domain has reset, at least four ``sensor_clk``
cycles (80 ns) with all three clocks running. They can then be released in any
order. Otherwise a domain whose handshake flops are still unknown can start a
transfer into one that has already left reset. After power-up a reset of one
domain alone is allowed in mid-traffic, and what it does is given in
*ibc_search interface*, section Resets. After a core reset the encoder must
restart both North streams at the first block of a picture.

Each reset pin is bounded to one period of its clock in ``func`` and has no
hold check there. In r2b-release ``rst_n`` kept +452.8 ps of setup at SS.


Repair margins
--------------

The flow repairs the layout to margins inside the sign-off limits. Hold is
repaired to 20 ps, because a parent's flat timing reads hold inside a block a
few ps worse than the block alone. Slew and load are repaired to 15% under
their limits, and the clock trees are built for 50 ps of slew at SS. The
sign-off column gives what remained on r2b.

===============  ==========================  ==================================
Repair           Target of the flow          Worst in r2b-release
===============  ==========================  ==================================
Hold             20 ps, SS and FF, both      +17.8 ps at FF, +37.0 ps at SS
                 modes
Slew             272 ps (320 ps limit)       267.1 ps at SS
Load             15% under each pin's limit  5.519 of 23.04 fF at FF
Clock slew       50 ps at SS                 51.9 ps at SS, 41.9 ps at TT
                                             (60 ps limit at TT)
===============  ==========================  ==================================

Hold at FF ended under the flow's target on sign-off's extraction, on the path
from ``u_reference_store.pin_address[67]`` to an address pin of
``u_ref_bank[8]``, and still met sign-off's limit of 0. The flow's own timing
of r2b read no hold under +20.0 ps at FF.


Hold margin at the ports
------------------------

The block's constraints give every input a minimum delay of 0 and every output
a minimum delay of 0, both from the clock's mean arrival at the port registers.
An input may therefore change no earlier than that arrival, and an output is
taken to be sampled no later. The table gives what remained beyond that, as
the worst hold slack of the ports' own paths in ``func`` (r2b-ports, see Port
timing). In the top's flat timing an input can change up to the input margin
before the mean arrival, and the capturing flop outside can need up to the
output margin of hold after it. Both margins are smallest at FF.

==============  =============  =============  =============  =============
Interface       Input hold     Input hold     Output hold    Output hold
                SS             FF             SS             FF
==============  =============  =============  =============  =============
West            +82.0 ps       +27.0 ps       +159.9 ps      +69.4 ps
North pixels    +88.6 ps       +30.0 ps       +229.2 ps      +106.3 ps
North commands  +84.9 ps       +35.8 ps       +220.5 ps      +98.3 ps
East            +113.7 ps      +45.3 ps       +153.9 ps      +75.8 ps
Register port   +63.4 ps       +23.2 ps       +138.4 ps      +59.7 ps
Sensor code                                   +250.6 ps      +111.6 ps
Test ports      +79.7 ps       +37.2 ps
==============  =============  =============  =============  =============

``scan_out`` is held low in ``func``. In ``shift`` it kept +225.1 ps of hold
at SS and +101.5 ps at FF, and the reset pins, which are timed as data there,
kept at least +23.8 ps at FF, on ``reg_rst_n`` (``sensor_rst_n`` +25.1 ps,
``rst_n`` +48.7 ps), all on sign-off's extraction in r2b-release. These
margins are those without the frame-store bus. With the bus
switching, the block's worst hold at FF on the flow's extraction moved from
+20.0 to +16.2 ps in both ``func`` and ``shift`` (r2b-release). The worst of
the paths that ``make bus-coupling`` lists is a port path, from
``north_pix_data[74]`` into ``u_source_fifo.pack_data[74]`` (+16.3 ps with the
bus, +23.2 ps without). The other port margins with the bus were not measured
one by one.


Reserved M7 tracks
------------------

M7 is vertical, with a pitch of 0.064 um and its first track 0.016 um from the
die origin, so it has 4,353 tracks across the die. Tracks 0, 3, 6 and so on,
one every 0.192 um, are left to the top level for the frame-store bus that
crosses the block. That is 1,451 tracks. The block has no wire, pin, via pad
or fill on them (``make check-layout`` in r2b-release found no shape on any of
them in the DEF, and none among the 7,158 M7 shapes of the GDS). The LEF
abstract obstructs M7 over the whole die except an opening on each reserved
track of the wire width plus the spacing on either side. The top must place
the block so that its M7 grid falls on the top's M7 tracks, and it may route
nothing but the frame-store bus over the block on M1 to M7. The reserved tracks
run over the sensor, so a bus net that crosses the sensor's halo must not be a
clock.

Every block wire on M7 runs beside a reserved track, because each of the two
free tracks in three lies next to one. The ECO stage of the flow therefore
times the routed block with a minimum-width M7 wire over the full die height
on every reserved track, with the couplings to the bus doubled for late
arrivals and dropped for early ones, in ``func`` and ``shift`` at SS and FF.
Where setup keeps less than 15 ps with the bus, it routes the nets with at
least 1 fF against the bus on those paths again below M7. On r2b it moved no
net, since setup kept more than 15 ps, and reported (r2b-release)::

  eco: 0 nets moved below M7; with the bus, setup 21.7 ps, hold 16.2 ps

``make bus-coupling`` then times the final database the same way, with the
couplings kept by pairs of nets, and fails on any miss. It is part of ``make
signoff``. In r2b-release, 3,001 block nets run 55,101 um of M7 beside the
reserved tracks, and the bus adds 7,482 fF of coupling to 4,090 block nets.

=========================  ==========  ==========  ============
Figure (r2b-release)       Without     Bus quiet   Bus
                           bus                     switching
=========================  ==========  ==========  ============
Setup WNS, ``func`` SS     +45.8 ps    +39.1 ps    +21.7 ps
Setup WNS, ``func`` FF     +252.8 ps   +248.6 ps   +238.4 ps
Hold WNS, ``func`` SS      +36.7 ps    +37.2 ps    +36.7 ps
Hold WNS, ``func`` FF      +20.0 ps    +19.6 ps    +16.2 ps
Setup WNS, ``shift`` SS    +381.9 ps   +381.0 ps   +364.8 ps
Setup WNS, ``shift`` FF    +504.0 ps   +496.1 ps   +483.6 ps
Hold WNS, ``shift`` SS     +36.7 ps    +37.2 ps    +36.7 ps
Hold WNS, ``shift`` FF     +20.0 ps    +19.6 ps    +16.2 ps
=========================  ==========  ==========  ============

With the bus switching, the worst setup path runs from ``east_ready`` to
``u_result_queue.east_data[50]`` and keeps +21.7 ps of the +48.0 ps it has
without the bus. Its M7 nets ``net3014`` and ``net3012`` carry 4.07 fF and
1.34 fF against the bus. The allowance holds only in this form. Doubling every
coupling of the block, between its own nets as well, leaves -72.6 ps at SS in
r2b-release.

The hand-off carries the same allowance as two SPEF files (see Hand-off
views). Every coupling from a block net to a bus wire becomes a capacitance to
ground on the block's node, doubled in ``ibc_search_bus_late.spef`` and
dropped (scaled by 0) in ``ibc_search_bus_early.spef``, and the bus nets
themselves are left out. In r2b-release that grounds 35,251 couplings in each
file. The plain SPEF files, the GDS and the abstract hold the block as built,
with the reserved tracks empty, and so does sign-off's timing. The typical
corner, timing windows, the bus's own slew, and noise on the block's nets
beside the bus were not analysed.


Supplies and bumps
------------------

======== =========  ==========================================  ================
Net      Voltage    Load                                        Pins
======== =========  ==========================================  ================
``VDD``  0.7 V      the cells and SRAMs, see Power              25 M9 straps
                    (0.63 V at SS)
``VSS``  0 V        return of VDD and AVDD                      26 M9 straps
``AVDD`` 0.7 V      the sensor alone, 0.4 mA (data sheet)       one M9 pin of
                                                                2 x 4 um
======== =========  ==========================================  ================

The M9 straps are 2 um wide over the core height, every 10.8 um for each rail.
The AVDD pin is centred at (142.496, 76.386), above the sensor. AVDD is its
own net and must not be joined to VDD anywhere in the top.

The IR figures assume the bump plan below. Each bump is modelled as a 16 um
pad that feeds every M9 strap of its net under it, at points 2 um apart over
the pad's height, with an ideal source at every point. The top must place its
bumps at least this densely over the block, or the block's figures no longer
hold.

========  ========================================  ====================  =====
Rail      Bump centres                              Pad                   Bumps
========  ========================================  ====================  =====
``VDD``   every 50 um in x and y, the first at      16 um, on 396 points  24
          (12.5, 12.5)
``VSS``   every 50 um in x and y, the first at      16 um, on 288 points  20
          (37.5, 37.5)
``AVDD``  (142.496, 76.386), on the AVDD pin        one point             1
========  ========================================  ====================  =====

The limit is 2% of 0.7 V, 14 mV, on each rail from the package to the cells.
The top's drop ahead of the bumps and the block's drop below them add, so the
2% must be shared out between the levels. This project proposes that the block
takes 1% (7 mV) of each rail, measured from ideal sources at the bumps above,
and that the top keeps its package, bumps and grid within the other 1% at the
bumps over the block. Note that the block's sign-off checks its own drop
against the whole 2%, so the 1% share is held by these notes and not by the
sign-off limit.

======== =====================  ==================  ==========================
Rail     Static drop            Proposed share of   Worst point
         (r2b-release)          the block
======== =====================  ==================  ==========================
``VDD``  5.85 mV (0.84%)        7 mV (1%)           the ``clk`` tree buffer
                                                    ``clkbuf_6_7__f_clk`` at
                                                    (65.151, 155.25)
``VSS``  5.47 mV (0.78%)        7 mV (1%)           ``u_src_fifo[0]`` at
                                                    (259.787, 174.288)
``AVDD`` 5.32 mV (0.76%)        7 mV (1%)           the sensor at
                                                    (143.82, 72.23)
======== =====================  ==================  ==========================

The drop rests on the power of the workload run (see Power) with the SRAMs'
and the sensor's power as their views and the specification state it, so it is
an estimate. AVDD reaches the sensor's M5 pin through its own via stack with
four cuts on each of V5 to V8 (``make check-layout`` in r2b-release). Dynamic
drop and electromigration were not analysed (ir-01).


Power
-----

Power is computed by sign-off's power check on the routed netlist of r2b at TT,
with its own extraction, from the activity of two gate-level runs without cell
delays, so glitch power is left out. The workload run searches back to back
(328 blocks in 38,978 cycles, the window from its first command to its last
result beat). The paced run's window holds 48 blocks at the specified pace of
one block every 512 cycles, with West and North beats every 32 cycles, the
rate of one pipe coding 3840x2160 at 60 fps (*ibc_search specification*,
section Power and IR drop). ``make power-split`` and ``make power-paced`` split
each run by part. Clock network cells are those that drive a clock net.

======================================  ==================  ==================
Part, mW at TT                          Workload            Specified pace
                                        (r2b-full1)         (r2b-paced)
======================================  ==================  ==================
SRAMs, by their views                   60.04               59.39
SRAMs, by the specification's figures   47.00               47.00
Clock network, dynamic                  3.79                3.11
Other standard cells, dynamic           12.31               6.97
Standard cells, leakage                 0.04                0.04
Sensor, by its views (AVDD)             0.28                0.28
Total, SRAMs by their views             76.46               69.80
Total, SRAMs by the specification       63.42               57.40
======================================  ==================  ==================

The SRAMs are counted once in each total, either by the fakeram views, which
are typical only and charge every clock edge whether a macro is read or not, or
by the specification's 2 mW for each ``fakeram_256x64`` and 3 mW for each larger
macro. Sign-off's own figure (123.5 mW on the workload run, 116.8 mW at the
pace) adds both, because the IR-drop check adds the specification's figures to
the views' power, so it counts the SRAMs twice and is not the block's power.
The IR drop of section Supplies and bumps is judged at that doubled workload
power. Every figure here is an estimate.


Sensor
------

The sensor (``thermal_droop_sensor``, 14 x 10 um) stands in the central channel
below the byte aligner, unrotated, with its origin at (138.78, 67.23) and its
center at (145.78, 72.23) (r2b-release). Its signal pins are on M4 along its
south long edge and its supply pins on M5. Its center lies 0.55 um from the
centroid of the 7,972 cells of ``difference_array``, against a limit of 20 um
(``make check-layout`` in r2b-release).

A 3 um halo around the sensor holds no cells, taps or fill, and M1 to M5 are
blocked over the sensor and its halo except in the pin opening, where only the
sensor's 18 signal nets run. None of the 415 nets of ``clk`` and ``reg_clk``
crosses the halo, and 11 nets of ``sensor_clk`` do (r2b-release). The top adds
nothing over the sensor below M8 except the frame-store bus on the reserved M7
tracks.

The sensor's AVDD (0.7 V, 0.4 mA) comes from its own bump above it, through
the AVDD pin and a via stack of four cuts a level down to the sensor's M5 pin.

The sensor's code launches 0.4 to 2.5 ns after its clock, and enable and trim
need 1 ns of setup and 0.5 ns of hold (data sheet). The block's Liberty views
of the sensor repeat these figures at every corner. Inside the block the code
is captured on the next rising edge of ``sensor_clk``, and enable and trim are
launched on the falling edge, so each check gets half a period.

============================================  ==================  ==================
Path inside the block                         SS (r2b-release)    FF (r2b-release)
============================================  ==================  ==================
sensor code to its capture flops, setup       +16.56 ns           +16.61 ns
enable and trim to the sensor, setup          +8.20 ns            +8.31 ns
enable and trim to the sensor, hold           +9.57 ns            +9.53 ns
============================================  ==================  ==================

At the port, ``sensor_code`` carries the code of the previous ``sensor_clk``
cycle from a flop, or 0 while the sensor is disabled or ``test_mode`` is 1. Its
10 ns output budget kept +9.06 ns of setup at SS and +108.7 ps of hold at FF
(r2b-release). The sensor is rated at 50 MHz, so ``sensor_clk`` must never run
faster in ``func``. While ``test_mode`` is 1 the block stops the sensor's clock
itself.


Scan
----

Full scan has 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched in
the layout, so the delivered netlist holds the chains while the RTL ties
``scan_out`` low. Every flop but the 95 spare flops is a scan flop (10,349 in
r2b-release). The flops are ordered by domain, ``sensor_clk`` first, then
``reg_clk``, then ``clk``, and inside a domain along a path that runs up and
down 20 um wide vertical strips from the west edge to the east. That order is
cut into eight consecutive chains, balanced within one flop. A chain never ends
on the first stage of a synchronizer.

Chain 0 holds both small domains and the two lockup latches (``DLLx1``), one
where it passes from ``sensor_clk`` to ``reg_clk`` and one from ``reg_clk`` to
``clk``. Each latch is clocked by the launching flop's clock, so the next
domain samples a stable value. The scan flops pass data from ``QN``, so data
is inverted from stage to stage, and a chain with an odd number of inversions
reaches ``scan_out`` inverted. Each chain reaches its ``scan_out`` through an
AND with ``scan_en``, so the outputs stay low outside shift. The figures are
those of the scan shift check on the routed netlist of r2b in r2b-release,
which passed with every chain shifting 1,326 bits and ``sensor_code`` low in
every shift.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Shift cycles
     - Polarity
     - First flop
     - Last flop
   * - 0
     - 1,294
     - 2
     - 1,288
     - direct
     - ``u_sensor_control.launch_trim[5]``
     - ``u_candidate_unit.history[29]``
   * - 1
     - 1,294
     - 0
     - 1,294
     - direct
     - ``u_candidate_unit.history_valid[2]``
     - ``u_reference_store.bank_data[83]``
   * - 2
     - 1,294
     - 0
     - 1,294
     - direct
     - ``u_reference_store.bank_data[211]``
     - ``u_difference_array.g_source_beat[0].beat_rows[152]``
   * - 3
     - 1,294
     - 0
     - 1,294
     - direct
     - ``u_difference_array.difference[156]``
     - ``u_reference_store.pin_address[122]``
   * - 4
     - 1,294
     - 0
     - 1,294
     - direct
     - ``u_reference_store.pin_address[120]``
     - ``u_difference_array.row_right[9]``
   * - 5
     - 1,293
     - 0
     - 1,293
     - inverting
     - ``u_difference_array.g_source_beat[0].beat_rows[468]``
     - ``u_difference_array.g_source_beat[0].beat_rows[212]``
   * - 6
     - 1,293
     - 0
     - 1,293
     - inverting
     - ``u_difference_array.g_source_beat[2].beat_rows[219]``
     - ``u_source_fifo.pending_data[59]``
   * - 7
     - 1,293
     - 0
     - 1,293
     - inverting
     - ``u_source_fifo.pending_data[60]``
     - ``u_source_fifo.pending_data[255]``

Chain 0 takes fewer shift cycles than it has flops, because its falling-edge
flops and its lockup latches take their data half a cycle after the stage
before them and so add no cycle of their own. The full order of each chain is
in the delivered netlist. A listing for the tester is not among the views.

Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high, all three clocks
from one source, and every port held to 40% of the period. In r2b-release
``shift`` kept +380.8 ps of setup at SS and +17.8 ps of hold at FF. While
``test_mode`` is high the reset synchronizers are bypassed, so the reset pins
act directly, and the sensor's clock, its enable and ``sensor_code`` are held
low.

Both timed modes hold ``test_mode`` and ``scan_en`` constant, so no change of
either is timed. ``scan_en`` drives the flops and the clock gates' test enables
through a buffer tree of three levels built in the layout, whose delay was not
reported. The capture cycle has no timing mode of its own. The tester should
therefore change ``scan_en`` and ``test_mode`` with the clocks stopped, or
allow the tree's delay before the next clock edge.


Estimates
---------

The SRAM views (``fakeram_256x64``, ``fakeram_256x128``, ``fakeram7_64x256``)
have typical timing only and are derated by 10% each way at every corner. The
sensor's views repeat its data sheet at every corner under the same derate.
These figures rest on them and are estimates:

* every setup and hold figure of a path through an SRAM, including the
  minimum-period slack of the banks (+0.843 ns, r2b-release) and the
  bus-coupling figures (r2b-release)
* the timing models, wherever an arc passes through an SRAM
* the power of the macros and so the total power (r2b-full1, r2b-paced), and
  the IR drop of every rail that rests on it (r2b-release)
* every figure of the sensor's own paths, the sensor's 0.4 mA on AVDD and the
  AVDD drop (r2b-release)


What the top provides
---------------------

* VDD and VSS bumps at least as dense as the bump plan over the block, and one
  AVDD bump on the AVDD pin, with AVDD kept apart from VDD.
* A static drop of at most 1% of each rail from the package to the bumps over
  the block, as this project proposes, so that the block keeps the other 1%.
* The three clocks, asynchronous, with ``sensor_clk`` at 50 MHz from the
  sensor hub, and each reset held for at least four cycles of its running
  clock.
* At power-up, the three resets asserted together and held for at least 80 ns
  with the clocks running, then released in any order.
* The outside share of each port budget, and hold at the ports within the
  margins of section Hold margin at the ports.
* Port drivers and loads no worse than those the block was timed with.
* The block placed on the top's M7 grid, with only the frame-store bus on the
  reserved tracks over the block, no clock among the bus nets that cross the
  sensor's halo, and no other top-level wire over the block below M8.
* Flat timing of the block with ``ibc_search_bus_late.spef`` read as
  ``read_spef -max`` and ``ibc_search_bus_early.spef`` as ``-min``, and a
  coupling analysis of the top's real frame-store bus against the block's M7
  wires, because the allowance is met by 21.7 ps at SS on this layout
  (r2b-release).
* A tester that shifts at 100 MHz with ``test_mode`` high.


Hand-off views
--------------

``make handoff`` writes the views of the final database under
``build/ibc_search/handoff/``. The layout tool writes the abstract, the
netlists, the plain SPEF files and the SDC files in one views session for each
corner in ``func`` and one for ``shift`` at SS. It writes each timing model in
a session of its own with that corner and mode alone, because with several
corners loaded the fast model would take the slow clock-to-output. The corners
are slow (SS), typical (TT) and fast (FF).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner and mode
     - Contents
     - Written by
   * - GDS
     - ``ibc_search.gds``
     - any
     - the routed block, with the SRAMs and the sensor filled in with their
       LEF abstracts (pins, obstructions and outline), since the kit ships no
       SRAM layout and the sensor's layout is not this project's
     - a merge script of the project, from the layout's GDS
   * - LEF abstract
     - ``ibc_search.lef``
     - any
     - outline of 278.586 x 200.34 um and 504 pins, with M1 to M6 and M8
       closed over the die, M7 closed except on the 1,451 reserved tracks, and
       M9 closed except over the 52 supply pin shapes
     - views session, SS, ``func``
   * - netlists
     - ``ibc_search.v``, ``ibc_search_physical.v``
     - any
     - the final netlist with the scan chains stitched, without and with the
       fill, tap and supply connections
     - views session, SS, ``func``
   * - SPEF
     - ``ibc_search_slow.spef``, ``ibc_search_typical.spef``,
       ``ibc_search_fast.spef``
     - SS, TT, FF
     - parasitics of the block alone as built, with the reserved tracks empty
     - views session of each corner, ``func``
   * - bus allowance
     - ``ibc_search_bus_late.spef``, ``ibc_search_bus_early.spef``
     - late and early arrivals
     - the block's parasitics with each coupling to the frame-store bus
       grounded on the block's node, doubled in the late file and dropped in
       the early one, for the top to read with ``read_spef -max`` and
       ``-min``
     - ``make bus-coupling``
   * - timing models
     - ``ibc_search_func_slow.lib``, ``ibc_search_func_typical.lib``,
       ``ibc_search_func_fast.lib``, ``ibc_search_shift_slow.lib``,
       ``ibc_search_shift_typical.lib``, ``ibc_search_shift_fast.lib``
     - SS, TT and FF in ``func`` and ``shift``
     - the block's port timing with the bus allowance, the late file in the
       slow and typical models and the early file in the fast model
     - a timing model session for each file
   * - SDC
     - ``ibc_search_func.sdc``, ``ibc_search_shift.sdc``
     - ``func``, ``shift``
     - the constraints of each mode standing alone, with the port budgets
       resolved to reference pins of this layout, the clocks propagated, and
       the input drivers and output loads that the block was timed with
     - views session, SS, of each mode
   * - sensor views
     - ``thermal_droop_sensor.lef``, ``thermal_droop_sensor_ss.lib``,
       ``thermal_droop_sensor_tt.lib``, ``thermal_droop_sensor_ff.lib``,
       ``thermal_droop_sensor.sv``, ``sensor_feed_pkg.sv``
     - SS, TT and FF for the Liberty views
     - abstract, Liberty from the data sheet, the behavioral model, and the
       package that sets the code that the model reports before its trim is
       added
     - a script of the project for the abstract, and copies of the
       project's own files for the rest

The timing models are built without the input drivers of the constraints,
which they would otherwise count into their arcs. The kit has one set of
extraction rules for every corner, so the three SPEF files carry nearly the
same parasitics.

Three project checks confirm the views:

* ``make check-abstract`` checks the abstract against the routed DEF: the
  openings on the reserved M7 tracks, the size and the pins.
* ``make check-model`` places each timing model in a small top and compares
  every port path with the block's own timing on the same parasitics, in each
  corner and mode. The model may read at most 3 ps more slack than the block,
  and at most 20 ps less. The 20 ps bound is wide because the layout tool's
  timer, which writes the model, reads heavily loaded input nets (such as
  ``reg_wdata``, ``reg_addr`` and ``east_ready``) slower than sign-off's
  timer, by up to 13.6 ps in release 2.0 and 16.2 ps in release 3.0
  (``reg_wdata[16]``, hold at SS). A model that is slower than the block hides
  no miss at the top.
* ``make check-sensor`` confirms the sensor's placement against the
  difference array, its halo, the routing and clocks over it, and its AVDD
  supply. It is the script that the hand-off requires to confirm the
  sensor.

``make signoff`` runs all three after the sign-off run, and all three passed
in r2b-release. The abstract matched the DEF's die of 278.586 x 200.340 um and
its 504 pins, with 1,451 of 1,451 reserved tracks open. Every port of the six
cases of the timing models lay from 15 ps below to 3 ps above the block. The
sensor's items passed as given in section Sensor.


Not measured
------------

* Power at one block every 512 cycles.
* Dynamic IR drop and electromigration.
* The delay of the ``scan_en`` tree, and any timing of a change of
  ``scan_en`` or ``test_mode``.
* The bus coupling at TT, with timing windows, the bus's own slew, or noise,
  and the hold margin of each port with the bus.
* DRC over the whole die. Sign-off's deck ran on 118 of its 588 windows in
  r2b-release, and 93,874 markers in 13 rules that stock blocks also break were
  not judged.
