ibc_search ECO stage
====================

A change that comes after hand-off is made as an ECO on the released routed
database. The released RTL, testbench, model and scripts stay as they are, so
``make`` still rebuilds the released layout, and the change is a script run on
that layout. Each change has a name and a folder of its own, ``eco/NAME``,
which holds its patches and its sign-off configuration. The stage works in
one of two modes. A functional change adds cells, places them in the
whitespace beside their units, stitches new registers into the scan chains
and repairs the new paths. A metal-only change adds and moves no cell: it
wires spare cells that the release placed for the purpose and routes only the
nets that it changes, so the base layers of the mask set stay as they were.


A change
--------

The folder of a change holds these files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``*.patch``
     - patches of ``rtl/``, ``tb/``, ``model/`` and ``tests/``, for
       ``patch -p1``, applied in name order
   * - ``design.json``
     - the design description of the patched copy, with its RTL, testbench,
       model and cases under ``build/NAME/src``
   * - ``signoff.toml``
     - the change's sign-off configuration
   * - ``eco.mk``
     - the change's settings, such as ``ECO_METAL_ONLY := 1``

The stage applies the patches to a copy of ``rtl``, ``tb``, ``model`` and
``tests`` under ``build/NAME/src``, where the cases are written again from the
patched model. The patched RTL is synthesized with the release's synthesis
script and constraints into ``build/ibc_search_NAME``, which also receives
the patch, the layout and the reports. The synthesis of a metal-only change
may use only the combinational functions that the release's spare cells have
(``scripts/spare_functions.py``), so that every gate of the patch can find a
spare of its function. The whole patched netlist is then larger than the
release's, which does not matter, since only the cones of the change are
taken from it.


Targets and variables
---------------------

Every target takes the change's name as ``ECO=NAME``. Without it the targets
stop with a message and nothing is built, so the default build and
``make signoff`` of the release never touch a change.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``eco-src``
     - patched copy and its cases
   * - ``eco-synth``
     - synthesis of the patched RTL
   * - ``eco-patch``
     - the patch against the release's final netlist (section The patch)
   * - ``eco-layout``
     - the stage on the release's final database, then the release's finish
       stage: ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``
   * - ``eco-handoff``, ``eco-image``
     - the hand-off set and the layout picture of the change
   * - ``eco-check-floorplan``, ``eco-check-layout``, ``eco-check-sensor``,
       ``eco-check-clocks``, ``eco-check-abstract``, ``eco-check-model``,
       ``eco-bus-coupling``
     - the release's own checks on the change's layout
   * - ``eco-abstract-equal``
     - the LEF abstract must equal the release's byte for byte
   * - ``eco-scan-sim``, ``eco-reset-check``
     - scan shift through every chain, and the four-state reset check with
       the patched testbench, on the change's netlist
   * - ``eco-equiv``
     - equivalence of the change's routed netlist with the patched RTL
   * - ``eco-checks``
     - every own check above; each runs even after one has failed
   * - ``eco-signoff``
     - the sign-off command with the change's configuration, then
       ``eco-checks``

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ECO``
     - empty
     - name of the change and of its folder in ``eco/``
   * - ``ECO_RELEASE``
     - ``build/ibc_search``
     - folder of the released routed database (``final.odb``, ``final.v``,
       ``final.def``, ``floorplan_figures.txt``, ``place.log``)
   * - ``ECO_METAL_ONLY``
     - 0
     - 1 for a metal-only change
   * - ``ECO_SPARE_REACH``
     - 40
     - the Manhattan distance in um from a cell's target to the centre of a
       spare that may be taken, and from a spare flop to the register whose
       clock leaf it joins


The patch
---------

``scripts/eco_patch.py`` compares the patched synthesis with the release's
final netlist. Both are simulated on the same 4,096 random patterns of
register states and inputs, with ``scan_en`` and ``test_mode`` held at 0.

Changed constants are found first. A tie cell of the patched netlist whose
name differs from a tie cell of the other level in the release in one
enclosing level alone, and in no other tie cell, stands for that cell's
constant changed. The revision tie cells of ID bits 15:0
(``u_register_file.u_revision.g_bit[i].g_low.u_tie`` and ``.g_high.u_tie``)
pair in this way. The release is then simulated with those constants at their
new levels. Each changed constant becomes a new tie cell of the new level that
is to stand beside the old one, and the old tie cell releases its net.

The pairing finds the partner by name, so it holds only while each bit's net
is driven by the bit's own tie cell. After a metal-only change a bit's net can
be driven by ``spare_revision_i`` while the bit's own cell keeps its name, and
a later change that sets the bit back finds no name that differs. The pairing
has been tried only from the base value, 0x0200 to 0x0201 (run
eco-metal-01), and a change made on a database of a later metal revision is a
limit of the stage (section Limits).

