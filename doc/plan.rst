ibc_search specification
========================

``ibc_search`` finds intra block copy vectors for one pipe of a screen-content
encoder. For each 16x16 block it builds a list of at most eight integer
candidate vectors, scores each candidate against the reconstructed pixels of
the current and left CTU, refines around the best one, and returns the best
vector and cost for the block and for each of its four 8x8 quadrants. A
thermal and droop sensor sits inside the block, next to the difference array
that it watches. The block is flat, is built in the ASAP7 PDK for a 1.0 GHz
clock, and contains 21 SRAM macros and about 52,900 standard cells, against
a planned 50,000 (section Size).

The search follows the predictive motion estimation of *Power optimization
for H.263/MPEG-4 VLSI video coding* (section 3, Low-power motion estimation).
A few predictors are taken from vectors that were already found, the best of
them (V0) is kept, and eight points around V0 are scored, with the diagonal
points moved out from one to three pixels when V0 scores worse than a
threshold. The engine departs from that scheme in three ways. Its vectors
point into the reconstructed part of the current picture, so a candidate must
also be reconstructed before it is scored. Every point, the cross included,
is at an integer position. The cost adds lambda times the length of the
vector's code to the SAD. The source FIFO plays the part of the prefetch
buffer of section 4 of the same paper, so a block's source pixels are
normally in place before its search starts.

The ports, the command, result and register formats, and the outcome of
every conflict seen at the ports are specified in *ibc_search interface*.
The findings of the design review and the tests that cover them are listed
in *ibc_search design review*.


Rate and size
-------------

A pipe codes 3840x2160 pictures at 60 per second, which is 497,664,000
pixels per second (497.7 Mpixel/s). The clock runs at twice that rate,
995.3 MHz, rounded up to 1.0 GHz. A 16x16 block of 256 pixels then has 512
cycles, and the throughput target is one block every 512 cycles, sustained.
A picture has 240 x 135 = 32,400 blocks, or 1,944,000 blocks a second, so a
1.0 GHz clock gives 514.4 cycles a block and the 512-cycle target keeps 0.5%
in hand.

A block scores at most 16 positions (eight list entries and eight refinement
points), which is 4,096 absolute differences. Throughput alone would be met
by eight lanes. The lane count is set by latency instead, because every block
waits on two feedback loops that pipelining cannot remove. Refinement needs
V0, and the next block's list needs this block's winner. A candidate is read
in slices of ``LANES``/16 rows, and a slice never crosses row 8.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Rows in the slices of one candidate
     - Slices a candidate
     - Read cycles a block
     - Cycles a block (estimate)
   * - 48
     - 3, 3, 2, 3, 3, 2
     - 6
     - 96
     - 127
   * - 64
     - 4, 4, 4, 4
     - 4
     - 64
     - 95
   * - 80
     - 5, 3, 5, 3
     - 4
     - 64
     - 95

With four slices a candidate a block takes about 32 list reads, 13 cycles to
the first refinement read, 32 refinement reads, 10 cycles to the registered
winner and 8 cycles to the next list, 95 cycles in all. That is under a fifth
of the 512 allowed, so the datapath idles most of the time and its clock
gates close. Note that 80 lanes save no cycle over 64, because of the row-8
rule. The requirements accept 48 to 80 lanes, and ``LANES`` (in the package
``ibc_pkg``) is set after the first synthesis at full size to the value whose
cell count comes nearest 50,000.

The synthesis runs at SS gave 35,533, 37,709 and 39,825 cells at 48, 64 and 80
lanes, all below the plan, so ``LANES`` is 80 (runs synth-lanes48,
synth-lanes64 and synth-lanes80). The cycles a block in the table are estimates
from the pipeline below. The workload run measures the engine's own interval
between results, with the command queue never empty at steady state
(*ibc_search interface*, section Reconstructed map, CTU schedule). Over 320
intervals, none of which found the next command or source missing, it gave 83
cycles a block at 80 lanes, with a refinement latency of 13 and a winner
latency of 6 (bench group of the whole sign-off run full1). The estimate of 95
counts eight list entries and eight refinement points in every block, while 102
of the case's 328 blocks have a shorter list. Under the earlier lag schedule,
in which every command waited at least 256 cycles after the result before it,
the same run gave 364 cycles, the figure of the schedule and not of the engine
(bench group of sign-off at commit c56ba6c).


Block search
------------

Blocks are searched in the order of their commands, which is raster order of
16x16 blocks inside a 128x128 CTU and raster order of CTUs in the picture.
Block rows below the last block row of the picture are skipped, so the last
CTU row of a 3840x2160 picture has 7 block rows. A block at (bx, by), in
16-pixel units, lies in CTU (cx, cy) = (bx >> 3, by >> 3) at (ix, iy) =
(bx & 7, by & 7) inside it. Its top-left pixel is (X, Y) = (16bx, 16by).

A search has five phases.

1. Source load. The block's 256 source bytes move from the source FIFO into
   the source buffer, a 2048-bit register array beside the lanes, in four
   cycles. This overlaps the end of the previous block.
2. Candidate list. The raw candidates are checked against the rules below,
   and the first eight that pass form the list.
3. Predictive phase. Every list entry is read slice by slice and scored.
4. Refinement. Eight points around V0 are checked against the same rules and
   the survivors are scored.
5. Decision. The lowest cost wins, for the block and for each quadrant. The
   block winner enters the history and each quadrant winner is written to its
   four 4x4 units in the vector store.

A block whose list is empty skips phases 3 and 4. This is the normal case for
the first blocks of every CTU row and after a core reset. Its result has the
no-vector flag set, vectors of 0 and all-ones costs, the history is left as
it is, and its 4x4 units are written with the valid bit clear. A block whose
eight refinement points all fail the rules goes from phase 3 straight to
phase 5.

Lambda, the cost threshold, the two default vectors and the picture height are
taken as one set when a block's list build starts, and that set serves the
whole block. The picture size also decides the next raster position and whether
the next block's above-right neighbor exists, and these are taken when that
block's neighbors are read, during the block before it. A change of picture
size must therefore come with a ``new_picture`` command.


Candidate list
--------------

The raw list has 22 entries in this order: the left, above, above-right and
above-left neighbors, the 16 history entries from entry 0 (newest) to entry
15, default 0 and default 1. A neighbor is the vector stored for one 4x4 unit
of the vector store.

.. list-table::
   :header-rows: 1

   * - Neighbor
     - Unit holding pixel
     - Exists when
   * - left
     - (X-1, Y+15)
     - bx > 0
   * - above
     - (X+15, Y-1)
     - by > 0
   * - above-right
     - (X+16, Y-1)
     - by > 0, bx+1 < 8 x picture width in CTUs, and not (iy > 0 and ix = 7)
   * - above-left
     - (X-1, Y-1)
     - bx > 0 and by > 0

The above-right exception covers the block of the next CTU that is not
searched yet. A neighbor that does not exist, or whose stored unit has its
valid bit clear, gives no raw candidate, and neither does an invalid history
entry.

A raw candidate v = (vx, vy) points at the 16x16 reference block whose
top-left pixel is (X+vx, Y+vy). It is dropped when it breaks any of these
rules.

1. Inside the area. X+vx >= 128(cx-1) when cx > 0, or >= 128cx when cx = 0.
   X+vx+15 <= 128cx+127. Y+vy >= 128cy. Y+vy+15 <= min(128cy+127,
   16 x picture height in block rows - 1). The area ends with the current CTU,
   so no reference leaves the picture on the right.
2. Reconstructed. Every 16x16 block of the area that the reference touches
   has its bit set in this block's map snapshot.
3. Not overlapping. It is not the case that \|vx\| < 16 and \|vy\| < 16.
4. Not a repeat. It differs from every earlier raw candidate that exists,
   whether that one was kept or dropped.

The first eight raw candidates that pass form the list, in raw order. A
repeat of a dropped candidate fails the same rule as the first one did, so
comparing with the kept entries alone gives the same list. Stored vectors
are 9-bit vx and 8-bit vy in two's complement, and any value outside vx in
[-255, 127] and vy in [-127, 127] fails rule 1.

