Verification: mutants, coverage and throughput
==============================================

The first mutant check, with the testbench of commit 93f1588 on an earlier RTL, caught 26 of 30
mutants over all modules and 14 of 20 in control logic, at the bars of 85% and 70%. Its survivors
were these (line numbers of that RTL)::

  survivor 6 (all): rtl/sensor_wrapper.sv:13: u_sensor.clock_enable stuck at 1
  survivor 9 (all): rtl/sensor_control.sv:68: '!test_mode' stuck at 1 in 'launch_enable && !test_mode'
  survivor 16 (all): rtl/sram_64x256.sv:10: u_source_fifo.u_src_fifo[1].u_sram.write stuck at 1
  survivor 27 (all): rtl/search_control.sv:567: 'winner_counting && winner_predicted' stuck at 1
  survivor 92 (control): rtl/candidate_unit.sv:194: ... 'if (!rst_n) begin', in the logic of u_candidate_unit.measure_step
  survivor 94 (control): rtl/sensor_control.sv:95: '!readback_acknowledge_sync' stuck at 1
  survivor 98 (control): rtl/recon_writer.sv:40: 'is_current || is_left' stuck at 1, in the logic of u_recon_writer.word_keep
  survivor 102 (control): rtl/vector_store.sv:304: ... 'data_ready <= 1'b0;', in the logic of u_vector_store.data_ready
  survivor 105 (control): rtl/register_file.sv:218: u_register_file.config_start stuck at 0 ... bundle_width
  survivor 106 (control): rtl/vector_store.sv:231: u_search_control.write_start stuck at 1 ... write_position_x

Each survivor was answered by a test, or shown to change no output under legal inputs. The numbers
below are those of the first run, and the later draws number some of the same mutants differently.

Sensor in test mode (6, 9). The sensor run now reads SENSOR_CODE while ``test_mode`` is high, where the
stopped sensor must still hold its last code, and checks ``sensor_code`` at every edge after
``test_mode`` falls. A sensor clock that keeps running with the enable held low clears that code. The
run then writes the enable while ``test_mode`` is high, and no code may be captured until it falls.

Vector store writes behind a new block (106). A block that starts in the cycle that commits the
previous one moves ``block_x`` while the winner writes still wait behind the neighbor reads. No run
had a command waiting at a commit, because every command waited W cycles after the previous result.
The workload case now runs under the CTU schedule (below), whose commands wait in the queue.

Picture width (105). The bundle register then keeps its random start value. The workload case gets a
second picture, one CTU wide, after 256 blocks of a picture two CTUs wide. Its block (7,8) has no
above-right neighbor, while the above store word beyond its right edge still holds a valid unit of
the first picture that passes the rules, so any other width adds a candidate. The model confirms the
difference for every width from 0 to 31 but the right one.

Write buffer across a CTU change (98). The schedule drains the write buffer before every command, so
no word of CTU cx-1 was ever buffered when the search moved to CTU cx+1. The stalls run now sends
row 15 of every block of CTU cx-1 again for 40 cycles around the first command of CTU cx+1, from 6
cycles before it. The design must drop the words that are still buffered at the move. The committed
``recon_writer`` of 93f1588 failed this test in the same way as the mutant, and the edit to its
``word_keep`` that drops a word lying in the half being cleared passes it::

  ERROR at 56448.5 ns: block 129 (bx 17 by 0 tag 173) beat 0: map_count got 63 expected 62;

Code readback (94). The mutant starts the next readback while the acknowledge is still high, so the
request drops for a single ``sensor_clk`` cycle. At 5 ns the register side always sees that, and
only the update comes one cycle earlier. The sensor reset run now runs ``reg_clk`` at 40 ns, twice the
sensor period. Its edges then keep one phase against ``sensor_clk``, the short drop is never seen,
and SENSOR_CODE never shows the new code. The design's four-phase handshake passes at that ratio.
The catch held for eight start phases of ``reg_clk`` across one sensor period.

