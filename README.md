# ibc_search

`ibc_search` is the intra block copy vector search engine of one pipe of a screen-content encoder.
For every 16x16 block it builds a list of up to eight integer candidate vectors from the neighbours,
a 16-entry history of winners and two defaults, scores them with 80 absolute-difference lanes against
the reconstructed luma of the current and left CTU (16 bank SRAMs behind a crossbar and byte aligner),
refines around the best predictor, and returns the best vector and cost for the block and for each of
its 8x8 quadrants. A thermal and droop sensor sits in the middle of the difference array. The block is
flat, built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), with about 49,000 placed cells, 21 SRAMs and
the sensor.

![Routed layout](doc/layout.png)

*Routed layout of run route-11 (M1 to M7; M5 and M6 stippled), drawn by `make image` from the final
GDS. The banks stand in four columns around the central channel, the sensor is the dark square in
the channel, and the cyan M7 wiring is the read path to the aligner.*

**Status: signed off.** The whole sign-off run full3 on the routed layout of route-11 (commit 029f8bd)
ended in SIGNOFF PASS, in both modes at SS, TT and FF, and the project's own checks pass on the same
layout. `runs/signoff.rst` records the run, and `runs/signoff.csv` holds its figures.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 3% setup uncertainty, 10 ps hold uncertainty, 5% OCV | setup +60.6 ps, hold +11.2 ps | full3, 029f8bd |
| Register and sensor clocks | 200 MHz, 50 MHz, asynchronous | met in both modes at every corner | full3, 029f8bd |
| Scan shift | 100 MHz, full scan in 8 chains, clock gating | 8 chains of 1,285 or 1,286 flops; shift simulation of the routed netlist passes | full3 and `make scan-sim`, 029f8bd |
| Throughput | one 16x16 block per 512 cycles | 83 cycles a block (workload run) | full3, 029f8bd |
| Last predictor read to first refinement read | at most 14 cycles | 13 | full3, 029f8bd |
| Winner into the next list | at most 8 cycles, history in one | 6, history in one (assertion) | full3, 029f8bd |
| Size | about 50,000 cells, LANES 48 to 80 | 38,041 synthesized, 49,236 placed and routed, LANES 80 | full3, route-11, 029f8bd |
| Outline | 1.4:1, 46% starting utilization | core 274.266 x 196.02 um, die 278.586 x 200.34 um, 46.0% at the start, 49.1% routed | full3 and `make check-layout`, 029f8bd |
| SLVT share | at most 35% of cells | 5.0% (2,461 of 49,236) | `make check-layout`, route-11 |
| Layers | M1 to M7 signals, every third M7 track free | 1,451 reserved tracks free of shapes in DEF and GDS; M8 and M9 supplies only | `make check-layout`, route-11 |
| Sensor | centre within 20 um of the difference array's centroid, 3 um halo, nothing over it on M1 to M5, no other clock in the halo, AVDD from its own bump | 0.59 um; halo clear of cells and of other nets; AVDD its own net with 4 cuts a level | `make check-layout`, route-11 |
| Static IR drop | 2% a rail | VDD 0.75%, VSS 0.80%, AVDD 0.62% | full3, 029f8bd |
| DRC, LVS | no error beyond a stock block's | 0 judged violations; LVS clean | full3, 029f8bd |

The timing and power figures rest on the typical-only SRAM views and on the sensor's data-sheet
views, so they are estimates. DRC ran on 118 of the die's 588 windows, which sign-off draws, and LVS
traced metal and vias to the cells' pins, since the kit has no LVS deck. With the top level's
frame-store bus switching on the reserved M7 tracks, setup keeps +7.8 ps at SS and hold +10.0 ps at FF
(`make bus-coupling`, coupling-02), a margin of this layout and not of a flow step. The run records
in `runs/` say what each run checked and what it left out.

## RTL freeze

The RTL is frozen at commit ee9e08d. The outline was derived from it at 46% starting utilization in a
1.4:1 rectangle (the arithmetic is in `doc/plan.rst`, section Floorplan) and is fixed in the flow's
settings: core 274.266 x 196.02 um, die 278.586 x 200.34 um. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test.

## Closed and open

Every sign-off group and every target above is met on route-11, so no item is pending and the project
has no `signoff/pending` file. What remains weak, and is written down in the run records:

- The frame-store bus allowance is met by 7.8 ps on this layout only. The reroute onto M2 to M6 of nets
  that cannot take it (coupling-01) is not a flow step, so `make bus-coupling`, which is part of
  `make signoff`, is what stops a later layout that misses. The timing models of `make views` carry the
  allowance; sign-off's own timing, like the delivered SPEF, sees the reserved tracks empty.
- Two of 30 mutants and two of 20 control mutants survive the bench. `doc/plan.rst`, section
  Verification, gives the reason for each.
- Timing through the SRAMs and the sensor rests on typical-only and data-sheet views.

## Sign-off

The project's sign-off is the installed `signoff` command, configured in `signoff/ibc_search.toml`
with the locked limits in `signoff/ibc_search.limits.toml`. Only SIGNOFF PASS counts as signed off.
`runs/signoff.rst` records the latest whole run. `make signoff` rebuilds the layout from synthesis,
writes the hand-off views, runs the command and then the project's own checks, and fails if any of
them fails. It is not part of CI, and from a clean checkout it took 70 minutes on 8 threads (runs/signoff.rst).

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what is missing, then runs sign-off's lock, design, bench, coverage and mutant checks beside the flow
through placement, the floorplan and scan targets check, the equivalence proof of the placed netlist,
the early sign-off run on the placed layout, the model's self-checks and the four-state reset check
of the RTL, and ends with a line of passed and failed steps.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make finish` | clock trees, routing, ECO, fill and GDS |
| `make views` | LEF abstract, Liberty per corner with the bus allowance, SPEF, SDC |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make check-floorplan` | utilization, keep-outs, halo, pin sides, orientation, chains, layers, reserved tracks, sensor |
| `make scan-sim`, `make reset-check` | scan shift through every chain, four-state reset check |
| `make check-layout`, `make check-clocks` | the routed layout against the sensor, Vt, utilization and reserved-track targets; insertion delay and skew by clock |
| `make bus-coupling` | timing with the top level's bus drawn on the reserved M7 tracks |
| `make image` | picture of the routed GDS |
| `make signoff` | the whole level from a clean checkout to GDS, then sign-off and the own checks |

Each `-bad` target plants a fault and passes only when its check fails.

## Tools

The project needs the `signoff` command, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the
installed synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their
versions. The ASAP7 PDK and the flow scripts are used where they are installed (`$PDK_ROOT`,
`$FLOW_HOME`); nothing of them is copied here.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `views/` | sensor LEF, Liberty and model; the 64x256 SRAM model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench, scan shift and reset check benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | the layout scripts by stage and their make include |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and CI |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and run records |
