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

The folder of a change holds these files. Its sign-off configuration is
``signoff/ibc_search_NAME.toml``.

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
   * - ``eco.mk``
     - the change's settings, such as ``ECO_METAL_ONLY := 1``

The stage applies the patches to a copy of ``rtl``, ``tb``, ``model`` and
``tests`` under ``build/NAME/src``, where the cases are written again from the
patched model. The patched RTL is synthesized with the release's synthesis
script and constraints into ``build/ibc_search_NAME``, which also receives
the patch, the layout and the reports. The synthesis of a metal-only change
may use only the combinational functions that the release's spare logic cells
have (``scripts/spare_functions.py``), so that every gate of the patch can
find a spare of its function. The revision spares and the groups' tie cells
offer no function. The whole patched netlist is then larger than the
release's, which does not matter, since only the cones of the change are
taken from it.


Targets and variables
---------------------

Every target takes the change's name as ``ECO=NAME``. Without it the targets
stop with a message and nothing is built, so the default build and
``make signoff`` of the release never touch a change. The targets read the
release's netlist and database and hash them into their stamps, but never
make them, so a change run at another thread count than the release's does
not lay the release out again.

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
       ``eco-check-clocks``, ``eco-check-spares``, ``eco-check-abstract``,
       ``eco-check-model``, ``eco-bus-coupling``
     - the release's own checks on the change's layout. The floorplan check
       runs every item of the release's check on the change's placed and
       routed layout, and the spare check reads the change's list of spares
       in use
   * - ``eco-masks``
     - the mask list: the change's GDS against the release's, layer by layer,
       written to ``handoff/ibc_search_masks.txt``. It fails when a layer below
       M1 (in a metal-only change) or V7, M8, V8 or M9 differs
   * - ``eco-supply-equal``
     - the supply wiring of the change's DEF, rails and straps on every layer,
       must equal the release's
   * - ``eco-crossed``
     - the release's and the change's testbenches on both routed netlists:
       each passes on its own and fails on the other's at STATUS and ID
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
       ``floorplan.def``, ``floorplan_figures.txt``, ``place.log``), which may
       be the output of an earlier change
   * - ``ECO_METAL_ONLY``
     - 0
     - 1 for a metal-only change
   * - ``ECO_SPARE_REACH``
     - 40
     - the bound in um on a spare's distance from its target (section
       Metal-only change)


The patch
---------

``scripts/eco_patch.py`` compares the patched synthesis with the release's
final netlist. Both are simulated on the same 16,384 patterns of register
states and inputs, with ``scan_en`` and ``test_mode`` held at 0. In the first
three quarters of the patterns every bus of ports or registers runs through
the values 0 to 255 in an order of its own, and the rest are random. A compare
of a bus with a small constant, such as the register port's address decode,
is then met about 48 times, where random patterns alone met it only by
chance. A net with fewer than 32 ones or zeros is never matched. Two nets can
still agree on every pattern by chance, as two address decodes of release 2.0
did with release 2.1's, so every release net that a cone reuses is confirmed
on three further draws of patterns. A net that differs there is barred for
that match and the cones are built again.

Changed constants are found first. Each revision bit (ID bits 15:0) has its
own tie cell under the revision pattern of the flow's settings
(``u_register_file.u_revision.g_bit[N].g_low.u_tie`` or ``.g_high.u_tie``)
and a revision spare of the other level, ``spare_revision_N``. Either of the
two drives the bit's net, and both stay placed. A bit changes when the level
that the patched netlist gives it differs from the level of the cell that
drives the bit's net in the release, whichever of the two that is. The net
then moves to the bit's other cell, so a bit can be set either way at any
metal revision. The script stops if both or neither of a bit's cells drive a
net. Any other tie cell of the patched netlist whose name differs from a
release tie cell of the other level in one enclosing level alone stands for
that cell's constant changed, and gets a tie cell of the new level beside the
old one, which releases its net. The release is simulated with every changed
constant at its new level.

A register that is new, or whose next state differs, is a target. Its fan-in
cone in the patched netlist is copied until it meets a net whose values the
release already has, preferring a net of the same unit. A tie cell met in the
cone becomes a constant input. Every other register, output and macro pin
must agree, or the script stops. New cells and nets are named ``NAME_`` after
their unit's path. The script writes the patch as JSON and as Tcl lists
(``patch/patch.tcl``), with a summary (``patch/summary.txt``). A functional
change also gets the chain of every scan flop (``scripts/eco_chains.py``).

