eco-repair-01: a hold miss of a metal-only change mended with spares
===================================================================

The throwaway change of run eco-metal-01 was made again on release 2.0's
routed database (``build/ibc_search``) to try the repair of the metal-only
ECO stage. It adds the register ``ack_hold <= reg_ack && reg_write`` to the
register file and makes ``reg_ack <= access && !ack_hold``. In eco-metal-01
its new path from ``reg_write`` to the spare flop missed hold by 5.5 ps at FF
with the bus, and the stage, which could not repair, stopped.

The change and a copy of the project stood in a scratch folder under
``/tmp``, not in the project, and both were deleted after the run, as were
their build folders. The stage was that of commit 92f3d92, with one line
changed in the copy: ``ack_hold`` is a ``reg_clk`` register, which the stage
refuses a spare flop, so for this trial alone ``spare_flop_clocks`` was
``{clk reg_clk}``. The change was laid out at 4 threads::

  make eco-layout ECO=trialhold THREADS=4

With the stage as committed, the run stopped at the refusal, as it must::

  FLOW-FAIL: trialhold: new register u_register_file.ack_hold$_SDFF_PP0_ is clocked by reg_clk, and the spare
  flops serve only clk; this change needs a functional change

Patch and spares
----------------

The patch held seven cells (``patch/summary.txt``)::

  registers added 1, changed 1, constants changed 0 (0 revision bits)
  cells added 7 (1 registers), nets added 7, routed nets reused 5, 0 chance matches barred in 1 rounds
  cells by master: DFFHQNx1_ASAP7_75t_R 1, INVx1_ASAP7_75t_R 1, NAND2x1_ASAP7_75t_R 3, NOR2x1_ASAP7_75t_R 2

They took spares of groups g003 and g004 at 11.0 to 30.0 um from their
targets, measured to the farthest corner of each group's box. The spare flop
joined the free-running ``reg_clk`` leaf nearest its group
(``reports/trialhold_spare_clocks.txt``)::

  spare               net                    kind  loads after   um  arrival  others  skew  slew
  spare_g004_flop_0   clknet_leaf_6_reg_clk  leaf     25    26  2.3    110.6   110.5   0.1  34.6

Repair
------

After the change's 16 nets were routed, the new path from ``reg_write`` to the
spare flop missed hold by 7.4 ps at FF without the bus (the margin is 20 ps).
The stage mended it in three tries, each routed and timed on extracted wires
(``reports/trialhold_repairs.txt``)::

  hold of spare_g004_flop_0/D, -7.4 ps against 20.0: 1 pins to the later point net6465, now 5.9 ps
  hold of spare_g004_flop_0/D, 5.9 ps against 20.0: spare_g004_buf_0 in front of 1 pins of u_register_file.trialhold_n2, now 17.0 ps
  hold of spare_g004_flop_0/D, 17.0 ps against 20.0: spare_g003_buf_0 in front of 1 pins of trialhold_repair_1, now 46.4 ps

The first try took the NAND2's input from the output of the port's own input
buffer instead of the port's net. The spare buffers stand 2.2 and 29.0 um from
the flop. The path at FF before and after::

     Cap   Slew  Delay   Time   Description
      3.1   11.5    4.3   61.1 v reg_write (in)
      0.7    8.1    8.2   69.3 ^ spare_g004_nand2_0/Y (NAND2x1_ASAP7_75t_R)
      0.9    7.5    6.8   76.1 v spare_g004_nor2_1/Y (NOR2x1_ASAP7_75t_R)
             7.5    0.1   76.2 v spare_g004_flop_0/D (SDFHx1_ASAP7_75t_R)
                          -7.4   slack (VIOLATED)

      0.7    5.1    1.0   57.9 v reg_write (in)
      3.8   13.3   15.9   73.8 v input6730/Y (BUFx2_ASAP7_75t_R)
      0.6    8.5    8.6   82.4 ^ spare_g004_nand2_0/Y (NAND2x1_ASAP7_75t_R)
      0.5    5.8    5.9   88.3 v spare_g004_nor2_1/Y (NOR2x1_ASAP7_75t_R)
      3.8   13.6   15.8  104.1 v spare_g004_buf_0/Y (BUFx2_ASAP7_75t_R)
      4.6   15.9   20.4  124.5 v spare_g003_buf_0/Y (BUFx2_ASAP7_75t_R)
            16.4    1.4  125.9 v spare_g004_flop_0/D (SDFHx1_ASAP7_75t_R)
                          46.4   slack (MET)

