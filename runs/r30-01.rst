r30-01: layout of release 3.0
=============================

Release 3.0's RTL was laid out by the unchanged flow and settings of release 2.0, from synthesis to GDS,
at 8 threads. Each run below is ``make finish`` from an empty build folder; a whole run took 3 to 6
minutes.

Runs
----

r30pre laid out commit 73e4fb2, release 2.1's function folded into the RTL with ID 0x1BC5_0300 and no
mend yet, to see whether the flow still closes on a changed netlist. r30b laid out the working tree of
21:15 with the handshake mend and a first version of the West mend. r30c laid out commit c31e089, whose
RTL is release 3.0's: every later commit changes the testbench, cases, model and documents only, and the
release run rebuilt the same final DEF and GDS (sha256 b32844b2… and 485336e6…).

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis estimate, cells
     - Routed cells
     - Utilization
     - Setup SS (flow)
     - Hold FF (flow)
     - Overflow
   * - r2b (release 2.0)
     - 38,115
     - 52,860
     - 49.7%
     - +46 ps
     - +20.0 ps
     - 0
   * - r30pre
     - 37,958
     - 52,485
     - 49.7%
     - +57.2 ps
     - +20.0 ps
     - 0
   * - r30b
     - 39,743
     - 55,520
     - 50.4%
     - +105.1 ps
     - +21.0 ps
     - 0
   * - r30c
     - 39,856
     - 54,162
     - 50.1%
     - +80.4 ps
     - +20.0 ps
     - 0

The mends add about 1,900 cells to the synthesis, most of them in ``recon_writer`` (the searched and old
maps, 256 flops with their decoders and the 128-to-1 selects at the write buffer's head), and 1,300 to
the routed block. The router reported no violation and no antenna fault on r30c.

Timing
------

Sign-off's slack and electrical groups on r30c (run r30c-slack, 5.4 minutes) passed every item: setup
+78.5 ps at SS and hold +16.9 ps at FF, against release 2.0's +35.3 ps and +17.8 ps. The worst setup
path is now a port path into the source FIFO's write slot, and ``east_ready``, release 2.0's worst, keeps
+87.9 ps::

  Startpoint: north_pix_valid (input port clocked by clk)
  Endpoint: u_source_fifo.write_slot[3]$_SDFFE_PP0P_
                                0.4500    0.7408 v input external delay
       1    0.6250    0.0135    0.0342    0.8375 ^ hold13989/Y (BUFx4_ASAP7_75t_R)
      12   12.6959    0.0582    0.0388    0.8763 ^ rebuffer4594/Y (BUFx3_ASAP7_75t_L)
       1    0.5437    0.0213    0.0438    1.1082 ^ u_source_fifo._2053_/Y (AO33x2_ASAP7_75t_R)
                                          1.1082   data arrival time
                                          0.0785   slack (MET)

The worst hold path is into bank 8's write enable at FF (+16.9 ps), and the worst slew 267.5 ps against
320 ps at SS. With the frame-store bus on the reserved M7 tracks the ECO stage read +22.8 ps of setup and
+13.5 ps of hold (release 2.0: +21.7 and +16.2 ps) after moving two nets below M7.

``make port-slacks`` on r30c with its hand-off SPEF (run r30c-ports) reads every interface group met; the
West inputs keep +88.6 ps of setup at SS, from ``west_valid`` into the input stage's data enables, and
+25.5 ps of hold at FF (release 2.0: +114.7 ps and +27.0 ps). ``east_ready`` has +87.9 ps (release 2.0:
+33.5 ps).

Record
------

Sign-off's record group compares a run's main figures with ``runs/signoff.csv``. Run r30c-record
(``--record`` with the bench, size, placement, slack, routing, power, exceptions and constrained groups
on r30c, 13 minutes, every group passed) wrote release 3.0's figures there: 39,834 synthesized cells
by sign-off's count, 8,216.5 um2 of cells, 688,872 um of wire, 123.9 mW by sign-off's power figure, and
the bench's windows, which start 190 ns later than release 2.0's (465 against 275 ns into the workload
run); that shift was not traced to its cause.

Not checked here
----------------

These runs are the layout alone. The whole sign-off and every own check ran in the release run
(``runs/signoff.rst``, section Release 3.0).