The map snapshot is a copy of the reconstructed map taken once per block, in
the cycle after the block starts, so that the clear of an incoming half in the
start cycle has landed. The candidate rules and the refinement rules of the
block both use it, and the number of its set bits is returned as ``map_count``.
How the testbench makes the snapshot predictable is given in *ibc_search
interface*, section Reconstructed map.


Scoring and decision
--------------------

A slice holds ``LANES``/16 rows of 16 pixels and never crosses row 8, so each
slice belongs to the top or to the bottom quadrants (slice rows are given in
the table of section Rate and size). Quadrant q is 0 top-left, 1 top-right,
2 bottom-left and 3 bottom-right.

* SAD16 is the sum of \|source - reference\| over the 256 pixels, and SADq
  the sum over quadrant q's 64 pixels.
* bits(v) = ue_len(se(vx)) + ue_len(se(vy)), where se(v) = 2v - 1 for v > 0
  and -2v for v <= 0, and ue_len(k) = 2 floor(log2(k + 1)) + 1.
* cost16 = SAD16 + LAMBDA x bits(v), 17 bits. costq = SADq + LAMBDA x
  bits(v), 15 bits. LAMBDA has 8 bits.

Neither cost can overflow. The largest code is 17 + 15 = 32 bits (vx = -255,
vy = -127), so the rate term is at most 8,160, cost16 at most 73,440 against
131,071 and costq at most 24,480 against 32,767. The all-ones costs of a
no-vector block are therefore above any scored cost.

V0 is the list entry with the lowest cost16, the earlier entry on a tie. The
refinement points around V0 are taken in this order:

  (0, -1), (-1, 0), (+1, 0), (0, +1), (-d, -d), (+d, -d), (-d, +d), (+d, +d)

with d = 3 when cost16(V0) > THRESHOLD and d = 1 otherwise. A point that
fails rule 1, 2 or 3, with the block's snapshot, is skipped. Points are not
checked for repeats. Rule 1 is evaluated before a point is narrowed to 9 and
8 bits, and it rejects every point outside the stored ranges.

List entries take indices 0 to n-1 in list order, and the refinement points
that survive take indices from n upward in point order. The lowest
cost wins, the lowest index on a tie, separately for the block (cost16) and
for each quadrant (costq). The result format is given in *ibc_search
interface*, section Results.

From release 1.1 the result also gives the block winner's origin. Each list
entry carries its raw position (section Candidate list) through scoring, and
each refinement point its place in the point order above. The origin is
taken by the same comparisons that take the block winner's vector and cost.
A list entry that wins sets the raw position and clears the refinement bits,
and a point that wins sets the refinement bit and its place and keeps the
raw position. Since every list entry is scored before any point, the raw
position is always that of V0. The field is given in *ibc_search
interface*, section Results.


History
-------

The history holds 16 entries of (vx 9 bits, vy 8 bits) with a valid bit. The
block winner is inserted in one cycle, only when the list was not empty. If a
valid entry equals the winner, that entry moves to entry 0 and the entries
before it move down by one. Otherwise every entry moves down by one, entry 15
is lost and the winner becomes entry 0. A command with ``new_ctu_row`` or
``new_picture`` set clears the history before that block's list, and so does
a core reset. The engine does not detect a new CTU row by itself and relies
on these flags (*ibc_search interface*, section Commands).


Vector store
------------

The vector store keeps the winners per 4x4 unit for the current and left CTU
and for the bottom unit row of the CTU row above. A unit entry is 32 bits:
bit 31 valid, bits 16:8 vx and bits 7:0 vy, the other bits 0.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Address and lane
   * - ``u_vec_ctu[i]``
     - units of the CTU with cx & 1 = i
     - unit (ux, uy) of the CTU at address 8uy + (ux >> 2), lane ux & 3
   * - ``u_vec_above``
     - bottom unit row of the CTU row above
     - global unit x at address (x >> 2) = bx, lane x & 3

Lane j of a 128-bit word is bits 32j+31 to 32j. A block's 16 units are the
four words 8(4iy + k) + ix for k = 0 to 3. After a block, quadrant q's winner
goes to the four units of that quadrant, two in each of two words. A block
with iy = 7 also writes its k = 3 word to ``u_vec_above`` at address bx. No
block of a partial last CTU row writes ``u_vec_above``.

The neighbors of the next raster position are read while the current block
is searched, without waiting for the next command. This keeps the vector
store reads out of the winner latency. Only a ``new_picture`` command can
break raster order, and then the neighbors are read after the command (the
first block of a picture has none). Two neighbors need special handling.

* Left bypass. When the next block is (bx+1, by) in the same CTU, its left
  unit belongs to the current block's bottom-right quadrant, which is not yet
  written. The quadrant 3 winner is then taken from the decision instead of
  from the store.
* Corner register. The above-left unit of the first block of a CTU at iy = 0
  lies in a ``u_vec_above`` word that the previous CTU's last block row has
  overwritten. The unit is saved in a register when block (8cx+7, 8cy) reads
  it as its own above neighbor.


Reference store and reconstructed map
-------------------------------------

The reference store holds the 256x128 luma area of the current and left CTU.
Area coordinates are the picture's modulo 256 in x and 128 in y (ax, ay), so
the current CTU lies in half cx & 1 and the left one in the other half. A
word holds 8 pixels, the lowest x in bits 7:0. Word column c = ax >> 3 (0 to
31) of area row r = ay lies in bank (c + 3r) mod 16 at address {r[6:0],
c[4]}. A slice of up to five rows and three word columns then falls in
distinct banks and is read in one cycle. The crossbar rotates the 16 bank
outputs by (c0 + 3r0) mod 16 and the byte aligner shifts each row by x mod 8.

Reconstruction writes share one 64-bit write bus and go only to banks that the
slice read of the same cycle leaves idle. Slice reads never wait. A West beat
of 16 pixels becomes two bank words (c even and c + 1), which always lie in
different banks. ``recon_writer`` holds an input stage of one beat, a buffer of
two beats and one word register, and writes the words in order. The bank map
keeps every bank idle in at least one slice of every candidate, for every
``LANES`` and every alignment, so a bank can be busy for at most 2s - 2 slice
cycles in a row (s slices a candidate) and a word waits at most 2s - 1 = 7
cycles at 80 lanes. An accepted beat has at most five words ahead of it, so its
second word reaches its bank within about 7 x 7 = 49 cycles plus the two
register stages. This bound is derived from the RTL and not measured. It lies
well inside the 256 cycles that both testbench schedules wait (*ibc_search
interface*, section Reconstructed map).

The reconstructed map has one bit for each 16x16 block of the area, 128 in all
(bit 16 x block row + block column, in area block units). A block's bit is set
when the second word of its row 15 (c odd, r mod 16 = 15) is written into its
bank, not when the West beat is accepted. A clear of the same bit in the same
cycle wins over the set. When the search moves to a new CTU, the half that it
takes over is cleared after the last block of the old CTU has applied its
refinement rules and before the new CTU's first list build. A ``new_picture``
command always counts as a move to a new CTU, so half 0 is cleared even when
the picture before was cut short inside CTU (0, 0). A West beat whose CTU is
neither the current nor the left CTU of the same CTU row is accepted and
dropped, and so is a buffered word whose CTU stopped being current or left
before its bank write, or whose half is cleared while it waits.

The filter compares CTU coordinates only, and West beats carry no picture, so
``recon_writer`` draws the line between two pictures itself, at the start of
the new picture's first block. The beat in the input stage, a beat accepted in
that cycle and both buffer entries lose their picture flag, and the word
register's word is dropped from the next cycle, so every word still held is
dropped. A searched map of 128 bits, indexed like the reconstructed map, sets
a block's bit in the cycle after the block starts and clears its half when the
block starts a new CTU. At the start of a new picture the old map takes every
block that is searched and not reconstructed, and the current CTU of the
picture that ends becomes the old CTU. A block whose row 15 has its first word
out of the buffer head, or its second word in the word register, is left out,
because that row is dropped or written at the start and the master sends no
more of the block. The buffer head judges a beat at its first word. A beat of
the old CTU or the CTU left of it in the same CTU row whose bit is set in the
old map is old, and both its words are dropped. Once the first word of a row
15 without the picture flag has left the head in one of those CTUs, the
block's bit in the old map clears, whether the beat was old or was still held
at the start, so the new picture's beats at that position are kept from then
on. Searched bits of a half that the previous picture did not take over belong
to an older picture and lie in no CTU that an old beat can match. A core reset
clears both maps. The design relies on the West master rules of *ibc_search
interface*, section West beats, and the reference model applies the same rule.