The patterns cannot show that the patch is complete: a compare with a
constant above 255, or of two wide buses, is still met only by chance.
Sign-off's equivalence check of the change's netlist with the patched
synthesis is the check of the patch. ``make eco-equiv`` proves the netlist
against the patched RTL directly and is quicker. An undecided proof is a
failure. A new register that stands on a spare flop keeps the spare's name
(``spare_g017_flop_0``), so the stage writes the name map
``eco_name_map.txt`` beside its netlist, one line for each such flop with the
spare's name and the register's name in the patched synthesis. The
equivalence job names each spare flop after its register in its copy of the
netlist, and stops if a spare of the map is not in the netlist. Without the
map, the proof of the trial change of run eco-repair-01 ended undecided after
14 minutes, and with it the netlist was proved equal in under a minute.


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
   replaces. A constant input is taken from the nearest tie cell of its level
   that already drives a net, spare and revision tie cells left out. Detailed
   placement then legalizes the new cells while every release cell is
   locked.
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
4. A changed revision bit moves as in a metal-only change (step 4 below).
5. With every release cell and every net outside the change held, the new
   logic is repaired with the release's margins, so buffers go only on the
   change's nets. The change's nets are routed again incrementally, and the
   repair is run again on extracted wires.


Metal-only change
-----------------

A spare cell is an instance whose name starts with ``spare_``. The cells of
group N are ``spare_gNNN_KIND_I``, and its tie cell ``spare_gNNN_tie`` holds
every input of the group low through the net ``spare_gNNN_low``. A spare
logic cell is free while none of its outputs drives a net, so a spare that an
earlier change took into use is never taken again. Two cells have the same
function when their masters differ only in drive strength and threshold
voltage (``NAND2x1_ASAP7_75t_R`` and ``NAND2xp5_ASAP7_75t_L`` are both NAND2).
The revision spares and the groups' tie cells are outside the pool: a
revision spare serves only its own bit and is never a constant source for
other logic.

A spare's distance from a target point is measured as the specification
measures a group within reach of a cell (*ibc_search specification*, section
Spare cells and revision): the Manhattan distance from the point to the
farthest corner of the box around the cells of the spare's group, its tie
cell included. Of the free spares of a function, the one at the least
distance is taken, and of two at the same distance the one whose own centre
is nearer. No spare beyond ``ECO_SPARE_REACH`` is taken. On the grid of the
groups (R = 17.8 um) a target midway between two groups has four groups
within 40 um, and the next lie 53.4 um away. A fix that needs more cells of
one kind than the groups within reach hold, such as five or more flops or
multiplexers in one place (a 9-bit ``vx`` register), cannot be made
metal-only and must be made as a functional change.

1. The stage counts the free spares of each function. If the patch needs
   more cells of a function than are free, it stops and lists each short
   function. A new register of ``reg_clk`` or ``sensor_clk``, or one behind a
   clock gate, stops the stage with the message that it needs a functional
   change, since the spare flops serve the core's ``clk`` alone.
