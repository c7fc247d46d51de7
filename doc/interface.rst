ibc_search interface
====================

``ibc_search`` takes reconstructed pixels on its west side, source pixels and
block commands on its north side, and returns one result of three 64-bit
beats per block on its east side. These four streams run on ``clk``. A
request and acknowledge register port on ``reg_clk`` and the sensor code
output on ``sensor_clk`` sit on the south side. This document gives what is
seen at the ports and registers. How a result is computed is given in
*ibc_search specification*, and the timing budgets of the ports in
*ibc_search integration notes*.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and its active-low reset
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1
     -
     - register clock and its active-low reset
   * - ``sensor_clk``, ``sensor_rst_n``
     - in
     - 1
     -
     - sensor clock and its active-low reset
   * - ``west_valid``
     - in
     - 1
     - ``clk``
     - reconstructed beat offered
   * - ``west_ready``
     - out
     - 1
     - ``clk``
     - reconstructed beat accepted
   * - ``west_data``
     - in
     - 128
     - ``clk``
     - 16 reconstructed pixels of one row
   * - ``west_pos``
     - in
     - 24
     - ``clk``
     - picture position of the beat
   * - ``north_pix_valid``
     - in
     - 1
     - ``clk``
     - source beat offered
   * - ``north_pix_ready``
     - out
     - 1
     - ``clk``
     - source beat accepted
   * - ``north_pix_data``
     - in
     - 128
     - ``clk``
     - 16 source pixels of one row
   * - ``north_cmd_valid``
     - in
     - 1
     - ``clk``
     - command offered
   * - ``north_cmd_ready``
     - out
     - 1
     - ``clk``
     - command accepted
   * - ``north_cmd_data``
     - in
     - 32
     - ``clk``
     - block command
   * - ``east_valid``
     - out
     - 1
     - ``clk``
     - result beat offered
   * - ``east_ready``
     - in
     - 1
     - ``clk``
     - result beat accepted
   * - ``east_data``
     - out
     - 64
     - ``clk``
     - result beat
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - transfer done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``reg_ack``
   * - ``sensor_code``
     - out
     - 10
     - ``sensor_clk``
     - last sensor code
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

The supplies ``VDD``, ``VSS`` and ``AVDD`` are pins of the layout and are not
ports of the RTL.

Every output comes from a flop, through one gate for ``sensor_code`` (held low
in test mode) and ``scan_out`` (enabled by ``scan_en``). On a valid and ready
pair a beat moves in the cycle where both are high at the rising edge of
``clk``. The sender holds its data and valid until the beat moves. The
receiver's ready does not depend on valid in the same cycle and may be high
before valid is. The pipe's 497.7 Mpixel/s fill a 16-pixel beat every 32.1
``clk`` cycles. At the target of one block every 512 cycles, West and North
therefore each carry 16 beats a block, one every 32 cycles on average, while
commands come one every 512 cycles and East carries three beats every 512
cycles. Pixel i of a 128-bit beat (x offset i) is in bits 8i+7 to 8i.


West beats
----------

A West beat holds 16 reconstructed pixels of one row at an x that is a multiple
of 16. ``west_pos`` is {y[11:0], x[11:0]} in picture pixels. The beats of one
16x16 block come in row order, with row 15 last, because the block counts as
reconstructed once the second word of row 15 is in its bank (*ibc_search
specification*, section Reference store and reconstructed map). Beats of
different blocks may interleave. Each beat becomes two bank words, which share
one write bus. ``west_ready`` is low in the cycle after every accepted beat, so
the port takes at most one beat every two cycles, and it stays low while the
write buffer is full.

A beat is accepted and dropped when its CTU is neither the CTU of the block
being searched nor the CTU left of it in the same CTU row. After a core reset
no CTU is current until the first block starts, and beats that arrive before
then are dropped. A word still buffered when its CTU stops being current or
left, or when its half is cleared, is dropped as well.

West beats carry no picture, so a picture ends for the design when the first
block of the next picture starts, in the cycle in which its command is
accepted. Every beat accepted in that cycle and every word that
``recon_writer`` still holds, echo words included, is then dropped. Only a
word that reaches its bank in that same cycle is still written. A beat of the
new picture that is accepted before that start is taken as a beat of the
picture before and never counts for the new picture.

