eco-metal-01: revision 0x0201 as a metal-only ECO
==================================================

The trial change ``rev0201`` raises ``ID_REVISION`` from 16'h0200 to 16'h0201, so the ID register
reads 0x1BC5_0201. It is a demonstration of the metal-only mode of the ECO stage (*ibc_search ECO
stage*), kept in ``eco/rev0201`` as an example and out of the default build. Its patches change
``rtl/register_file.sv`` and the ID that the top-level testbench and the reset check expect.

The release was the routed layout of release 2.0 with spare groups and revision ties, as laid out by
the spare-cell scripts of commits 96644d0 to adb9b99: 54,611 cells, 98 spare groups and 16 revision
spare ties, setup +63.0 ps at SS and hold +20.7 ps at FF. Its ``final.odb``, ``final.def``,
``final.v``, ``final.spef``, ``floorplan_figures.txt`` and ``place.log`` were copied into
``build/release_spares``, and the change was made on that copy, at 4 threads, with the flow of
ed19518 and the change's files as committed in 25df4da::

  make eco-layout ECO=rev0201 ECO_RELEASE=build/release_spares THREADS=4

Patch and mapping
-----------------

The synthesis of the patched RTL used only the functions of the spare cells (72 others barred).
The patch script paired the new ``g_bit[0].g_high.u_tie`` with the release's ``g_bit[0].g_low.u_tie``,
and with bit 0 at its new level every register and output of the release agreed with the patched
netlist (``patch/summary.txt``)::

  registers added 0, changed 0, constants changed 1
  cells added 1 (0 registers), nets added 0, routed nets reused 0
  constant u_register_file.u_revision.g_bit[0].g_low.u_tie (u_register_file._0292_) to 1

The stage's own lines::

  rev0201: free spare cells by function: AO22 98, AOI21 98, AOI22 98, BUF 98, INV 196, NAND2 196, NOR2 196, OAI21 98, OAI22 98, SDFH 98, TIEHI 15, TIELO 1, XOR2 98
  u_register_file.rev0201_u_revision_g_bit_0__g_high_u_tie TIEHIx1_ASAP7_75t_R  spare_revision_0  TIEHIx1_ASAP7_75t_R  0.2
  rev0201: 1 nets routed again
  rev0201: 0 nets moved below M7; with the bus, setup 16.8 ps, hold 19.6 ps
  rev0201: 0 cells added in all, 1 spare cells taken into use, 1 nets of the change
  rev0201: base layers unchanged (755125 cells, fill and taps in their places); 1 nets of the change and 0 other nets have new wires
  rev0201: 0 router markers after the stage
  finish: 0 wiring faults, 0 antenna violations, 0 router markers

The finish stage placed no fill. The only net with new wires is ``u_register_file._0292_``, ID bit 0,
now driven by ``spare_revision_0``; the release's tie cell of bit 0 drives nothing.

====================================  ===========  ===========
Figure                                release      rev0201
====================================  ===========  ===========
Cells (fill and taps left out)        54,611       54,611
Cell area, um2                        8,186        8,186
Setup at SS, ps                       63.0         63.0
Hold at FF, ps                        20.7         20.7
Setup and hold with the bus, ps       16.8, 19.6   16.8, 19.6
Nets with new wires                   .            1
Router markers                        0            0
====================================  ===========  ===========

Sign-off and checks
-------------------

``signoff run eco/rev0201/signoff.toml -D release=build/release_spares --only
frozen,equiv,routing,goals`` against the release's ``final.def``::

  PASS  equiv        6 of 6 items passed, 139 s
          pass registers: 10350 of 10350 registers' next states proved equal to the synthesised netlist
  PASS  frozen       8 of 8 items passed, 174 s
          pass base_layers: 0 changes
          pass layer/M8: 0 changes ... pass layer/M9: 0 changes
  PASS  routing      6 of 6 items passed, 598 s
  ERROR goals        7 of 11 items passed, 0 s
  figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=1 ... wire_length_M8_um=0 wire_length_M9_um=0 router_violations=0

The seven goals of the change passed. The four locked goals of the release (``bench_block_cycles``,
the two bench latencies and ``die_area_um2``) had no figure, since the checks that measure them were
not run, so the partial run ended in SIGNOFF FAIL on them.

