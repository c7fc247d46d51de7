ibc_search ECO 1: origin of the block winner
============================================

Release 1.1 adds the origin of the block winner to result beat 0, bits 8:0,
which are 0 in release 1.0. Mode decision uses it to price a merge-style
coding of a winner that was taken unrefined from a neighbor or a history entry,
without searching the list again. The field is specified in *ibc_search
interface*, section Results, and how it is formed in *ibc_search
specification*, section Scoring and decision. The change comes after release
1.0 was handed off, so it is made as an ECO on release 1.0's routed database:
release 1.0's RTL, scripts and layout stay as they are, and ``make`` still
rebuilds them.

Everything else at the ports stays as it was: the quadrant beats, the register
map, the throughput and both feedback latencies.


Logic
-----

Each list entry carries its raw position with it, as the origin of its
vector. The candidate unit already keeps the raw position of every list slot
(``list_index``) to select the slot's vector, so the list read returns that
position one cycle after the index, beside the vector (``list_read_position``).
Search control passes it on with the chosen candidate (``chosen_position``),
or, for a refinement point, the point's place in the point order, encoded
from the one-hot select of the lowest surviving point that already selects the
point's vector. Cost and decision queues the 5-bit position with the vector
and its penalty, and the running block winner takes its origin
(``block_origin``) under the same compare result as its cost and vector. The
refinement flag of the slice tag, which release 1.0 already carries with every
candidate's sums, decides how. A list entry that wins loads its raw position
into bits 8:4 and clears bits 3:0. A point that wins loads the flag and its
place into bits 3:0 and leaves bits 8:4, which then hold the raw position of
the last list entry to win, V0.

.. list-table:: New and changed registers
   :header-rows: 1

   * - Unit
     - Registers
     - Bits
   * - candidate unit
     - ``list_read_position``
     - 5
   * - search control
     - ``chosen_position``, ``result_summary[8:0]``
     - 14
   * - cost and decision
     - ``chosen_stage_position``, ``queue_position`` (4 entries), ``head_position``, ``cost_position``, ``block_origin``
     - 44
   * - result queue
     - ``entries[0..1][8:0]`` (next state changed, the registers exist)
     - 18

The new logic is a register, an enable multiplexer and at most a one-hot
encoder between registers that release 1.0 already has, so the path from the
candidate unit to search control, the worst with the frame-store bus, gains
no logic level. It gains loads: the list index select and the lowest-point
select each drive a few more inputs.

A ``no_vector`` block returns 9'h1FF, selected by the same empty-list flag that
selects its all-ones costs.


Layout
------

The ECO is a scripted stage (``make eco1``) on release 1.0's routed database
as ``make`` rebuilds it. The steps are these.

1. The patches of ``eco/eco1`` are applied to a copy of the RTL, testbench,
   model and cases under the build folder, and the patched RTL is synthesized
   with release 1.0's script and constraints.
2. Both netlists are simulated on the same random register states and inputs
   (4,096 patterns), with ``scan_en`` and ``test_mode`` held at 0. A register that is new, or whose next state differs, is a
   target. Its fan-in cone in the new netlist is copied until it meets a net
   whose values release 1.0's routed netlist already has, and every other
   register, output and macro pin must agree. Release 1.0 kept the constant
   registers of bits 8:0 of the result queue, so only their inputs change.
   Sign-off's equivalence check then proves the ECO's netlist equal to the new
   synthesis register by register, so a wrong match fails there.
3. The copied cells and nets are added to the database. New registers become
   scan flops of the same threshold voltage. A release net that feeds two or
   more new inputs feeds them through one new buffer beside its driver, so its
   release loads see one added input. Each new cell starts at the mean of the
   release cells on its nets, or beside its unit's nearest cell where that mean
   lies more than 10 um from the unit, and is legalized into the whitespace
   while every release cell is locked. Fill is removed first and placed again
   at the end.
4. Every new register is clocked by ``clk`` itself in the new netlist, and the
   stage stops if one is not. The new registers that share a nearest release
   register's clock leaf get a new leaf buffer of their own, driven from that
   leaf buffer's input and sized so that its arrival at SS comes nearest the
   release leaf's, so the release leaves keep their loads. A new register takes
   the scan enable of its nearest release register on the free-running ``clk``
   tree, and joins a chain just before the nearest such register of that chain, so
   it takes the place of a register of its own clock in the chain order and
   no lockup latch is needed or moved. Each chain's share is set from its
   starting length, the longest chains staying longest, so the eight chains
   stay within one flop of each other (10,349 flops in chains of 1,293 and
   1,294).
5. The new logic is repaired with release 1.0's margins, with every release
   cell and every net outside the change held, so buffers go only on the
   change's nets. The changed nets are routed again incrementally.
6. On extracted wires the stage repairs again, times the block with the
   frame-store bus on the reserved M7 tracks in both modes at SS and FF as
   release 1.0's ECO stage does, and moves change nets below M7 where the bus
   takes the setup margin. It then compares the worst slack of the release
   endpoints in every scene with release 1.0's, read in the same session, and
   fails on a loss over 5 ps. The finish stage of release 1.0 then fills the
   rows, checks the layout and writes the DEF, netlist and GDS.


Targets
-------

The ECO has its own sign-off configuration with release 1.0's limits. Its
``[frozen]`` table starts from release 1.0's routed layout and keeps the ports,
the pin shapes and order, the outline, the placement of every release cell and
the supply layers M8, V8 and M9. The rows are filled again around the new
cells, which the check does not count as a change. Its own targets are these.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Reason
   * - cells added
     - at most 300, fill and taps not counted
     - the patch from the new synthesis has 197 cells (63 registers), and hold
       and slew repair of the new paths was estimated at half as many again
   * - release cells moved or removed
     - none
     - the change must not disturb the timing of release 1.0's paths
   * - supply grid
     - M8, V8 and M9 unchanged, no signal on M8 or M9
     - the grid and its IR drop were signed off with release 1.0
   * - reserved M7 tracks
     - free of shapes in DEF and GDS
     - the top level's frame-store bus runs on them

The own checks of release 1.0 (floorplan, layout, sensor, clocks, abstract,
model, scan shift through every chain, reset and bus coupling) run on the
ECO's layout too, and its hand-off set is written into its own folder. The LEF
abstract must come out equal to release 1.0's, because the ports, pins,
outline and reserved tracks are frozen.


Verification
------------

The patched model gives the origin of every result, and the regenerated cases
make every bench run that checks results compare bits 8:0. Directed cases make
each class of origin win: each neighbor, a recent and an old history entry,
each default, a refinement point at d = 1 and at d = 3, a tie between list
entries and a ``no_vector`` block. The patched bench is run once on release
1.0's RTL, where it must fail on the field. Bench, gate-level simulation,
coverage and mutants run on the patched copy.
