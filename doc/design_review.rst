ibc_search design review
========================

The architecture plan was reviewed against the requirements before any design
work, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below has a failing case,
and the plan was fixed before the RTL was written. A second review of the
fixed plan found five more cases (S1 to S5). Building and running the design
then found six faults that changed the design, the flow or the rules at the
ports (B1 to B6). Making the closure hold on every rebuild, and the survivors
of the mutant runs, gave six more (C1 to C6). The plan of release 1.1's ECO,
whose change is now part of *ibc_search specification* and whose stage is
described in *ibc_search ECO stage*, was reviewed in the same way, from the
requirements, the specification and that plan alone, and gave E1 to E9. The
plan of release 2.0 gave eleven more (P1 to P11), listed in section Release
2.0, the plan of release 2.1 gave nine (T1 to T9), listed in section Release 2.1,
and the plan of release 3.0 gave eight (U1 to U8), listed in section Release
3.0. The fixes to the design and its rules are part of *ibc_search
specification* and *ibc_search interface*, and those to the flow are in the
flow's scripts and run records.

The last two columns give the test or run that covers each finding and its
state. Bench runs are ``+test=NAME`` runs of the top-level testbench, as listed
in *ibc_search specification*, section Verification. All twelve passed at 80
lanes on the RTL in the bench group of the whole sign-off run full1, and on the
synthesized and routed netlists in its gate-level group, with the assertions
on. Placements are recorded as place-01 to place-09 and routed layouts as
route-01 to route-13. The whole sign-off run full1 on route-05 passed 27
groups and failed two, static IR drop on VDD and VSS and the record of the run.
The whole sign-off run full4 on route-13, the released layout, passed every
group. The figures of timing, power and IR drop rest on the typical-only SRAM views
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - serious
     - The first block of every CTU row, and the first after a core reset,
       has no candidate. The plan refined around an undefined V0 and wrote a
       stale or unknown winner into the history and the vector store.
     - An empty list skips the predictive phase and refinement, returns
       ``no_vector`` with all-ones costs, leaves the history as it is and
       writes the 4x4 units with the valid bit clear. A block whose
       refinement points all fail goes straight to the decision.
     - ``+test=edges`` (picture and CTU-row starts), ``+test=sensor_reset``
       (case lag1, empty blocks whose units must be invalid), the start of
       every run, and the four-state reset check
     - bench passes (full1), four-state check passes on the RTL, the placed
       netlist (014b49d) and the routed netlist (route-05)
   * - R2
     - serious
     - At 48 or 80 lanes a slice of rows 6 to 8 or 5 to 9 mixed top and
       bottom rows in one half sum, so every 8x8 SAD was wrong, and at 80
       lanes the fourth slice read rows 16 to 19.
     - A slice never crosses row 8 (3, 3 and 2 rows a half at 48 lanes, 5 and
       3 at 80), so no row past 15 is read.
     - ``+test=workload`` and ``+test=edges`` against the model's quadrant
       results, at the ``LANES`` of the build. The RTL slicings of the other
       two lane counts are not run.
     - bench passes at 80 lanes (full1)
   * - R3
     - serious
     - A new CTU takes over the half of the CTU two back, whose map bits were
       still set, so a candidate into a block of the new CTU that was not yet
       coded was scored against old pixels.
     - The incoming half is cleared after the old CTU's last refinement rules
       and before the new CTU's first list. West beats for a CTU that is
       neither current nor left are dropped.
     - ``+test=edges`` (history candidates into a half that still holds the
       bits of the CTU two back, late West beats after a row change),
       ``+test=stalls`` seeds 1 and 2 (cases wide and abort). Seed 1 resends
       row 15 of the CTU two back around each move to the next CTU of a row
       (6 such bursts), so words of that CTU are still buffered when it
       leaves the area (B2).
     - bench passes (full1)
   * - R4
     - serious
     - The refinement turnaround (V0 to points, rules, selection and bank
       addresses) was one cycle that crossed the die and back, about 1.05 to
       1.2 ns at SS against 1.0 ns.
     - Restaged over cycles 10 to 12, with the first refinement read at
       cycle 13 of the 14 allowed. ``cost_decision`` and the refinement logic
       sit in the channel beside the adder tree.
     - placed and routed timing at SS, ``bench_max_refine_latency`` and the
       refinement latency assertion in ``search_control``
     - sign-off of route-04 passes, setup +33.3 ps at SS and hold +15.0 ps
       at FF. full1 on route-05 passes with setup +37.1 ps at SS and hold
       +10.8 ps at FF. Latency 13 (full1).
   * - R5
     - moderate
     - With blocks at the pipe's rate the winner latency counted the idle
       wait, about 420 cycles, and the refinement counter never stopped on a
       block without refinement reads.
     - The winner latency starts at the later of the winner and the next
       block's command and source. The refinement latency counts only blocks
       with both reads. The assertions use the same definitions.
     - ``+test=paced``, ``+test=stalls`` seeds 1 and 2, assertions in
       ``search_control``, LATENCY read and held to 14 and 8 at the end of
       every run
     - bench passes (full1), winner latency 6, refinement 13
   * - R6
     - moderate
     - The left-neighbor bypass carried the block winner, which the history
       already holds, instead of the bottom-right quadrant's winner that the
       store holds for that unit. It was also wrong when the next block
       starts a new block row.
     - The bypass carries the quadrant 3 winner, and only when the next block
       is (bx+1, by) of the same CTU. Otherwise the store is read.
     - ``+test=edges`` (232 blocks whose quadrant winner differs from the
       block winner), ``+test=workload``, ``+test=sensor_reset`` (case lag1)
     - bench passes (full1)
   * - R7
     - moderate
     - The sensor check averaged the lanes only, but ``difference_array``
       also holds the 2048-flop source buffer. A buffer 40 um away moves the
       module's centroid by about 20 um.
     - The whole module is placed under a region symmetric about the sensor,
       and the check averages that module's cells.
     - floorplan check on the placed layout, and the check of the routed
       layout (sensor centroid)
     - both pass on route-11, the routed-layout check at 0.59 um from the
       centroid of 8,212 cells.
   * - R8
     - moderate
     - After a register reset alone the toggle could already hold its reset
       value, so the core kept stale configuration. After a core reset alone
       the first command was searched before the configuration was sent
       again.
     - A configured flag in the core holds ``north_cmd_ready`` low until a
       fresh transfer lands, and the register file sends again after its own
       reset. How it learns of a core reset was changed by S1.
     - ``+test=core_reset`` and ``+test=reg_reset``, each in mid-traffic with
       an access in the first cycle after the reset
     - bench passes (full1)
   * - R9
     - moderate
     - A synchronous reset did not reach registers behind a closed clock
       gate, so an idle engine kept its history and map through a reset.
     - Every clock gate is forced open while its domain is in reset, and a
       reset lasts at least four cycles of a running clock.
     - ``+test=idle_reset`` and the four-state reset check
     - bench passes (full1), four-state check passes on the RTL, the placed
       netlist (014b49d) and the routed netlist (route-05)
   * - R10
     - moderate
     - In ``shift`` the sensor ran at 100 MHz, twice its rating, and
       ``sensor_code`` kept its 10 ns budget on a 10 ns clock, about -3 ns of
       slack.
     - In test mode the sensor's clock pin is gated off and ``sensor_code``
       and the enable are held low. In ``shift`` every port gets 40% of the
       period.
     - sign-off timing in ``shift``, and the scan shift check through every
       chain
     - scan shift check passes on the placed netlist (014b49d) and the
       routed netlist (route-05). Sign-off timing in ``shift`` passes on
       route-04 (hold +36.0 ps at SS) and in the slack group of full1.
   * - R11
     - moderate
     - A bare toggle into the 50 MHz sensor domain missed one of two writes
       10 ns apart and could capture a mix of two writes.
     - Request and acknowledge handshake with the latest value held pending,
       and ``reg_ack`` independent of it.
     - ``+test=sensor``, back-to-back sensor writes read back through the
       register port and at ``sensor_code``
     - bench passes (full1)
   * - R12
     - minor
     - A block's map bit set on beat acceptance let a slice read row 15
       before its word had left the write buffer.
     - The bit is set when the block's last word is in its bank.
     - ``+test=stalls`` seeds 1 and 2, whose echo beats (28,447 and 14,677
       in full1) make bank writes meet slice reads and wait in the write
       buffer. An echo beat carries the pixels that the bank already holds,
       and the schedule still lets every block's first words drain before a
       list uses them, so a read that races a new word is not reached.
     - bench passes (full1), partly covered
   * - R13
     - minor
     - A lambda or threshold write landing between a block's list and its
       refinement priced one block with two values.
     - Lambda, threshold, defaults and picture size are taken as one set when
       a list build starts. *ibc_search interface* names the first block that
       uses a write.
     - ``+test=config``, whose writes between blocks show which block
       first uses a write. One DEFAULT0 write lands while a block scores its
       list, so the latching of DEFAULT0 is shown. No run lands a write of
       lambda, threshold, DEFAULT1 or the picture size while a block runs,
       so their latching is not shown.
     - bench passes (r30-release4), partly covered
   * - R14
     - minor
     - AVDD at 0.4 mA may drop 14 mV, and a single-cut via stack from M9 to
       the M5 pin is about 34.5 ohm. AVDD also had no layer in the plan.
     - At least four cuts on every via level (8.6 ohm, 3.5 mV). M8 and M9
       carry AVDD.
     - floorplan check (AVDD pin on M9, cuts of the AVDD stack), the check of
       the routed layout, and sign-off IR drop on AVDD
     - floorplan check and routed-layout check find 4 cuts on each of V5 to
       V8 (route-11). The AVDD drop is 0.62% in full3 (0.70% in full1).
   * - R15
     - minor
     - A routing blockage over the halo on M6 and M7 would close reserved M7
       tracks above the sensor.
     - The halo blocks routing on M1 to M5 only. Clock nets other than
       ``sensor_clk`` are kept off the halo on every layer, and the reserved
       tracks stay open.
     - floorplan check (routing blockage of the halo on M1 to M5, reserved
       tracks), and the check of the routed layout (clock nets and other nets
       over the halo, reserved tracks in the DEF and the GDS)
     - both pass on route-11. The open bay under the sensor's pins had drawn
       13 other nets in route-06; one M5 corridor per pin and an M4 band
       replaced it (route-08).
   * - S1
     - serious
     - A core reset lasts at least four ``clk`` cycles (4 ns), less than one
       ``reg_clk`` period (5 ns). The register file sampled the core's reset
       through a synchronizer and could miss it, so it never sent the
       configuration again and ``north_cmd_ready`` stayed low.
     - The register file watches the core's not-configured level through
       ``sync_2ff`` and sends while it is high. The level falls only when a
       transfer lands, so a reset of any length is seen.
     - ``+test=core_reset``, whose second reset lasts the minimum four
       cycles
     - bench passes (full1)
   * - S2
     - serious
     - After a core reset in the middle of a block, the North master was part
       way through its 16 beats. The emptied FIFO took the next beat as row 0,
       so every later block was scored against shifted rows.
     - After a core reset the first command is a ``new_picture`` command for
       (0, 0), and the pixel stream restarts with row 0 of that block.
     - ``+test=core_reset``, which replays the case from its first command
       and first beat
     - bench passes (full1)
   * - S3
     - moderate
     - Every reserved M7 track has block wires on the tracks beside it. The
       block is extracted without the top's frame-store bus on those tracks,
       so the coupling to the bus is missing from the block's timing.
     - A stage of the flow times a copy of the final database with a
       minimum-width bus wire on every reserved track, the couplings to the
       bus doubled for late and dropped for early arrivals, and fails on a
       miss. Rerouting the few nets that cannot take the coupling on M2 to M6
       is proposed and was tried on one net only.
     - the bus-coupling stage, part of ``make signoff`` (coupling-01 on
       route-04, coupling-02 on route-11)
     - passes on route-11 with the bus switching (setup +7.8 ps at SS, hold
       +10.0 ps at FF). On route-04 setup missed by 4.1 ps. The margin of
       route-11 was that of one layout. The ECO stage now repairs against
       the bus (C1).
       The timing models take the stage's parasitics, with the couplings to
       the bus grounded and doubled (slow) or dropped (fast).
   * - S4
     - moderate
     - Whether a candidate passed the reconstructed rule depended on the
       cycle in which a West word reached its bank. The same stimulus could
       give different results in the RTL, the model and each netlist.
     - The map is taken as a snapshot when a list build starts and serves the
       block's candidate and refinement rules. ``map_count`` is returned,
       and a West and North schedule that makes every snapshot predictable is
       specified and kept by the testbench.
     - every bench run, with ``map_count`` checked against the model
     - bench passes (full1)
   * - S5
     - moderate
     - With a command that arrives after the winner, the next block's
       neighbors were read only once the command came, and the vector store
       reads and the rules did not fit in the 8 cycles allowed.
     - The neighbors of the next raster position are read during the current
       search, without waiting for the command. A block whose command breaks
       raster order (a new picture) is not counted.
     - ``+test=paced`` (source before and after the command),
       ``+test=stalls`` seed 2 (case abort, commands out of raster order),
       winner latency assertion in ``search_control``
     - bench passes (full1), winner latency 6
   * - B1
     - serious
     - The crossing check of sign-off found the raw ``rst_n`` reaching 1,011
       registers in the functional mode. Synthesis had folded the test-mode
       bypass multiplexer of ``reset_sync`` into an OA222 whose redundant term
       still passed the pin with ``test_mode`` low.
     - The bypass is built from kit cells (an inverter and an AO22) that
       synthesis keeps, and the sign-off configuration lists the reset,
       synchronizer and held-data crossings (commit ee9e08d).
     - sign-off crossing check, and the sensor run's resets of the core and
       register domains in test mode, which a stuck bypass fails
     - crossing check passes (full1), bench passes (full1). The stuck
       test-mode inverter of the bypass is caught by the sensor run
       (verify_mut7), and survived in full1, which tried it with the edges
       run only.
   * - B2
     - serious
     - A word of CTU cx-1 still in the write buffer when the search moved to
       CTU cx+1 was written into the half that CTU cx+1 had just taken over
       and set its map bit, so a later block saw a block as reconstructed
       that was not. The RTL of commit 93f1588 fails ``+test=stalls`` seed 1
       with the resent row 15 (block 129 gets ``map_count`` 63 against 62).
     - A word that lies in the half being cleared is dropped in the cycle
       of the clear, as is a word whose CTU is no longer current or left
       (commit eddef1d).
     - ``+test=stalls`` seed 1 (row 15 of the CTU two back resent around a
       CTU move)
     - bench passes (full1)
   * - B3
     - moderate
     - The scan shift check found seven falling-edge sensor flops in no
       chain, and the four-state reset check found ``scan_out`` unknown in
       the functional mode, on the first placed netlist (commit f17993a).
     - The scan swap turns the falling-edge flops into SDFL scan flops too,
       and each chain reaches ``scan_out`` through an AND with ``scan_en``
       (commit 014b49d).
     - scan shift check and four-state reset check, floorplan check
       (chains traced through the ``scan_out`` gate)
     - both pass on the placed netlist (014b49d) and the routed netlist
       (route-05), with 10,286 flops in eight chains of 1,285 or 1,286
   * - B4
     - moderate
     - Detailed routing stopped at once, because 2,714 SRAM pins had no
       access point. The floorplan snapped the macros to the 0.27 um rows
       only, so 16 of the 21 SRAMs had their M4 pins 12 to 36 nm off the M4
       tracks (route-01).
     - The clock stage moves each such SRAM by at most 36 nm onto the
       tracks, inside its supply pins. Placing the macro origins on a 2.16 um
       grid in the floorplan would remove the move, and is not done.
     - detailed routing, the grid check after the move
     - routes clean from route-02 on, floorplan fix not made
   * - B5
     - moderate
     - Hold in ``shift`` missed by 92 ps at up to 77 endpoints on paths between
       the clock domains, which are timed in shift because one tester clock
       drives all three, and the ``reg_clk`` tree is 160 ps shorter than that
       of ``clk`` (sign-off of route-03).
     - The flow reads the constraints of both modes in every session and
       gives scan shift a scene at each corner, so the repair of the clock
       stage sees these paths.
     - sign-off timing in ``shift``
     - passes on route-04 (hold +36.0 ps at SS) and in the slack group of
       full1
   * - B6
     - moderate
     - At power-up the testbench released ``rst_n`` after 8 ``clk`` cycles
       while the register domain was still in reset. A domain whose
       handshake flops are still unknown can start a transfer into one that
       has left reset, so the core could take a configuration transfer from
       a request flop that had not reset yet.
     - At power-up all three resets are asserted together and held until
       every domain has reset (at least four ``sensor_clk`` cycles, 80 ns),
       then released in any order. The rule stands in *ibc_search
       interface*, section Resets, and in *ibc_search integration notes*,
       section What the top provides.
     - the start of every bench run and of the four-state reset check, which
       follow the rule
     - bench passes (full1). No run releases the resets against the rule.
   * - C1
     - serious
     - Nothing in the flow repaired a layout that missed with the frame-store
       bus switching. route-11 kept +7.8 ps of setup with the bus by the
       placement of its M7 wires alone, and a rebuild or a small change could
       lose it. ``shift`` was not timed with the bus.
     - The ECO stage times the routed block with the bus drawn on the
       reserved tracks (couplings to it doubled late, dropped early) in
       ``func`` and ``shift`` at SS and FF. Nets with 1 fF or more against
       the bus on paths under 15 ps of setup are routed again below M7, and
       what the bus still takes raises the margin of the next repair.
     - the ECO stage's bus rounds, and ``make bus-coupling`` in both modes,
       part of ``make signoff`` (coupling-03)
     - on route-13 the stage moved five nets of one path below M7 and took
       setup with the bus from -37.7 to +27.9 ps at SS. Hold with the bus
       keeps +14.9 ps (``shift`` at FF).
   * - C2
     - moderate
     - Sign-off passed route-11 with little in hand on three bars: slew
       312 ps against 320 at SS, hold +11.2 ps at FF where a parent's flat
       timing reads 4 to 6 ps worse, and clock slew 46.8 ps against 60 at
       TT. A rebuild or a small later change could fail it.
     - The flow repairs slew and load to 15% under their limits, hold to
       20 ps, and builds the clock trees to 50 ps of slew at SS. The reason
       of each value stands beside it in the flow's settings.
     - sign-off's electrical, slack and clocks groups
     - full4 on route-13: slew 244.5 ps at SS, hold +20.1 ps, clock slew
       40.2 ps at TT. The hold margin cost about 2,000 buffers (52,513
       cells against 49,236).
   * - C3
     - minor
     - The testbench held LATENCY only to its bounds, so a winner latency
       counter that also counts the first block after a core reset, or a
       ``new_picture`` block after a picture cut short, passed every run
       (6 to 8 cycles against the bound of 8).
     - The model marks the blocks whose winner latency counts
       (``counted.hex``). The paced, core reset and idle reset runs hold the
       next command until LATENCY is read, which must be 0 after the first
       block since a reset. The paced run (case ``paced``) reads it after
       every block, and a block that is not counted must leave the winner
       field unchanged.
     - ``+test=paced``, ``+test=core_reset``, ``+test=idle_reset``
     - bench passes and the mutant is caught (mut-05)
   * - C4
     - minor
     - The write enable of source FIFO macro 1 stuck at 1 changes no output.
       Its extra writes land in the slot being loaded, at the word read in
       the same cycle, and the next block writes all four words of that
       macro in the slot again before the slot is present.
     - None. No port shows the fault, the testbench does not look at macro
       pins, and the RTL is frozen.
     - ``+test=flood`` and ``+test=workload``, where the next block is
       written into the slot under load in about 910 of 1,312 load cycles
     - survives (mut-05), listed as a weakness
   * - C5
     - minor
     - Lost resets of ``measure_step`` (``candidate_unit``) and
       ``data_ready`` (``vector_store``) change no output. Their inputs are
       held low in reset, so they clear within three and two cycles, inside
       the four cycles that a reset must last.
     - None. Only a reset shorter than the interface allows could show them.
     - ``+test=core_reset``, and core resets of 3 and 4 cycles at 121
       offsets within a block in a copy of the testbench
     - survive (mut-05), listed as a weakness
   * - C6
     - moderate
     - The timing model written by the layout tool read the high-fanout
       inputs (``reg_wdata``, ``reg_addr``, ``east_ready``) up to 13.6 ps
       slower than sign-off's timer on the same parasitics, so a parent
       would have seen the block's ports worse than they are.
     - None in the model. The layout tool's timer gives the same figures
       on the block as its model, so the gap lies between the two timers.
       Sign-off's timer writes no usable model: it applies no derates to
       setup and hold and writes only the late clock-to-output arc, which
       left 470 of 498 ports up to 49 ps optimistic. A slower model hides
       no miss at the top.
     - ``make check-model``: every port path of the model in a small top
       against the block's own timing, at most 3 ps above it and 15 ps
       below, at SS, TT and FF in both modes
     - passes on route-13 in all six cases (handoff-01); the model stays
       up to 12.0 ps slow on 12 to 18 ports, listed as a weakness
   * - E1
     - serious
     - The plan said only that the block winner "takes its origin" from the
       queued position. Left (-32, 0) is raw 0, above (0, -32) is raw 1 and
       V0, and point 0 wins: the field must read 9'h018, and a copy of the
       queued position would give 9'h000 or 9'h008, naming the left neighbor.
     - The plan now states the update: a list entry that wins loads its raw
       position and clears bits 3:0, a point that wins loads the refinement
       flag and its place and keeps bits 8:4. The RTL change did so already.
     - ``origin`` case of ``+test=edges``: point wins whose V0 is not the
       left neighbor; hand mutants that clear bits 8:4 on a point win
     - covered (eco1-verification)
   * - E2
     - moderate
     - The listed directed cases could pass designs that number only the
       candidates that exist (bx = 0, above wins: 9'h010 against 9'h000),
       number only the points that survive, clear bits 8:4 on a point win,
       or set bit 3 when every point fails.
     - Blocks for each of these were added to the ``origin`` case, and each
       point place was made to win where the rules allow it.
     - ``origin`` case of ``+test=edges``, blocks 4 and 48 to 59
     - covered; every point place wins (eco1-verification)
   * - E3
     - moderate
     - The expected origins come from the patched model, so the model and
       the RTL could share a misreading of the definition.
     - The model was patched by an engineer other than the RTL's author, and
       the directed blocks' expected origins are written in by hand from the
       interface table and checked against the model.
     - ``python3 -m unittest discover -s model`` in the patched copy
       (``test_origin_case_directed_blocks``)
     - covered, 28 model tests pass (eco1-verification)
   * - E4
     - moderate
     - The new logic loads nets of the worst path to search control (the list
       index select and the lowest-point select) and the clock leaves of its
       registers, while every release cell is held, so no release driver can
       be sized up.
     - A release net that feeds two or more new inputs feeds them through one
       new buffer beside its driver. New registers hang on new leaf buffers
       driven from the release leaf's input, sized to the release leaf's
       arrival. The stage compares the worst slack of the release endpoints
       with release 1.0's in every scene and fails on a loss over 5 ps.
     - ``make eco1``, ``reports/eco1_release_slack.txt``
     - release endpoints lose at most 4.5 ps (eco1-01)
   * - E5
     - moderate
     - A new ``clk`` register put before the nearest register of a chain could
       feed a ``sensor_clk`` register without a lockup latch.
     - A new register joins a chain only just before a register of the
       free-running ``clk`` tree, so it takes that register's place in the
       chain order and every crossing stays as it was.
     - ``make eco1-check-floorplan`` (scan chains, lockups between domains)
       and ``make eco1-scan-sim``
     - passes (eco1-01)
   * - E6
     - minor
     - Shares of 8 and 7 on chains of 1,286 and 1,285 break the one-flop
       balance if the 7 goes to a 1,285 chain.
     - Each chain's share is set from its starting length, the longest
       staying longest.
     - ``make eco1-check-floorplan`` and ``make eco1-scan-sim``
     - chains of 1,293 and 1,294 (eco1-01)
   * - E7
     - minor
     - With a random ``scan_en`` every scan register reads SI in half the
       patterns and would become a target, and clock pins are not compared.
     - ``scan_en`` and ``test_mode`` are held at 0 in the simulation. The
       stage stops unless every new register is clocked by ``clk`` itself in
       the new netlist.
     - sign-off's equivalence check of the ECO's netlist with the new
       synthesis
     - passes (eco1-01)
   * - E8
     - minor
     - The cells-added bound would count fill placed again.
     - Sign-off's frozen check does not count fill as a change; its figure
       ``cells_added`` holds the new cells alone.
     - sign-off, ``frozen`` and ``goals``
     - 283 of 300 (eco1-01)
   * - E9
     - minor
     - Software cannot tell release 1.0 from 1.1 by a register, and an origin
       of 0 is also release 1.0's constant.
     - None. The register map stays as it is, as the change requires, and
       the top level knows which release it integrates.
     - none
     - open, listed as a weakness