A register that is new, or whose next state differs, is a target. Its fan-in
cone in the patched netlist is copied until it meets a net whose values the
release already has, preferring a net of the same unit. Every other register,
output and macro pin must agree, or the script stops. New cells and nets are
named ``NAME_`` after their unit's path. The script writes the patch as JSON
and as Tcl lists (``patch/patch.tcl``), with a summary (``patch/summary.txt``).
A functional change also gets the chain of every scan flop
(``scripts/eco_chains.py``).

Random patterns reach a register behind a wide compare, such as the
register port's 16-bit address decode, only by chance, so the comparison
alone cannot show that the patch is complete. Sign-off's equivalence check of
the change's netlist with the patched synthesis is the check of the patch.
``make eco-equiv`` proves the netlist against the patched RTL directly and
is quicker. An undecided proof is a failure. A new register that stands on a
spare flop keeps the spare's name (``spare_g017_flop_0``), and the proof can
then end undecided, so such a change must give the proof a name map from each
spare flop to its register in the patched RTL. The stage does not write that
map yet (section Limits).


Functional change
-----------------

1. The fill is removed. The patch's cells and nets are added, with new
   registers as scan flops (SDFHx1) of the same threshold voltage. A release
   net that feeds two or more new inputs feeds them through one new buffer
   beside its driver, so that its release loads see one added input.
2. A new cell starts at the mean of the release cells on its nets, or at the
   mean of the new cells it connects to. Where that mean lies more than 10 um
   from every cell of the cell's unit, it starts at the unit's nearest cell
   instead. A tie cell of a changed constant starts at the tie cell it
   replaces. Detailed placement then legalizes the new cells while every
   release cell is locked.
3. Every new register must be clocked by a clock port itself in the patched
   netlist, or the stage stops. The new registers that share a nearest
   release register's clock leaf get a new leaf buffer of their own, driven
   from that leaf buffer's input and sized so that its arrival at SS comes
   nearest the release leaf's. A new register takes the scan enable of its
   nearest release scan flop on the same free-running tree and joins a chain
   just before the nearest such flop of that chain. Each chain's share is set
   from its starting length, so the chains stay within one flop of each
   other. A clock whose flops stand in a few chains only may find none of
   them with room. The register then joins the one of those chains with the
   most room, the stage says so, and the chains part by one more flop.
4. With every release cell and every net outside the change held, the new
   logic is repaired with the release's margins, so buffers go only on the
   change's nets. The change's nets are routed again incrementally, and the
   repair is run again on extracted wires.

Metal-only change
-----------------

A spare cell is an instance whose name starts with ``spare_``. It is free
while none of its outputs drives a net, so a spare that an earlier change
took into use is never taken again. Two cells have the same function when
their masters differ only in drive strength and threshold voltage
(``NAND2x1_ASAP7_75t_R`` and ``NAND2xp5_ASAP7_75t_L`` are both NAND2). A new
register takes a spare of its own function or a spare scan flop (SDFH). The
revision spares (``spare_revision_i``) are kept out of this pool and serve only
the change of their own bit.

Distances are Manhattan. A group is within reach of a cell when the farthest
corner of the box around the group's cells is within 20 um of the cell's
centre (*ibc_search specification*, section Spare cells and revision), so every
spare of that group lies within ``ECO_SPARE_REACH`` of the cell. Each group
holds one flop, one XOR2, one AO22 and one buffer, and one or two of each other
gate. On the grid of the groups (R = 17.8 um) a target midway between two
groups has four groups within 40 um, and the next lie 53.4 um away. A fix that
needs more cells of one kind than the groups within reach hold, such as five
or more flops or multiplexers in one place (a 9-bit ``vx`` register), cannot
be made metal-only and must be made as a functional change.

1. The stage counts the free spares of each function. If the patch needs
   more cells of a function than are free, it stops and lists each short
   function.
2. Each cell of the patch takes the nearest free spare of its function to its
   target: the tie cell that it replaces for a changed constant, else the
   mean of the release cells and of the cells already mapped on its nets.
   The stage stops if that spare stands further than ``ECO_SPARE_REACH``
   from the target, naming the cell, the function and the nearest free
   spare. The old tie cells release their nets.
3. The spare's pins are moved from the group's tie net to the patch's nets.
   A constant 0 stays on the group's tie net. A constant 1 comes from a spare
   inverter of the group whose input stays on the group's tie-low net, since a
   group has no tie-high cell. Inputs that the patch does not name stay tied.
4. A new register on a spare flop is clocked from the leaf net of the nearest
   release register on the free-running ``clk`` tree, a leaf reached from the
   ``clk`` port through buffers and inverters alone and never behind a clock
   gate. The spare flops serve the core only, so a new register of
   ``register_file`` or ``sensor_control`` needs a functional change. Its scan
   enable is held low by a low tie and its scan input stays tied, so it joins
   no scan chain, and the stage says so in its log. The leaf takes one more
   load: ``reports/NAME_spare_clocks.txt`` gives each such leaf's loads before
   and after, the flop's clock arrival against the mean of the leaf's other
   sinks at SS, and its clock slew.
