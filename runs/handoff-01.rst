handoff-01: the hand-off set of route-13 and its checks
======================================================

``make handoff`` wrote the hand-off set of route-13 into ``build/ibc_search/handoff`` in about three
minutes on 8 threads, after the layout and the bus-coupling stage. The layout tool writes the views
in five sessions (``func`` at SS, TT and FF for each corner's SPEF, and the slow sessions of both modes
for the standalone SDCs, the abstract and the netlists) and the six timing models in a session each,
one corner and one mode loaded at a time. KLayout fills the black boxes of the routed GDS with the
SRAMs' and the sensor's LEF abstracts.

Abstract
--------

``make check-abstract`` compared the abstract with the routed DEF::

  PASS  abstract_size      278.586 x 200.340 um against the DEF's die
  PASS  abstract_pins      504 pins in the abstract, 504 in the DEF, compared by name, direction, layer and shape
  PASS  abstract_m7        1451 of 1451 reserved tracks open, 0 other openings
  PASS  abstract_layers    M1, M2, M3, M4, M5, M6, M8 closed over the die, M9 closed but over its supply pins

``make check-abstract-bad`` planted a closed reserved track, an extra M7 opening, a moved pin, a
missing pin, a reversed pin direction, an open M3 and a wrong size in copies of the abstract, and the
check failed on each and named it.

Timing models
-------------

``make check-model`` reads each model in a small top that wires every port straight to the block,
with the block's own port budgets, and compares the worst setup and hold slack through each port
with the block timed flat by sign-off's timer on the parasitics that the model was written from.
On an earlier layout the first version allowed 3 ps either way and failed on 20 ports at SS and 10 at FF, always with the
model slower than the block, by up to 13.6 ps on the heavily loaded inputs (``reg_wdata``,
``reg_addr``, ``east_ready``). The layout tool's timer gives the block exactly its model's figures
(hold from ``reg_wdata[16]`` 56.7 ps, setup from ``east_ready`` 111.1 ps, against 70.3 and 123.2 ps in
sign-off's timer), so the gap lies between the two timers and not in the model. Models written by
sign-off's timer were tried in their place. They came out up to 49 ps faster than the block on 470
of 498 ports, because that writer applies no derates to setup and hold and writes only the late
clock-to-output arc, so they were dropped. The check now lets a model read up to 15 ps less slack
than the block and at most 3 ps more.

In ``shift`` five scan ports had no path in the block at first. Sign-off's timer passes no clock edge
through a clock gate whose test enable is held at 1, so the registers behind the gates were untimed
in the block. The block side now holds those test enables at 0, which lets the clock through.

On route-13 all six cases passed (model minus block, worst each way)::

  case            port pairs  most above the block      most below the block
  func slow          936      +0.2 ps (scan_in[1])      -12.0 ps (reg_wdata[0])
  func typical       936      +0.1 ps (north_cmd_data)   -8.8 ps (reg_wdata[0])
  func fast          936      +0.2 ps (north_cmd_data)   -6.5 ps (reg_wdata[0])
  shift slow         936      +0.9 ps (rst_n)           -12.0 ps (reg_wdata[0])
  shift typical      936      +0.7 ps (rst_n)            -8.8 ps (reg_wdata[0])
  shift fast         936      +0.3 ps (rst_n)            -6.5 ps (reg_wdata[0])

  check_model: PASS, every port of 6 cases from 15 ps below to 3 ps above the block

470 of the 498 signal ports have a timed path in ``func`` and 468 in ``shift``, in the block and in the
model alike. The others have none in that mode, among them ``scan_en`` and ``test_mode``, held by case
analysis, and the 18 inputs that no logic reads. The reset inputs end at delay bounds that ignore
clock latency, which a Liberty model cannot carry, so the check adds the capture register's clock
latency to the block's figure for them. Between 12 and 18 ports a case lie more than 3 ps below the
block. The six cases took about 15 minutes on 4 threads.

``make check-model-bad`` planted a copy of the slow ``func`` model with ``east_data[5]`` 50 ps late
and every arc of ``reg_ack`` removed. The check failed and named both ports (``east_data[5]`` setup
off by -52.1 ps, ``reg_ack`` with no path in the model).

Not checked: the models' input slew tables beyond their first point and their pin capacitances, since
the top drives the ports without a driving cell, as the models were written. The hand-off GDS was not
run through DRC or LVS; sign-off judges the routed GDS, in which the SRAMs and the sensor are black
boxes.