LATENCY in every run (27). Every run now reads LATENCY at its end and holds it to 14 and 8 cycles,
and the stalls runs do so at every read during traffic. A count of 18 cycles planted in a copy of
the RTL was seen to fail the core reset run. The mutant still survives, because it also measures
the first block after a reset or a new picture, which is always (0,0). That block has no neighbor to
read, so its count is 8, which is within the bound, against 6 for a predicted block. Only the exact
figure tells them apart, and the specification gives a bound, not a figure.

Lost resets (92, 102). Both registers take an input that their reset holds low (``list_start`` needs
the core out of reset, and ``access_read`` follows the cleared fetch flags), so they clear themselves
within three and two cycles of reset. A reset must last four cycles, so no legal input shows these
mutants. Resets at other offsets within a block change nothing here.

Source FIFO write enable (16). With the write held high, macro 1 writes the packed word into the
word that a block load reads in the same cycle. The read returns the old contents, and each of the
four words of a slot is written again by its beats before the slot holds a present block. No output
can change. No ``[[mutants.keep]]`` is added for it.

Reset bypass in test mode. Once the bypass of ``reset_sync`` was built from kit cells (ee9e08d), the
draw took its inverter input stuck at 0, which left the synchroniser in the path while
``test_mode`` is high::

  survivor 11 (all): rtl/reset_sync.sv:20: u_core_reset_sync.test_mode stuck at 0 at pin A of u_register_reset_sync.u_test_mode_invert

The fault sits in the register domain's instance. At the end of the sensor run the idle core is now
reset with ``test_mode`` high, and ``west_ready`` and ``north_pix_ready`` must be low one edge later,
where the synchroniser would take three. Then a register read is raised in the same instant as a
reset of ``reg_clk`` in test mode, and ``reg_ack`` must stay low. The fault made by hand in a copy of
the RTL, in all three instances and in the register instance alone, fails these checks. The sensor
domain's bypass is not checked edge by edge.

Two more faults were tried as mutants made by hand in a copy of the RTL. A vector store that never
writes its above store fails the workload, sensor and sensor reset runs, which use the workload,
``corner`` and ``lag1`` cases. The ``corner`` and ``lag1`` cases were already
used by the sensor and sensor reset runs. A DEFAULT1 that is not compared with DEFAULT0 fails the
config run, whose case now has two equal defaults in block (8,0) of its second picture and then a
default that the history already holds. The model has a fault for each of the two, and its
self-check asserts that the config case tells them.

Throughput
----------

``FIGURE block_cycles`` was 365 cycles, the schedule and not the engine. Under a lag D, command n
waits for the West beats of block n-D, and those wait for the result of block n-1, so every command
waits for the previous result, 16 West beats and the drain W = 256, whatever D is. A larger lag does
not help. The workload case now uses lag 0, the CTU schedule of the model's decision 9: the West
beats of a CTU go in after its first result, its second command waits for them and the drain, and
the other commands wait for nothing. The testbench counts an interval only when the block's command
and source were accepted at least 8 cycles before the previous result began, leaves out the
intervals that the schedule or a register marker holds, and fails the run if any interval in the
window found an input missing::

  block_cycles: 320 intervals counted, 6 held by the schedule left out, 0 starved
  mean interval 83.05 cycles
  FIGURE block_cycles 83

The check was seen to fail on a case with lag 4 (212 starved intervals). The register reset run now
plays the ``reg_reset`` case, whose marker after 20 blocks writes the reset values and is replaced by
a reset of ``reg_clk`` alone.

Assertions from a random start
------------------------------

With flops, memories and the testbench's variables started random, the assertions of
``search_control``, ``difference_array``, ``result_queue`` and ``candidate_unit`` failed at 0.5 ns,
before the reset had acted. Every module with assertions now keeps a ``reset_seen`` flag, set by its
first reset cycle, and checks only after it. All 12 runs passed from a start of all ones and from
random starts with seeds 2 and 3.

Coverage
--------

Coverage was already above the bars. Two branches of ``search_control`` were missed: the commit of a
block in the winner state with the next command waiting, and a decision that arrives while the
previous result still waits for the result queue. The workload case now has its commands waiting,
and the flood run now plays it with its own West beats instead of an empty map. Only East stalls
there, and East takes nothing for 600 cycles from the 100th result, so the result queue fills while
searched blocks reach their decisions. Every line and branch is now covered, with no exclusion.