``map_count`` counts every set bit of the snapshot. That includes bits of a
CTU that is neither current nor left, such as the last CTU of the CTU row
above, until a later CTU takes over its half. Rule 1 keeps such blocks out of
every list.


Source FIFO and command queue
-----------------------------

North pixels arrive as 16 beats a block, rows 0 to 15 in order. The source
FIFO packs beats 2k and 2k+1 into one 256-bit word (beat 2k in the low half).
Rows 4j and 4j+1 go to ``u_src_fifo[0]`` and rows 4j+2 and 4j+3 to
``u_src_fifo[1]``, both at address 4 x slot + j for slot 0 to 15. A block's
source is present when all 16 of its beats are written. A source load reads
both macros at one address per cycle and delivers four 512-bit beats of four
rows each into the source buffer. The command queue holds 16 commands of 32
bits. Commands and source blocks pair by order.


Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``recon_writer``
     - West port, write buffer, reference bank writes, reconstructed map
   * - ``source_fifo``
     - North pixel port, packing of two beats to 256 bits, two 64x256 SRAMs
   * - ``command_queue``
     - North command port, 16 entries of 32 bits
   * - ``search_control``
     - block phases, slice sequencing, latency counters and their assertions
   * - ``candidate_unit``
     - neighbors, history, defaults, candidate rules
   * - ``vector_store``
     - three 256x128 SRAMs, winner writes, neighbor reads, corner register
   * - ``reference_store``
     - 16 bank SRAMs, bank addresses, bank crossbar, byte aligner
   * - ``difference_array``
     - source buffer, ``LANES`` absolute differences, adder tree, quadrant sums
   * - ``cost_decision``
     - costs, V0, refinement points and their rules, winners
   * - ``result_queue``
     - East port
   * - ``register_file``
     - South register port, configuration and status, crossings to ``clk``
       and ``sensor_clk``
   * - ``sensor_control``
     - ``sensor_clk`` domain, sensor enable and trim, code capture

SRAMs, clock gates, synchronizers, the sensor and the revision's tie cells
are reached only through wrappers (``sram_256x64``, ``sram_256x128``,
``sram_64x256``, ``clock_gate``, ``sync_2ff``, ``reset_sync``,
``sensor_wrapper``, ``revision_tie``). ``revision_tie`` gives bits 15:0 of
the ID register, one kit tie cell a bit, and synthesis keeps each of them, so
that a metal-only change can set the revision (section Spare cells and
revision).


Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``u_ref_bank[0..15]``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 256x128 luma area, 8 pixels a word
   * - ``u_vec_ctu[0..1]``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - winners of one CTU, four units a word
   * - ``u_vec_above``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - bottom unit row of the CTU row above, 240 words used
   * - ``u_src_fifo[0..1]``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 16 source blocks, four words of each in each macro

Every SRAM is single-ported and its output is unknown in any cycle after one
in which it was not read, so no control decision uses read data that was not
read in the previous cycle. The fakeram views have typical timing only. Their
timing carries a 10% derate, and every figure that rests on them is an
estimate.


Pipeline and latency budgets
----------------------------

The search core issues a slice request in cycle t, and the bank address and
enable reach the bank pins in cycle t+1, which is cycle 0 below. The quadrant
SADs of a candidate are valid 9 cycles after the request of its last slice.
The datapath never stalls.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - bank address and enable at the bank pins
   * - 1
     - bank data registered at the crossbar
   * - 2
     - crossbar rotates the 16 banks by (c0 + 3r0) mod 16
   * - 3
     - byte aligner shifts each row by x mod 8, lane operands registered
   * - 4
     - absolute differences
   * - 5, 6
     - adder tree to the slice's left and right sums
   * - 7
     - quadrant accumulators, SADs complete after the last slice
   * - 8
     - costs, with the rate term computed when the candidate was chosen
   * - 9
     - V0
   * - 10
     - refinement points from V0 and the threshold compare
   * - 11
     - rules of the points, first surviving point selected
   * - 12
     - bank addresses of that point
   * - 13
     - first refinement read

The refinement loop spends 13 of the 14 cycles allowed from the last
predictor read to the first refinement read. ``cost_decision`` and the
refinement logic sit in the channel beside the adder tree, so no stage of
this loop crosses the die. The winner is registered in cycles 8 and 9 after
the last refinement read. The history update, the next block's rules and its
list then fit in the 8 cycles allowed, because the next block's neighbors
were read during the current search.

The source load starts with a pop of the source FIFO no earlier than 4 cycles
after the previous block's last slice request, and the four source beats land
in cycles pop+2 to pop+5. The previous block's last differences are formed
5 cycles after its last slice request, at least one cycle before the first
beat lands, so its source rows are never overwritten while in use. The new
block's first slice is requested no earlier than pop+1, and its differences
at pop+6 find all four beats in place.

``search_control`` measures two latencies, and its assertions hold them and one
rule of the source load in every simulation.

* Refinement latency. Cycles from the bank cycle of a block's last predictor
  slice to the bank cycle of its first refinement slice, counted only for a
  block that has both. It must be at most 14.
* Winner latency. Cycles from the later of two events (the block's winner is
  ready to commit, or the next command and its source are both present) to
  the next block's list being complete. It must be at most 8. A block whose
  command is not the predicted raster position is not counted. No position
  is predicted for the first block after a core reset, so it is not counted
  either. A block commits once its winner is registered and the result queue has taken the
  previous result, so a wait for East is not counted.
* Source load. No source pop comes within four cycles of a slice request,
  which keeps the previous block's source rows in place.

The largest value of each since the core reset is readable in the LATENCY
register. Every bench run reads it at its end and holds it to 14 and 8, and
the stalls runs also do so at every read during traffic, and the paced run
reads it after every block. The workload run
prints the two as ``FIGURE refine_latency N`` and ``FIGURE winner_latency N``,
and it prints ``FIGURE block_cycles N``, the mean interval between the first
result beats of consecutive blocks with East always ready. Only intervals whose
command and source were both accepted at least 8 cycles before the previous
result began are counted, the intervals that the CTU schedule or a register
write holds back are left out, and the run fails if fewer than 100 intervals
count or any interval finds an input missing. Sign-off compares the figures
with the targets as ``bench_max_refine_latency`` (at most 14),
``bench_max_winner_latency`` (at most 8) and ``bench_block_cycles`` (at most
512).


Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.000 ns
     - everything but the two below
   * - ``reg_clk``
     - 5.000 ns
     - ``register_file``
   * - ``sensor_clk``
     - 20.000 ns
     - ``sensor_control`` and the sensor

The three clocks are asynchronous to each other. The setup uncertainty is 3%
of the period (30 ps, 150 ps and 600 ps) and the hold uncertainty 10 ps.

Every crossing carries held data under a request and acknowledge handshake
through ``sync_2ff``. The configuration (PICTURE, LAMBDA, THRESHOLD,
DEFAULT0, DEFAULT1) goes from ``reg_clk`` to ``clk`` as one bundle. A write
that arrives while a transfer is in flight is kept pending and sent after the
acknowledge, so no write is lost at any clock ratio, and ``reg_ack`` does not
wait for it. Sensor enable and trim go from ``reg_clk`` to ``sensor_clk`` in
the same way. Status (configured flag, latencies, block count) returns from
``clk`` to ``reg_clk`` as a held bundle under its own handshake, sent again
and again. The sensor code is captured in ``sensor_clk`` and returns to
``reg_clk`` as a held bundle under a handshake.


Resets and modes
----------------