Release 2.0
-----------

The plan of release 2.0 (spare cells, the revision field, pins held to
release 1.1) was reviewed in the same way, from the requirements, the
specification, the interface and the ECO stage alone, and gave the findings
below, numbered P1 to P11. The documents named in the fixes are *ibc_search
specification*, *ibc_search interface* and *ibc_search ECO stage*. The spare
runs spares-00 to spares-04 are recorded with spares-01.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - P1
     - moderate
     - The specification gave the workload run's power window, from the first
       command to the last result, as a block every 83 cycles. Under the CTU
       schedule a group's second command waits until all the group's West
       beats are accepted and W more cycles, at least 2,304 cycles for a group
       of 64 blocks, so the window averages at least 118 cycles a block with
       the search idle for about 30% of it. The IR drop, said to be judged at
       the block's worst sustained power, rests on this window.
     - The specification, section Power and IR drop, gives the window as
       measured: 275 to 39,253 ns, 328 blocks in 38,978 cycles, 119 cycles a
       block, with the search at 83 cycles a block between the loads of each
       CTU's West beats. The drop is judged at this workload's power, the
       highest activity of the testbench's runs and not a proven worst case.
       The window was not narrowed to the intervals that ``block_cycles``
       counts. The power of either activity is not yet given with its run.
     - ``+test=workload`` (``workload_start_ns``, ``workload_end_ns``,
       ``bench_block_cycles``), sign-off's power and IR-drop checks
     - text fixed, power figures open
   * - P2
     - moderate
     - A spare flop was to take the nearest ``clk`` leaf by its name
       (``clknet_leaf_*``), but leaves behind clock gates are named the same
       way, and most groups in the channel are nearest to datapath leaves
       whose gates are closed most of the time. A fix in ``register_file`` or
       ``sensor_control`` would need a ``reg_clk`` or ``sensor_clk`` leaf, and
       nothing placed or checked an ungated leaf near any group.
     - A spare flop takes its clock from the nearest wire of the free-running
       ``clk`` network, reached from the port through buffers and inverters
       alone, a leaf where one is in reach, else a trunk net. Most of the tree
       stands behind clock gates, so no leaf driver lies within 20 um of 30 of
       the 95 spare flops, and the reach of the clock wire is set at 80 um, with
       the load, slew and skew checks that the change must make. The spare flops
       serve the core only, so a new register of the other two domains needs a
       functional change. The check of the spares gained the item
       ``spare_clock_leaves``, which prints the worst distance.
     - ``make check-spares`` (``spare_clock_leaves``), and ``make
       check-spares-bad``, whose fault strips the wires of the free-running
       network and requires the item to fail
     - on the routed layout of the release (run r2b) the farthest spare flop is
       51.1 um from such a wire, and the fault is caught. Closed.
   * - P3
     - moderate
     - The metal revision was raised with each metal-only change. In binary,
       metal revision 2 takes bit 0 back from 1 to 0, while its net is on
       ``spare_revision_0`` and its own tie cell has an open output. Both the
       released and the patched netlist then name ``g_bit[0].g_low.u_tie``,
       so the pairing by name sees no changed constant and the stage would
       copy the read multiplexer's cone instead of moving one net.
     - Each revision bit has a tie cell of each level side by side, both
       kept placed, and a metal-only change joins each bit to the cell of the
       level it needs, so any value can be set at any metal revision. The
       metal revision counts up in binary. The pairing still goes by name,
       and the ECO stage lists a change from a later metal revision as a
       limit.
     - eco-metal-01 (0x0200 to 0x0201)
     - 0x0200 to 0x0201 made and proved equal (eco-metal-01). Lowering a
       bit is not tried. Open.
   * - P4
     - moderate
     - Where the 6 um gap between an outer and an inner bank column crosses
       a 7.68 um gap within a column, the 6.0 x 7.68 um pocket lies between
       macros less than 14 um apart. The plan kept rows, taps, logic and a
       spare group in each of nine such pockets, against the rule that keeps
       every cell out of such gaps.
     - The floorplan closes the pockets where the gaps of four macros cross,
       those between a gap and the core edge and the corner between two edge
       strips, like the other narrow gaps (97 blockages where there were 52,
       commit 9ec9bbe), and no spare group stands in them. The specification,
       section Floorplan and section Spare cells and revision, says so.
     - ``make check-floorplan`` (``keep_outs``), the gate of every stage,
       ``make check-spares`` (``keep_outs``)
     - floorplan changed. The figures of spares-04 predate it, and no run
       record has the pockets closed yet.
   * - P5
     - minor
     - The ECO stage let release clock tree and repair cells stand in narrow
       gaps and a bank stand off its row grid, and judged both items for new
       cells alone. Release 2.0 fixes every macro from the floorplan on and
       stops every stage on either fault, so the exemption would hide a
       regression in a changed layout.
     - The exemption is removed. The ECO stage requires the floorplan check
       of a change's layout to judge the whole layout, release cells
       included. ``eco-check-floorplan`` still leaves out the macro grid,
       position, spacing and keep-out items and judges keep-outs for the new
       cells alone, which the ECO stage lists as a limit.
     - ``make eco-check-floorplan``
     - documents fixed, target not changed. Open.
   * - P6
     - moderate
     - ``make eco-equiv`` could end undecided where a new register stands on
       a spare flop under the spare's name, which is so in every metal-only
       change with a register. An undecided proof is a failure and
       ``eco-checks`` includes ``eco-equiv``, so every such change would fail.
     - A decided proof is required, and such a change must give the proof a
       name map from each spare flop to its register in the patched RTL. The
       map is not yet written by the stage, which the ECO stage lists as a
       limit.
     - ``make eco-equiv``
     - not built. eco-metal-01 had no new register and was proved equal.
       Open.
   * - P7
     - minor
     - The slot of North beat k of block n is T0 + 512(n-1) + 16 + 32k, so
       block 0's beats have slots from T0 - 496 to T0 - 16, before traffic
       starts. Beat 15 cannot be taken before T0 + 15, at least 31 cycles
       after its slot against the 8 allowed, so a testbench written from the
       interface would fail every paced run.
     - The interface, section Reconstructed map, and the specification,
       section Verification, state the testbench's rule. Block 0's North
       beats are presented from T0 on and are exempt from the pace. Every
       other slot lies at or after T0, and every other item of the first
       picture is held to 8 cycles after its slot.
     - ``+test=paced``
     - documents follow the testbench, which passes (paced-01)
   * - P8
     - moderate
     - Release 2.0 adds logic, so pins placed again from its netlist and
       placement can move, and no document held them to release 1.1 or named
       a check. A West pin that slid along the west edge passed every stated
       check.
     - The pins are placed from a table generated from the committed summary
       of release 1.1's abstract, so every pin keeps release 1.1's layer,
       shape and place. ``make check-abstract-release`` compares the hand-off
       LEF's outline, every pin shape and the reserved-track obstructions
       with that summary and fails on any difference. The specification,
       section Floorplan, says so.
     - ``make check-abstract-release``, and ``make
       check-abstract-release-bad``, which moves ``clk`` by one track
     - no run record yet
   * - P9
     - minor
     - A spare group holds only a tie-low cell, and a constant-high input went
       to the nearest tie net of its level. The only tie-high nets were the
       ID bits' nets in the revision row at the south edge, up to about 190 um
       from the north of the channel, and joining one ties the patch to the
       revision. Taking a free ``spare_revision_N`` instead uses the cell that
       bit N's next change needs.
     - A constant 1 comes from a spare inverter of the group with its input
       on the group's tie-low net, and the revision spares are kept out of the
       general pool. No tie-high cell was added to the groups. The stage's
       script does not yet do either, which the ECO stage lists as a limit.
     - none
     - documents fixed, stage not changed. Open.
   * - P10
     - minor
     - Each group holds one flop, one XOR2, one AO22 and one buffer. On the
       grid of the groups (R = 17.8 um) a target midway between two groups
       has four groups within the ECO stage's reach of 40 um, and the next lie
       53.4 um away, so a fix that needs five flops or five multiplexers in
       one place (a 9-bit ``vx`` register) cannot be made metal-only. The
       stage also named no metric for its reach.
     - The ECO stage states the metric, Manhattan, with a group's reach
       measured from a cell's centre to the group's farthest corner, and the
       bound: a fix that needs more cells of one kind than the groups within
       reach hold cannot be made metal-only and is made as a functional
       change. No group was given a second flop.
     - the stage stops when a cell of the patch has no free spare of its
       function within reach, as it did in the trial of eco-metal-01 (an AND4
       50.4 um away against 40)
     - bound documented. Open.
   * - P11
     - minor
     - With height = max(195.9, 196) = 196 um the stated formula gives a
       width of 1.4 x 196 = 274.4 um, or 5,082 sites, while the frozen
       outline has 5,079 sites (274.266 um), which is 1.4 x 195.9, so the
       outline is 1.3992:1.
     - The frozen outline is kept. The specification, section Floorplan,
       derives it as it was made: 726 rows from the height of 195.90 um, and
       5,079 sites from 1.4 times that unrounded height, before the 196 um
       floor. It notes that the flow, with the outline settings left empty,
       takes the width from the floored height and would give 5,082 sites.
     - ``make check-floorplan`` (``aspect_ratio`` within 0.02 of 1.4)
     - documented