At that start the design also records the blocks still to come from the
previous picture. These are the blocks that it searched in its last CTU or the
CTU left of it, that are not reconstructed, and whose row 15 is not already
inside ``recon_writer``. A later beat at the picture position of such a block
is dropped, whichever picture it belongs to. The block's row 15 ends the wait,
and the new picture's beats at that position are kept from then on. A core
reset clears the record.

The design relies on the West master keeping four rules, and both schedules
of section Reconstructed map keep them for the testbench's cases.

1. A picture's beats are sent only after its first command has been accepted.
   Once the first command of a new picture has been presented, late beats of
   the previous picture are sent only for blocks that it searched and whose
   row 15 has not been sent. Every block that the previous picture searched
   in its last CTU or the CTU left of it, and whose row 15 has not been sent,
   sends its remaining rows in order through row 15, all of them before any
   beat at the same block position in the new picture.
2. The late beats lie in the previous picture's last CTU or the CTU left of
   it in the same CTU row. Every other beat of the previous picture is
   accepted before the new picture's first command is presented.
3. Every beat of a picture is accepted at least W cycles (section
   Reconstructed map) before the first command of the picture after next is
   presented.
4. A core reset ends every picture. No beat of a block whose command was
   presented before the core reset is sent after it.


North pixels and commands
-------------------------

A block's source is 16 beats on the pixel stream, rows 0 to 15 in order,
each row's 16 pixels in one beat. Commands and source blocks pair by order:
the n-th command after a core reset searches the n-th group of 16 beats. The
source FIFO holds 16 blocks and the command queue 16 commands. A search
starts when its command and all 16 of its beats have been accepted.