The last buffer overshoots the margin by 26 ps, because the only free buffer in
reach stood 29 um away. The frame-store bus round then found setup and hold
within their margins, and the stage ended::

  trialhold: 0 cells added in all, 9 spare cells taken into use, 19 nets of the change
  trialhold: base layers unchanged (740516 cells, fill and taps in their places); 18 nets of the change and 4 other nets have new wires
  trialhold: 0 router markers after the stage
  finish: 0 wiring faults, 0 antenna violations, 0 router markers

=====================================  =================  =================
End (ps)                               before the repair  after
=====================================  =================  =================
``spare_g004_flop_0/D`` hold at FF     -7.4               46.4
same, hold with the bus                not timed          47.5
same, setup                            not timed          2,122.7
``reg_ack`` register D, hold, setup    not timed          61.9, 2,074.9
Release endpoints, worst of each scene 45.8 / 20.0        45.8 / 20.0
=====================================  =================  =================

The repair runs before the bus rounds, so the ends were not timed with the bus
before it. The worst setup and hold of the release endpoints (SS setup, FF
hold) did not move (``reports/trialhold_release_slack.txt``).

Equivalence and the name map
----------------------------

The stage wrote the name map ``spare_g004_flop_0
u_register_file.ack_hold$_SDFF_PP0_``. ``make eco-equiv`` proved the change's
routed netlist equal to the patched RTL with it (EQUIVALENT, 38 s). On an
earlier layout of the same change (commit cc7aa7a, a buffer where this run has
the later point), the proof without the map ended undecided after 14 minutes
(INCONCLUSIVE, exit 2, "no relation between the registers was found"), and
with it ended EQUIVALENT in 29 s.

Guards seen to fail
-------------------

Each guard was seen to stop its run once on a planted fault in the scratch
copy. The plants of the first six rows ran with the stage of commit 73a492b,
the second revision plant with f2afa98, the setup plant with 92f3d92, the
name map plant with cc7aa7a and the last with the patch script of a051152.

====================================  ===========================================  =====================================================
Guard                                 Planted fault                                Message
====================================  ===========================================  =====================================================
spare flops serve ``clk`` alone       the trial change as committed                ``new register ... is clocked by reg_clk ... needs a
                                                                                   functional change``
reach of a spare                      ``ECO_SPARE_REACH=5``                        ``u_register_file.trialhold_1152 needs a spare NAND2
                                                                                   within 5 um of (131.3, 3.3), and the nearest free
                                                                                   one, spare_g004_nand2_1, has 15.6 um``
hold repair fails                     no tries allowed (``repair_attempts 0``)     ``no spare can mend the hold of spare_g004_flop_0/D,
                                                                                   15.3 ps against a margin of 20.0 ps (reg_write > ...)``
slew or load                          electrical margin of 95%                     ``no spare can mend the slew of net
                                                                                   u_register_file.trialhold_n6, 22.6 against 16.0``
spare clock reach                     bound of 0.5 um                              ``no wire of the free-running reg_clk network within
                                                                                   ... of spare_g004_flop_0``
revision target free at its level     bit 0 sent to ``spare_revision_9`` (TIELO)   ``spare_revision_9 is no free tie cell at 1 for
                                                                                   u_register_file._0292_``
revision target beside the driver     bit 0 sent to ``spare_revision_5``           ``spare_revision_5 stands 1.78 um from
                                                                                   u_register_file.u_revision.g_bit[0].g_low.u_tie,
                                                                                   not beside it``
setup repair fails                    setup margin of 2,160 ps                     two tries undone, then ``no spare can mend the setup
                                                                                   of u_register_file.config_pending$_SDFFE_PP1P_/D,
                                                                                   1935.3 ps against a margin of 2160.0 ps (reg_req >
                                                                                   ...)``
name map entry in the netlist         map naming ``spare_g099_flop_0``             ``equivalence: spare_g099_flop_0 of the name map
                                                                                   stands 0 times in the netlist``
both revision cells drive (patch)     release netlist with ``spare_revision_0``    ``eco_patch: 2 of the cells
                                      also on bit 0's net                          u_register_file.u_revision.g_bit[0].g_low.u_tie and
                                                                                   spare_revision_0 drive a net``
====================================  ===========================================  =====================================================

The setup plant showed a fault of the repair, mended in commit 92f3d92: a
change's pin on a port's net, which has no driving cell, got no try. The hold
trial of the earlier commit f2afa98 had also shown that an end was judged at
the first scene found (4.3 ps at SS) instead of its worst (-7.4 ps at FF), so
a useful buffer was undone; f2afa98 takes the worst scene.

Not checked
-----------

No sign-off run, scan shift, reset check, floorplan or layout check and no
hand-off set were made on the trial's layout. The setup and slew or load
repairs were run only on the planted faults above, where no try mended the
miss; none has mended a real setup or electrical miss. The trial's spare flop
stands on ``reg_clk``, which the stage refuses, so this layout is not one that
the committed stage makes.