Release 2.1
-----------

The plan of release 2.1 (STATUS[2] and ID 0x1BC5_0201, made in metal alone,
*ibc_search release 2.1*) was reviewed in the same way, from the requirements,
the specification, the interface and the ECO stage, with the RTL of the
register file, the sensor control and the synchronizer read to work the cases.
The findings are numbered T1 to T9. Three of them rest on a simulation of
``register_file`` and ``sensor_control`` alone, with the domain resets applied
after their synchronizers, at 16 to 29 phases of ``sensor_clk`` against
``reg_clk``. Its testbench was not kept. Distances to spares are taken from the
spare list and the final DEF of layout r2b, the routed layout of release 2.0.

Some cases gave no finding. A core reset leaves STATUS[2] as it was, a write
during a transfer keeps it at 1 until the last setting has landed, and a read
in the first ``reg_clk`` cycle after a register reset returns 1. A sensor reset
alone did what the plan says in each of 116 cases simulated: a setting not yet
taken when the domain entered reset was applied after it, and one taken before
was lost with STATUS[2] at 0. A rewired pin changes M1 inside the cell's
outline, because the V1 via that lands on the pin carries an M1 enclosure, and
the plan allows M1 to change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - T1
     - serious
     - SENSOR_CONTROL is written with the enable set, and the register
       domain enters reset for 4 or 8 ``reg_clk`` cycles (the minimum, and
       the testbench's length) in the cycle after the sensor side
       acknowledges. The request falls during the reset, but the sensor side
       still holds its acknowledge when the domain leaves it. The sender
       starts the reset setting at once, its synchronizer then passes the old
       acknowledge, and the request falls again after two cycles (10 ns),
       before any ``sensor_clk`` edge samples it. The sensor keeps enable 1
       and trim 0x11, SENSOR_CONTROL reads 0x0000_2000 and STATUS[2] reads 0,
       against the interface's reset table and the plan. This happened at all
       16 phases tried. An 8-cycle reset entered about nine cycles after the
       write failed at 4 of 16 phases, and resets of 12 and 16 cycles passed
       at every phase and start tried. With ``sensor_clk`` stopped the old
       acknowledge stays until the clock runs again, with the same end.
     - None in metal, because the sender needs a ``reg_clk`` register to wait
       for the acknowledge to fall after its reset, and the spare flops serve
       ``clk`` only. The interface is to require a reset of ``reg_rst_n``
       without ``sensor_rst_n`` to last at least 100 ns (five ``sensor_clk``
       cycles) with ``sensor_clk`` running: three edges for the sensor side
       to drop its acknowledge, one for a late synchronizer, and the two edges
       of the register side's synchronizer. It also gives the outcome of a
       shorter reset, and the plan drops its claim for that case. The RTL fix
       waits for the next base revision.
     - ``+test=reg_reset`` of the change's testbench, with resets of the new
       minimum entered in each of the first eight ``reg_clk`` cycles after
       the acknowledge, the sensor's setting and STATUS[2] checked after each
     - not mended in metal in release 2.1, which required the 100 ns reset.
       Mended in release 3.0's RTL, where every reset has the four-cycle
       minimum (U1, U2)
   * - T2
     - serious
     - ``reg_rdata[2]``'s next state differs from release 2.0's only while
       the register domain is out of reset, ``reg_req`` is high, ``reg_ack``
       and ``reg_write`` are low, ``reg_addr`` is 0x0018 and one of the three
       registers is 1. That is about 1 in 1.2 million of the patch script's
       random patterns, of which it draws 4,096, so with a probability of
       99.7% it finds no changed register and writes a patch that only moves
       ID bit 0. Only the equivalence check would then fail. The script also
       never matches a net whose values are nearly constant, so the compare
       of ``reg_addr`` with 0x0018 is copied with the cone, not only gates
       from the three registers.
     - The stage drives ``reg_addr`` with every register address in turn,
       with ``reg_req`` high and ``reg_ack`` low, besides the random patterns,
       or takes the target registers from the change's settings. The plan
       counts the copied compare against the spares within reach of
       ``reg_rdata[2]`` (T4).
     - the stage's patch summary, which must list
       ``u_register_file.reg_rdata[2]`` as changed, ``make eco-equiv`` and
       the equivalence check of the sign-off run of ``ibc_search_eco21``
     - closed: the patch lists ``reg_rdata[2]`` as changed, reused nets are
       confirmed on three further draws after a chance match was found
       (eco21-01), ``make eco-equiv`` proved the routed netlist, and the
       equivalence group of eco21-full1 passed
   * - T3
     - moderate
     - With ``test_mode`` at 1 and ``scan_en`` at 0, ``sensor_clk`` still
       clocks ``sensor_control``. Test mode closes the clock gate of the
       sensor macro alone. A write of SENSOR_CONTROL is then taken and
       acknowledged as in the functional mode, since the handshake does not
       read ``test_mode``, and STATUS[2] reads 0 (110 to 130 ns after the
       write's ``reg_ack`` in the simulation), while the plan says that a
       stopped ``sensor_clk``,
       including ``test_mode`` at 1, leaves it at 1. ``+test=sensor`` already
       writes the enable in test mode and expects it in force once
       ``test_mode`` falls.
     - The plan and the interface say that test mode stops the macro's clock
       alone, that STATUS[2] falls as in the functional mode, and that the
       macro's enable stays low until ``test_mode`` falls.
     - ``+test=sensor`` of the change's testbench, with STATUS[2] read after
       the write made in test mode
     - closed: the bench group of eco21-full1 passed, with STATUS[2] read
       after the write in test mode
   * - T4
     - moderate
     - The plan mends a path that misses with spare buffers or inverter
       pairs, and holds the change to 20 ps of hold at FF and to 15% under
       the slew and load limits. The metal-only mode of the ECO stage repairs
       nothing and stops only on a negative slack, so a path of the change
       at +10 ps of hold passes the stage and misses the plan's bar, and one
       at -5 ps stops the change where the plan would mend it. Release 2.0
       itself reads hold +17.8 ps at FF in sign-off (r2b-release) and
       +16.2 ps with the bus (r2b), so a bar of 20 ps over every path fails
       before any change. Routing a net below M7 cannot help hold with the
       bus, whose coupling is already dropped for early arrivals. If the
       address compare is copied (T2), hold into ``reg_rdata[2]`` starts at
       the ``reg_addr`` ports, whose input delay for hold is 0, and not at
       registers. Within 40 um of the centre of ``reg_rdata[2]``'s flop at
       the south edge stand only three groups (g003, g010 and g004 at 10.2,
       19.9 and 23.2 um to their farthest corners, the next, g063, at
       41.5 um), so 3 buffers and 6
       inverters, fewer once a multiplexer select or a constant 1 takes an
       inverter. An inverter pair keeps polarity only with both inverters on
       the path.
     - Either the ECO stage gains a repair with spares, described in
       *ibc_search ECO stage* and reviewed before use, or the plan takes the
       stage as it is: setup and hold at least 0 in every scene with and
       without the bus, sign-off's slew and load limits, and a miss stops the
       change. The margins of the change's own paths are then reported and
       not mended.
     - the stage's timing in both modes at SS and FF with and without the
       bus (``eco.log``, ``reports/eco21_release_slack.txt``), and the slack
       and electrical groups of the sign-off run of ``ibc_search_eco21``
     - closed: the stage mends the change's misses with spares (a hold miss
       of -7.4 ps mended in eco-repair-01). eco21's only end, ``reg_rdata[2]``,
       reads +1578.5 ps of setup at SS and +39.6 ps of hold at FF, with the
       bus +1567.5 and +39.7 ps, and the slack and electrical groups of
       eco21-full1 passed
   * - T5
     - moderate
     - After release 2.1, ID bit 0's net is driven by ``spare_revision_0``,
       and ``g_bit[0].g_low.u_tie`` keeps its name with an open output. A
       change to metal revision 2 (0x0202) synthesizes
       ``g_bit[0].g_low.u_tie`` again, so the pairing by name sees no change
       of bit 0, and ``reg_rdata[0]`` differs only at address 0x0000, as
       rarely as in T2. ID would read 0x0203. A change to 0x0203 pairs
       ``g_bit[0].g_high.u_tie`` with the open low cell, makes a change that
       is already made and asks for ``spare_revision_0``, which is no longer
       free. The plan also does not say that a later change starts from
       release 2.1's database with eco21's patches applied before its own.
     - Each revision bit is paired by the cell that drives its net,
       whichever of its two cells that is. The plan and *ibc_search ECO
       stage* name release 2.1's folder as ``ECO_RELEASE`` of the next change
       and carry eco21's patches into it.
     - a trial of the stage on release 2.1's database to 0x0202 and to
       0x0203, read from its patch summary, before any later change
     - closed for 0x0202: eco-rev0202-01 moved bit 0 back to its own tie and
       bit 1 to its spare and was proved equivalent. 0x0203 was not tried
   * - T6
     - minor
     - The ECO stage states that sign-off counts a cell as added when it
       takes its first connection. Every input of a spare gate is on its
       group's tie net from placement on, so a gate taken into use takes no
       first connection. By that rule release 2.1 adds one cell
       (``spare_revision_0``) and removes one (``g_bit[0].g_low.u_tie``)
       whatever number of spare gates it uses, and a goal on ``cells_added``
       does not bound the cells taken into use.
     - The spares taken into use are bounded from the stage's list
       (``eco_spares_used.txt``) in the change's own checks, and the plan
       gives the sign-off figures that it expects, to be confirmed by the
       first run.
     - the frozen figures of the sign-off run of ``ibc_search_eco21`` against
       ``eco_spares_used.txt``
     - closed: eco21-full1 counts ``cells_added`` 1 and ``cells_removed`` 1,
       and the spare check holds the 24 spares in use to the stage's list
   * - T7
     - minor
     - The plan measures reach from the target to the farthest corner of the
       spare's group and calls it the specification's measure. The
       specification's 20 um rule is the coverage of the placed cells,
       however, and the ECO stage bounds the distance to the spare cell's
       centre at 40 um. On layout r2b the nearest free buffer to the target
       (278, 122) um, ``spare_g039_buf_0``, lies 38.58 um away by its centre
       and 40.95 um by its group's corner. On a 1 um grid over the die, 244
       to 371 of 56,079 points for each function are in reach by one measure
       and not by the other, and at 15 points the nearest free inverter by
       centre is out of reach by corner while another is in reach. None of
       these points lies in the register file. The plan's "register file's
       area" is defined nowhere.
     - The stage, the spare check and the plan all measure to the farthest
       corner of the box around the spare's group, the stage with its 40 um
       bound and the check with the 20 um rule, and the plan drops the
       register file's area.
     - the stage's ``reports/eco21_spares.txt`` (each cell, its spare and the
       distance)
     - closed: distances 8.0 to 29.8 um in ``reports/eco21_spares.txt``
       (eco21-01), measured as the plan and the spare check measure
   * - T8
     - minor
     - The plan lists the layers below M1 as wells, fins, gate, active,
       selects, LISD, LIG and V0, but the kit also draws Dummy, GCut, SDT and
       the threshold layers (SLVT, LVT, SRAMVT) there. V7 is neither among
       the layers that change (M1 to M7, V1 to V6) nor among those kept (M8,
       V8, M9), although only the supply grid uses it, so a change of V7
       would be listed in the hand-off set with no rule against it. Nothing
       holds the supply rails and straps on M1 to M7.
     - The plan keeps every layer below M1 as a whole, adds V7 to the kept
       layers of the plan, the frozen table and the GDS comparison, and
       compares the supply wiring on M1 to M7 with release 2.0's.
     - the stage's GDS comparison with release 2.0, and the frozen check of
       the sign-off run of ``ibc_search_eco21``
     - closed: ``make eco-masks`` found M1 to M7 and V1 to V6 changed and no
       kept layer, ``make eco-supply-equal`` found the supply wiring unchanged,
       and the frozen group of eco21-full1 passed its ten items
   * - T9
     - minor
     - ``reg_rdata`` takes the bit in the cycle in which the request is first
       seen, the cycle before ``reg_ack``. A read whose request is first seen
       in the cycle in which the synchronized acknowledge falls returns 1,
       and one a cycle later returns 0. Neither the plan nor the interface
       says which cycle is sampled, or by when the bit reads 0 after a write
       (110 to 130 ns after the write's ``reg_ack`` at 29 phases in the
       simulation), so a bit that falls a ``sensor_clk`` cycle late passes a
       testbench written from them.
     - The interface gives the sampled cycle and the bound. With
       ``sensor_clk`` running and no later write or reset, STATUS[2] reads 0
       at most 200 ns after the write's ``reg_ack`` (eight ``sensor_clk`` and
       eight ``reg_clk`` cycles).
     - ``+test=sensor`` of the change's testbench, reading STATUS[2] in every
       transfer after a write and holding its fall to the bound
     - closed: the bench group of eco21-full1 passed with the bound held in
       every transfer