2. Each cell of the patch takes the nearest free spare of its function to its
   target, the mean of the release cells and of the cells already mapped on
   its nets. The cell whose nearest free spare lies farthest is mapped first,
   so that the cells with the fewest spares in reach are not left the far
   ones. A new register takes a spare of its own function or a spare flop
   (SDFH). A gate with no spare of its own function within
   ``ECO_SPARE_REACH`` takes the nearest spare of a stand-in function, with
   inputs held at 0 (the group's tie-low net) or 1 (step 3), as the table
   below gives. The stage stops if neither lies within ``ECO_SPARE_REACH``,
   naming the cell, the function and the nearest free spare. A changed
   constant that is not a revision bit is driven by a spare inverter (1) or
   buffer (0) whose input stays on its group's tie-low net.
3. The spare's pins are moved from the group's tie net to the patch's nets.
   A constant 0 stays on the group's tie-low net. A constant 1 comes from a
   spare inverter whose input stays on its group's tie-low net, taken once
   for each group that needs it (net ``NAME_high_gNNN``), since a group has no
   tie-high cell. Inputs that the patch does not name stay tied.
4. Each changed revision bit moves from the cell that drives its net to the
   bit's other cell. That cell must be a free tie cell of the needed level
   within 1 um of the driver, or the stage stops. Only the end of the bit's
   net moves, by the 0.16 um between the two pins.
5. A new register on a spare flop is clocked from the nearest wire of the
   free-running ``clk`` network: a net reached from the ``clk`` port through
   buffers and inverters alone, never behind a clock gate, and carrying
   ``clk`` uninverted. A leaf (a net that clocks registers) is taken where one
   lies within the specification's spare clock reach of 80 um, else a trunk
   net. A net's distance is measured like a spare's, to the farthest corner
   of the flop's group box, from the point of the net's wires nearest the
   box's centre on each axis. The stage stops if no such wire lies within
   80 um. The flop's scan enable and scan input stay on the group's tie-low
   net, so it joins no scan chain.
6. The nets whose pins moved are routed again incrementally and timed on
   extracted wires.
7. The change's paths are repaired with spares (section Repair with spares)
   to the release's margins: setup 10 ps and hold 20 ps in every scene, and
   slew and load 15% under their limits.
8. The frame-store bus rounds follow, as the release's ECO stage runs them.
   A net of the change that carries 1 fF or more of the bus on a path short
   of the bus setup margin (15 ps) is routed again below M7. What the bus
   still takes short of its margins (setup 15 ps, hold 10 ps) is added to the
   repair's margins without the bus, and the change's paths are repaired
   again. Nets that a repair adds are nets of the change in the next round.
9. The stage compares every cell's master, place and orientation, fill and
   taps included, with the release, and stops on any difference. It lists the
   nets whose wires changed, by the layer and box of every shape, those of
   the change apart from any other net that the router touched.
10. The stage stops on a negative setup or hold slack in any scene with the
    bus, and on an end of the change short of the bus margins with the bus,
    naming its path.

.. list-table:: Stand-ins
   :header-rows: 1

   * - Gate
     - Stand-in, its pins for the gate's and the inputs held
   * - NOR2
     - AOI21 (A1, B; A2 = 1), OAI21 (A1, A2; B = 1), AOI22 (A1, B1;
       A2 = B2 = 1)
   * - NAND2
     - OAI21 (A1, B; A2 = 0), AOI21 (A1, A2; B = 0), OAI22 (A1, B1;
       A2 = B2 = 0), AOI22 (A1, A2; B1 = B2 = 0)
   * - INV
     - NAND2 (A; B = 1), NOR2 (A; B = 0)
   * - AOI21
     - AOI22 (A1, A2, B1; B2 = 1)
   * - OAI21
     - OAI22 (A1, A2, B1; B2 = 0)

A revision change is the smallest metal-only change. The patch changes only
the constants of ID bits 15:0, one net is routed again for each changed bit,
and no spare logic is taken. The metal revision counts up in binary, so a
later change can take a bit back to its own tie cell (run eco-rev0202-01).
Revision 0x0201 was first tried as the trial change ``rev0201`` on a layout
before release 2.0 (run eco-metal-01), which is no longer kept. Release 2.1
sets it as part of the change ``eco21``.

Repair with spares
------------------

An end of the change is one whose path crosses a net of the change (a net
whose pins moved, or a net of a spare in use) or ends on a spare in use. The
stage times the release before the change in the same session, without the
bus and with it, and keeps every end within 20 ps of the margins. Such an end
is the release's own, and is left alone unless the change makes it worse by
more than 0.5 ps. The worst end of the change short of its margin is repaired
first, with these tries in turn.

.. list-table::
   :header-rows: 1

   * - Miss
     - Tries
   * - hold
     - the change's pin on a release net moved to a later point of the
       release's own buffering (the output of a release buffer on that net,
       or of a pair of its inverters); a spare buffer (BUFx2) in front of the
       end's pin; two spare inverters in front of it
   * - setup
     - the change's other pins on a release net of the path moved to a later
       point, or behind a spare buffer, so that the path's net loses their
       load; a spare buffer in front of the path's pin on each of the two
       nets of the change with the largest net delay
   * - slew or load
     - the change's pins on the net moved to a later point, or behind a spare
       buffer