Sign-off's netlist figures count ``spare_revision_0`` as added, since it took its first connection,
and the old tie cell as removed, since it lost its last. ``base_layers`` shows both in their places,
so the configuration bounds ``cells_added`` and ``cells_removed`` at 1 and ``cells_moved``,
``cells_resized`` at 0, with ``nets_rerouted`` at 1.

The reset check read the ID through the simulator on the routed netlists. With the patched bench
the change's netlist passed, and each of the two crossed runs failed on the value it read::

  rev0201 netlist, patched bench:   RESET CHECK PASS
  rev0201 netlist, released bench:  failure reg_rdata: 1 samples, first: ID read gave 1bc50201 at 1154.600 ns
  release netlist, patched bench:   failure reg_rdata: 1 samples, first: ID read gave 1bc50200 at 1154.600 ns

``make eco-equiv`` proved the change's netlist equal to the patched RTL (EQUIVALENT, 11 s), and the
same netlist against the released RTL ended NOT-EQUIVALENT. ``make eco-check-layout`` (8 items and
the reserved tracks in the GDS) and ``make eco-check-clocks`` passed.

``make eco-check-floorplan`` failed one item, ``scan_chains`` (10349 of 10447 scan flops), and
``make eco-scan-sim`` failed on the same count, while every chain shifted. The 98 are the spare
flops, which the floorplan check and scan shift of this branch do not yet know. The spare-cell
scripts' own scan shift, run on the change's netlist, counts them apart and passed
(10349 scan flops, 98 spare flops, SCAN SHIFT PASS).

The stage's base-layer guard was seen to stop a planted fault: with one cell moved by a site before
the route, it ended with ``a metal-only change altered 1 cells, such as _5268_ changed from
INVx1_ASAP7_75t_R {126684 11070} MX to INVx1_ASAP7_75t_R {126738 11070} MX``.

Logic on spare cells
--------------------

The revision change wires no logic, so the mapping of gates and registers was tried with a
throwaway change, not kept, that adds a register ``ack_hold <= reg_ack && reg_write`` and makes
``reg_ack <= access && !ack_hold``:

- On this branch's own layout, without spares, the stage stopped on ``the patch needs more cells
  than the free spares provide: 1 TIEHI for 0 free`` for rev0201.
- On a hand-made copy of that layout with six spare groups of eleven kinds, synthesized with the
  full library, the patch needed an AND4, an AND2 and a register. The stage stopped once on ``needs
  a spare AND4 within 40.0 um of (144.8, 5.1), and the nearest free one, spare_g002_and4_0, stands
  50.4 um away``; with a reach of 80 um it mapped all three, clocked the spare flop from
  ``clknet_leaf_6_reg_clk`` (22 loads to 23, 3.1 ps after the leaf's other sinks, slew 36.4 ps),
  and routed 10 nets of the change and one other net. Sign-off's equivalence check proved that
  netlist equal to the patched synthesis.
- On the spares layout, with the synthesis held to the spare functions, the patch needed two NAND2,
  two INV and a register, which took ``spare_g004_nand2_0``, ``_nand2_1``, ``_inv_0``, ``_inv_1``
  and ``spare_g004_flop_0`` at 0.7 to 7.1 um from their targets. With the bus the new path from
  ``reg_write`` to the spare flop missed hold by 5.5 ps at FF, and the stage stopped, since a
  metal-only change cannot repair.

Not run
-------

No whole sign-off run was made on the change: bench, gate simulation, coverage, mutants, timing,
electrical, DRC, LVS, power and IR were not run, nor were the hand-off set, ``eco-check-model``,
``eco-check-abstract``, ``eco-abstract-equal`` (the copy has no hand-off set of the release) and
``eco-bus-coupling``. The functional mode of the stage was run on the throwaway change only, on this
branch's own layout: its new register on ``reg_clk`` found no chain with room among those that hold
``reg_clk`` flops and left chains of 1,293 to 1,295 flops. The random patterns of the patch script
did not reach the ID read (a 16-bit address compare), so the pairing of the tie cells by name
decided the patch, and the equivalence checks above are what show it right.