Figures
-------

=========================  ==========================  ==========================
Figure                     Before                      After
=========================  ==========================  ==========================
Mutants, all               26 of 30 (86.7%)            28 of 30 (93.3%), verify_mut7
Mutants, control           14 of 20 (70%)              18 of 20 (90%), verify_mut7
Lines                      1337 of 1339 (99.85%)       1362 of 1362 (100%), verify_cov8
Branches                   478 of 480 (99.58%)         494 of 494 (100%), verify_cov8
block_cycles               365                         83, verify_bench7
Simulation of 12 runs      18.9 s                      8.3 s, verify_bench7
=========================  ==========================  ==========================

The mutant and bench figures before come from the first runs, and the coverage before from
verify_cov0, all with the testbench of 93f1588. The runs after were made on the RTL of ee9e08d with
this testbench.

Not run or not met: the gate-level runs, the four-state simulation and a mutant draw with another
seed. The winner latency mutant (27) and the three that no legal input shows (16, 92, 102) remain.

Survivors of full3, runs mut-04 and mut-05
------------------------------------------

The mutant group of full3 drew the same four survivors as the first run, under new numbers::

  survivor 17 (all): rtl/sram_64x256.sv:10: u_source_fifo.u_src_fifo[1].u_sram.write stuck at 1 at pin we_in of u_source_fifo.u_src_fifo[1].u_sram.u_macro
  survivor 27 (all): rtl/search_control.sv:570: 'winner_counting && winner_predicted' stuck at 1 in 'winner_counting && winner_predicted && list_done', in the logic of u_search_control.winner_measured
  survivor 92 (control): rtl/candidate_unit.sv:194: u_register_file.u_config_request_sync.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_candidate_unit.measure_step
  survivor 102 (control): rtl/vector_store.sv:286: u_register_file.u_config_request_sync.rst_n stuck at 1 in 'data_ready <= 1'b0;', in the logic of u_vector_store.data_ready

Blocks that are not counted (27). The counting rule gives an exact figure in two places. The first
block after a core reset is (0,0), for which no raster position was predicted, and nothing is
reconstructed yet, so its list is empty. Neither latency is counted, and LATENCY must still read 0
once BLOCKS reads 1. A ``new_picture`` block after a picture cut short is not at the predicted
position either, so it must leave the winner field as it was. The mutant counts both. The first
block took 6 cycles in the paced and core reset runs and 8 in the idle reset run, and the block
after the cut picture took 8, all within the bound.

The model now gives the rule as a flag per block, in a new file ``counted.hex`` of every case
(decision 10 in the model's notes), and its self-check holds the flags of four cases to the blocks
that the rule names. The other case files came out of the generator unchanged. A new case,
``paced``, has a picture of one CTU cut short after 21 blocks, a whole picture of 64 blocks, and 15
blocks of a third picture, whose first block follows the wrap of the raster order and is counted.
Block 21 has an odd number, so in the paced run its source is in before its command and the refetch
of its neighbors lies inside the count. The paced run now plays this case instead of ``short``.
Three runs hold the next command until LATENCY has been read:

=============  ===================================================================================
Run            Check
=============  ===================================================================================
paced          LATENCY reads 0 after the first block. After each of the 99 later blocks, the winner
               field is unchanged if ``counted.hex`` marks the block as not counted (block 21), and 1
               to 8 otherwise, and neither field falls.
core_reset     LATENCY reads 0 after the first block since each of the two core resets.
idle_reset     LATENCY reads 0 after the first block since the core reset.
=============  ===================================================================================

In the mutant groups of mut-04 and mut-05 the mutant failed the core reset run::

  ERROR at 3243.8 ns: LATENCY after the first block since the core reset: LATENCY reads 0x00000600, expected 0x00000000
  ERROR at 4558.8 ns: LATENCY after the first block since the short core reset: LATENCY reads 0x00000600, expected 0x00000000

A bench built from full3's mutated RTL also saw it fail the paced and idle reset runs (0x00000600
and 0x00000800 after the first block), while all twelve runs passed there without a mutant. With the
check of the first block taken out of a copy of the testbench, the paced run still caught the mutant
at the block after the cut picture::

  ERROR at 11288.8 ns: LATENCY reads 0x0000080d after block 21 and 0x0000060d before it, but that block is not counted

