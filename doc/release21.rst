ibc_search release 2.1
======================

Release 2.1 is the first change to ibc_search after the tape-out of release
2.0, and it is made in metal alone. Every cell of release 2.0 keeps its master,
place and orientation, fill, taps, spare groups and revision ties included, and
only metal and via layers change. The change is named ``eco21`` and is made by
the metal-only mode of the ECO stage (*ibc_search ECO stage*) on release 2.0's
routed database, as ``make`` rebuilds it from the release's sources.


Function
--------

Software that writes SENSOR_CONTROL cannot tell from release 2.0 when the new
enable or trim is in force in the ``sensor_clk`` domain. Release 2.1 adds
STATUS[2], which reads 1 from a write of SENSOR_CONTROL until the
``sensor_clk`` domain has taken that setting and the four-phase handshake has
completed, as STATUS[1] does for the configuration. ID reads 0x1BC5_0201.

The register file's setting sender already holds the state that the bit needs.
STATUS[2] is the sender's in-flight state, the OR of three registers of the
``reg_clk`` domain:

.. list-table::
   :header-rows: 1

   * - Register
     - Set
     - Cleared
   * - ``setting_pending``
     - by a write of SENSOR_CONTROL, and by a reset of ``reg_clk``'s domain
     - when the sender starts a transfer
   * - ``setting_request``
     - when the sender starts a transfer
     - when the synchronized acknowledge is seen
   * - ``setting_acknowledge_sync``
     - two ``reg_clk`` edges after the sensor side acknowledges
     - two ``reg_clk`` edges after the sensor side drops its acknowledge

The bit therefore needs no new register, only gates between these three
registers and the read data register ``reg_rdata[2]``. Since the pending
register resets to 1, STATUS[2] reads 1 after a reset of the ``reg_clk``
domain until the reset setting has been sent and acknowledged. A stopped
``sensor_clk`` leaves the bit at 1. ``test_mode`` stops the clock of the
sensor macro alone, and ``sensor_control`` keeps running on ``sensor_clk``, so
in test mode the bit falls as in the functional mode. A reset
of the ``sensor_clk`` domain alone drops its acknowledge and returns the sensor
to its reset setting. A transfer in flight across that reset completes after
it, but a setting that had already landed is lost while STATUS[2] reads 0, as
the register file does not resend it. A reset of the ``reg_clk`` domain alone
must outlast the sensor side's acknowledge of a transfer in flight, since the
sender has no register that waits for the acknowledge to fall after its own
reset. *ibc_search interface*, sections Registers and Resets, gives the bit's
value in every case and the shortest such reset.

The revision field moves from 0x0200 to 0x0201. Bit 0's net moves from the
bit's own low tie cell to the spare high tie cell beside it
(``spare_revision_0``).


Implementation
--------------

The patched RTL is synthesized with the release's script and constraints,
limited to the functions of the spare cells. The stage compares that netlist
with release 2.0's routed netlist, finds ``reg_rdata[2]`` as the only register
whose next state differs and ID bit 0 as the only changed constant, and copies
the register's new fan-in cone until it meets nets that the release already
has. Since the next state of ``reg_rdata[2]`` differs only while the register
port reads address 0x0018, the patch's patterns drive every register address
in turn besides random ones. Each gate of the cone takes the nearest free spare
of its function to its target, the mean of the cells on its nets. Its distance
is measured as the specification measures a group's reach, from the target to
the farthest corner of the box around the spare's group, and it must be
within 40 um. The revision spares serve only their own ID bits.

Only the nets whose pins move are routed again, incrementally and below M8. A
net of the change that couples 1 fF or more to the frame-store bus on a path
short of the setup margin is routed again below M7, as in the release's bus
rounds. The change must meet every bar with release 2.0's margins, in both
modes at SS and FF, with and without the bus (setup at least 0, hold at least
20 ps at FF, slew and load 15% under their limits). A path of the change that
misses is mended with free spare buffers or spare inverter pairs within reach,
or by taking its signal from a later point of the release's own buffering. The
stage stops where no spare can mend a path.

A later metal-only change starts from release 2.1's routed database, with the
patches of ``eco21`` applied before its own. The revision ties are paired by
each ID bit's net, so that change can set any revision: a bit returns to its
own tie cell, which stays placed, or moves to its spare.

The register port's paths are timed against a 5 ns clock with 2.5 ns input and
output delays, so a few gates on the read path of ``reg_rdata[2]`` are not
expected to need repair. Hold into ``reg_rdata[2]`` starts at registers of the
same clock, behind the read multiplexer's gates, and is not expected to need
repair either.


Masks
-----

The change alters the wires and vias of the nets whose pins move: the spares'
inputs leave their group's tie net, their outputs join the read path, and ID
bit 0's net changes its driver. These run on M1 to M7 and V1 to V6. The GDS of
release 2.1 is compared with release 2.0's layer by layer, and the hand-off
set lists every mask layer that differs. No layer below M1 may differ (every
drawn layer of the kit's cells, from wells and fins to V0, the threshold
voltage layers and the cell boundary), since every cell keeps its place. V7,
M8, V8 and M9 carry only the supply grid, which stays as it is, and the supply
wiring on M1 to M7 (rails, straps and their vias) is compared with the
release's as well.


Verification and sign-off
-------------------------

The change's testbench is release 2.0's with the STATUS[2] and ID checks
added. It checks STATUS[2] after a write, during writes within a transfer,
across a reset of each domain alone in mid-transfer, with ``sensor_clk``
stopped, and in the first cycle after each reset ends. Crossed runs on the
routed netlists show that the change is seen: release 2.0's testbench fails on
release 2.1's netlist, and release 2.1's testbench fails on release 2.0's, each
on the STATUS and ID reads.

The change has its own sign-off configuration, ``ibc_search_eco21``, with
release 2.0's limits. Its equivalence check compares the routed netlist with
the patched RTL's synthesis. Its frozen check starts from release 2.0's final
DEF and holds ports, pin shapes and order, outline, every cell in its place
and the clock tree, with V7, M8, V8 and M9 unchanged. Its own goals bound the
cells taken into use, the tie cells released, the nets routed again and the
wire on M8 and M9.