Each domain has its own active-low reset pin (``rst_n``, ``reg_rst_n``,
``sensor_rst_n``). The pin is sampled by the two flops of ``reset_sync`` on
its own clock, and every other register resets synchronously from that
output. No register has an asynchronous reset, so the ASAP7 scan flops serve
throughout, and the clock must run while its reset is asserted. A reset must
last at least four cycles of its own running clock. Every clock gate is
forced open while its domain is in reset, so gated registers reset too. Wide
datapath registers have no reset, and every valid, ready, state register and
counter has one. The two flops of each ``sync_2ff`` have none, so that a
domain leaves its reset seeing the other domains' levels as they are, and a
handshake sender waits after its own reset until the receiver can no longer
take a request that the reset dropped (*ibc_search interface*, section
Resets). While a domain is in reset, every valid and ready that it
drives is low. What a reset of one domain alone does, what the other
domains see, and how the three resets are ordered at power-up are specified in
*ibc_search interface*, section Resets.

The core has a configured flag, cleared by a core reset and set when a
configuration transfer lands. ``north_cmd_ready`` stays low while it is
clear. The register file sends the configuration again for as long as it
sees, through ``sync_2ff``, that the core is not configured, and also after
its own reset. Because the core's flag is a level that falls only when a
transfer lands, a core reset shorter than a ``reg_clk`` period is not missed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - all three at 10.000 ns from the tester

Only these two modes are timed. In ``shift`` the setup uncertainty is 300 ps.


Scan
----

The block has full scan in 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``),
balanced to within one flop. The chains are stitched in the layout flow, so
``scan_out`` is tied low in the RTL, and each chain reaches its ``scan_out``
through an AND with ``scan_en``. A chain crosses from one clock domain to
another only through a lockup latch and never ends on the first stage of a
synchronizer. Clock gates are ASAP7 ICG cells whose test enable is ``scan_en``,
except the sensor's own clock gate, whose test enable is tied low. The reset
synchronizers are bypassed while ``test_mode`` is 1. While ``test_mode`` is 1
the sensor's clock pin is gated off, and its enable and ``sensor_code`` are
held low, because the sensor is rated at 50 MHz and is not scanned.


Floorplan
---------

The outline is fixed at RTL freeze. The RTL is frozen at commit ee9e08d, whose
reset bypass built from kit cells is the last change to any RTL file. From then
on, a change of the RTL needs a reason from a report, a review or a failing
test.

The core is sized for 46% starting utilization in a 1.4:1 rectangle. With
h = sqrt((cell area + macro area) / 0.46 / 1.4), the height is h, but at least
196 um, rounded up to whole rows (0.27 um), and the width of the frozen outline
is 1.4 x h rounded up to whole sites (0.054 um). The cell area is that of the
synthesized netlist, measured by the cells' LEF outlines.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 16 ``fakeram_256x64`` at 16.72 x 42.0
     - 11,236
   * - 3 ``fakeram_256x128`` at 16.72 x 84.0
     - 4,213
   * - 2 ``fakeram7_64x256`` at 33.25 x 46.8
     - 3,112
   * - sensor at 14 x 10
     - 140
   * - standard cells of the frozen RTL, 38,063 cells (route-05)
     - 6,013
   * - total
     - 24,714

At 46% the core is 24,714 / 0.46 = 53,726 um2, so h is 195.90 um and 1.4 x h
is 274.26 um. Rounded up to 726 rows and 5,079 sites the core is 274.266 x
196.02 um (53,762 um2, 46.0% at the start), and with 2.16 um around it the die
is 278.59 x 200.34 um. Because the width follows from the unrounded height and
the height is rounded up to a row, the frozen core is 1.3992:1. The 196 um floor
leaves the row count as it is, since 195.90 um already rounds up to 726 rows.
The flow applies the floor before it takes the width, so an outline derived
again from the same area would be 1.4 x 196 = 274.4 um wide (5,082 sites). The
frozen settings keep 5,079 sites.
The placements of the RTL before the kit-cell bypass came to the same outline
(place-09, and route-04 with 6,005 um2 of cells). Macros and the sensor take
35% of the core. The synthesized cells fill 17% of the 34,880 um2 left after
the macros and the sensor with its halo, and the routed cells 22% (7,670 um2,
route-05), so the rows have room for the buffering of the 1,024-bit read path.

The floorplan settings hold the frozen core width and height (274.266 and
196.02 um), so the flow no longer derives the outline from the synthesized
cell area. With both left empty it derives them again.

The plan's first estimate, 50,000 cells at about 0.15 um2 (7,500 um2), gave
26,201 / 0.46 = 56,960 um2 and a core of 283 x 202 um. Synthesis gave fewer
cells than planned (section Size).

The 16 banks stand in four columns of four around a central channel 60 um wide.
The two inner columns face the channel, and the two outer columns stand 6 um
behind them and face the same way, so the two west columns are mirrored (MY)
and the two east ones are not (R0). The nets of an outer bank cross the inner
bank beside it on M6. The bank group is 4 x 16.72 + 2 x 6 + 60 = 138.9 um wide.

Every macro origin lies on the site and row grid, and every signal pin of a
macro lies on an M4 track, because the router reaches an SRAM pin, which is one
M4 wire (0.024 um) high, only along a track. The M4 tracks run every 0.048 um
from 0.012 um, and the SRAM pins lie 0.012 um above multiples of 0.048 um in the
macro, so an SRAM origin must be a multiple of 0.048 um as well as of the 0.27
um rows, that is a multiple of 2.16 um. The sensor's pins are 0.12 um high and
hold a track in every row, so the sensor keeps the row grid alone. The
floorplan places each macro with FIXED status, and no later stage moves it.
Every stage from placement to the finish stops when a macro is off its grid or
stands elsewhere than in the floorplan's DEF.

Macros are at least 6 um apart. On the 2.16 um grid the banks of a column are
therefore 49.68 um apart, origin to origin, with gaps of 7.68 um. A column of
four is 4 x 42 + 3 x 7.68 = 191.04 um high. It stands 0.66 um below the north
edge, the nearest position on the grid, over a strip along the south edge for
the register file, which sets the 196 um floor of the height. In the frozen
outline that strip is 4.32 um high, and the register file's region fills it
across the core, 3.3 um high. A strip under 6 um between a macro and the core
edge must be closed, which means that it lies under a hard placement blockage
and holds no row. Macros keep R0 or MY.

A gap under 14 um between a macro and another macro or the core edge is closed
to cells from the floorplan on. It gets a hard placement blockage, and the rows
under every hard blockage are cut before the taps go in, so the legalizer finds
no site there for any later cell (clock tree, port, repair and hold buffers,
taps or fill). The same holds for the pockets where the gaps between four
macros cross (6 x 7.68 um where the gap between two bank columns meets a gap
within a column), for the pockets between such a gap and the core edge, and
for the corner between two edge strips of one macro. They are closed like the
gaps around them, and the floorplan holds 97 blockages where it held 52 (commit
9ec9bbe). No cell of any kind may stand in a gap, a pocket or the sensor halo
at any stage, and every stage from the floorplan to the finish stops on one.

The crossbar and the aligner sit at the vertical middle of the channel, the
difference array around the sensor below them and ``cost_decision`` below the
array. The three vector store macros stand side by side in the north-west
corner, facing east. ``recon_writer`` takes a 25 um strip along the west edge
beside the West pins, and the vector store's logic and ``candidate_unit`` lie
between that strip and the banks, under the vector SRAMs. The two source FIFO
macros are stacked in the north-east corner, facing west, with the logic of the
source FIFO and of ``command_queue`` between the banks and the FIFO under the
North pins. ``result_queue`` lies east of the banks near the East pins. The
register file and the reset synchronizers lie along the south edge. Each of
these units is held in its own placement region, because the placer otherwise
drew the result queue and the register file 130 um from their pins (place-05)
and the west units into the channel (place-08). Each interface has its pins on
its own edge (*ibc_search integration notes*, section Ports and budgets). The
West pins stay below the vector store, the East pins below the source FIFO and
the North pins east of the banks.

