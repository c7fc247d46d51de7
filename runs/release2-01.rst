release2-01: integration of release 2.0
=======================================

Release 2.0 brings release 1.1's origin field into the RTL, the revision tie cells, the spare groups, the
macros fixed on their grid with the narrow gaps closed from the floorplan on, and pins held where release
1.1 had them. The branches were laid out apart first (floorplan-02, spares-01, eco-metal-01, paced-01);
this record covers the runs of the merged flow, r2a to r2b, at 8 threads.

r2a: the new netlist on release 1.0's flow
------------------------------------------

The RTL of commit 5662211 (origin field and revision ties) synthesized to 38,115 cells and routed with
release 1.0's scripts without a marker. Two faults showed.

The pin placer chose again for the changed netlist and moved 942 of the abstract's 553 pin shapes'
coordinates against release 1.1 (``scripts/abstract_release.py compare``)::

  FAIL  pin              942 differences
  PASS  reserved tracks  0 differences

The floorplan now places every signal pin from ``flow/pin_places.tcl``, generated from the committed
summary of release 1.1's abstract (``tests/abstract/release_1.1.txt``), and fixes them.

Sign-off's crossing check failed on a layout of that netlist::

  fail reset/rst_n: reg_rst_n to u_register_reset_sync.stage1: stage 1 of 2 (u_register_reset_sync.stage1)
  must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_1, u_register_reset_sync.stage2

Scan stitching ordered the flops of a domain by location and only kept a chain from ending on a first
stage. The register reset synchroniser's first stage came last in the ``reg_clk`` run of chain 0, so it
fed the lockup latch into the next domain. Stitching now puts every second stage straight after its first,
moves the nearest plain flop of the domain to the next chain where a cut would fall between them, and stops
the stage if any chain breaks the rule. The chains stay at 1,293 and 1,294 flops.

The sign-off run on r2a was disturbed, since the pin change rebuilt its layout while it ran, and it is not
counted. Its crossing failure came before the rebuild.

The sensor's pin opening
------------------------

floorplan-02 found ``sensor_routing`` failing on layouts of the new netlist: a repair net ran up one M5
corridor of the pin opening, along the M4 band at the pins and down another corridor. Pieces of M4 at each
pin instead of the band stopped the global router (GRT-0116, capacity 0 at three sensor pins, the gcells
being wider than the gaps between the pieces), so the band stays. The ECO stage now looks for any other net
in the opening after the bus rounds, routes it again with the band closed between the corridors for it, and
stops if one remains. On r2b it found none.

Pockets between macros
----------------------

The spare placement found row pieces that the floorplan had left open where the gaps of four banks cross,
and 5 um pieces above the gaps between bank columns, between the closed strips over the banks and the core
edge. Both kinds are now narrow gaps for the floorplan, the stage gates and the floorplan check, and the
floorplan closes 97 areas where it closed 52.

r2b
---

r2b is the merged flow of commit 858cbde. The later commits change checks, settings that the flow does not
read, the placement stage's reports folder and documents, and ``make finish`` at commit 9e32a2f gave the
same final DEF and GDS, byte for byte. Figures of the flow:

===========================  =========  =========
Stage                        Setup, ps  Hold, ps
===========================  =========  =========
Clock trees                  +23.6      +20.0
Global route, repaired       +34.2      +20.0
Routed and repaired          +45.8      +20.0
With the bus (ECO stage)     +21.7      +16.2
===========================  =========  =========

52,860 placed cells, 8,041 um2 (49.7% of the core), no overflow, no router marker, no net moved below M7 by
the bus rounds, no other net in the sensor's opening.

The first whole sign-off run on r2b (r2b-full0) passed every check of the design (29 groups) and failed two:
the planted fault of the floorplan's pin side, whose plant still looked for a pin of status PLACED, and the
record, whose figures were release 1.0's. Setup was +35.3 ps at SS, hold +17.8 ps at FF, IR drop 0.84%.
Both failures were mended (the plant reads FIXED pins too; the record is r2b-full1 in ``runs/signoff.rst``).

Setup at sign-off is 39 ps lower than release 1.0's +74.0 ps. spares-01 measured a spread of the flow of
about 20 ps between nearly equal netlists and 47 ps between the flow with and without spares at 4 threads.
Its share of the spares was not separated from the spread.

The worst setup path
--------------------

The worst setup path of r2b is a port path, not one of the difference array. r2b-slack rebuilt sign-off's
setup report of r2b: ``make finish handoff`` at 8 threads laid out release 2.0's sources again (the flow is
unchanged since b340a3b, and the flow's figures equal those above), and ``signoff run
signoff/ibc_search.toml --only slack -j 4`` timed it, passing with setup +35.3 ps at SS and hold +17.8 ps
at FF, as r2b-full1 did. In ``timing/func/SS/setup.rpt`` the five worst ``clk`` paths all start at
``east_ready``:

=====================================  =========
Endpoint (from ``east_ready``)         Slack, ps
=====================================  =========
``u_result_queue.east_data[4]``        +35.3
``u_result_queue.east_data[50]``       +35.3
``u_result_queue.east_data[39]``       +38.8
``u_result_queue.spare_data[24]``      +46.5
``u_result_queue.spare_data[27]``      +47.5
=====================================  =========

The worst of them, with the launch clock's lines left out (ns)::

  Startpoint: east_ready (input port clocked by clk)
  Endpoint: u_result_queue.east_data[4]$_DFFE_PP_
                      0.0407    0.0012    0.2891 ^ u_difference_array.g_source_beat[3].beat_rows[319]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                0.5000    0.7891 v input external delay
       1    0.7547    0.0115    0.0026    0.7917 v east_ready (in)
       1    0.5485    0.0149    0.0392    0.8310 v hold13609/Y (BUFx4_ASAP7_75t_R)
       1    0.5464    0.0149    0.0405    0.8715 v hold13610/Y (BUFx4_ASAP7_75t_R)
       2    6.1694    0.0402    0.0459    0.9174 v rebuffer259/Y (BUFx2_ASAP7_75t_R)
       2    1.9248    0.0181    0.0318    0.9492 v remap6375/Y (OA21x2_ASAP7_75t_SL)
      18   11.4735    0.0350    0.0322    0.9815 v rebuffer3012/Y (BUFx3_ASAP7_75t_SL)
      39   24.3087    0.0688    0.0515    1.0330 v rebuffer3013/Y (BUFx3_ASAP7_75t_SL)
       1    0.8483    0.0162    0.0547    1.0877 v u_result_queue._1585_/Y (OR2x2_ASAP7_75t_R)
       1    0.6967    0.0231    0.0293    1.1170 v u_result_queue._1586_/Y (OA331x1_ASAP7_75t_R)
       1    0.6111    0.0162    0.0160    1.1330 ^ u_result_queue._1587_/Y (INVx1_ASAP7_75t_R)
       1    0.5463    0.0105    0.0266    1.1596 ^ hold14832/Y (BUFx2_ASAP7_75t_R)
                                          1.1596   data arrival time
                                          1.1949   data required time
                                          0.0353   slack (MET)

The 500 ps input delay counts from the budget's reference register, whose clock arrives at 289.1 ps. Of the
370.5 ps inside the block, the two hold buffers on the port take 79.8 ps, the fan-out to the beat and spare
registers (a buffer, an OA21 and two buffers of 18 and 39 loads) 161.5 ps, the enable and select logic of
the beat register 100.0 ps, and a hold buffer at its D pin 26.6 ps.

The hold buffers were put on the port net by the flow's hold repair after global routing. ``east_ready`` has
a minimum input delay of 0 from the reference register, not from the clock port, so the insertion delay
stands on both sides of the check. What the port path must cover at FF is the lateness of its capture
registers' clock against the reference register's. In a session set up as sign-off's at FF, on its own
extraction from r2b-slack, the reference register ``u_command_queue.entries[1][3]`` gets its clock at
158.8 ps early, and ``u_result_queue.spare_data[13]``, the end of the worst hold path from ``east_ready``,
at 188.9 ps late. That is 5.8 ps of skew between their mean arrivals and 24.3 ps of the 5% early and late
derates, for which a path from an input delay gets no reconvergence credit. With the 10 ps hold uncertainty
and the flop's 8.2 ps hold time the path needs 48.3 ps. Its gates take 63.0 ps, which leaves about +14.7 ps,
under the flow's 20 ps hold margin, so the repair put two buffers on the port ahead of the fan-out (30.4 ps
at FF), where they serve every endpoint at once. At SS they cost 79.8 ps on every setup path from the port,
and the path keeps +45.1 ps of hold at FF.

A base revision would change two things on this path. The hold delay belongs after the fan-out, on the
branches into the spare register and ``spare_valid``, which have the least hold, and not on the port net,
which every setup path crosses. The flow can keep the hold repair off the port net, for example with
``set_dont_touch`` on it during that repair, so that the buffers go onto those branches. Next, ``east_ready``
should be the last select before each beat and spare flop, with the next value for a ready and for a stall
both formed from registered state, which leaves one gate after the fan-out in place of the OR2, OA331 and
inverter (100.0 ps). The fan-out itself stays, since the 128 beat and spare flops and the two valid flops all
act on ``east_ready`` in the cycle in which it is sampled. Registering ``east_ready`` at the
pin would take the fan-out off the port path, but the beat register must load on the same edge as the
transfer, so that needs a ready latency of one cycle in the East protocol, a change for the top level rather
than for the block alone.

Not run
-------

No sign-off run was made on r2a's rebuilt layout. The per-pin M4 pieces were judged at global route and
never routed. The hold of ``east_ready`` without its two buffers (+14.7 ps at FF) is the report's figure
less their delay, not a timing of a layout without them, and neither change for a base revision was tried.
