eco21-01: release 2.1 on release 2.0's routed database
======================================================

Release 2.1 (*ibc_search release 2.1*) is made by the metal-only mode of the
ECO stage on release 2.0's routed database, as ``make`` rebuilds it (final DEF
and GDS equal to r2b's, byte for byte). The change folder is ``eco/eco21``::

  make eco-layout ECO=eco21 THREADS=4

The first layout passed the stage's own gates and was wrong. The crossed runs
(``make eco-crossed ECO=eco21``) found it, and the patch script was mended
before the layout below was made.


A chance match in the patch
---------------------------

The patch script compares the patched synthesis with release 2.0's routed
netlist on 16,384 patterns, the first three quarters of which sweep every bus
through 0 to 255 so that the register port's address decodes are met. It
found ``u_register_file.reg_rdata[2]`` as the one changed register and ID bit 0
as the one changed constant, and copied a cone of 21 gates, cut at 29 routed
nets with the same values. The change's testbench then passed on the patched
synthesis and failed on the routed netlist::

  ERROR at 28718.8 ns: BLOCKS reads 84, expected 80 blocks since the core reset
  ERROR at 22853.8 ns: back-to-back SENSOR_CONTROL writes: SENSOR_CODE captured 418, expected 459

Bit 2 of BLOCKS (0x20) and of SENSOR_CODE (0x28) read inverted. Two of the
reused nets, address decodes of the read multiplexer, had agreed with the
patched netlist's nets on every pattern of the draw and differed on other
inputs. Simulated on a second draw with other seeds, ``_0354_`` differed from
its partner in 48 patterns, and ``_0367_`` likewise.

The script now confirms every reused net on three further draws with seeds of
their own. A pair that differs on any of them is barred and the cones are
built again, until no reused net differs. On eco21 this barred 8 pairs in 4
rounds, and the cone grew to 22 gates, cut at 32 routed nets::

  registers added 0, changed 1, constants changed 1 (1 revision bits)
  cells added 22 (0 registers), nets added 22, routed nets reused 32, 8 chance matches barred in 4 rounds
  changed u_register_file.reg_rdata[2]$_SDFF_PP0_

Random draws still cannot show a cone complete. ``make eco-equiv`` proved the
new routed netlist equal to the patched RTL, and sign-off's equivalence check
compares it with the patched synthesis.


Mapping, routing and timing
---------------------------

The 22 gates took spares of six groups (g002, g003, g004, g005, g010 and g011)
at 8.0 to 29.8 um from their targets, measured to the farthest corner of each
spare's group. Group g003's spare inverter gives the constant 1 of one AO22
input, and ID bit 0's net moved 0.16 um to ``spare_revision_0``. No spare flop
was taken, so the clock trees are untouched. The stage's lines::

  eco21: 740516 release cells, 22 cells, 22 nets, 1 reconnected and 0 released pins in the patch
  eco21: 1 revision bits moved to the tie cell of their new level
  eco21: 63 nets routed again
  eco21: 0 nets moved below M7; with the bus, setup 21.7 ps, hold 16.2 ps
  eco21: 0 cells added in all, 24 spare cells taken into use, 63 nets of the change
  eco21: base layers unchanged (740516 cells, fill and taps in their places); 62 nets of the change and 21 other nets have new wires
  eco21: 0 repairs with spares
  eco21: 0 router markers after the stage

The change's only end, ``reg_rdata[2]``, is a register of the 5 ns
``reg_clk``, and needed no repair (``reports/eco21_ends.txt``)::

  End                                          setup       hold  setup bus   hold bus
  u_register_file.reg_rdata[2]$_SDFF_PP0_/D   1578.5       39.6     1567.5       39.7

