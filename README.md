# ibc_search

`ibc_search` is the intra block copy vector search engine of one pipe of a screen-content encoder.
For every 16x16 block it builds a list of up to eight integer candidate vectors from the neighbours,
a 16-entry history of winners and two defaults, scores them with 80 absolute-difference lanes against
the reconstructed luma of the current and left CTU (16 bank SRAMs behind a crossbar and byte aligner),
refines around the best predictor, and returns the best vector and cost for the block and for each of
its 8x8 quadrants, with the origin of the block winner. A thermal and droop sensor sits in the middle of
the difference array. The block is flat, built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), with 52,860
placed and routed cells in releases 2.0 and 2.1, 95 groups of spare cells among them, 21 SRAMs and the
sensor. Release 2.1 is a metal-only change of release 2.0 that adds STATUS[2] for the sensor setting in
flight and raises the metal revision.

![Routed layout](doc/layout.png)

*Placed cells of the routed layout of release 2.0 (r2b), coloured by unit, drawn by `make image` from
its final DEF. The 16 banks stand in four columns around the central channel, where the reference
store's crossbar and aligner sit above and below the difference array (red), which surrounds the
sensor. The vector stores stand in the north-west corner and the source FIFO in the north-east corner.
The spare groups (black) are spread over the standard-cell area.*

**Status: release 2.1 at commit 1ccf64b, signed off by sign-off on both levels, with every own check
passed on both layouts from a clean checkout.** From a clean checkout whose design, flow and checks
equal that commit's, with an empty `build/` and `HOME`, `make signoff SIGNOFF_ARGS=--release` rebuilt
release 2.0 from synthesis to GDS, equal to r2b byte for byte, made release 2.1's change on it, equal to
eco21-01 byte for byte, wrote both hand-off sets, gave SIGNOFF PASS with the release bars and nothing
open on `ibc_search` and on `ibc_search_eco21`, and passed every own check on both layouts, the
change's crossed runs, timing model, scan shift, reset and bus coupling checks included (run
r21-release2, 188.5 minutes; `runs/signoff.rst`, section Release 2.1). Release 2.0, commit b340a3b, is the base-layer
revision under release 2.1 and is rebuilt by `make` from the same sources (`runs/signoff.rst`, section
Release 2.0). Release 1.1, commit 623384c, is rebuilt by checking out that commit and running `make
signoff` there.

## Targets and results