A spare of a repair is taken near the pins that it drives, within
``ECO_SPARE_REACH``. Each try is wired, routed incrementally and timed on
extracted wires. It is kept where the end's slack gains more than 0.5 ps and
its other check keeps its margin, or what it had, and undone otherwise: every
pin goes back to its former net, the try's nets are removed and its spares
are free again. An end is repaired until it meets its margin. A slew or load
counts as a miss only where it is over the margin and over what the release
had on that net. The stage stops, naming the end and its path or the net,
where no try mends it, and after 16 tries in one repair. These stops, and
those on a spare or clock wire out of reach, on a register of another clock
and on a revision bit's target, were each seen once on a planted fault (run
eco-repair-01).

Both modes
----------

The stage times the block on extracted wires with the frame-store bus on the
reserved M7 tracks, in both modes at SS and FF, as the release's ECO stage
does. It then compares the worst slack of the release endpoints in every scene
with the release's, read in the same session, and stops on a loss over
5 ps. New registers and spare cells in use are left out of that comparison.
The change keeps the release's floorplan, whose DEF it copies for the finish
stage's checks.

.. list-table:: Files of the stage in ``build/ibc_search_NAME``
   :header-rows: 1

   * - File
     - Contents
   * - ``eco.log``
     - the stage's log, whose lines start with the change's name
   * - ``reports/NAME_release_slack.txt``
     - worst slack of the release endpoints before and after, by scene
   * - ``reports/NAME_ties.txt``
     - each revision bit moved: its net, level, former and new cell, and
       their distance
   * - ``reports/NAME_clock_leaves.txt``
     - functional: new leaf buffers against the release leaves they copy
   * - ``reports/NAME_spares.txt``
     - metal-only: every spare taken, with the cell, constant, revision bit or
       repair that it serves, its target and its distance
   * - ``reports/NAME_repairs.txt``
     - metal-only: every repair, with the end's slack before and after and
       the path before and after
   * - ``reports/NAME_spare_clocks.txt``
     - metal-only: each clock net that took a spare flop, leaf or trunk, its
       loads before and after, the distance, the flop's clock arrival against
       the mean of the net's other sinks, and its clock slew
   * - ``reports/NAME_ends.txt``
     - metal-only: setup and hold of every end that the spares in use and the
       moved revision bits reach, without and with the bus
   * - ``reports/NAME_rerouted_nets.txt``
     - nets with new wires, of the change and others
   * - ``eco_new_cells.txt``, ``eco_spares_used.txt``
     - the cells that the change added and the spares that it took
   * - ``eco_name_map.txt``
     - metal-only: each spare flop that holds a new register, and the
       register's name
   * - ``place.def``
     - the layout without signal wires, for the floorplan checks


Sign-off
--------

A change has its own sign-off configuration, ``signoff/ibc_search_NAME.toml``. It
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
narrow gap. The floorplan check of a change's layout therefore judges the
whole layout, release cells included, with every item of the release's own
check (``macro_grid``, ``macro_spacing``, ``macro_positions`` and
``keep_outs`` among them).


Limits
------

These parts of the stage are not yet as this document requires.

* The patch copies the changed register's whole cone from the patched
  synthesis down to nets that the release has, and does not build the change
  from the register's old next state. Release 2.1's STATUS bit, an OR of three
  signals, took 22 gates on 24 spares up to 29.8 um from their targets (one
  NOR2 on a stand-in, with its constant-1 inverter), because the synthesis
  decomposed the read multiplexer's bit afresh.
* A compare with a constant above 255, or of two wide buses, is met by the
  patch's patterns only by chance, so a change behind one can be missed by
  the patch and is found only by the equivalence checks.
* The setup and slew or load repairs have been run only on planted faults,
  where no try mended the miss; a real setup or electrical miss has not yet
  been mended with spares. The hold repair mended two ends in run
  eco-repair-01.
* Sign-off's equivalence check does not read the name map. It has not been
  run on a change of release 2.0 whose register stands on a spare flop.
* A constant carries no timing, so ``reports/NAME_ends.txt`` lists no end for
  a change that only moves revision bits.