============================================  ===========  ===========
Figure, ps (stage's timer)                    release 2.0  release 2.1
============================================  ===========  ===========
Setup at SS, func                             45.8         45.8
Hold at FF, func                              20.0         20.0
Setup and hold with the bus                   21.7, 16.2   21.7, 16.2
Setup at SS, shift                            381.9        381.5
Hold at FF, shift                             20.0         20.0
Cells (fill and taps left out)                52,860       52,860
============================================  ===========  ===========

Sign-off's frozen check against release 2.0's final DEF passed its ten items
(ports, pins, pin order, outline, base layers, clock tree, and V7, M8, V8 and
M9) with ``cells_added`` 1, ``cells_removed`` 1, ``cells_moved`` and
``cells_resized`` 0 and ``nets_rerouted`` 83 (run eco21-frozen). A comparison
of the two final DEFs gives the 83: 23 new nets, 40 nets whose pins changed
and 20 nets whose wires alone changed.


Masks and checks
----------------

``make eco-masks ECO=eco21`` compared the GDS with release 2.0's layer by
layer. M1 to M7 and V1 to V6 changed; no layer below M1 and none of V7, M8, V8
and M9 did, and the supply wiring on every layer equals the release's::

  compare_gds_layers: drawn layers that differ: M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6
  compare_gds_layers: PASS, no layer that must be kept differs
  compare_supply_wiring: PASS, 3 supply nets with the release's wiring

The M1 shapes that changed are the landing pads of V1 cuts on the spares'
pins. ``make eco-checks ECO=eco21`` ran every own check on the layout. The
floorplan check judged the whole layout (every macro on its grid and where
the floorplan put it, the 96 narrow gaps and the sensor halo free of cells),
and the spare check found every cell within 19.30 um of a group as placed, at
2.07% of the cells' area in free spares, with the 24 spares in use equal to
the stage's list::

  PASS  coverage    51443 cells, each within 19.30 um of a group as placed (at most 20.0), the farthest
                    u_candidate_unit._05303_ to spare_g022, 2592 of them without a free spare of every
                    function in reach, such as _5268_ (no free NAND2, NOR2, AOI21, OAI21, AO22)
  PASS  spare_area  163.31 um2 of free spares (89 whole groups, 6 partly in use) against 7878.1 um2 of
                    other cells, 2.07% (at most 3%)

The 2592 cells lie around the register file at the south edge, where the change
used every NAND2, NOR2, AOI21, OAI21 and AO22 of groups g003, g004 and g010.
``reports/spare_reach.txt`` lists, unit by unit, what is left: the worst-placed
cell of ``u_register_file`` has no free NAND2, NOR2, AOI21, OAI21 or AO22
within 20 um, and the unit as a whole has 17 NAND2 and 14 NOR2 in reach of
some of its cells. A later metal-only fix in the register file must reach
further, up to the stage's 40 um.

The crossed runs passed: each testbench passes on its own netlist and fails on
the other's at STATUS and ID::

  eco-crossed: eco21_on_eco21: ok
  eco-crossed: release_on_eco21: ok   (ID reads 0x1bc50201, expected 0x1bc50200; STATUS reads 0x00000007)
  eco-crossed: eco21_on_release: ok   (ID reads 0x1bc50200, expected 0x1bc50201; STATUS[2] read 0)


DRC windows
-----------

Sign-off's DRC checks 118 of the die's 588 windows of 9.95 x 9.54 um, drawn with a preference for
windows that hold many wires. ``scripts/drc_windows.py`` lists the windows that hold wires of the 83
nets routed again (82 of them; ``u_register_file._0359_``, which lost its loads, has none) and which of
them each DRC run drew. 36 windows hold such wires, along the south edge from x 29.9 to 228.8 um and
up to y 66.8 um east of the register file. The draw of eco21-full1 and eleven more runs with ``--only
drc --seed N`` for N from 1 to 11 (runs eco21-drc-seeds and eco21-drc-seeds2, each SIGNOFF PARTIAL
with the drc group passed, 3 of 3 items, and 0 judged violations) drew 30 of them::

  make -s eco-layout ECO=eco21   # layout as above
  signoff run signoff/ibc_search_eco21.toml --only drc --seed 1 -j 3 --out build/signoff/eco21_drc_seed1
  ...                            # seeds 2 to 8 at -j 2 or 3, seeds 9 to 11 at -j 4, each with its own --out
  scripts/drc_windows.py build/ibc_search_eco21/final.def build/ibc_search_eco21/reports/eco21_rerouted_nets.txt \
    --drc build/signoff/ibc_search_eco21/drc --drc build/signoff/eco21_drc_seed1/drc ... --drc build/signoff/eco21_drc_seed11/drc
  drc_windows: 30 of 36 windows drawn in 12 runs
  drc_windows: not drawn: (7, 0), (9, 0), (11, 1), (12, 1), (13, 2), (15, 1)

After the first three draws 16 windows were open; seeds 3 to 8 drew 6 of them and seeds 9 to 11 drew
4 more. The 6 windows that no draw covered were not checked by DRC: (7, 0) and (9, 0) in the bottom row
(x 69.7 to 79.6 and 89.6 to 99.5 um, y 0 to 9.5 um), where the register port's input wires run and
where (7, 0) holds the spares of group g002 that the change took, and (11, 1), (12, 1), (13, 2) and
(15, 1) above the register file (x 109.4 to 159.2 um, y 9.5 to 28.6 um), which hold 2 to 6 of the
rerouted nets each. The windows of groups g003, g004, g005, g010 and g011 were drawn. No draw of the
twelve reached these six, and no further seed was run in the session's time. The router reported no marker after the stage and sign-off's routing group found no
fault of the technology LEF's rules on the whole layout, which is not the kit's deck.

Not checked here
----------------

The patch's cone copies the address compare of the read multiplexer rather
than one decode net, since the release's decode nets could not be matched
soundly; 22 gates where a hand-made patch would use about four. The stage's
timer and the hand-off models were not compared with sign-off's timer in this
run; sign-off's own figures are in the sign-off record.