| Target | Specification | Release 2.0 (r2b-full1 and r2b-release, r2b) | Release 2.1 (eco21-full1 and r21-release2, eco21-01) |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 3% setup uncertainty, 10 ps hold uncertainty, 5% OCV | setup +35.3 ps, hold +17.8 ps | setup +36.6 ps, hold +17.8 ps |
| Register and sensor clocks | 200 MHz, 50 MHz, asynchronous | met in both modes at every corner | met in both modes at every corner |
| Frame-store bus on the reserved M7 tracks | the block's timing holds with the bus switching | setup +21.7 ps, hold +16.2 ps (ECO stage of r2b) | setup +21.7 ps, hold +16.2 ps (ECO stage of eco21-01) |
| Scan shift | 100 MHz, full scan in 8 chains, clock gating | 8 chains of 1,293 or 1,294 flops; spare flops in none | the same 8 chains; spare flops in none |
| Throughput | one 16x16 block per 512 cycles | 83 cycles a block; the paced run holds 512 | 83 cycles a block; the paced run holds 512 |
| Last predictor read to first refinement read | at most 14 cycles | 13 | 13 |
| Winner into the next list | at most 8 cycles, history in one | 6, history in one | 6, history in one |
| Size | 50,000 cells planned, corrected to about 40,000 synthesized at 80 lanes; at most 80,000 | 38,115 synthesized, 52,860 placed and routed | the same 52,860 cells placed and routed; 46,250 in the synthesis of the patched RTL with the spares' functions alone |
| Outline | 1.4:1, 46% starting utilization, die at most 55,812 um2 | the same outline, 49.7% routed | the same outline, 49.7% routed |
| SLVT share | at most 35% of cells | 4.1% (2,156 of 52,860) | 4.1% (2,156 of 52,860) |
| Layers | M1 to M7 signals, every third M7 track free | the same, in DEF and GDS | the same, in DEF and GDS; V7, M8, V8 and M9 unchanged |
| Sensor | centre within 20 um of the difference array's centroid, 3 um halo, nothing over it on M1 to M5, no other clock in the halo, AVDD from its own bump | 0.55 um; halo clear; AVDD its own net with 4 cuts a level | 0.55 um; halo clear; AVDD its own net with 4 cuts a level |
| Static IR drop | 2% a rail | VDD 0.84%, VSS 0.78%, AVDD 0.76% | VDD 0.84%, VSS 0.78%, AVDD 0.76% |
| DRC, LVS | no error beyond a stock block's | 0 judged violations; LVS clean | 0 judged violations; LVS clean |
| Verification | mutants 85%, control mutants 70%, coverage 90% | 29 of 30, 18 of 20, lines and branches 100% | 29 of 30, 18 of 20, lines and branches 100% |
| Revision | ID reads the release | 0x1BC5_0200, bits 15:0 from tie cells | 0x1BC5_0201, bit 0 from its spare tie |
| Spare cells | a whole group within 20 um of every logic cell, at most 3% of the cells' area | 95 groups of 15 cells, at most 19.30 um from any cell, 2.10% | 24 spares in use; every cell within 19.30 um of a group as placed, 2.07% in free spares |
| Macros and keep-outs | macros on their grid at every stage, no cell in a gap under 14 um | every macro where the floorplan put it; no cell in a gap | every macro where the floorplan put it; no cell in a gap |
| Pins | release 1.1's pins, shapes and order | every pin shape, the outline and the reserved tracks equal to release 1.1's | LEF abstract equal to release 2.0's, byte for byte |

The timing and power figures rest on the typical-only SRAM views and on the sensor's data-sheet
views, so they are estimates. DRC ran on the windows of the die that sign-off draws, and LVS traced
metal and vias to the cells' pins, since the kit has no LVS deck. The run records in `runs/` say what
each run checked and what it left out.

## Power