From release 2.0 the signal pins are not placed again for the changed netlist.
They are placed from a table generated from the committed summary of release
1.1's abstract, so every pin keeps release 1.1's layer, shape and place.
``make check-abstract-release`` compares the outline, every pin shape and the
obstructions of the reserved M7 tracks in the hand-off LEF with that summary,
and fails on any difference. ``make check-abstract-release-bad`` moves ``clk``
by one track in a copy and must fail.

The sensor (14 x 10 um, signal pins on M4 along its south long edge, supply
pins on M5) stands in the middle of the channel, its center 30 um below the
aligner, with its pins facing south. At 20 um the difference array's region
reached the channel's middle and split the reference store's logic above and
below it (place-05). The whole ``difference_array`` module, source buffer
included, is placed in a region of the channel's width laid out symmetrically
about the sensor's center, sized for its cells at 55% density, so that the
module's cell centroid falls close to the sensor's center against the 20 um
allowed. The placement check averages the cells of exactly that module. The 3
um halo makes the sensor's footprint 20 x 16 um. It is a hard placement
blockage and a routing blockage on M1 to M5, open only in the pin opening below
the signal pins. The opening holds one M5 corridor under each signal pin, as
wide as the pin and 0.1 um on each side, and a band of M4 along the pins, 0.6
um deep, closed at both ends. The sensor's nets leave their pins on M5 and jog
on M4 below the halo. Other nets find only dead ends there, where an opening
left fully open was taken as channel space by 13 other nets (route-08). No
clock net but ``sensor_clk`` crosses the halo on any layer. The
``sensor_control`` cells are kept in a box just below the halo, under the pin
opening.


Layers and routing capacity
---------------------------

Signals use M1 to M7, and M8 and M9 carry VDD, VSS and AVDD only. The
fakeram macros obstruct M1 to M4, so M5 (vertical), M6 (horizontal) and M7
(vertical) cross them. Each bank has 139 signal pins on its channel-side
edge. The nets of an outer bank cross the inner bank beside it on M6, which
has 42 / 0.064 = 656 tracks over the bank's height, so they take about 21% of
those tracks.

Every third M7 track (tracks 0, 3, 6 and so on of the block's M7 grid, pitch
0.064 um, first track at 0.016 um) is left to the top level for the frame-store
bus that crosses the block. The flow blocks those tracks and puts no pin, via
pad or fill on them. Across the 278.59 um of the die there are 4,353 M7 tracks,
of which 1,451 are reserved, the count that the floorplan check and the
abstract give. In the 60 um channel the vertical
capacity is 1,250 M5 tracks and 625 usable M7 tracks (937 before the
reservation), before power straps, for a read path of 1,024 bits that has to
run up to half a column height to the aligner. Beside the sensor the halo takes
416 of the channel's M5 tracks over a height of 16 um, and M7 stays open above
it so that no reserved track is closed.


Power and IR drop
-----------------

The grid has M1 and M2 rails, M5 and M6 straps every 2.7 um, thin M7 straps on
free tracks every 48 tracks (3.07 um), and an M8 and M9 mesh of 2 um straps (the
layers' maximum width) every 10.8 um for each rail. No supply shape or via pad
lies on a reserved M7 track. The SRAMs join the grid through their M4 pins. For
the drop analysis the block is fed from bumps above it, VDD and VSS every 50 um
in each direction (24 VDD and 20 VSS bumps over the frozen die), and one AVDD
bump above the sensor. A bump is a 16 um pad. It feeds every M9 strap of its
net that it covers, at points 2 um apart over the pad's height.

The static drop on each rail must stay within 2% of 0.7 V, which is 14 mV. The
SRAMs count 2 mW each for ``fakeram_256x64`` and 3 mW each for the larger
macros, 47 mW or 67 mA at 0.7 V in all. The cells' share comes from the power
of the final netlist on the workload run's activity, in the window given below,
so the drop is judged at the workload's power. That is the highest activity of
the testbench's runs, and it is not shown to be the block's worst case. The
sensor draws 0.4 mA (0.28 mW) on AVDD.

Power is stated at TT for two activities, both taken from gate-level runs of
the final netlist with extracted parasitics and without glitches.

- The workload run from its first command to its last result beat
  (``workload_start_ns`` to ``workload_end_ns``). In ``+test=workload`` this
  window runs from 275 to 39,253 ns and holds 328 blocks in 38,978 cycles, 119
  cycles a block on average. The search itself takes 83 cycles a block
  (``bench_block_cycles``) between the loads of each CTU's West beats. The
  CTU schedule holds a group's second command until the group's West beats are
  all accepted and W cycles more, and the search is idle meanwhile.
- The paced run's steady window (``paced_start_ns`` to ``paced_end_ns``, 48
  slots of 512 cycles), with West and North beats every 32 cycles on average,
  which is the rate of one pipe coding 3840x2160 at 60 fps.

Each is split into the SRAMs, the clock network (the clock buffers and clock
gates, found as the drivers of clock nets), the other standard cells' dynamic
power and the standard cells' leakage (``make power-split`` and ``make
power-paced``). The SRAMs are counted once in each total, either by their views
(the fakeram Liberty, typical only) or by the figures above, and the two totals
are given side by side. Sign-off's own ``power_mw`` adds both SRAM figures,
because the IR-drop check adds the figures above to the views' power, so it
counts the SRAMs twice and is not quoted as the block's power. All power
figures are estimates, since the SRAM views are typical only and carry no
state-dependent power.

AVDD reaches the sensor's M5 pin through its own via stack, V5 to V8. With the
kit's via resistances (11.8, 8.2, 8.2 and 6.3 ohm) a stack of single cuts is
34.5 ohm and would drop 13.8 mV of the 14 mV at 0.4 mA. With at least four
cuts on every level the stack is 8.6 ohm and drops 3.5 mV, which leaves 10.5
mV for the M8 and M9 wires from the bump and for the pin.

The 2% is measured from ideal sources at the bumps. Any drop in the top level
ahead of the bumps adds to it, as described in *ibc_search integration
notes*, section Supplies and bumps.

The static drop of full1, from one point a bump on a grid half as dense, met
the limit on AVDD only (6.6% on VDD, 9.3% on VSS). The grid and the bump model
above took both core rails under 1% (ir-01). The drop of full4 on route-13:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Limit
   * - AVDD
     - 4.33 mV (0.62%)
     - the sensor's macro
     - met
   * - VDD
     - 5.46 mV (0.78%)
     - a leaf buffer of ``clk`` (``clkbuf_leaf_5_clk``), between the two west bank columns
     - met
   * - VSS
     - 5.50 mV (0.79%)
     - the SRAM of source FIFO macro 0, in the north-east corner
     - met


Size
----

The planned size was 50,000 cells first, with the lane count as the main
lever. At 80 lanes, the most that the specification allows, the frozen RTL
synthesizes to 38,041 cells (full4), 10,286 of them registers, so the planned size was
corrected to about 40,000 synthesized cells at 80 lanes, and the sign-off
limits put the ceiling at 80,000, twice that. The flops are swapped for scan
flops, and placement adds the scan enable tree, lockup latches and repair
buffers, for 43,477 cells without taps. The clock trees, the port buffers and
the repair of the routed database, with its 20 ps hold margin, bring the routed
layout to 52,513 cells of 7,952 um2 at 49.6% (all route-13). Release 2.0's
RTL synthesizes to 38,115 cells, and its routed layout, with 1,441 spare cells
and revision spares of 166 um2, holds 52,860 cells of 8,041 um2 at 49.7% (r2b).
The figures rest on the typical-only fakeram views and on the sensor's own
views, so they are estimates.


Spare cells and revision
------------------------

From release 2.0 the layout is prepared for metal-only changes after
tape-out. Groups of spare cells are spread over the standard-cell area, and
the revision field of the ID register (bits 15:0) comes from one tie cell for
each bit with a spare tie cell of the other level beside it. The placement
stage inserts both after scan stitching, so no spare joins a scan chain, and
no later stage sizes, moves or removes them.