.. list-table:: Command (``north_cmd_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - bx
     - block x in 16-pixel units, 0 to 239
   * - 15:8
     - by
     - block y in 16-pixel units, 0 to 134
   * - 23:16
     - tag
     - returned in the block's result
   * - 24
     - ``new_ctu_row``
     - clears the history before this block
   * - 25
     - ``new_picture``
     - clears the history, and the block must be (0, 0)
   * - 31:26
     - reserved
     - 0

Commands must come in block order, which is raster order of blocks inside a
CTU and raster order of CTUs, skipping block rows below the picture's last
(see *ibc_search specification*, section Block search). The first command of
a picture has ``new_picture`` set, and the first command of every later CTU
row has ``new_ctu_row`` set. The first command after a core reset must be a
``new_picture`` command for (0, 0). The engine does not check the order, and
the results of commands out of order are not specified.


Results
-------

Every command gives three East beats, in order, and results come in command
order. A result's fields are computed as specified in *ibc_search
specification*, section Scoring and decision.

.. list-table:: Beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - tag of the command
   * - 55
     - ``no_vector``, set when the candidate list was empty
   * - 54:47
     - ``map_count``, set bits in the block's map snapshot, 0 to 128
   * - 46:43
     - list length, 0 to 8
   * - 42:26
     - cost16 of the block winner
   * - 25:17
     - vx of the block winner, two's complement
   * - 16:9
     - vy of the block winner, two's complement
   * - 8:0
     - origin of the block winner (release 1.1; 0 in release 1.0)

.. list-table:: Beats 1 and 2
   :header-rows: 1

   * - Beat
     - Bits 31:0
     - Bits 63:32
   * - 1
     - quadrant 0 (top-left)
     - quadrant 1 (top-right)
   * - 2
     - quadrant 2 (bottom-left)
     - quadrant 3 (bottom-right)

A quadrant field holds costq in bits 31:17, vx in bits 16:8 and vy in bits
7:0. For a ``no_vector`` block the vectors are 0, cost16 is 17'h1FFFF and
every costq is 15'h7FFF.

The origin tells mode decision where the block winner came from, so that a
winner taken unrefined from a neighbor or a history entry can be coded by
reference to it.

.. list-table:: Origin (beat 0, bits 8:0, release 1.1)
   :header-rows: 1

   * - Bits
     - Field
   * - 8:4
     - raw-list position of V0, the best list entry: 0 to 3 the left, above,
       above-right and above-left neighbors, 4 to 19 history entries 0 to 15,
       20 default 0 and 21 default 1
   * - 3
     - set when the block winner is a refinement point
   * - 2:0
     - that point's position in the refinement order, 0 to 7, and 0 when bit 3
       is clear

A ``no_vector`` block returns an origin of 9'h1FF, whose position 31 no list
entry has. The history entry numbers are those of the list build, before the
block's own winner is inserted. How V0 and the winner are chosen is given in
*ibc_search specification*, section Scoring and decision.


Register port
-------------

A transfer completes in the ``reg_clk`` cycle in which ``reg_req`` and
``reg_ack`` are both high. The master holds ``reg_req``, ``reg_write``,
``reg_addr`` and ``reg_wdata`` until then. ``reg_ack`` is a registered pulse
of one cycle, high in the cycle after ``reg_req`` is first seen high, and it
is never high in two cycles in a row, so a master that keeps ``reg_req`` high
gets one transfer every two cycles. ``reg_rdata`` is valid with ``reg_ack``
and 0 in every other cycle, and it is 0 in the acknowledge of a write. A read
returns the register's value in the cycle in which its request is first seen,
the cycle before ``reg_ack``. Every address that the table does not list,
unaligned ones such as 0x01 included, is unmapped. A write to a read-only
register or to an unmapped address is acknowledged and has no effect. A read
of an unmapped address returns 0, as do the bits of a register that no field
names.

.. list-table:: Registers (byte addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x00
     - ID
     - RO
     - [31:16] block 0x1BC5, [15:8] base revision, [7:0] metal revision
     - 0x1BC5_0300 (release 3.0)
   * - 0x04
     - PICTURE
     - RW
     - [4:0] width in CTUs (1 to 30), [23:16] height in block rows (1 to 135)
     - 0x0087_001E (30, 135)
   * - 0x08
     - LAMBDA
     - RW
     - [7:0] lambda
     - 0x0000_0004
   * - 0x0C
     - THRESHOLD
     - RW
     - [16:0] cost threshold
     - 0x0000_0800 (2048)
   * - 0x10
     - DEFAULT0
     - RW
     - [8:0] vx, [23:16] vy, two's complement
     - 0x0000_01F0 (-16, 0)
   * - 0x14
     - DEFAULT1
     - RW
     - [8:0] vx, [23:16] vy, two's complement
     - 0x00F0_0000 (0, -16)
   * - 0x18
     - STATUS
     - RO
     - [0] core configured, [1] configuration transfer in flight, [2] sensor
       setting transfer in flight (release 2.1)
     -
   * - 0x1C
     - LATENCY
     - RO
     - [7:0] largest refinement latency, [15:8] largest winner latency
     -
   * - 0x20
     - BLOCKS
     - RO
     - [31:0] blocks committed
     -
   * - 0x24
     - SENSOR_CONTROL
     - RW
     - [0] enable, [13:8] trim
     - 0x0000_2000 (disabled, trim 0x20)
   * - 0x28
     - SENSOR_CODE
     - RO
     - [9:0] last code captured, 0 for a code taken with the sensor
       disabled, [16] a code was captured since enable
     -

ID reads 0x1BC5_0100 in releases 1.0 and 1.1, 0x1BC5_0200 in release 2.0,
0x1BC5_0201 in release 2.1, the first metal-only change of base revision 2,
and 0x1BC5_0300 in release 3.0, the first release of base revision 3.
STATUS[2] is new in release 2.1 and reads 0 in every earlier release.
The base revision is raised with each new base-layer revision. The metal
revision starts at 0 with each base revision and is raised by each metal-only
change, so ID tells every revision of the block apart from release 2.0 on.

PICTURE, LAMBDA, THRESHOLD, DEFAULT0 and DEFAULT1 form the configuration.
Values of PICTURE outside the ranges given are not supported, and a change of
PICTURE must come with a ``new_picture`` command (*ibc_search specification*,
section Block search). LATENCY and BLOCKS count from the last core reset, and
the two latencies are those defined in *ibc_search specification*, section
Pipeline and latency budgets. LATENCY and BLOCKS show the last status bundle
that reached the register file. A block counts in BLOCKS when it commits
(*ibc_search specification*, section Pipeline and latency budgets), which under
an East stall can be one block before its result enters the result queue.
STATUS[0] follows the core's configured flag through a synchronizer.
STATUS[1] is given in section Configuration and the block that uses it, and
STATUS[2] in section Sensor setting. A read of a read-write register returns
the value last written, whether or not it has reached the core or the sensor.


Configuration and the block that uses it
----------------------------------------

A write to the configuration is sent to the core with the whole configuration,
as one bundle. STATUS[1] reads 1 from the write until the core has taken that
bundle and the handshake has completed. A write that arrives while a bundle is
in flight is held and sent after it, so several writes during one transfer
reach the core together. With no later write or reset, STATUS[1] reads 0 at
most eight ``clk`` and eight ``reg_clk`` cycles after the write's ``reg_ack``,
one transfer later for a write held behind a transfer in flight. After a core
reset STATUS[1] reads 1 from at most four ``reg_clk`` cycles after the core
enters reset until the configuration sent again has landed and its handshake
has completed.

The core takes the configuration as one set when a block's list build starts.
A write is therefore used by the first block whose list build starts after its
bundle has landed. Whether a block already waiting or running uses it is not
defined. To make the first block definite, the host writes while no command is
queued or running, waits for STATUS[1] to read 0, and only then sends the next
command.


Sensor setting
--------------

A write of SENSOR_CONTROL is sent to the ``sensor_clk`` domain as one setting
(enable and trim) by a four-phase handshake, in the same way as the
configuration. A write that arrives while a setting is in flight is held and
sent after that transfer's acknowledge, with the value last written, so no
write is lost and several writes during one transfer reach the sensor
together. The sensor code is captured in the ``sensor_clk`` domain and
returned to SENSOR_CODE.

STATUS[2] reads 1 from a write of SENSOR_CONTROL until the ``sensor_clk``
domain has taken the setting and the handshake has completed, so that software
can tell when a new enable or trim is in force. The first read after the write
already reads 1. The ``sensor_clk`` domain takes the setting at the third
``sensor_clk`` edge after the request rises and drops its acknowledge at the
third edge after the request falls. With the ``reg_clk`` edges of the
synchronizers, a transfer takes 110 to 150 ns at the specified clocks. With
``sensor_clk`` running and no later write or reset, STATUS[2] reads 0 at most
eight ``sensor_clk`` and eight ``reg_clk`` cycles (200 ns) after the write's
``reg_ack``: six cycles of each clock for the steps of the handshake, and two
more of each for synchronizers that sample late. The sensor puts out a code
taken with the new setting two edges after it takes the setting, so
``sensor_code`` already carries that code (0 for a disabled sensor) when
STATUS[2] first reads 0. The bit then stays 0 until the next write of
SENSOR_CONTROL or the next reset of the ``reg_clk`` domain. A reset of the
``reg_clk`` domain sets the setting pending, so STATUS[2] reads 1 after it
until the reset setting (disabled, trim 0x20) is in force in the
``sensor_clk`` domain, whether or not ``sensor_clk`` ran through the reset.
With ``sensor_clk`` running and no write after the reset, it reads 0 at most
fifteen ``reg_clk`` cycles plus one transfer of eight cycles of each clock
(275 ns) after ``reg_rst_n`` rises.

.. list-table:: STATUS[2]
   :header-rows: 1

   * - Case
     - STATUS[2]
   * - No write since the last transfer completed
     - 0
   * - Write of SENSOR_CONTROL
     - 1 from the write until the setting has been taken and the handshake
       has completed
   * - Writes while a transfer is in flight
     - 1 without a break. The writes are held, the last value is sent after
       the transfer in flight, and the bit falls when that last transfer
       completes.
   * - ``sensor_clk`` stopped
     - Unchanged while it is stopped. A write while it is stopped, or a
       transfer that was in flight when it stopped, holds the bit at 1 until
       the clock runs again and the handshake completes.
   * - ``test_mode`` at 1, ``sensor_clk`` running
     - As with ``test_mode`` at 0. Test mode stops the clock of the sensor
       macro alone (section Sensor code), while the flops of the
       ``sensor_clk`` domain keep running, so a transfer completes and the
       bit falls as usual. ``sensor_code`` is 0 meanwhile, and the setting
       reaches the macro when ``test_mode`` falls.
   * - Reset of ``clk``'s domain alone
     - Unchanged. A transfer in flight goes on undisturbed.
   * - Reset of ``reg_clk``'s domain alone, at any time, with ``sensor_clk``
       running or stopped
     - No access is acknowledged during the reset. 1 from the first access
       after it until the reset setting has been taken and the handshake has
       completed, and 1 while ``sensor_clk`` is stopped. A transfer that the
       reset interrupted is not completed, and the sensor ends disabled.
   * - Reset of ``sensor_clk``'s domain alone, before that domain has taken
       the setting in flight
     - 1 during the reset and after it. The request waits through the reset,
       the setting is taken at the first ``sensor_clk`` edge after it, and
       the bit falls once that handshake completes. The setting is then in
       force.
   * - Reset of ``sensor_clk``'s domain alone, after that domain has taken
       the setting and before the handshake has completed
     - Falls to 0, possibly while the domain is still in reset, since the
       reset ends the acknowledge and so completes the handshake. The reset
       has dropped the setting, so the sensor is disabled while STATUS[2]
       reads 0 and SENSOR_CONTROL reads the value written.
   * - Reset of ``sensor_clk``'s domain alone after a completed transfer
     - Stays 0. The sensor returns to its reset setting and is disabled,
       while STATUS[2] reads 0 and SENSOR_CONTROL still reads the value
       written, until SENSOR_CONTROL is written again.

A read of STATUS in the first cycle after a reset ends gives the following.

.. list-table:: First access after a reset
   :header-rows: 1

   * - Reset alone
     - STATUS[2] in the first access after it
   * - ``rst_n``
     - as before the reset: 1 while a setting is in flight, else 0
   * - ``reg_rst_n``
     - 1. STATUS reads 0x0000_0007 while the core is configured and
       0x0000_0006 while it is not, since the configuration and the setting
       are both pending
   * - ``sensor_rst_n``
     - 1 while a setting waits for the sensor or its handshake has not
       completed, else 0

A reset of the ``reg_clk`` domain drops the request of a transfer in flight,
which the ``sensor_clk`` domain may already have sampled. The register file
sees the sensor side's acknowledge as it is through the reset (section
Resets). It loads the reset setting five ``reg_clk`` cycles after its reset
ends, when a running ``sensor_clk`` domain can no longer take the dropped
request, and raises the request eight cycles later, and only while the
acknowledge is low. A ``sensor_clk`` that restarts in between and takes the
dropped request returns its acknowledge before the new request rises, so the
register file waits for it to fall and then sends the reset setting. A
``sensor_clk`` domain that takes the dropped request later reads the reset
setting.

The sensor side's acknowledge of a taken setting lasts at least one
``sensor_clk`` cycle before a reset of its domain ends it, and a ``reg_clk``
faster than ``sensor_clk``, as specified, always sees it. A ``reg_clk`` slower
than ``sensor_clk`` can miss it, and the register file then sends the same
setting again after the reset, which leaves it in force.


Reconstructed map
-----------------

A block's candidates and refinement points may only point at 16x16 blocks of
the area whose reconstructed pixels are all in the reference store. Whether a
block counts as reconstructed is decided once per search, from a snapshot of
the reconstructed map taken in the cycle after the block starts. A map bit is
set when the last word of the block reaches its bank, which is some cycles
after the West beat is accepted. Results therefore depend on how far West
traffic has got when each search starts, and ``map_count`` in beat 0 shows
which snapshot the block used.

Every accepted West word is in its bank at most about 50 cycles after it was
accepted, even while slices are read back to back (derived from the RTL in
*ibc_search specification*, section Reference store and reconstructed map, and
not measured). A master that waits W = 256 cycles after the last beat of a
block is accepted, before it presents a command whose snapshot must hold that
block, gets results that depend only on the stimulus. The testbench follows one
of the two schedules below in every run, apart from the picture starts of case
late_west and the early rows of the ``stalls`` runs given at the end of this
section, and the reference model assumes it.

The lag schedule, with a lag D of at least 1, works block by block.

* West beats of block m are sent only after the whole result of block m+D-1
  has been received, or at once when m+D-1 < 0. They are sent in order.
* Command n is presented only after all West beats of block n-D have been
  accepted and W further ``clk`` cycles have passed. Nothing else on North is
  held back.
* A ``new_picture`` command is also held where rule 2 or 3 of section West
  beats would otherwise break, until the West beats that the rule requires
  before it have been accepted and W further cycles have passed. Those beats
  are then sent from the whole result of the block before that command on,
  because the results that would release them come after it.

The snapshot of block n then holds exactly the blocks m <= n-D of the same
picture whose CTU is still the current or left CTU at block n. Under this
schedule every command waits for the result before it, 16 West beats and W,
whatever D is, so the interval between results is set by the schedule and not
by the engine.

The late beats of a picture under the lag schedule are those of its last D-1
blocks. The hold therefore applies only to the first command of a picture in
two cases: when the last D-1 blocks of the previous picture do not all lie in
its last CTU and the CTU left of it in the same CTU row, and when the previous
picture has fewer than D-1 blocks and itself follows another picture. Case
picture_hold has both, and the reference model takes the beats that the hold
requires before the held command.

The paced lag schedule is the lag schedule with every stream held to the
pipe's rate. Each item is presented from its slot on, where T0 is the cycle in
which traffic starts and k (0 to 15) is the row of a beat.

.. list-table::
   :header-rows: 1

   * - Item
     - Slot (``clk`` cycle)
   * - command n
     - T0 + 512n
   * - North beat k of block n
     - T0 + 512(n-1) + 16 + 32k
   * - West beat k of block m
     - T0 + 512(m+D) - W - 512 + 32k

North and West then each carry one beat every 32 cycles. The last source beat
of a block is presented 16 cycles before its command, and row 15 of block m
W + 32 cycles before command m+D. Row 15 still waits for the whole
result of block m+D-1, and command n still waits W cycles after the last West
beat of block n-D. Rows 0 to 14 of block m arrive before that result, which
the lag schedule does not allow, but the snapshots stay the same. Only row 15
sets a map bit, and the words that rows 0 to 14 overwrite have their bits
clear, because the half of their CTU was cleared when that CTU became current.
This also holds after a picture cut short, whose late beats set no map bit
(section West beats). The testbench holds only the first picture of the paced
run to the paced lag schedule, and its later pictures to the lag schedule.

The North slots of block 0 fall before T0, at T0 - 496 to T0 - 16. Those 16
beats are presented from T0 on and are exempt from the pace, so no item is held
to a slot before traffic starts. Every other slot lies at or after T0. The
testbench requires a paced case to have D of at least 2, and with W = 256 the
first West slot, T0 + 512(D-1) - W, is then at least T0 + 256 (T0 + 1,280 in
case paced, D = 4).

The CTU schedule (D = 0) works CTU by CTU. The commands are cut into groups of
consecutive commands in one CTU, and a ``new_picture`` command always starts a
new group.

* The West beats of every block of a group are sent, in order, after the whole
  result of the group's first block has been received.
* The command that follows a group's first command is presented only after all
  West beats of that group have been accepted and W further ``clk`` cycles have
  passed.
* No other command waits for West beats, so the rest of a group's commands
  queue back to back.

The snapshot of a group's first block then holds the left CTU only, and that of
every later block of the group holds the whole of the current and left CTU.
Because the later commands of a group are already queued when the result before
them leaves, the interval between their results is the engine's own, and this
is the schedule under which the workload run measures ``block_cycles``. Every
West beat of a picture is accepted, and W cycles have passed, before the next
picture's first command is presented, so this schedule sends no late beats.

Each case gives its lag in word 5 of its ``counts.hex`` and W in word 6.

.. list-table::
   :header-rows: 1

   * - Case
     - Schedule
     - Testbench runs
   * - workload
     - CTU (D = 0)
     - ``workload``, ``flood``
   * - lag1
     - lag, D = 1
     - ``sensor_reset``
   * - wide
     - lag, D = 4
     - ``stalls`` seed 1
   * - abort
     - lag, D = 4
     - ``stalls`` seed 2
   * - edges
     - lag, D = 4
     - ``edges``
   * - origin (release 1.1)
     - lag, D = 4
     - ``edges``, after the case ``edges``
   * - config
     - lag, D = 4
     - ``config``
   * - corner
     - lag, D = 4
     - ``sensor``
   * - short
     - lag, D = 4
     - ``core_reset``
   * - paced
     - paced lag, D = 4, for the first picture, then lag, D = 4
     - ``paced``
   * - reset_values
     - lag, D = 4
     - ``idle_reset``, ``status_reset``, ``setting_reset``,
       ``setting_stopped``
   * - reg_reset
     - lag, D = 4
     - ``reg_reset``
   * - late_west
     - lag, D = 4, with the early picture starts below
     - ``edges``, after the case ``origin``, and ``late_west``
   * - picture_hold
     - lag, D = 4, with holds at three picture starts
     - ``edges``, after the case ``late_west``, and ``picture_hold``
   * - old_waits
     - lag, D = 64
     - ``config``, after the case ``config``, and ``old_waits``
   * - stale_halves
     - lag, D = 4
     - ``sensor``, after the case ``corner``, and ``stale_halves``
   * - late_current
     - lag, D = 12
     - ``core_reset``, after the case ``short``, and ``late_current``

The two ``stalls`` runs also send echo beats. An echo beat is a West beat sent
again, with the same position and the same pixels, while blocks are searched.
Its block is one of the eight latest blocks of the current picture that every
later snapshot holds, so the beat changes neither pixels nor map bits. Echo
beats are not sent while the next command starts a new picture. In addition,
when the search moves on to CTU cx+1 of the same CTU row, row 15 of every block
of CTU cx-1 (the CTU two back) is sent again in turn for 40 cycles, from 6
cycles before the first command of CTU cx+1 is presented. Some of these words
are still in the write buffer when CTU cx-1 leaves the area. The design must
drop an echo beat or absorb it, and no result may change either way. In
particular, a word of CTU cx-1 must not set a map bit in the half that CTU cx+1
has just taken over.

The ``stalls`` runs also send rows 0 to 14 of block m early, once command
m+D-1 of the same picture has been accepted, so that they go in while block
m+D-1 is searched. These beats meet slice reads and can wait in the input stage behind
a full write buffer. The snapshots stay those of the lag schedule, because
only row 15 sets a map bit and no search reads a block that is not
reconstructed. Row 15 still waits for the whole result of block m+D-1.

Case late_west starts its third to eighth pictures early, each after a picture
that ends in CTU (0, 0). The first command n of such a picture waits only 28
to 33 cycles after the last West beat of block n-D, not W, so the picture
starts while a row 15 of the picture before is still on its way to the banks.
At the first of these starts, row 15 of block n-D is sent again as echo beats
until shortly before command n, and the West beats of the last D-1 blocks of
the picture before are sent once command n has been accepted. At the later
starts those beats are sent after the whole result of block n-1. The half of
CTU (0, 0) is cleared at each of these starts and the words still held are
dropped, so the results are those of the lag schedule.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - West bank write and slice read on one bank in one cycle
     - The read goes first. The word waits in the write buffer for a cycle in
       which its bank is idle. It is seen at the port only as later map bits
       and, when the buffer is full, as ``west_ready`` low.
   * - West write to a word that a search reads
     - A reference touches only blocks whose bits were set in the snapshot,
       so only a beat sent again can do this. With the same pixels the bank
       holds the same word before and after the write, and no result changes
       (the echo beats of section Reconstructed map). With other pixels,
       which data a slice reads is not defined.
   * - Winner write and neighbor read on the vector store
     - The three macros take one access a cycle between them, a read before
       a write, and a waiting write holds the next commit. No read needs a
       unit that a waiting write changes, because the next block's left unit
       comes by the bypass and the above-left unit of a CTU's first block
       from the corner register. A block always sees the winners of every
       earlier block.
   * - North pixel write and source load on one FIFO macro
     - The source load goes first. The packed word waits and
       ``north_pix_ready`` may fall for the cycles of the load. A slot is
       written only while free and read only when its block is present.
   * - Register write while blocks run
     - Used from the first block whose list build starts after the bundle
       lands (section Configuration and the block that uses it).
   * - Register write while a configuration transfer is in flight
     - Held, then sent with the whole configuration after the transfer's
       acknowledge. No write is lost.
   * - SENSOR_CONTROL write while a setting transfer is in flight
     - Held, then sent with the value last written after the transfer's
       acknowledge. STATUS[2] stays 1 until that transfer completes.
   * - Register read of status during a status transfer
     - The read returns the held bundle, old or new, never a mix of two.
   * - Command queue or source FIFO full
     - ``north_cmd_ready`` or ``north_pix_ready`` low until a search takes
       its command or its source. ``north_cmd_ready`` is also low while the
       core is not configured.
   * - East not ready
     - Up to two results wait in the result queue, the one offered on East
       among them until its last beat has been loaded into the port's
       two-beat output stage, and one committed result waits in front of the
       queue. When all are full, a finished block waits to commit and the
       next block does not start.
   * - Map clear and map set of one bit in one cycle
     - The clear wins, and a word of the half being cleared is dropped.


Resets
------

Each domain has its own active-low reset, sampled on its own clock by a
two-flop synchronizer. A domain is in reset from the synchronized assertion to
the synchronized release, two cycles after the pin, and the reset must last at
least four cycles of its running clock. While a domain is in reset, every
valid and ready that it drives is low, so no port accepts a transfer. A ready
may rise in the first cycle after the release, and a transfer in that cycle is
taken normally. Commands are the exception after a core reset, because they
wait for the configuration. The synchronizers that carry another domain's
request, acknowledge and configured levels have no reset and keep sampling
through a reset, so a domain sees the other domains' levels as they are from
its first cycle after a reset. A handshake sender that is reset alone starts
no transfer during its reset and loads no data, and it raises its next
request only when the receiver can no longer take the one that the reset
dropped (section Sensor setting). After a core reset the status request
stays low for nine ``clk`` cycles after the release for that reason.

At power-up the three resets must be asserted together and held until every
domain has reset, which takes at least four cycles of ``sensor_clk`` (80 ns)
with all three clocks running. They can then be released in any order. Until
a domain has reset, its handshake flops are unknown and can start a transfer
into a domain that has already left reset. The core, for example, could take
a configuration transfer from a register domain whose request flop has not
reset yet. The rule applies only at power-up. Later, each reset can be
asserted alone, with the effects given in the table below.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Inside the domain
     - Seen by the other domains and at the ports
   * - ``rst_n``
     - Command queue, source FIFO, result queue, write buffer, history,
       reconstructed map, latency maxima, block count and the configured
       flag are cleared, and the core's copy of the configuration returns to
       the reset values. Partly sent results are lost.
     - ``west_ready``, ``north_pix_ready``, ``north_cmd_ready`` and
       ``east_valid`` are low during the reset. The register file keeps its
       values, sees the core not configured and sends the configuration
       again. ``north_cmd_ready`` stays low until that transfer lands, and
       STATUS[0] reads 0 until then. LATENCY and BLOCKS read 0 once the next
       status bundle arrives. West beats before the first block are dropped.
       The sensor is not affected.
   * - ``reg_rst_n``
     - Every register returns to its reset value. LATENCY, BLOCKS and
       SENSOR_CODE read 0 until the next bundles arrive.
     - ``reg_ack`` is low during the reset. A request held through the reset
       is acknowledged after it. The register file then sends the reset
       configuration, and the core uses it from the first list build after
       it lands. The core keeps running and stays configured, so blocks in
       between use the old configuration. In a picture of another size,
       results are not defined from the first block that uses the reset
       configuration until the next ``new_picture`` command. The reset value
       of SENSOR_CONTROL is sent as well, and the sensor is disabled when
       STATUS[2] first reads 0 (section Sensor setting).
   * - ``sensor_rst_n``
     - Enable, trim, the last code and the captured flag return to their
       reset values, so the sensor is disabled.
     - ``sensor_code`` is 0 from the third ``sensor_clk`` edge after the pin
       falls. SENSOR_CODE keeps its last value during the reset and then
       reads code 0 with bit 16 clear. The sensor stays disabled until
       SENSOR_CONTROL is written again, although SENSOR_CONTROL still reads
       the value last written. A setting in flight that the domain has not
       taken when it enters reset is applied after the reset. One that it
       has taken is dropped (section Sensor setting). The core is not
       affected.

After a core reset the North master restarts both streams. The first command
is a ``new_picture`` command for (0, 0), and the first pixel beat is row 0 of
that block. Beats and commands that were offered but not accepted before the
reset are dropped by the master. The vector store and the reference banks are
not cleared, but the cleared map and the raster order keep every stale word
from being used. The East master drops the results of blocks that it had not
fully received.


Sensor code
-----------

With the sensor enabled, ``sensor_code`` carries the sensor's code of the
previous ``sensor_clk`` cycle, launched from a flop. With the sensor disabled
it is 0. The sensor takes the temperature at the rising edge of
``sensor_clk``, so a change of temperature at any point of a cycle reaches
``sensor_code`` at the second rising edge after it. The code for a
temperature, supply and trim is the macro's own. The
delivered model puts out ``temperature_code`` of the testbench package
``sensor_feed_pkg`` (300 until a run changes it) plus the trim, modulo 1024,
while it is enabled. SENSOR_CODE bit 16 is set once a code taken with the
sensor enabled has been captured and is cleared when the sensor is disabled.
While ``test_mode`` is 1 the sensor macro's clock is stopped and
``sensor_code`` is held low. The other flops of the ``sensor_clk`` domain keep
running, so a setting is still taken and acknowledged in test mode.