Every read ends before the next command is due, so the reads do not change the pace. The mean
interval of the paced run stayed at 517.79 cycles on the ``short`` case (mut-04), and is 514.08
cycles on the ``paced`` case (mut-05). A counted block is held to the bound and not to a figure,
because the specification gives only the bound and the model has no cycle timing. LATENCY holds a
maximum, so the count of a counted block shows only where it raises that maximum.

Lost resets (92, 102). The argument of the first run holds. During a reset ``list_start`` is low,
because ``command_waiting`` needs the core out of reset, and ``access_read`` is low from the second
reset cycle, because ``fetch_pending`` is reset. So ``measure_step`` is 0 after three reset cycles
and ``data_ready`` after two, and both hold their reset value when any reset of the specification's
minimum of four cycles ends. Every register that they feed has a reset of its own, is loaded in
every cycle, or is written again before its next use (``snapshot``, ``neighbor_vector``,
``corner_vector``), so nothing of the reset cycles is left when the reset ends. A copy of the
testbench tried this. It placed one core reset in the core reset run at each of 121 offsets, from 0
to 120 cycles after a command was accepted, which covers every phase of a block. With resets of 4
cycles, and of 3 cycles, one below the minimum, the design and mutants 17, 92 and 102 passed every
one of the 968 runs. A reset of 1 or 2 cycles fails the testbench's port and result checks on the
design alone, so it tells nothing about these mutants. The copy was a scratch build and is not one
of the runs.

Source FIFO write enable (17). The argument of the first run holds too. The extra writes of macro 1
happen only while a block is loaded, at the address being read in the same cycle. The macro returns
the old contents, and the slot is free from its pop on. The next block written into that slot writes
all four words of macro 1 (beats 2 and 3, 6 and 7, 10 and 11, 14 and 15) after the load has ended,
because a packed word waits behind a load, and the slot is not present before its last word. A probe
in a copy of the testbench counted 912 of the flood run's 1,312 load cycles (909 in the workload
run) in which the next block was already being written into the slot under load, so the runs reach
the case that matters. The reset sweep above did not show the mutant either. The macro pins are
inside the design, where the testbench must not look, so no check sees the extra write.

Both runs passed all three groups on the RTL of fa89e09. Each was made with::

  signoff run signoff/ibc_search.toml --only bench,mutants,coverage --out build/mut-04 -j 3

and ``--out build/mut-05`` for the second. Run mut-04 had the checks of the first block and
the ``short`` case in the paced run, and run mut-05 the present testbench, cases and model. The lines
are those of mut-05::

  PASS  bench        17 of 17 items passed, 182 s
  PASS  coverage     3 of 3 items passed, 182 s
  PASS  mutants      2 of 2 items passed, 535 s

====================  ====================  ====================  ====================
Figure                full3                 mut-04                mut-05
====================  ====================  ====================  ====================
Mutants, all          28 of 30 (93.3%)      29 of 30 (96.7%)      29 of 30 (96.7%)
Mutants, control      18 of 20 (90%)        18 of 20 (90%)        18 of 20 (90%)
Lines                 1362 of 1362 (100%)   1362 of 1362 (100%)   1362 of 1362 (100%)
Branches              494 of 494 (100%)     494 of 494 (100%)     494 of 494 (100%)
block_cycles          83                    83                    83
Simulation, 12 runs   8.57 s                8.56 s                8.93 s
====================  ====================  ====================  ====================

In all three draws mutant 24 was proved equivalent. The twelve runs of the present testbench also
passed in the four-state simulator, and the paced, core reset and idle reset runs there from random
starts with seeds 2 and 3. Not run: the gate-level group with this testbench and a mutant draw with
another seed. Mutants 17, 92 and 102 remain, because no legal input tells them from the design.