A group holds the cells that a late fix of this design is most likely to
need, in RVT, the flavour of 38,440 of the 43,152 cells placed when the spares
are inserted (spares-04). The cells have the smallest drive that the design
uses, since it bars the xp cells, and the XOR2x2 is smaller than the XOR2x1 in
this kit. The kit has no 2:1 multiplexer, so an AO22x1 stands in for one.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - inverters, one of them for the multiplexer's select
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - buffer
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - two-input gates
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (``_ASAP7_75t_R``)
     - 1 each
     - complex gates
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 2:1 multiplexer, with the data on A1 and B1, the select on A2 and the
       select inverted by a spare inverter on B2
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - exclusive or
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - flop, the scan flop of the design
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the group low

The cells of group N are named ``spare_gNNN_KIND_I`` (``spare_g017_nand2_0``,
``spare_g017_flop_0``) and ``spare_gNNN_tie``, and the group's tie net is
``spare_gNNN_low``. Every input of the group is on that net, the flop's D, SI,
SE and CLK included, and every output is open. The 15 cells are shared over
three rows, the widest first, into a box of 2.16 x 0.81 um with 1.735 um2 of
cells.

A cell has a group within reach when the Manhattan distance from the cell's
centre to the farthest corner of the box around all 15 cells of the group, as
placed, is at most 20 um. A spare is within reach of a cell when its group is,
by the same box, also after other cells of the group are taken into use. This
bounds the wire from the cell to any pin of the group. For a box
of w x h it is the Manhattan distance between the centres plus (w + h) / 2,
which is 1.49 um here. The groups stand on a grid turned by 45 degrees, in
rows R apart with the groups 2R apart within a row and every other row
shifted by R. The squares of Manhattan radius R around the groups then tile
the plane, so every point lies within R of a group's centre. The flow measures
reach at points at most 1 um apart, spread evenly over each row piece, on
every second row boundary. They lie within 0.5 + 0.135 = 0.64 um of any
cell's centre, and the flow places groups so that each such point is within
19.3 um of one. This gives R = 19.3 - 1.49 = 17.8 um, rows 17.8 um apart and
groups 35.6 um apart in a row, and every cell a group within 19.94 um. Reach is measured over the rows rather than over the placed
cells because the clock trees and repair add cells later. Groups placed for
the cells of the placement alone left 19 port, clock and repair buffers 20.6
to 43.5 um from a group (spares-01).

Each group takes the free place nearest its grid point on the site and row
grid, clear of the taps, of the other groups and of the places that the
floorplan keeps free: every macro with 1 um around it, the hard placement
blockages (the sensor's halo, the gaps under 14 um between macros or between a
macro and the core edge, and the pockets where such gaps meet) and the box of
the sensor's control cells below the halo. A grid point whose square holds no
row, or whose nearest free place lies more than R / 2 away, gets no group.
Groups are then added one at a time while any point is out of reach: around
the point farthest from a group, the free place that brings the most points
within reach is taken. Since the pockets are closed (section Floorplan), no
group stands in one. The figures below are those of spares-04, whose
floorplan still left nine pockets open, with one group in each.

The spares take 105 groups of 1.735 um2 and 16 revision spares of 0.044 um2,
182.9 um2 in all. The flow stops when this exceeds 3% of the cells placed at
insertion, the smallest cell area of the flow, and it was 2.56% of 7,143 um2
(spares-04). On the routed layout it is 2.30% of the other cells' 7,937 um2.

.. list-table::
   :header-rows: 1

   * - Figure (spares-04)
     - Value
   * - Grid points with rows in their square
     - 84
   * - Groups on grid points, groups added
     - 64, 41
   * - Groups, spare cells
     - 105, 1,591
   * - Spare area, share of the routed cells
     - 182.9 um2, 2.30% (at most 3%)
   * - Farthest whole group from a routed cell
     - 19.30 um (at most 20)

Spares are placed FIRM and set dont_touch with their tie nets, so repair and
the legalizer leave them as they are. The spare flops are set dont_touch only
in the clock tree stage, once the trees stand, because the tree builder stops
on a dont_touch flop. The revision ties and their nets are held in the same
way.

The RTL gives each bit of ID bits 15:0 its own kit tie cell
(``u_register_file.u_revision.g_bit[N].g_high.u_tie`` or ``g_low.u_tie``),
which read 0x0300 in release 3.0. The placement stage sets the 16 in one row,
each abutting a spare tie cell of the other level (``spare_revision_N``), 32
cells and 5.18 um long, at the free place nearest the centroid of the register
file's cells. In spares-04 the row starts at (127.39, 6.75) um, 0.07 um from
that centroid.

Every spare and revision tie of the routed layout is listed in the hand-off
folder as ``ibc_search_spares.csv``, with its name, cell, the lower left corner
of its placement in um as the DEF gives it, its orientation and its group
(``revision`` for the revision ties).

A spare gate is used by a metal-only change in this way. The nearest whole
group is taken from the list, and dont_touch is cleared on the cell and on its
group's tie net in the change's database. The inputs that the change needs are
taken off the tie net and joined to their new nets, the output is joined to its
loads, and the changed nets are routed again incrementally, so only wires and
vias change. Inputs that the change does not use stay tied low. A group has no
tie-high cell, so a constant 1 comes from a spare inverter of the group whose
input stays on the group's tie-low net. The revision spares are kept out of
the general pool and serve only their own bits. The changed block is timed on
extracted parasitics at both corners, like any ECO.

A spare flop also needs a clock. Its CLK pin is taken off the tie net and
joined to the nearest wire of the free-running ``clk`` network: a net reached
from the ``clk`` port through buffers and inverters alone, never behind a clock
gate, and carrying ``clk`` uninverted. A leaf of that network is taken where
one is in reach, else a trunk net. A leaf behind a clock gate is named in the
same way (``clknet_leaf_*``) but clocks only while its gate is open, so the
name alone does not qualify a net. The spare flops serve the core only. A new
register of ``register_file`` (``reg_clk``) or ``sensor_control``
(``sensor_clk``) takes no spare flop and needs a functional change.