5. Only the nets whose pins moved are routed again, incrementally. The
   frame-store bus rounds may move a net of the change below M7, and no cell
   is repaired.
6. The stage compares every cell's master, place and orientation, fill and
   taps included, with the release, and stops on any difference. It lists the
   nets whose wires changed (``reports/NAME_rerouted_nets.txt``), those of the
   change apart from any other net that the router touched.
7. Since nothing can be repaired, the stage stops on a negative setup or hold
   slack in any scene, with and without the frame-store bus. A new path that
   misses hold, such as one from a port to a spare flop, stops the change,
   which must then be made as a functional change.

A revision change is the smallest metal-only change. The patch changes only
the constants of ID bits 15:0. Each bit has its own tie cell and a spare tie
cell of the other level (``spare_revision_i``) side by side, and both stay
placed. Each changed bit's net moves to the cell of the level that the bit
needs, so one net is routed again for each changed bit, and any value can be
set at any metal revision. The metal revision counts up in binary, so a later
change can take a bit back to its own tie cell.

Both modes
----------

The stage times the block on extracted wires with the frame-store bus on the
reserved M7 tracks, in both modes at SS and FF, as the release's ECO stage
does. It then compares the worst slack of the release endpoints in every scene
with the release's, read in the same session, and stops on a loss over
5 ps. New registers and spare cells in use are left out of that comparison.

.. list-table:: Files of the stage in ``build/ibc_search_NAME``
   :header-rows: 1

   * - File
     - Contents
   * - ``eco.log``
     - the stage's log, whose lines start with the change's name
   * - ``reports/NAME_release_slack.txt``
     - worst slack of the release endpoints before and after, by scene
   * - ``reports/NAME_clock_leaves.txt``
     - functional: new leaf buffers against the release leaves they copy
   * - ``reports/NAME_spares.txt``
     - metal-only: each cell of the patch, its spare and the distance
   * - ``reports/NAME_spare_clocks.txt``
     - metal-only: leaves that took a spare flop
   * - ``reports/NAME_rerouted_nets.txt``
     - metal-only: nets with new wires
   * - ``eco_new_cells.txt``, ``eco_spares_used.txt``
     - the cells that the change added and the spares that it took
   * - ``place.def``
     - the layout without signal wires, for the floorplan checks


Sign-off
--------

A change has its own sign-off configuration, ``eco/NAME/signoff.toml``. It
includes the release's locked limits unchanged, names the change's
``design.json`` and takes the patched synthesis as ``files.synth``, so
sign-off's equivalence check compares the change's netlist with the patched
RTL. Its ``[frozen]`` table starts from the release's ``final.def`` and keeps
the ports, pin shapes and order, the outline and the supply layers M8, V8 and
M9. A functional change also keeps ``placement`` (no release cell moved or
removed), and a metal-only change keeps ``base_layers`` (every cell, fill
and tap in its place). Its goals bound the figures of the frozen check
(``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``,
``nets_rerouted``) for the change, and hold M8 and M9 free of signal wires.
Sign-off counts a cell as added when it takes its first connection and as
removed when it loses its last, so in a metal-only change a spare taken into
use counts as added and a tie cell that lets go of its net as removed, while
``base_layers`` shows that neither moved.

``make eco-signoff ECO=NAME`` runs the configuration with ``layout`` and
``release`` set to the change's and the release's folders, then every own
check. The release's floorplan figures stand for the change's, which keeps
the outline. The LEF abstract must come out equal to the release's, because
the ports, pins, outline and reserved tracks are frozen.

In release 2.0 every macro is fixed on its grid from the floorplan on, and
every stage stops on a macro off its grid or position or on a cell in a
narrow gap. The floorplan check of a change's layout must therefore judge the
whole layout, release cells included, like the release's own check. How far
``eco-check-floorplan`` still falls short of this is given in section Limits.


Limits
------

These parts of the stage are not yet as this document requires.

* ``eco-check-floorplan`` still leaves out the release check's items
  ``macro_grid``, ``macro_spacing``, ``macro_positions`` and ``keep_outs``, and
  judges keep-outs for the new cells alone (``scripts/check_eco_placement.tcl``),
  so it does not yet judge the whole layout.
* The tie cells of a changed constant are paired by name, which has been tried
  from the base value only (section The patch).
* The stage writes no name map from a spare flop to its register, so
  ``eco-equiv`` can end undecided, and fail, on a change whose new register
  stands on a spare flop.
* A register of ``reg_clk`` or ``sensor_clk`` is still mapped onto a spare
  flop and clocked from its own clock's free-running tree, instead of being
  refused.
* A constant input still goes to the nearest net of a tie cell of its level,
  which can be an ID bit's net, and the revision spares are still counted as
  free spares of their function. The spare inverter for a constant 1 is not
  built.
* A spare flop's clock wire to the free-running ``clk`` network can be up to
  80 um long (*ibc_search specification*, section Spare cells and revision),
  and the stage measures its reach to the spare cell's centre.
