# ibc_search

`ibc_search` is the intra block copy vector search engine of one pipe of a screen-content encoder.
For every 16x16 block it builds a list of up to eight integer candidate vectors from the neighbours,
a 16-entry history of winners and two defaults, scores them with 80 absolute-difference lanes against
the reconstructed luma of the current and left CTU (16 bank SRAMs behind a crossbar and byte aligner),
refines around the best predictor, and returns the best vector and cost for the block and for each of
its 8x8 quadrants, with the origin of the block winner. A thermal and droop sensor sits in the middle of
the difference array. The block is flat, built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), with 52,780
placed and routed cells in release 1.1 (52,513 in release 1.0), 21 SRAMs and the sensor.

![Routed layout](doc/layout.png)

*Placed cells of the routed layout of release 1.1 (eco1-e), coloured by unit, drawn by `make
eco1-image` from its final DEF. The 16 banks stand in four columns around the central channel, where the reference store's
crossbar and aligner sit above and below the difference array (red), which surrounds the sensor. The
vector stores stand in the north-west corner and the source FIFO in the north-east corner.*

**Status: release 1.1 at commit 623384c, signed off.** Release 1.1 adds the origin of the block
winner to result beat 0, as an ECO on release 1.0's routed database (section Release 1.1). The whole
sign-off run eco1-full1 of the ECO's configuration on its layout eco1-e ended in SIGNOFF PASS (31
groups), and every own check passed on that layout. From a clean checkout, `make signoff
SIGNOFF_ARGS=--release` rebuilt both layouts to the same DEF and GDS, and passed both configurations
with the release bars and every own check on both layouts. Release 1.0 (commit 5d0e4b1) stays as it
was: `make` rebuilds route-13 from the same sources and scripts to the same DEF and GDS, and the whole
sign-off run full4 on it gives the figures of the first result column. `runs/signoff.rst`
records the runs, and `runs/signoff.csv` holds the recorded figures of both configurations.

## Targets and results

| Target | Specification | Release 1.0 (full4, route-13) | Release 1.1 (eco1-full1, eco1-e) |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 3% setup uncertainty, 10 ps hold uncertainty, 5% OCV | setup +74.0 ps, hold +20.1 ps | setup +76.6 ps, hold +20.0 ps |
| Register and sensor clocks | 200 MHz, 50 MHz, asynchronous | met in both modes at every corner | met in both modes at every corner |
| Frame-store bus on the reserved M7 tracks | the block's timing holds with the bus switching | setup +27.9 ps at SS, hold +14.9 ps (`shift` at FF) | setup +27.9 ps, hold +15.1 ps (ECO stage, `make eco1-bus-coupling`) |
| Scan shift | 100 MHz, full scan in 8 chains, clock gating | 8 chains of 1,285 or 1,286 flops; shift simulation passes | 8 chains of 1,293 or 1,294 flops; shift simulation passes |
| Throughput | one 16x16 block per 512 cycles | 83 cycles a block (workload run) | 83 cycles a block |
| Last predictor read to first refinement read | at most 14 cycles | 13 | 13 |
| Winner into the next list | at most 8 cycles, history in one | 6, history in one (assertion) | 6, history in one |
| Size | 50,000 cells planned, corrected to about 40,000 synthesized at 80 lanes; at most 80,000 | 38,041 synthesized, 52,513 placed and routed, LANES 80 | 38,016 synthesized, 52,780 placed and routed (267 added) |
| Outline | 1.4:1, 46% starting utilization, die at most 55,812 um2 | core 274.266 x 196.02 um, die 278.586 x 200.34 um (55,812 um2), 46.0% at the start, 49.6% routed | the same outline, 49.7% routed |
| SLVT share | at most 35% of cells | 3.9% (2,074 of 52,513) | 3.9% (2,084 of 52,780) |
| Layers | M1 to M7 signals, every third M7 track free | 1,451 reserved tracks free of shapes in DEF and GDS; M8 and M9 supplies only | the same; M8, V8 and M9 unchanged (frozen check) |
| Sensor | centre within 20 um of the difference array's centroid, 3 um halo, nothing over it on M1 to M5, no other clock in the halo, AVDD from its own bump | 0.60 um; halo clear of cells and of other nets; AVDD its own net with 4 cuts a level | the same (`make eco1-check-sensor`) |
| Static IR drop | 2% a rail | VDD 0.78%, VSS 0.79%, AVDD 0.62% | VDD 0.79%, VSS 0.79%, AVDD 0.62% |
| DRC, LVS | no error beyond a stock block's | 0 judged violations; LVS clean | 0 judged violations; LVS clean |
| Verification | mutants 85%, control mutants 70%, coverage 90% | 29 of 30, 18 of 20, lines and branches 100% | 29 of 30, 18 of 20, lines and branches 100% |
| Power | reported | 123.4 mW at TT on the workload run | 123.5 mW |
| ECO targets | cells added at most 300, no release cell moved, grid and reserved tracks kept | | 267 added, 0 moved, removed or resized; grid and tracks kept |

