ibc_search release 3.0
======================

Release 3.0 is a new base-layer revision of ibc_search, laid out again from
synthesis. It carries release 2.1's function (STATUS[2]) in the RTL and mends
two faults of the register domain's handshakes and one of the reconstructed
map. ID reads 0x1BC5_0300. The limits, outline, clocks, modes, ports, pin
shapes and order, reserved M7 tracks and sensor rules are those of release
2.0.


Register reset and the handshakes
---------------------------------

Four request and acknowledge handshakes cross between the domains: the
configuration and the sensor setting from ``reg_clk``, the status from
``clk`` and the sensor code from ``sensor_clk``. In release 2.1 each
synchronizer of the far side's level was cleared by the reset of its own
domain. After a register reset alone the register file therefore read the
sensor side's acknowledge and the core's configured flag as 0 for two cycles,
whatever they were.

In release 3.0 the two flops of ``sync_2ff`` have no reset, so every domain
leaves its reset seeing the other domains' levels as they are. A sender in
reset starts no transfer and loads no data, and each sender loads its data
only in the cycle in which its request rises. After its own reset, a sender
keeps its request low until the receiver can no longer take the request that
the reset dropped.

.. list-table::
   :header-rows: 1

   * - Sender
     - Receiver's clock
     - Request low after its own reset
   * - configuration
     - ``clk``
     - the reset's four ``reg_clk`` cycles (20 ``clk`` cycles)
   * - sensor setting
     - ``sensor_clk``
     - the reset, then thirteen ``reg_clk`` cycles; the setting loads after
       five of them
   * - status
     - ``reg_clk``
     - the reset, then nine ``clk`` cycles
   * - sensor code
     - ``reg_clk``
     - the reset's four ``sensor_clk`` cycles

The setting sender loads the reset setting at the fifth cycle, when a
``sensor_clk`` domain that kept running has taken or dropped the old request,
and raises the request eight cycles later, which covers the crossing's 20 ns
bound, the synchronizer and one late sample. A ``sensor_clk`` that restarts
before that and takes the old request returns its acknowledge before the new
request rises, and one that restarts after it reads the new setting. STATUS[2]
thus reads 1 after a register reset until the reset setting is in force, with
``sensor_clk`` running or stopped, and the first access after a register reset
reads STATUS 0x0000_0006 while the core is not configured. Every reset has one
minimum, four cycles of its running clock (*ibc_search interface*, sections
Sensor setting and Resets).


West beats of a picture cut short
---------------------------------

West beats carry no picture. In release 2.1, after a ``new_picture`` command,
late beats of the previous picture's CTU (0, 0) were written over the new
picture's area and set its map bits, so the new picture's first blocks could
score against blocks that it had not reconstructed.

In release 3.0 ``recon_writer`` keeps a map of the blocks searched, beside
the reconstructed map. When a new picture's first block starts, every word
that ``recon_writer`` still holds is dropped, and the previous picture's
blocks that were searched, not reconstructed and have no row 15 on its way to
the banks are remembered with that picture's last CTU. A later beat of such a
block in that CTU or the one left of it is dropped, and its row 15 ends the
wait. The interface gives the rules that the West master keeps for this to
hold (*ibc_search interface*, section West beats), and both of its schedules
keep them. The reference model applies the same rule.


Layout
------

The block is laid out by the same flow and settings as release 2.0, from
synthesis to GDS. The synthesis gives 39,834 cells, about 1,700 more than
release 2.0's, most of them the searched and old maps of ``recon_writer``, and
the routed block holds 54,162 cells at 50.1% of the core (r30c). Sign-off reads
+78.5 ps of setup at SS and +16.9 ps of hold at FF, and static IR drop of
1.07% on VDD, 0.78% on VSS and 0.76% on AVDD (r30-release2). The scan chains
hold 1,329 or 1,330 flops each, in a new order. The abstract's pins, outline
and reserved tracks equal release 1.1's, and every spare group is free.