Power is given at TT for two activities of gate-level runs of the final netlist with extracted
parasitics, without glitches (`doc/plan.rst`, section Power and IR drop): the workload run from its first
command to its last result, which searches back to back (328 blocks in 38,978 cycles, the search at 83
cycles a block between the loads of each CTU), and the paced run's steady window of 48 blocks at the
specified pace of one block every 512 cycles, with West and North beats every 32 cycles. The SRAMs are
counted once in each total, by their views or by the specification's 2 mW per 256x64 and 3 mW per larger
macro (the figures that the IR-drop check adds to the views' power). Sign-off's own power figure adds
both, 123.5 mW on the workload run, and is not the block's power. At the specified pace the standard
cells' dynamic power falls from 16.1 to 10.1 mW. The SRAM views charge every clock edge of an SRAM
whether it is read or not, so their figure hardly follows the activity.

| Part, mW at TT | Workload (r2b-full1, `make power-split`) | Specified pace (r2b-paced, `make power-paced`) |
|---|---|---|
| SRAMs, by their views | 60.04 | 59.39 |
| SRAMs, by the specification's figures | 47.00 | 47.00 |
| Clock network, dynamic | 3.79 | 3.11 |
| Other standard cells, dynamic | 12.31 | 6.97 |
| Standard cells, leakage | 0.04 | 0.04 |
| Sensor, by its views | 0.28 | 0.28 |
| Total, SRAMs by their views | 76.46 | 69.80 |
| Total, SRAMs by the specification | 63.42 | 57.40 |

## Margins

The flow repairs with margin on every bar, so that a rebuild or a small later change keeps sign-off:
hold to 20 ps (a parent's flat timing reads hold inside a block 4 to 6 ps worse), slew and load to 15%
under their limits, and the clock trees to 50 ps of slew at SS. The ECO stage times the routed block
with the top level's frame-store bus drawn on the reserved M7 tracks, couplings to it doubled late and
dropped early, in both modes at SS and FF, routes the block nets that carry the bus's coupling on paths
under 15 ps of setup again below M7, and raises the next repair's margin by what the bus still takes
(`runs/coupling-03.rst`). On r2b no net needed to move. In r2b-full1 the worst slew was 267.1 ps
against 320, and clock slew 41.9 ps against 60 at TT. Sign-off reads hold 2.2 ps under the flow's
20 ps on the same layout, so a parent's flat timing may read about 12 ps.

## Release 2.1

Release 2.1 changes release 2.0 in metal alone (`doc/release21.rst`). Every cell of release 2.0, fill,
taps, spare groups and revision ties included, keeps its master, place and orientation; sign-off's frozen
check holds ports, pins, pin order, outline, base layers, clock tree and V7, M8, V8 and M9 to release
2.0's final DEF.

- STATUS[2] reads 1 from a write of SENSOR_CONTROL until the `sensor_clk` domain has taken the setting
  and the handshake has completed, and after a register reset until the reset setting is in force
  (`doc/interface.rst`, section Sensor setting). It is the OR of the setting sender's three registers,
  so the change needs no register. A register reset alone must now last 100 ns with `sensor_clk`
  running, since a shorter one can lose the setting (review finding T1).
- ID reads 0x1BC5_0201: bit 0's net moved 0.16 um from its own low tie cell to `spare_revision_0`.
- The change is the folder `eco/eco21`, patches of the RTL and the testbench that the ECO stage applies
  to a copy, made by the stage's metal-only mode on release 2.0's routed database as `make` rebuilds it.
  Its 22 gates took 24 spares of six groups at 8.0 to 29.8 um from their targets (a constant 1 from a
  spare inverter among them), 83 nets were routed again, no cell was added, moved or resized, and no
  path needed repair. `reg_rdata[2]` reads +1578.5 ps of setup at SS and +39.6 ps of hold at FF
  (`runs/eco21-01.rst`).
- The masks that change are M1 to M7 and V1 to V6 (the hand-off set's `ibc_search_masks.txt`). No layer
  below M1 and none of V7, M8, V8 and M9 differs, and the supply wiring equals release 2.0's.
- Release 2.0's testbench fails on release 2.1's routed netlist, and release 2.1's on release 2.0's,
  each at the STATUS and ID reads (`make eco-crossed ECO=eco21`).
- The metal-only stage was completed first (`doc/eco.rst`): repair with spare buffers, inverter pairs
  or later points of the release's buffering (tried on a hold miss of -7.4 ps, `runs/eco-repair-01.rst`),
  revision bits paired by net (a trial to 0x0202 on release 2.1's database, `runs/eco-rev0202-01.rst`),
  the constant-1 inverter, the revision spares out of the pool, refusal of a new `reg_clk` or
  `sensor_clk` register, reach measured to the farthest corner of a spare's group as in the
  specification, the name map for a register on a spare flop, and reused nets confirmed on three
  further pattern draws. The change's floorplan check judges the whole layout, and the spare check
  judges it with the spares in use.
- The trial change `rev0201` of release 2.0 has left the project; its record stays
  (`runs/eco-metal-01.rst`).

A review of release 2.1's plan gave nine findings, T1 to T9 of `doc/design_review.rst`, each with its
covering test or run. Release 2.0's rows there are now P1 to P11.

## Release 2.0

Release 2.0 is a new base-layer revision of the block, with the same limits, outline, clocks, modes,
ports, pin shapes and order, reserved M7 tracks and sensor rules as release 1.1.

- Release 1.1's origin field is in the RTL, the model and the testbench. Every test of release 1.1's
  ECO stays, its 64-block origin case in the edges run among them. Release 1.1's ECO configuration,
  patches and make targets have left the project; the ECO stage stays as a general one for the next
  change, functional or metal-only (`doc/eco.rst`).
- The ID register reads 0x1BC5_0200: block 0x1BC5, base revision 0x02, metal revision 0x00. Bits 15:0
  come from one kit tie cell each behind the wrapper `revision_tie`, placed in one row beside the
  register file, each with a spare tie cell of the other level next to it, so that a metal-only change
  sets any revision by moving wire ends alone (`doc/plan.rst`, section Spare cells and revision). A
  trial change to 0x0201 routed one net and added, moved and removed no cell (eco-metal-01); release
  2.1 now carries that revision.
- 95 spare groups stand on a pitch derived from the 20 um reach, each with two inverters, a buffer, two
  NAND2 and two NOR2, AOI21, OAI21, AOI22, OAI22, AO22 (with an inverter, the kit's stand-in for a 2:1
  mux), XOR2 and a scan flop, in RVT like most cells, with a tie cell. Inputs are tied, outputs open,
  and the spares are held from sizing and removal and join no scan chain. A spare flop takes its clock
  from the nearest wire of the free-running `clk` network, at most 51.1 um away on r2b. `make handoff`
  lists every spare with its cell and place.
- Every macro is placed on the row grid with its pins on the M4 tracks (a 2.16 um grid for the SRAMs)
  and fixed from the floorplan on; the clock tree stage no longer moves SRAMs, and each stage stops if
  a macro moved or a cell stands in a keep-out. Every gap under 14 um between macros or between a macro
  and the core edge, the pockets where such gaps cross included, is closed to cells from the floorplan
  on (`runs/floorplan-02.rst`).
- Pins are placed from a table generated from release 1.1's abstract, and `make
  check-abstract-release` holds the hand-off LEF's outline, pins and reserved tracks to it. The LEF of
  r2b equals release 1.1's byte for byte.
- Power is stated at the specified pace beside the workload figure (section Power).

A review of the plan of release 2.0 gave eleven findings, P1 to P11 of `doc/design_review.rst`, each
with its fix and covering test. `runs/release2-01.rst` records the integration runs.

## RTL freeze

Release 2.0's RTL is frozen at commit 5662211, whose RTL r2b-full1 and r2b-release signed off. The
outline was derived at 46% starting utilization in a 1.4:1 rectangle at release 1.0's freeze (commit
ee9e08d; the arithmetic is in `doc/plan.rst`, section Floorplan) and is fixed in the flow's settings and
the sign-off limits: core 274.266 x 196.02 um, die 278.586 x 200.34 um. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test.

## Closed and open

Every target in the table above is met in releases 2.0 and 2.1, and sign-off passed with the release
bars and nothing open on both configurations (r21-release2). Every own check passed on both layouts
in the same run. No sign-off item is open, so there is
no `signoff/pending` file. What remains weak, and is written down in the run
records and the design review:

- A reset of the register domain alone that is shorter than 100 ns, or made while `sensor_clk` is
  stopped, can leave the sensor with its old setting while STATUS[2] reads 0. The sender needs a
  register to wait for the acknowledge to fall, which a metal-only change cannot give the `reg_clk`
  domain; the interface requires the longer reset, and the RTL fix waits for the next base revision
  (T1).
- Release 2.1's patch copies the read multiplexer's whole bit from the patched synthesis, 22 gates for
  an OR of three registers, and used every NAND2, NOR2, AOI21, OAI21 and AO22 of three groups beside
  the register file. 2,592 cells around it now have no free spare of one of those functions within
  20 um, though every cell keeps a group within 19.30 um (`runs/eco21-01.rst`). A later fix there must
  reach up to the stage's 40 um. The patch finds changed registers and reused nets by simulation, so
  the equivalence proofs are what show it right; a chance match found by the crossed runs was mended.
- The stage's setup and slew or load repairs have been tried only on planted faults, and sign-off's
  equivalence check does not read the name map for a register on a spare flop (`doc/eco.rst`, section
  Limits).
- DRC of release 2.1 ran on 118 of the die's 588 windows in each of twelve draws (eco21-full1 and
  seeded runs with seeds 1 to 11), with no judged violation. 36 windows hold wires that the change
  routed again, and 6 of them, among them the window of spare group g002, were in no draw and are not
  checked by the kit's deck (`runs/eco21-01.rst`, section DRC windows).
- Setup of release 2.1 reads +36.6 ps against release 2.0's +35.3 ps on the same `east_ready` path: the
  constraints resolve the input budget's reference register to a different register of nearly equal
  clock arrival on the two layouts.

- Setup at sign-off is +35.3 ps, against +74.0 ps in release 1.0. The worst path is a port path, from
  `east_ready` through two hold buffers on the port (79.8 ps at SS) and a buffer tree of 39 loads into
  `u_result_queue.east_data[4]`, and the five worst `clk` paths all start at `east_ready` (sign-off's
  setup report at SS, rebuilt in r2b-slack):

      Startpoint: east_ready (input port clocked by clk)
      Endpoint: u_result_queue.east_data[4]$_DFFE_PP_
           1    0.5485    0.0149    0.0392    0.8310 v hold13609/Y (BUFx4_ASAP7_75t_R)
           1    0.5464    0.0149    0.0405    0.8715 v hold13610/Y (BUFx4_ASAP7_75t_R)
          39   24.3087    0.0688    0.0515    1.0330 v rebuffer3013/Y (BUFx3_ASAP7_75t_SL)
                                              0.0353   slack (MET)

  The flow's hold repair put the buffers on the port to keep its 20 ps of hold at FF, since there the
  result queue's registers get their clock up to 30.1 ps later than the budget's reference register once
  the derates are counted. A base revision would move that delay past the fan-out and let `east_ready` be the
  last select before the beat registers (`runs/release2-01.rst`). The flow's spread between nearly equal
  netlists is about 20 ps, and the spares' own share of the loss was not separated from it
  (`runs/spares-01.rst`).
- A spare flop's clock wire can be up to 51.1 um long, since most of the `clk` tree stands behind clock
  gates; the change that uses it must check its load, slew and skew. A fix that needs more cells of one
  kind than the groups within reach hold cannot be made metal-only. The metal-only ECO stage does not
  repair, and its equivalence proof needs a name map for a register on a spare flop that is not yet
  built in release 2.0's stage; release 2.1's stage writes it (`doc/eco.rst`).
- One of 30 mutants and two of 20 control mutants survive the bench: a source FIFO write enable stuck
  at 1 and two lost resets, none of which changes an output under legal inputs (`doc/plan.rst`, section
  Verification).
- The timing models read some ports up to 15 ps slower than sign-off's timer on the same parasitics;
  `make check-model` allows the model 15 ps below the block and 3 ps above it.
- The bus allowance is that of a bus switching against every block net at once; timing windows, the
  typical corner and noise were not checked with the bus.
- The standalone SDCs resolve each clock's budget reference to one register of this layout.
- Timing through the SRAMs and the sensor rests on typical-only and data-sheet views. The bump plan
  (50 um on each rail, 16 um pads) is this block's assumption, and the top's own drop adds to the block's.

## Sign-off

The project's sign-off is the installed `signoff` command, configured in `signoff/ibc_search.toml`
for release 2.0 and `signoff/ibc_search_eco21.toml` for release 2.1, each with its locked limits
(`signoff/ibc_search.limits.toml`, `signoff/ibc_search_eco21.limits.toml`, the same limits). Only SIGNOFF PASS counts as signed off.
`make signoff` rebuilds the layout from synthesis, writes the hand-off set, runs the command
(`SIGNOFF_JOBS`, 8 by default), then every own check on the routed layout (floorplan on the placed and
the routed layout, layout, sensor, clocks, spares, abstract, the abstract against release 1.1's, timing
models, scan shift through every chain, reset, bus coupling) and the power split of the workload and of
the paced run, then makes release 2.1's change on that layout and runs the command with its
configuration and every own check on its layout (the same checks, the spare check with the spares in
use, the mask list, the supply wiring and the crossed runs). It fails if any of them fails;
`SIGNOFF_ARGS=--release` runs the release bars. Sign-off's
`faults` group plants the fault of each own check in a copy of the project and sees the check fail on
it. `make signoff` is not part of CI.

## Hand-off

`make handoff` writes the set for chip integration into `build/ibc_search/handoff`: the GDS with the
SRAMs and the sensor as their LEF abstracts, the LEF abstract (M7 open on the reserved tracks only),
the routed netlist with and without the physical cells, SPEF at SS, TT and FF with the bus allowance as
files of its own, timing models for `func` and `shift` at each corner, a standalone SDC for each mode,
the sensor's LEF, Liberty and model, and the list of spare cells and revision ties
(`ibc_search_spares.csv`). `doc/integration.rst` describes each file, what the top level must provide,
and what changed for it since release 1.1 and in release 2.1. `make eco-handoff ECO=eco21` writes
release 2.1's set into `build/ibc_search_eco21/handoff`, with the spare list marking the spares in use
and the mask list (`ibc_search_masks.txt`). `make check-sensor` is the confirmation of the sensor's
placement, halo and supply on the routed layout.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what is missing, then runs sign-off's lock, design, bench, coverage and mutant checks, and
the lock, design, bench and mutant checks of release 2.1's patched copy, beside the flow through
placement, the floorplan and scan targets check, the equivalence proof of the placed
netlist, the early sign-off run on the placed layout, the model's self-checks and the four-state reset
check of the RTL, and ends with a line of passed and failed steps.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement, spare groups and revision ties |
| `make finish` | clock trees, routing, ECO against the frame-store bus, fill and GDS |
| `make handoff` | the hand-off set: GDS, LEF, netlists, SPEF, timing models, SDC, sensor views, spare list |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make check-floorplan`, `make check-floorplan-routed` | utilization, macro grid and positions, keep-outs, halo, pin sides, orientation, chains, layers, reserved tracks, sensor; on the placed and on the routed layout |
| `make scan-sim`, `make reset-check` | scan shift through every chain, four-state reset check |
| `make check-layout`, `make check-sensor`, `make check-clocks` | the routed layout against the sensor, Vt, utilization and reserved-track targets; the sensor alone; insertion delay and skew by clock |
| `make check-spares` | spare groups in reach of every cell, their share, kinds, ties, outputs, clock reach, keep-outs, places and the revision ties |
| `make check-abstract`, `make check-abstract-release`, `make check-model` | the abstract against the DEF; against release 1.1's abstract; each timing model against the block's own timing |
| `make bus-coupling` | timing with the top level's bus drawn on the reserved M7 tracks, in both modes |
| `make power-split`, `make power-paced` | the workload's power by part; sign-off's power check on the paced run's window, by part |
| `make image` | picture of the routed layout |
| `make eco-layout ECO=NAME` and the other `eco-*` targets | a change on the released database, functional or metal-only (`doc/eco.rst`) |
| `make eco-checks ECO=eco21`, `make eco-crossed ECO=eco21`, `make eco-masks ECO=eco21` | release 2.1's own checks, its crossed testbench runs, its mask list |
| `make port-slacks` | setup at SS and hold at FF through each port's own paths |
| `make signoff` | the layout from a clean checkout to its hand-off set, the sign-off run, every own check and the power split, then the same for release 2.1 |

Each `-bad` target plants a fault and passes only when its check fails.

## Tools

The project needs the `signoff` command, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the
installed synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their
versions and steps. The ASAP7 PDK and the flow scripts are used where they are installed (`$PDK_ROOT`,
`$FLOW_HOME`); nothing of them is copied here.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), the ECO stage (`eco.rst`), design review, integration notes |
| `eco/` | changes for the ECO stage; `eco21` is release 2.1 |
| `rtl/` | SystemVerilog, one module per file |
| `views/` | sensor LEF (generated), Liberty and model; the 64x256 SRAM model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench, scan shift and reset check benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | the layout and hand-off scripts by stage, the pin table and their make includes |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, their planted faults, and CI |
| `tests/` | bench cases (`cases/`), the summary of release 1.1's abstract (`abstract/`), fault patches (`faults/`) |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and run records |
