power-01: power at the specified pace
=====================================

Release 1.0 and 1.1 gave power on the workload run alone, which searches back to back, and sign-off's
figure counted the SRAMs twice. This run states the block's power at the specified pace beside the
workload figure, on the same layout, r2b.

Runs
----

r2b-full1 is the whole sign-off run, whose power check took the workload run from its first command to
its last result beat (275 to 39,253 ns, the figures ``workload_start_ns`` and ``workload_end_ns`` that the
run now prints). r2b-paced is ``make power-paced``: sign-off's power check alone on the same layout with
``-D power_run=test=paced -D power_from=paced_start_ns -D power_to=paced_end_ns``, the paced run's steady
window of 48 slots of 512 cycles (4,369 to 28,945 ns, paced-01). Its lines::

  PASS  power        5 of 5 items passed
        note: activity comes from a run without cell delays, so glitch power is left out

``scripts/power_split.py`` splits each run's instance table. Clock network cells are the drivers of the
routed DEF's clock nets; its sum agrees with sign-off's clock group (3.79 against 3.80 mW, 3.11 against
3.13 mW). The script stops when the parts do not add up to sign-off's total within 1%, and it was seen to
fail on an empty instance table and on one cut to 20,000 rows (``0 SRAM instances in the table, not 21``).

Results
-------

======================================  ==========  ==============
Part, mW at TT                          Workload    Specified pace
======================================  ==========  ==============
SRAMs, by their views                   60.04       59.39
SRAMs, by the specification's figures   47.00       47.00
Clock network, dynamic                  3.79        3.11
Other standard cells, dynamic           12.31       6.97
Standard cells, leakage                 0.04        0.04
Sensor, by its views                    0.28        0.28
Total, SRAMs by their views             76.46       69.80
Total, SRAMs by the specification       63.42       57.40
Sign-off's power_mw (both SRAM figures) 123.46      116.80
======================================  ==========  ==============

At the pace the standard cells' dynamic power falls by 37%, from 16.1 to 10.1 mW, since the datapath's
clock gates stay closed between blocks. The SRAM views charge each clock edge of a macro whether it is
read or not (1.345 pJ an edge for ``fakeram_256x64``), so their figure hardly moves.

Not checked
-----------

Glitch power, the SRAMs' real read and write energy and leakage at SS were not measured. The IR-drop check
still judges the drop at sign-off's doubled workload power, which is the larger.
