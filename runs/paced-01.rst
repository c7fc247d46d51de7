paced-01: the paced run at the pipe's rate
==========================================

The specification sets the pace at one block every 512 cycles, with West and North each carrying
16 beats a block. Power had been measured on the workload run only, which runs the engine at its
own interval of 83 cycles a block. The paced run already gave one command every 512 cycles, but its
streams came in bursts. Each block's 16 West beats went in back to back once the result that
released them was in, and the source of even blocks came 300 cycles after the command and that of
odd blocks 200 cycles before it. No part of any run had every stream at the rate of the
specification, so no run could give the activity for power at that rate.

The ``paced`` case now starts with its whole picture of one CTU (64 blocks), followed by the picture
cut short after 21 blocks and the 15 blocks of the third picture. The paced run sends that first
picture under the paced lag schedule of *ibc_search interface*, section Reconstructed map. Commands
come on slots 512 cycles apart, and North and West beats on slots 32 cycles apart, with East always
ready. The later pictures keep the bursts and the source before and after the command. LATENCY is
still read after every block. Block 64 is now the counted ``new_picture`` block after a whole
picture, and block 85 the uncounted one after the cut. Its number is odd, as that of block 21 was,
so its source is in before its command. The other cases came out of the generator unchanged, and
the model's self-check passes with the new counted blocks.

The run fails when a command or a North or West beat of the first picture is taken more than 8
cycles after its slot, or a result begins after the slot of the next command. The window, from the
slot of command 8 to that of command 56, must hold one result, 16 North and 16 West beats a slot.
Lines of the run in the bench group of paced01, on commit 23a95d6::

  blocks 1 to 99: mean interval 514.08 cycles
  paced window: command slots 8 to 55, 4369.0 to 28945.0 ns, 48 results, 468 to 544 cycles apart, 768 North and 768 West beats
  FIGURE paced_block_cycles 512
  FIGURE paced_start_ns 4369
  FIGURE paced_end_ns 28945
  51549 clk cycles, 300 East beats checked, 0 core resets

The run was seen to fail on three bad inputs, each on a copy. With the low bit of cost16 of block
30 flipped in a copy of ``expected.hex``, the run failed at that block. With the West slots of a copy
of the testbench moved 64 cycles later, the drain held every command from block 4 on. With the
result bound of a copy moved 432 cycles earlier, to 80 cycles after the block's own command, the
results of the longer searches failed it (the message still names the real slot). That shows the
check at work, not that the design can fall behind::

  ERROR at 15720.5 ns: block 30 (bx 6 by 3 tag 97) beat 0: cost16 got 111 expected 110;
  ERROR at 2355.5 ns: command 4 taken at cycle 2082, 34 cycles after its slot at 2048, so the pace of one block every 512 cycles is not met
  ERROR at 10088.5 ns: result of block 19 began at cycle 9815, after the slot of the next command at 10240, so the engine did not keep the pace

The mutant of the winner latency counter (number 27 of the draw) still fails the
paced run on both of its checks::

  ERROR at 343.8 ns: LATENCY after the first block: LATENCY reads 0x00000600, expected 0x00000000
  ERROR at 44048.8 ns: LATENCY reads 0x0000080d after block 85 and 0x0000060d before it, but that block is not counted

==========================================  ========================  ========================
Figure                                      Before (5662211)          After (23a95d6)
==========================================  ========================  ========================
Paced run, simulated                        51.5 us                   51.5 us
West beats of a block, first picture        16 back to back           one every 32 cycles
Source of a block, first picture            300 cycles after or 200   last beat 16 cycles
                                            before the command        before the command, one
                                                                      beat every 32 cycles
Steady window                               none                      4,369 to 28,945 ns,
                                                                      48 slots
``paced_block_cycles``                      none                      512
Paced run, wall time                        0.29 s                    0.28 to 0.48 s
Twelve runs, simulation                     3.6 s                     4.8 to 5.2 s
Mutants, all and control                    29 of 30, 18 of 20        29 of 30, 18 of 20
==========================================  ========================  ========================

The before figures come from a bench group run on commit 5662211, the mutants before from full4.
The after figures come from paced01 on commit 23a95d6, which also covered every line (1,378) and
branch (498) of the present RTL and left the same three mutants as mut-05 surviving. Wall times vary
with the machine's load, which was between 9 and 14 during paced01.

Not run: the power check on the paced run, which needs a final netlist of the present RTL, and the
gate-level runs of the new testbench. The paced run simulates 51.5 us against 39.6 us for the
workload run, so the power check's simulation of it takes about 1.3 times as long. That the early
West rows leave the snapshots of the lag schedule unchanged rests on the argument in the interface
and on the model agreeing with all 300 result beats of this case, and is not proved for other
cases.