Release 3.0: mutant draws with other seeds
------------------------------------------

Sign-off's mutant group draws its 30 and 20 mutants from a seed, and the default draw had left only
survivors that no legal input shows. Draws with other seeds were made on release 3.0's RTL to see how
far that holds, each with::

  signoff run signoff/ibc_search.toml --only mutants --seed N -j 3 --out ...

Run r30-seeds-a used the testbench of commit c77f9e6 (release 3.0's second sign-off), r30-seeds-b that
of ab43eec and r30-seeds-c that of 7882da9, the present one. Caught mutants over all modules and in
control logic (bars 26 of 30 and 14 of 20):

==========  ==============  ==============  ==============
Draw        r30-seeds-a     r30-seeds-b     r30-seeds-c
==========  ==============  ==============  ==============
default     29, 18          29, 18          29, 18
seed 1      not run         25, 17 (FAIL)   28, 18
seed 2      25, 16 (FAIL)   28, 18          28, 18
seed 3      27, 17          30, 18          30, 18
seed 4      not run         27, 19          28, 20
==========  ==============  ==============  ==============

(The default draw of r30-seeds-a is that of r30-release3.) The survivors of r30-seeds-a and r30-seeds-b
that a legal input shows, and the test that now catches each on a copy of the RTL with the mutant:

- Old-block waits kept at single map positions (seed 2, indices 65 and 50) and the old-CTU test forced
  true: case old_waits in the ``config`` run, and a 2-CTU, 1-CTU, 2-CTU picture sequence at the end of
  late_west. First failures: block 161 of old_waits (map_count 33 for 34), block 434 of late_west.
- The searched bit of block (6,6) cleared at the start of the wrong half (seed 3): case stale_halves in
  the ``sensor`` run, block 123 (map_count 54 for 55).
- The width's bit 3 and the above store's address bit 5 (seeds 3 and 2): an 8-CTU picture at the end
  of config and a 5-CTU ``wide`` (blocks 119 and 358 fail). The odd CTU store's enable held high (seed 1):
  block (32,1) of ``wide`` is a copy of its above-left reference (block 264 fails).
- DEFAULT0 loaded in every cycle (seed 3): a DEFAULT0 write that lands while block (3,2) of config scores
  its list; the block's result is the same whichever block takes the write (block 99 fails).
- A setting transfer on every register write, and the sensor clocked on the falling edge (seeds 2 and 3):
  a write of SENSOR_CODE after a sensor reset must leave STATUS at 1, and a temperature change in each
  half of a ``sensor_clk`` cycle must reach ``sensor_code`` at the second rising edge after it.
- SENSOR_CODE decoded without address bit 4 (seed 1): a read of the unused address 0x38 must give 0.
- ``block_y`` bit 5 (seed 1): case tall, a picture 33 block rows high (block 327 fails).
- A beat that waits in the input stage behind a full write buffer losing its picture flag or leaving
  unwritten (seeds 4 and 1): no run had a real beat wait there, since every schedule sent West beats
  while the core was idle. The ``stalls`` runs now send rows 0 to 14 of block m once command m+D-1 is
  accepted, while that block is searched; a probe in a scratch copy counted 1,162 and 5,630 cycles with
  a real beat waiting, and both runs fail on each mutant.
- A wait at map index 8 ended by any late row, not row 15 (seed 4): case late_current, under a lag of 12,
  in the ``core_reset`` run (block 20 fails).

r30-seeds-c passed every draw. Its survivors, and why the testbench does not tell them from the design,
are in *ibc_search specification*, section Verification. The test for the height's bit 4 (seed 4)
catches that bit inverted at the register's output in a copy of the RTL, but the drawn mutant toggles
the bit in every cycle, and no list build of the cases falls in the wrong phase. The tests above were
seen to fail on their mutant copies only; the model's faults ``old_ctu_ignored``,
``old_wait_never_ends_at_N``, ``searched_clear_inverted_at_N``, ``above_right_width_bit3_low``,
``above_store_bit5_low`` and ``odd_store_always_enabled`` hold the cases to their mutants in the model's
self-check, and the other tests have no fault in the model.
