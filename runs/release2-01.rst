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

Setup at sign-off is 39 ps lower than release 1.1's +74.0 ps. spares-01 measured a spread of the flow of
about 20 ps between nearly equal netlists and 47 ps between the flow with and without spares at 4 threads.
Its share of the spares was not separated from the spread. The worst path is in the difference array's
adder tree.

Not run
-------

No sign-off run was made on r2a's rebuilt layout. The per-pin M4 pieces were judged at global route and
never routed.