The timing and power figures rest on the typical-only SRAM views and on the sensor's data-sheet
views, so they are estimates. DRC ran on the windows of the die that sign-off draws, and LVS traced
metal and vias to the cells' pins, since the kit has no LVS deck. The run records in `runs/` say what
each run checked and what it left out; `runs/signoff.rst` holds the whole runs and the release.

The planned size was 50,000 cells. At 80 lanes, the most that the specification allows, synthesis
gives 38,041 cells (full4), so the planned size was corrected to about 40,000 synthesized cells at 80 lanes,
with the ceiling at 80,000. Scan, the clock trees and the repairs, with their margins, bring the routed
layout to 52,513 cells of 7,952 um2 at 49.6% (route-13), as `doc/plan.rst`, section Size, states too.

## Margins

The flow repairs with margin on every bar, so that a rebuild or a small later change keeps sign-off:
hold to 20 ps (a parent's flat timing reads hold inside a block 4 to 6 ps worse), slew and load to 15%
under their limits, and the clock trees to 50 ps of slew at SS. The ECO stage times the routed block
with the top level's frame-store bus drawn on the reserved M7 tracks, couplings to it doubled late and
dropped early, in both modes at SS and FF. It routes the block nets that carry the bus's coupling on
paths under 15 ps of setup again below M7, and raises the next repair's margin by what the bus still
takes (`runs/coupling-03.rst`). On route-13 it moved five nets and took setup with the bus from -37.7 to
+27.9 ps. In full4 the worst slew was 244.5 ps against 320, and clock slew 40.2 ps against 60 at TT.

## Release 1.1

Release 1.1 returns the origin of the block winner in bits 8:0 of result beat 0: the raw-list position
of V0, whether a refinement point won, and which one (*ibc_search interface*, section Results). The
quadrant beats, the register map, the throughput and both feedback latencies are those of release 1.0.
The change came after hand-off, so it was made as an ECO (`doc/eco1.rst`):

- release 1.0's RTL, testbench, model, cases and scripts stay as they are, and `make` still rebuilds
  release 1.0's database from them;
- the RTL, model and testbench changes are patches in `eco/eco1/`, which `make eco1-src` applies to a
  copy under `build/eco1/src`, where the cases are written again from the patched model;
- `make eco1` synthesizes the patched RTL, computes the functional patch against release 1.0's routed
  netlist, and brings it into release 1.0's routed database with every release cell where it was
  (`flow/eco1.tcl`, `runs/eco1-01.rst`), then fills and writes the GDS;
- the ECO has its own sign-off configuration, `signoff/ibc_search_eco1.toml`, with the same limits, a
  `[frozen]` table against release 1.0's layout and its own goals, and `make eco1-checks` runs every
  own check on its layout.

The ECO added 267 cells: 197 from the new synthesis (63 registers), 29 buffers that keep the new loads
off release nets, 8 clock leaf buffers for the new registers and 33 repair buffers. No release cell
moved, 593 nets were routed again, and release endpoints lost at most 4.9 ps of setup (SS, without the
bus). The patched testbench failed on release 1.0's RTL in all 12 runs, on the new field alone, and
passes on the patched RTL (`runs/eco1-verification.rst`). A review of the ECO plan gave nine findings,
E1 to E9 of `doc/design_review.rst`.

## RTL freeze

The RTL is frozen at commit ee9e08d. The outline was derived from it at 46% starting utilization in a
1.4:1 rectangle (the arithmetic is in `doc/plan.rst`, section Floorplan) and is fixed in the flow's
settings and in the sign-off limits: core 274.266 x 196.02 um, die 278.586 x 200.34 um. From the
freeze on, an RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Every sign-off group and every target above is met on route-13 and on eco1-e, so no item is pending
and the project has no `signoff/pending` file. What remains weak, and is written down in the run
records:

- Release 1.1: the first refinement point loaded always passes as a cross point, so a fault that holds
  bit 2 of `chosen_position` at 0 at that load shows at no port and would survive a mutant draw
  (`runs/eco1-verification.rst`). The eco1-e stage keeps 0.1 ps of its 5 ps bound on the release
  endpoints' setup loss. Software can tell release 1.1 from 1.0 by no register, since the register map
  is unchanged (review E9).
- Release 1.0's routed layout, read by the floorplan check for the first time during the ECO, has bank 0
  12 nm below its row grid since the clock tree stage, and 35 clock-tree and repair cells in gaps under
  14 um between macros. Its own check reads the placed layout, where neither shows; both stay in
  release 1.1, whose release cells are frozen (`runs/eco1-01.rst`).

- One of 30 mutants and two of 20 control mutants survive the bench (full4): a source FIFO write enable
  stuck at 1 and two lost resets, none of which changes an output under legal inputs. `doc/plan.rst`,
  section Verification, gives the reason for each and the cases that were tried.
- The timing models read about 20 ports up to 13.6 ps slower than sign-off's timer on the same
  parasitics. The layout tool's timer, which writes them, reads heavily loaded input nets that way
  (`tools/README.rst`). `make check-model` allows the model 15 ps below the block and 3 ps above it.
- The bus allowance is that of a bus switching against every block net at once. Timing windows, the
  typical corner and noise were not checked with the bus.
- The standalone SDCs resolve each clock's budget reference to one register of this layout. For `clk`
  that register's clock arrives 6.5 ps after the mean that sign-off takes (`doc/integration.rst`).
- Timing through the SRAMs and the sensor rests on typical-only and data-sheet views.
- The bump plan (50 um on each rail, 16 um pads) is this block's assumption, and the top's own drop
  adds to the block's.
- Power was measured on the workload run only, not at one block every 512 cycles.

## Sign-off

The project's sign-off is the installed `signoff` command, configured in `signoff/ibc_search.toml`
(release 1.0) and `signoff/ibc_search_eco1.toml` (release 1.1) with the locked limits in
`signoff/ibc_search.limits.toml` and `signoff/ibc_search_eco1.limits.toml`. Only SIGNOFF PASS counts as
signed off. `make signoff` rebuilds release 1.0's layout from synthesis and the ECO on it, writes both
hand-off sets, runs the command on both configurations side by side (`SIGNOFF_JOBS`, 4 each by
default), then the project's own checks on both layouts, and fails if any of them fails;
`SIGNOFF_ARGS=--release` runs the release bars. Sign-off's `faults` group plants the fault of every own
check in a copy of the project and sees the check fail on it. `make signoff` is not part of CI.
From a clean checkout it took 16 minutes to both hand-off sets, 75 more for the two sign-off runs side
by side and 53 for the own checks on both layouts, on 8 threads (release 1.1).

## Hand-off

`make handoff` writes the set for chip integration of each release, release 1.0's into
`build/ibc_search/handoff` and release 1.1's into `build/ibc_search_eco1/handoff`: the GDS with the
SRAMs and the sensor as their LEF abstracts, the LEF abstract (M7 open on the reserved tracks only),
the routed netlist with and without the physical cells, SPEF at SS, TT and FF with the bus allowance as
files of its own, timing models for `func` and `shift` at each corner, a standalone SDC for each mode,
and the sensor's LEF, Liberty and model. `doc/integration.rst` describes each file and what the top
level must provide. `make check-sensor` is the confirmation of the sensor's placement, halo and supply
on the routed layout: its centre within 20 um of the difference array's cell centroid, no cell in its
3 um halo, nothing but its own pin wiring over it on M1 to M5, no clock but `sensor_clk` in the halo,
and AVDD a net of its own, fed from its own bump with four cuts on every via level.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what is missing, then runs sign-off's lock, design, bench, coverage and mutant checks, of
release 1.0 and of the ECO's patched copy, beside the flow through placement, the floorplan and scan targets check, the equivalence proof of the placed netlist,
the early sign-off run on the placed layout, the model's self-checks and the four-state reset check
of the RTL, and ends with a line of passed and failed steps.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make finish` | clock trees, routing, ECO against the frame-store bus, fill and GDS |
| `make handoff` | the hand-off set: GDS, LEF, netlists, SPEF, timing models, SDC, sensor views |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make check-floorplan` | utilization, keep-outs, halo, pin sides, orientation, chains, layers, reserved tracks, sensor |
| `make scan-sim`, `make reset-check` | scan shift through every chain, four-state reset check |
| `make check-layout`, `make check-sensor`, `make check-clocks` | the routed layout against the sensor, Vt, utilization and reserved-track targets; the sensor alone; insertion delay and skew by clock |
| `make check-spares`, `make check-spares-bad` | spare groups in reach of every cell, their share of the area, ties, outputs, keep-outs and the revision ties on the routed layout; the same check on planted faults |
| `make check-abstract`, `make check-model` | the abstract against the DEF; each timing model against the block's own timing, port by port |
| `make bus-coupling` | timing with the top level's bus drawn on the reserved M7 tracks, in both modes |
| `make image` | picture of the routed layout |
| `make eco1-src`, `make eco1-synth` | release 1.1's patched copy with its cases; its synthesis |
| `make eco1` | the ECO on release 1.0's routed database: patch, placement, stitching, routing, repair, bus rounds, fill and GDS |
| `make eco1-handoff`, `make eco1-checks` | release 1.1's hand-off set; every own check on its layout, the abstract held equal to release 1.0's |
| `make eco1-image` | picture of release 1.1's routed layout |
| `make signoff` | both releases from a clean checkout to their hand-off sets, then both sign-off runs and the own checks on both layouts |

Each `-bad` target plants a fault and passes only when its check fails.

## Tools

The project needs the `signoff` command, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the
installed synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their
versions and steps. The ASAP7 PDK and the flow scripts are used where they are installed (`$PDK_ROOT`,
`$FLOW_HOME`); nothing of them is copied here.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), release 1.1's ECO plan (`eco1.rst`), design review, integration notes |
| `eco/` | release 1.1's patches of the RTL, model and testbench, its design file, and its make include |
| `rtl/` | SystemVerilog, one module per file |
| `views/` | sensor LEF (generated), Liberty and model; the 64x256 SRAM model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench, scan shift and reset check benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | the layout and hand-off scripts by stage and their make includes |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, their planted faults, and CI |
| `tests/faults/` | patches that sign-off's faults group plants |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and run records |
