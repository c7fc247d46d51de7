route-04: port buffers, the scan enable tree and hold in scan shift
===================================================================

Sign-off of route-03 (see route-01) failed three items. Each had one cause. route-04 ran on the
placement of 43,555 cells.

Hold in ``shift`` missed by 92 ps at 65 to 77 endpoints, all on paths between the clock domains, such
as ``u_register_file.status_acknowledge`` into ``u_status_acknowledge_sync.stage1``. In shift the
tester drives all three clocks from one source, so those paths are timed, and the ``reg_clk`` tree
(65 ps at SS) is 160 ps shorter than that of ``clk`` (226 ps). The flow had timed the functional mode
alone. It now reads both modes' constraints in every session and gives scan shift a scene at each
corner, so the tree stage's repair sees these paths.

Slew at SS exceeded the 320 ps limit on 18 pins of the ``scan_en`` tree, the worst ``rebuffer76/A`` at
374 ps behind an ``INVx1``. Both modes hold ``scan_en`` and ``test_mode`` by case analysis, so the
timer sees no edge on their nets and repair leaves them, even when told to take in ports under case
analysis. The tree stage
lifts the case for one electrical repair (4 slew violations found and mended) and then sets it again.

164 ports met logic with no buffer between. The tree stage now puts a buffer on every input and
output port that switches (355 input and 119 output buffers, ``BUFx3``). Clock ports and the two
ports under case analysis are left out, and sign-off accepted that.

===================================  ==========  ==========
Sign-off figure                      route-03    route-04
===================================  ==========  ==========
Setup WNS, func, SS (ps)             +45.6       +33.3
Hold WNS, func, FF (ps)              +11.9       +15.0
Hold WNS, shift, SS (ps)             -92.0       +36.0
Slew over the limit (pins)           18          0
Ports without a buffer               164         0
Clock skew (ps)                      30.4        38.6
Clock slew at TT (ps, limit 60)      45.6        53.8
Port register skew, clk (ps)         11.4        16.0
Cells                                47,454      49,343
Cell area (um2)                      7,510       7,659
Utilization                          49.1%       49.4%
===================================  ==========  ==========

Sign-off of route-04 (``--only slack,electrical,clocks,placement,routing``)::

  PASS  placement    4 of 4 items passed, 344 s
  PASS  electrical   13 of 13 items passed, 566 s
  PASS  slack        36 of 36 items passed, 567 s
  PASS  routing      6 of 6 items passed, 1074 s
  PASS  clocks       22 of 22 items passed, 1332 s
  SIGNOFF PARTIAL ibc_search (not signed off): 5 passed

The flow read +21.1 ps of setup at SS and +15.2 ps of hold at FF on its own extraction. With sign-off's
SPEF read into the ECO stage it read +33.2 and +15.0, against sign-off's +33.3 and +15.0.

The ECO stage was run once with a hold margin of 25 ps forced, to see its repair round work on the
routed database: it added 4,641 hold buffers (+355 um2), routed them clean in 57 s and raised hold at
FF from +15.2 to +25.1 ps for 0.4 ps of setup. The flow keeps its 10 ps margin.

On the extracted layout the SRAM clocks arrive up to 43 ps before the mean of their capture registers
at SS (one bank 1 ps after it), where the tree stage's estimate had them within 16 ps. The vector
store SRAMs are the earliest::

  SRAM                                        clock  capture earliest   latest  count
  u_vector_store.u_vec_above.u_macro          192.0    234.9    231.3    237.4     90
  u_vector_store.u_vec_ctu[0].u_sram.u_macro  203.2    234.9    231.3    237.4     90
  u_reference_store.u_ref_bank[10]...         246.7    249.3    243.1    252.7     64

The early clock gives their read paths time and their inputs hold margin, and takes the same from the
address and data paths into them. Sign-off met setup and hold at every corner with it, so it was left as is.

Not run here: drc, lvs, antenna, grid, ir and the rest of sign-off. The clock slew at typical has
6 ps left to its limit, and the one router marker (M8 spacing between VSS and AVDD above the sensor)
stands in the power grid. All figures rest on the typical-only SRAM views and are estimates.