Release 3.0
-----------

The plan of release 3.0 (the register domain's handshakes after a reset of
one domain alone, and West beats of a picture cut short, in a new base-layer
revision with ID 0x1BC5_0300) was reviewed in the same way, from the
requirements, the plan's text, the specification and the interface, with
release 2.1's RTL read as background. The cases were worked by hand, cycle by
cycle at the specified clocks. No simulation was made for the review. The
findings are numbered U1 to U8.

Some cases gave no finding. A reset of the configuration or readback sender
lasts long enough by itself (20 ns and 80 ns against the 17 ns and 70 ns that
their receivers need), a receiver reset alone takes the held bundle again, and
with the synchronizers unreset every domain holds a known level about 70 ns
into the power-up reset, so the four-state reset check sees no unknown control
output. The plan's own case, a picture of 13 blocks cut short in CTU 0 under
the lag schedule with a lag of 4, is mended, as are a beat accepted in the
cycle in which the new picture starts, words in the write buffer at that
moment, echo beats, the CTU schedule, lag 1, and pictures cut short in a later
CTU of a CTU row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - U1
     - serious
     - The plan held the setting request low for nine ``reg_clk`` cycles
       after a register reset. A ``sensor_clk`` edge samples the request 3 ns
       after it rises and the reset drops it at the next ``reg_clk`` edge.
       The sensor side takes the old setting 40 ns later, and its acknowledge
       reaches the register file's synchronizer one cycle after the hold-off
       has ended and the reset setting has been requested. The request falls
       5 ns later, between two ``sensor_clk`` edges, and STATUS[2] reads 0
       with the sensor enabled. The status request's twelve ``clk`` cycles
       were one short in the same way.
     - A request stays low after it falls for two receiver cycles and three
       sender cycles at least: twelve ``reg_clk`` cycles for the setting,
       thirteen ``clk`` cycles for the status.
     - ``+test=setting_reset`` and ``+test=status_reset``
     - closed: ``setting_reset`` passes with 0 of 196 resets failed (36 on release 2.1's RTL), and ``status_reset`` passes, in r30-function
   * - U2
     - serious
     - ``sensor_clk`` stops after the sensor side's synchronizer has taken
       the request, and a register reset drops it. If ``sensor_clk``
       restarts just before the register file requests the reset setting,
       the sensor side takes the old setting, and its acknowledge completes
       the new request before any ``sensor_clk`` edge sees it. A restart
       while the setting registers change can take a mix of both. No fixed
       hold-off of the request mends this.
     - The register file loads the reset setting five cycles after its reset
       ends, when a running sensor side can no longer take the dropped
       request, and raises the request eight cycles after that (the 20 ns
       crossing bound, two synchronizer cycles, one for a late sample and one
       more), only while the acknowledge is low. A sensor side that restarts
       earlier and takes the dropped request sends its acknowledge before the
       request rises, so the register file waits for it to fall, and one that
       restarts later reads the reset setting. The review's alternative,
       returning the applied setting in the readback, was not taken.
     - ``+test=setting_stopped``: ``sensor_clk`` stopped 0 to 6 edges after a
       write, resets of 4 and 24 cycles, restarts 0 to 200 ns after the
       release, at two phases
     - closed: ``setting_stopped`` passes (70 of 168 cases failed on release 2.1's RTL), in r30-function
   * - U3
     - minor
     - The status data loaded whenever the sender was idle, so a four-cycle
       core reset reloaded it while a ``reg_clk`` edge that had sampled the
       old request could still take it, and LATENCY and BLOCKS could read a
       mix of old values and zero.
     - Every sender loads its data only in the cycle in which its request
       rises, and never during its reset or hold-off.
     - ``+test=status_reset``, core resets at eight offsets with every
       LATENCY and BLOCKS read checked against the old and the new bundle
     - closed: ``status_reset`` passes in r30-function; the check passes on release 2.1's RTL too, so it guards against a later change only
   * - U4
     - serious
     - Picture B has fewer blocks than the lag, so picture C starts while
       late blocks of picture A are still owed. The old-picture set built at
       C's start holds B's blocks only, and A's late beat of its block (4,1)
       is kept and sets a map bit that C's second block counts.
     - The West master sends no beat of a picture before the previous one
       after a new picture's first command. The testbench's lag schedule holds
       a ``new_picture`` command until such beats are accepted and W cycles
       have passed.
     - the rule in *ibc_search interface*, section West beats; the testbench's West checker, which reports a beat accepted less than W before the first command of the picture after next, in every run; case ``picture_hold``, whose pictures of one and two blocks make the lag schedule hold two picture starts
     - closed by the rule; every run keeps it (r30-function), and ``picture_hold`` runs the hold in ``edges`` (r30-release3). The design does not detect a master that breaks it
   * - U5
     - moderate
     - In a picture one CTU wide, picture A ends one block into the second CTU
       row. A's last blocks of CTU (0, 0) lost their searched bits when A
       entered CTU (0, 1), whose half is the same, so their late beats are
       kept in picture B's CTU (0, 0).
     - The late beats of the previous picture may lie only in its last CTU and
       the CTU left of it. The testbench's lag schedule holds a
       ``new_picture`` command until the other owed beats are accepted and W
       cycles have passed.
     - the rule; the testbench's West checker, which reports a late beat outside the previous picture's last CTU and the CTU left of it, in every run; case ``picture_hold``, whose fourth picture ends one block into CTU (0, 1)
     - closed by the rule; every run keeps it (r30-function), and ``picture_hold`` runs the hold in ``edges`` (r30-release3)
   * - U6
     - moderate
     - A core reset in mid-picture leaves blocks owed. The first command after
       the reset is a ``new_picture`` command, and beats of the owed blocks
       that come after it are kept.
     - A core reset ends every picture, and no West beat of a block searched
       before it is sent after it.
     - the rule; the testbench's West checker, which reports a beat of a block presented before a core reset that is taken after it, in ``core_reset`` and every other run
     - closed by the rule; every run keeps it (r30-function)
   * - U7
     - minor
     - The rule let the master stop an owed block after some of its rows, and
       the new picture's own beats of that block were then dropped.
     - The master sends every remaining row of an owed block, through row 15.
     - the interface's rule; the testbench's West master always sends whole
       blocks
     - closed by the rule
   * - U8
     - moderate
     - The plan judged a beat accepted in the new picture's first cycle from
       ``west_pos`` itself, which puts a row compare, a 7-to-128 decode and
       the start into 128 flops on the West input ports, whose worst path
       kept only 114.7 ps at SS in release 2.0.
     - A beat is judged old or new from the write buffer's head alone, and a
       beat accepted in the cycle that starts a picture is marked as the
       previous picture's.
     - the port timing of the new layout
     - closed: the West inputs keep +88.6 ps of setup at SS (release 2.0: +114.7 ps) and +25.5 ps of hold at FF (r30c-ports)
