ibc_search design review
========================

The architecture plan was reviewed against the requirements before any design
work, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below has a failing case,
and the plan was fixed before the RTL was written. A second review of the
fixed plan found five more cases (S1 to S5). The fixes are part of
*ibc_search specification* and *ibc_search interface*.

The last column gives the state of the test or run that covers each finding.
Bench runs are ``+test=NAME`` runs of the top-level testbench, as listed in
*ibc_search specification*, section Verification. All twelve passed at 80 lanes
in the bench group of sign-off at commit c56ba6c, with the assertions of
``search_control`` on. Placement runs are recorded in the run table (place-01
to place-08). The scan shift check and the four-state reset check failed on the
first placed netlist (commit f17993a), the first because seven falling-edge
flops were in no chain and the second because ``scan_out`` was unknown in the
functional mode. After the fix of commit 014b49d every one of the 10,286 flops
is in one of eight chains of 1,285 or 1,286, every chain shifts, and the
netlist passes the reset check. Routed timing and sign-off IR drop had not been
run when this table was written.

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
     - bench passes, four-state check passes (014b49d)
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
     - bench passes at 80 lanes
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
       ``+test=stalls`` seeds 1 and 2 (cases wide and abort). A buffered
       word whose CTU stops being current or left before its bank write is
       not reached, because the schedule never lets it happen.
     - bench passes, one case not reached
   * - R4
     - serious
     - The refinement turnaround (V0 to points, rules, selection and bank
       addresses) was one cycle that crossed the die and back, about 1.05 to
       1.2 ns at SS against 1.0 ns.
     - Restaged over cycles 10 to 12, with the first refinement read at
       cycle 13 of the 14 allowed. ``cost_decision`` and the refinement logic
       sit in the channel beside the adder tree.
     - placed timing at SS, ``bench_max_refine_latency`` and the refinement
       latency assertion in ``search_control``
     - setup slack +40 ps placed with ideal clocks (place-08), latency 13,
       routed timing not run
   * - R5
     - moderate
     - With blocks at the pipe's rate the winner latency counted the idle
       wait, about 420 cycles, and the refinement counter never stopped on a
       block without refinement reads.
     - The winner latency starts at the later of the winner and the next
       block's command and source. The refinement latency counts only blocks
       with both reads. The assertions use the same definitions.
     - ``+test=paced``, ``+test=stalls`` seeds 1 and 2, assertions in
       ``search_control``
     - bench passes, winner latency 6, refinement 13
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
     - bench passes
   * - R7
     - moderate
     - The sensor check averaged the lanes only, but ``difference_array``
       also holds the 2048-flop source buffer. A buffer 40 um away moves the
       module's centroid by about 20 um.
     - The whole module is placed under a region symmetric about the sensor,
       and the check averages that module's cells.
     - floorplan check on the placed layout (sensor centroid)
     - passes in place-08, 0.9 um offset in place-07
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
     - bench passes
   * - R9
     - moderate
     - A synchronous reset did not reach registers behind a closed clock
       gate, so an idle engine kept its history and map through a reset.
     - Every clock gate is forced open while its domain is in reset, and a
       reset lasts at least four cycles of a running clock.
     - ``+test=idle_reset`` and the four-state reset check
     - bench passes, four-state check passes (014b49d)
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
     - scan shift check passes (014b49d), timing in ``shift`` not run
   * - R11
     - moderate
     - A bare toggle into the 50 MHz sensor domain missed one of two writes
       10 ns apart and could capture a mix of two writes.
     - Request and acknowledge handshake with the latest value held pending,
       and ``reg_ack`` independent of it.
     - ``+test=sensor``, back-to-back sensor writes read back through the
       register port and at ``sensor_code``
     - bench passes
   * - R12
     - minor
     - A block's map bit set on beat acceptance let a slice read row 15
       before its word had left the write buffer.
     - The bit is set when the block's last word is in its bank.
     - No run reaches this case. The testbench schedule drains the write
       buffer before every list build, so a read never races a buffered word
       in any run. The fix rests on the RTL alone.
     - not covered
   * - R13
     - minor
     - A lambda or threshold write landing between a block's list and its
       refinement priced one block with two values.
     - Lambda, threshold, defaults and picture size are taken as one set when
       a list build starts. *ibc_search interface* names the first block that
       uses a write.
     - ``+test=config``, with writes between blocks only, so it shows which
       block first uses a write. No run lands a write while a block runs, so
       the latching of the set is not shown.
     - bench passes, partly covered
   * - R14
     - minor
     - AVDD at 0.4 mA may drop 14 mV, and a single-cut via stack from M9 to
       the M5 pin is about 34.5 ohm. AVDD also had no layer in the plan.
     - At least four cuts on every via level (8.6 ohm, 3.5 mV). M8 and M9
       carry AVDD.
     - sign-off IR drop on AVDD. The floorplan check confirms only the AVDD
       pin on M9. No script counts the cuts of the stack yet.
     - not run yet
   * - R15
     - minor
     - A routing blockage over the halo on M6 and M7 would close reserved M7
       tracks above the sensor.
     - The halo blocks routing on M1 to M5 only. Clock nets other than
       ``sensor_clk`` are kept off the halo on every layer, and the reserved
       tracks stay open.
     - floorplan check (routing blockage of the halo on M1 to M5, reserved
       tracks). No script checks the clock nets over the halo yet, which
       needs the routed layout.
     - floorplan check passes in place-08, clock nets not checked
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
     - bench passes
   * - S2
     - serious
     - After a core reset in the middle of a block, the North master was part
       way through its 16 beats. The emptied FIFO took the next beat as row 0,
       so every later block was scored against shifted rows.
     - After a core reset the first command is a ``new_picture`` command for
       (0, 0), and the pixel stream restarts with row 0 of that block.
     - ``+test=core_reset``, which replays the case from its first command
       and first beat
     - bench passes
   * - S3
     - moderate
     - Every reserved M7 track has block wires on the tracks beside it. The
       block is extracted without the top's frame-store bus on those tracks,
       so the coupling to the bus is missing from the block's timing.
     - None yet. The coupling is open and is left to the top level's
       extraction, as stated in *ibc_search integration notes*.
     - The reserved-track item of the floorplan check shows only that the
       tracks are free. No run covers the coupling.
     - open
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
     - bench passes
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
     - bench passes, winner latency 6