Most of the ``clk`` tree stands behind the datapath's clock gates, so the
free-running network is sparse. On the routed layout of release 2.0 it has 178
nets, 122 of them leaves, and the farthest spare flop is 51.1 um (Manhattan,
from the flop's centre to the nearest point of a wire) from it. The rule is
therefore that every spare flop has such a wire within 80 um
(``spare_clock_reach``). The new clock wire adds up to about 15 fF and the
flop 0.45 fF to the net that it joins. The change must then check that net's
driver for slew and load against their limits, and the new flop's clock
arrival against those of the flops that launch its data and capture its
output, at both corners, since the tree was balanced without it. SE and SI
stay tied low, so the flop stays outside the scan chains, and the scan
patterns are made again for the changed netlist.

Each revision bit has its own tie cell and a spare tie cell of the other level
side by side, and both stay placed in every revision. A metal-only change joins
the net of each bit to the output pin of the cell of the level that the bit
needs, and the other cell keeps its output open. Only the end of the bit's net
moves, by the 0.16 um between the two pins, and only wires and vias change. Any
value can therefore be set at any metal revision, and a bit that one change
raised can be lowered by a later one. The metal revision counts up in binary.
Metal revision 1 moves bit 0 to ``spare_revision_0`` (0x0300 to 0x0301), and
metal revision 2 moves bit 0 back to its own tie cell and bit 1 to
``spare_revision_1`` (0x0302). The testbench's expected ID and the register
description change with each.

``make check-spares`` reads the routed and the placed DEF and holds the
layout to these rules. On a change's layout it also reads the change's list of
spares taken into use (``CHECK_TAKEN``). ``make check-spares-bad`` plants one
fault in each of twelve copies of the routed DEF (groups near one point taken
out, one cell of a group taken out, every group doubled, an input taken off its
tie net, an output joined to a logic net, a spare flop's SI on
``scan_in[0]``, a revision spare moved 30 um, a spare moved by four sites, a
spare moved onto the sensor, the free-running ``clk`` network without its
wires, every spare taken out, and a spare in use that no change lists) and
requires the named item to fail on each, and the check to fail on a missing
DEF. A thirteenth copy takes every gate and flop of the groups near one point
into use and lists them, as a change would, and must pass ``coverage`` with
those cells counted as left without a free spare.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``spares_found``
     - the layout holds spare groups and revision spares
   * - ``group_kinds``
     - every group holds exactly the cells of the table above, in the flavour of
       most cells
   * - ``coverage``
     - every cell but the free spares, taps and fill has a group within 20 um,
       measured to the box of the group's cells as placed. On a change's
       layout the cells left without a free spare of some function within
       20 um are counted in the item's line, and do not fail it.
   * - ``unit_reach``
     - for each unit, the free spares of each function and the whole groups
       that its worst-placed cell and all its cells have within 20 um, written
       to ``reports/spare_reach.txt``
   * - ``spare_area``
     - the spares' area is at most 3% of the other cells' area
   * - ``tied_inputs``
     - every input of a group is on the group's tie net, and nothing else is
   * - ``open_outputs``
     - every spare output is open, or on a change's layout exactly the spares
       that the change lists as taken drive a net
   * - ``scan_chains``
     - every spare flop has SI, SE and CLK on its tie net and QN open
   * - ``spare_clock_leaves``
     - every spare flop has, within 80 um, a routed wire of a net that is
       reached from the ``clk`` port through buffers and inverters alone and
       carries ``clk`` uninverted. The worst distance is printed, and every
       flop out of reach is listed.
   * - ``keep_outs``
     - no spare within 1 um of a macro or on a hard placement blockage
   * - ``revision_ties``
     - each bit's tie cell abuts a spare tie cell of the other level, in one
       unbroken row within 20 um of the register file's centroid, and drives
       a load
   * - ``spares_kept``, ``spares_in_place``
     - every spare and revision tie has the cell, the nets, the place and the
       orientation that it had in the placed layout

The DEF does not carry dont_touch, so the check sees its effect, the spares
unchanged since placement, and not the flag itself.

Timing with and without the spares, both on the release 2.0 RTL with the same
flow, in ps at SS for setup and at FF for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS without
     - Setup WNS with
     - Hold WNS without
     - Hold WNS with
   * - placement (ideal clocks)
     - 39.5
     - 47.1
     - 18.3
     - 18.3
   * - clock trees
     - 33.6
     - 41.6
     - 16.5
     - 20.0
   * - global route, before repair
     - -9.7
     - 4.2
     - 4.9
     - 0.9
   * - global route, repaired
     - 91.9
     - 46.7
     - 20.0
     - 20.0
   * - detailed route, extracted
     - 102.2
     - 55.3
     - 8.2
     - 10.5
   * - routed and repaired
     - 102.2
     - 55.3
     - 8.2
     - 20.4
   * - ECO stage and final
     - 102.1
     - 55.3
     - 20.5
     - 20.4

The runs are spares-00c without the spares and spares-04 with them. Both
meet timing at every stage after repair, and sign-off's slack and electrical
checks pass on spares-04, with 65.5 ps of setup slack and 15.7 ps of hold
slack over both modes and all three corners. The repair on extracted wires
left spares-00c as it was, so its hold was mended in the ECO stage. The spares
run ends 47 ps lower in setup slack. Its worst setup path lies in the adder
tree of the difference array (``difference[385]`` to ``row_left[42]``).
Nearly equal netlists spread by some 20 ps in this flow: spares-00b, at the
commit before 5662211 and without the 16 revision tie cells, ended at 81.6
ps, and earlier layouts with 98 groups ended at 63.0 and 52.7 ps (spares-02
and spares-03). How much of the 47 ps is due to the spares was not measured
further.

The routing stage repairs slew with the case analysis of ``test_mode`` and
``scan_en`` lifted, as the clock stage does. Without that, spares-02 ended
with 26 scan enable pins over the 320 ps slew limit at SS in sign-off (373 ps
at ``u_reference_store.pin_enable[11]``). Timing-driven global placement had
made one scan enable net 131 um wide, in the runs without spares too. In
spares-00 the repair of the clock stage happened to rebuild that net, and in
spares-02 it did not, and no later repair saw it under the case analysis.


Verification
------------

A reference model gives the expected results of every test case bit for bit,
and the self-checking top-level testbench is written from this specification
and *ibc_search interface*. Every run follows one of the two schedules of that
document's section Reconstructed map, or in case late_west the early picture
starts and in the ``stalls`` runs the early West rows given there, and checks
every East beat against the model. Apart from
the model, every run also checks each block and quadrant winner against the
testbench's own record of the ports. The reference may only touch blocks of
the block's own picture whose West beats had all been accepted before the
block's command was, so a winner that reaches into a block of another picture
or a block not yet sent fails even where a case's expected results are wrong.
The cases are generated by the model and kept with the tests. At power-up the
testbench asserts all three resets together and releases them only after every
domain has reset, as that document's section Resets requires.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Purpose
   * - ``+test=workload``
     - workload
     - sustained traffic over 2 x 2 CTUs under the CTU schedule, then a
       picture one CTU wide, ``block_cycles`` and the latency figures,
       activity for power
   * - ``+test=stalls`` seed 1
     - wide
     - random stalls on all four streams, echo West beats and the resent row
       15 of the CTU two back around a CTU move, rows 0 to 14 of a block sent
       while a block is searched so that they wait behind a full write
       buffer, BLOCKS and LATENCY read while
       blocks run, a picture five CTUs wide whose blocks (31,8) to (38,8) read
       above-right units beyond block x 31 and whose block (32,1) wins from
       its above-left unit, at the odd CTU store address that block (31,7)
       writes in the above store
   * - ``+test=stalls`` seed 2
     - abort
     - the same, with pictures cut short by ``new_picture``
   * - ``+test=edges``
     - edges, origin from release 1.1, late_west and picture_hold
     - picture and CTU-row starts and ends, a partial last CTU row, a second
       picture; from release 1.1, after a core reset, blocks in which each
       class of origin wins, with their origins also typed into the case's
       generator from *ibc_search interface*, section Results; after another
       core reset, pictures cut short and followed at once by the next, whose
       late West beats must be dropped, inside CTU 0 and in CTU 1 and the CTU
       left of it, later pictures that read the positions of those blocks
       again, and pictures that start while a row 15 of the picture before is
       in the input stage, at the buffer head before or after its first word
       or in the word register, with old rows 15 in both buffer entries,
       late blocks in the odd half of block row 4 that the next picture
       rebuilds and reads, and late blocks in CTU 1 that a picture one CTU
       wide leaves alone and the picture after it rebuilds and reads
       (``+test=late_west`` runs this case alone); after a third core reset, pictures shorter than D-1 blocks
       and a picture whose late blocks lie in the CTU above, so that three
       picture starts wait for the lag schedule's hold
       (``+test=picture_hold`` runs this case alone)
   * - ``+test=config``
     - config, old_waits
     - configuration writes between blocks, a DEFAULT0 write that lands
       while a block scores its list, equal defaults and a default already
       in the history, a picture eight CTUs wide, register access rules;
       after a core reset, three pictures under a lag of 64 whose late
       blocks cover every map position but the first of each half, each
       rebuilt and read by the next picture (``+test=old_waits`` runs this
       case alone)
   * - ``+test=sensor``
     - corner, stale_halves, tall
     - back-to-back sensor writes, code readback and a read of the unused
       address 0x38 while SENSOR_CODE holds a code, the edge at which a
       temperature change in each half of the ``sensor_clk`` cycle reaches
       ``sensor_code``, disable and enable, the code held and no capture
       while ``test_mode`` is high, the reset bypass of the core and register
       domains in test mode; after a core reset, pictures that start CTU 0
       or CTU 1 again after a whole picture and must keep their own beats at
       the positions that it searched (``+test=stale_halves`` runs this case
       alone); a picture of 17 block rows whose block (8,0) wins from the
       block row below in the left CTU, and a picture of 33 block rows
       (``+test=tall``)
   * - ``+test=core_reset``
     - short, late_current
     - core resets in mid-block, one of the minimum four cycles, a stray
       West beat in the first cycle after, replay from the first command,
       LATENCY after the first block since each reset; after another core
       reset, a late block whose rows come in while the next picture
       searches its CTU (``+test=late_current`` runs this case alone)
   * - ``+test=reg_reset``
     - reg_reset
     - register reset in mid-traffic in place of writes of the reset values,
       first access after it, reset values
   * - ``+test=sensor_reset +reg_period_ns=40``
     - lag1
     - sensor reset in mid-traffic, a write of SENSOR_CODE after it that
       must leave the sensor disabled, the first SENSOR_CONTROL write after
       it, code readback with ``reg_clk`` at twice the ``sensor_clk`` period
   * - ``+test=idle_reset``
     - reset_values
     - the core released last at power-up, core reset after the engine has
       idled with its clock gates closed, then a replay, LATENCY after its
       first block; then the three parts below in turn
   * - ``+test=status_reset``
     - reset_values
     - BLOCKS and LATENCY from one status bundle after core resets at eight
       offsets, and STATUS in the first access after register resets of four
       and 24 cycles with the core held in reset, after all three resets with
       the core released last, and after a register reset with the core
       configured
   * - ``+test=setting_reset``
     - reset_values
     - register resets of four cycles entered in each ``reg_clk`` cycle from
       a SENSOR_CONTROL write's acknowledge to 48 cycles after it, at four
       phases of ``sensor_clk``, each followed by STATUS from the first
       access on until the reset setting is in force, then SENSOR_CONTROL and
       ``sensor_code``
   * - ``+test=setting_stopped``
     - reset_values
     - ``sensor_clk`` stopped 0 to 6 edges after a SENSOR_CONTROL write, a
       register reset of four or 24 cycles while it is stopped, and
       ``sensor_clk`` started again 0 to 200 ns after the release, with
       STATUS[2] read 1 while it is stopped and until the reset setting is in
       force
   * - ``+test=paced``
     - paced
     - a whole first picture of 64 blocks under the paced lag schedule, with
       East always ready, ``paced_block_cycles`` and its window; then
       commands at one per 512 cycles with the source before or after the
       command, and a picture cut short; LATENCY read after every block
   * - ``+test=flood``
     - workload
     - the workload case with only East stalled, which takes nothing for 600
       cycles from the 100th result, so the result queue fills while searched
       blocks reach their decisions and the command and pixel queues fill

Sign-off runs twelve of them, all but ``late_west``, ``picture_hold``,
``old_waits``, ``stale_halves``, ``tall``, ``late_current``,
``status_reset``, ``setting_reset`` and ``setting_stopped``, whose cases and
checks run inside the ``edges``, ``config``, ``sensor``, ``core_reset`` and
``idle_reset`` runs.

The paced run holds its first picture to the pipe's rate. It fails when a
command or a North or West beat of that picture is taken more than 8 cycles
after its slot (*ibc_search interface*, section Reconstructed map), or when a
block's result begins after the slot of the next command. The North beats of
block 0, whose slots fall before traffic starts, are presented from then on and
are not checked. Command 0, block 0's West beats and its result are checked
like those of every later block. The run's window runs from the slot of command
8 to that of command 56, after the first block row and before the streams of
the last blocks change to the rules of the later pictures, and must hold one
result, 16 North and 16 West beats a slot. The
run prints the window's ends as ``paced_start_ns`` and ``paced_end_ns`` and
``paced_block_cycles``, the window's length over the results that began in
it. In run paced-01 the window ran from 4,369 to 28,945 ns (48 slots of
512 cycles) in a run of 51.5 us, and gave 512 cycles a block, with results
468 to 544 cycles apart because the search time follows the list length.

The assertions of ``search_control``, ``difference_array``, ``result_queue``
and ``candidate_unit`` are on in every run and check only after their module's
first reset. All twelve runs passed in the bench group of the whole sign-off
run full1, and also from a start of all ones and from random starts with seeds
2 and 3.

The mutant check of sign-off, in run r30-release4 on release 3.0's RTL with the
present testbench, caught 29 of 30 mutants over all modules (96.7%, bar 85%)
and 18 of 20 in control logic (90%, bar 70%), and proved one of each draw
equivalent. The same run covered every line (1,448) and branch (532) of the
RTL, with no exclusion. A winner latency counter that also counts the first
block after a reset survived earlier draws, because that block's count of
6 to 8 cycles is within the bound. The first block after a core reset is
(0,0), with no predicted position and an empty list, so LATENCY must still read
0 after it. The paced, core reset and idle reset runs check this. The model
marks every block whose winner latency is counted, and the paced run also
requires that a ``new_picture`` block after a picture cut short leaves the
winner field as it was. Each of the two checks catches the mutant on its own.

Draws with seeds 1 to 4 on the same RTL and testbench (run r30-seeds-c) caught
28, 28, 30 and 28 of 30 mutants over all modules and 18, 18, 18 and 20 of 20
in control logic. The same draws on release 3.0's first testbench had failed
the bar twice, with 25 of 30, and their survivors were answered by the tests
that the table of runs lists: the cases old_waits, stale_halves, late_current,
tall and picture_hold, the additions to late_west, config and wide, the early
West rows of the ``stalls`` runs, and the register and sensor checks of the
``sensor`` and ``sensor_reset`` runs. The old-block record and the searched
bits of ``recon_writer`` are decoded bit by bit, so old_waits and late_west
leave a late block at every map position, and the model's self-check asserts
that a wait kept at any one of the 128 positions changes a result.

The survivors of the five draws change no output under legal inputs, or change
one that the testbench does not predict:

* A source FIFO write enable stuck at 1 (default draw and seed 1) writes only
  into the slot being loaded, at the word read in the same cycle. That read
  still returns the old word, because the model of the source FIFO macro
  reads before it writes, and the writer cannot reach the slot before its load
  ends, since the slot is freed only by the pop that starts the load and a
  packed word waits behind a load. The next block writes every word of the
  slot again before the slot is present.
* Two lost resets (``measure_step`` in ``candidate_unit`` and ``data_ready``
  in ``vector_store``) take inputs that the reset holds low, so they clear
  within three and two cycles, inside the four cycles that a reset must last.
  Core resets of three and four cycles at every offset within a block did not
  show them.
* A history entry valid after a core reset (seed 1) is cleared by the first
  command, which must be a ``new_picture`` command, before anything reads it.
* A list index written outside the pack steps (seed 2) lands beyond the list
  and is never used. A slice number changed while ``slice_valid`` is low
  (seed 3) reaches no port. The extra clear of a buffer entry's picture flag at
  its second word (seed 1) writes 0 over 0.
* The left-CTU test of the input stage forced true, the current CTU valid
  forced true and the old CTU valid forced true (seeds 2 and 3) let beats that
  the design drops anyway into the write buffer. They change only the cycles
  in which ``west_ready`` is high, which the testbench does not predict.
* A commit one cycle after the winner (seed 4) moves every result and the next
  command by one cycle and keeps every figure within its bound; the interface
  fixes no such cycle count.
* The exclusion of a row 15 at the buffer head when a picture starts, at one
  map position (seed 2), needs a picture to start while that block's row 15
  is at the head after its first word, which case late_west makes at one
  position only.
* A THRESHOLD taken two ``clk`` cycles before the rest of its bundle (seed 1)
  changes a block that starts in those two cycles, and only if another field
  changes with it. No run starts a block there.
* Bit 4 of the picture height inverted at the register's output (seed 4)
  toggles in every cycle, because the register's hold path takes its own
  output. A copy of the RTL with the bit inverted fails the ``sensor`` run in
  case tall, but the cases build no list in the phase with the wrong bit.

The bench and gate-level groups of r30-release4 ran all twelve runs, the
gate-level group on the synthesized and on the routed netlist, each from a
start of all ones and from three random starts, and every one passed.

Two of the project's own checks complete the set. The scan shift check traces
the eight chains of a netlist and shifts a stream through each, and the reset
check simulates the RTL and a netlist from an unknown state and requires every
control output to be known after reset. Each was seen to fail on a bad input
(a cut chain, an ``east_valid`` without reset). Both pass on the placed netlist
after the fix of commit 014b49d, with 10,286 flops in eight chains of 1,285 or
1,286, and on the routed netlists of route-05 and route-11.
