coupling-01: the frame-store bus beside the M7 wires
====================================================

Every third M7 track is left to the top level's frame-store bus, which crosses the block and
switches. With one track in three reserved, each of the other two lies beside a reserved track, so
every block wire on M7 runs next to a bus wire. The flow and sign-off extract the layout as it is,
with the reserved tracks empty, so the block's timing and its timing model miss that coupling
(second review case S3 in *ibc_search design review*). In the final layout of route-04, 2,419 nets
have 48,405 um of M7 wire, all of it beside a reserved track.

``make bus-coupling`` times a copy of the final database with the bus in place. It draws one M7 wire
of minimum width (0.032 um) over the full 200.34 um height of the die on each of the 1,451 reserved
tracks, each on its own net, and extracts with the kit's rules, couplings listed by pairs of nets
over all layers. The bus nets are never written to the database, DEF, GDS or abstract. A bus net
needs a pin of its own, because the extraction treats a net without one as surrounding metal and
grounds its couplings, which leaves nothing to scale. The couplings to the bus are then scaled in
two copies of the SPEF: by 2 for the late arrivals (the bus switching against the block net) and by
0 for the early ones (switching with it). The timer takes the first for late and the second for
early arrivals, clock paths included, so setup sees a late launch clock with an early capture clock
and hold the reverse. Timing is that of the functional constraints, after ``clock_tree_built``, with
propagated clocks and the 5% derates, at SS and FF::

  bus_coupling: 2419 nets with 48405 um of M7 beside the reserved tracks
  bus_coupling: 1451 bus wires of 200.34 um on M7
  bus_coupling: 137304 couplings to the bus scaled by 2.0
  bus_coupling: 4282 block nets with 7428 fF of coupling to the bus
  FLOW-FAIL: bus_coupling: with the bus switching, setup -4.1 ps

The stage fails when setup or hold misses with the bus switching, so ``make bus-coupling`` fails on
this layout. Its reports stay in the build folder's ``coupling`` directory.

The bus adds 7.4 pF of coupling to 4,282 block nets, up to 19.7 fF on one net. 2,419 of them are the
nets with M7 wire beside the bus, and the others cross it on other layers. The extraction without
the bus reproduces the flow's own figures of route-04 exactly, so the differences below are the bus
alone. The last two columns are the plain allowance of ``read_spef -coupling_reduction_factor 2``,
which also doubles the couplings between block nets.

=========================  ==========  ==========  ==========  ==========  ==========
Figure (ps)                without     bus quiet   bus         all         all
                           bus                     switching   couplings   couplings
                                                               x2, bus     x2, no bus
=========================  ==========  ==========  ==========  ==========  ==========
Setup WNS, SS              +21.1       +23.5       -4.1        -43.8       +9.1
Setup TNS, SS              0.0         0.0         -4.1        -256.4      0.0
Setup WNS, FF              +262.7      +259.2      +238.8      +227.5      +259.1
Hold WNS, SS               +36.9       +37.0       +31.0       +37.8       +37.6
Hold WNS, FF               +15.2       +15.2       +8.4        +12.9       +13.7
=========================  ==========  ==========  ==========  ==========  ==========

With the bus switching, setup at SS misses at one endpoint, and hold keeps 8.4 ps at FF. The worst
paths through M7 wire beside the bus, by slack with the bus switching:

=====  ==========================================  ===========================  =========  =========  =========
Check  Path                                        M7 nets (fF to the bus)      Without    Bus        Bus
                                                                                bus        quiet      switching
=====  ==========================================  ===========================  =========  =========  =========
setup  ``u_difference_array.row_left[47]`` to      ``_00084_`` (2.8)            +46.4      +29.5      -4.1
       ``sum_left[12]``
setup  ``u_difference_array.row_left[47]`` to      ``_00084_`` (2.8)            +61.2      +44.3      +10.9
       ``sum_left[11]``
setup  ``u_vector_store.write_pending[0]`` to      ``net3379`` (10.6),          +159.7     +110.6     +15.5
       ``u_vec_above`` ``wd_in[103]``              ``_3097_`` (6.0),
                                                   ``net5384`` (2.8)
setup  ``u_search_control.threshold[4]`` to        ``net10519`` (4.8)           +50.5      +39.0      +17.5
       ``u_candidate_unit.measured_area[5]``
setup  ``u_reference_store.lane_reference[249]``   ``net1356`` (4.0),           +147.5     +107.9     +27.2
       to ``u_difference_array.difference[255]``   ``net1355`` (3.1)
hold   ``scan_in[7]`` to                           ``net482`` (4.6),            +23.8      +38.8      +8.4
       ``u_source_fifo.pending_data[166]/SI``      ``net483`` (9.4)
hold   ``north_pix_data[17]`` to                   ``net6430`` (3.1)            +20.2      +22.7      +11.6
       ``u_source_fifo.pending_data[145]``
=====  ==========================================  ===========================  =========  =========  =========

The miss starts at a scan flop (``SDFHx1``) whose output ``u_difference_array._00084_`` runs on M7
with 2.8 fF of its 10.7 fF of wire against the bus. With the allowance its slew reaches 251 ps, and
the full adder behind it takes 150 ps::

   15.7  250.7  197.7  451.0 ^ u_difference_array.row_left[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    1.5   96.0  149.5  600.5 v u_difference_array._09924_/SN (FAx1_ASAP7_75t_R)
                      -4.1   slack (VIOLATED)

The vector store's write path loses most, 144 ps, on three long M7 nets behind ``NAND2x1`` and
``BUFx2`` drivers, and still meets. A spacing rule cannot keep a net away from the bus, because
every free M7 track lies beside a reserved one, so any such rule keeps the net off M7 altogether.
Raising the repair margin for the whole block would cost area on paths that never see the bus.

The fix proposed is to give the nets of the paths that cannot take the allowance a layer range of M2
to M6 and route them again on the routed database. It was tried once, on a copy of the final
database outside the flow, for ``u_difference_array._00084_`` alone: an incremental global route and
the detailed router took 31 s and left only the M8 marker that the layout already had. The stage
then passed::

  bus_coupling: 2418 nets with 48385 um of M7 beside the reserved tracks
  bus_coupling: setup and hold met with the bus switching

====================================  ============  =================
Figure                                final         ``_00084_`` on
                                      database      M2 to M6 (trial)
====================================  ============  =================
Setup WNS, SS, bus switching (ps)     -4.1          +15.5
Setup TNS, SS, bus switching (ps)     -4.1          0.0
Hold WNS, FF, bus switching (ps)      +8.4          +8.4
Setup WNS, SS, without the bus (ps)   +21.1         +21.1
Router markers                        1 (M8)        1 (M8)
====================================  ============  =================

The worst path is then the vector store's write path, with 15.5 ps. In the flow the nets would be
found by this stage and rerouted in the ECO stage, since the route stage's repair extracts with
couplings grounded and so sees at most the quiet bus. That change to the flow is not made here.

An extraction that kept only the couplings within a layer (the 2,419 M7 nets, 6.2 pF) gave the same
setup miss (-3.7 ps) but +15.1 ps of hold at FF, so the couplings across layers cost 6.7 ps of hold
there. The stage keeps those across layers.

Not checked: sign-off's own extraction, which read 12 ps more setup than the flow's on route-04
(+33.3 against +21.1 ps), so the miss may be smaller there. The ``shift`` mode and the typical
corner were not timed. The allowance is a static factor on capacitance: no timing windows, no bus
slew (a bus edge much faster than the victim's can exceed a factor of 2) and no noise or glitch
analysis. The last matters for the 27 clock leaf nets (one of them of ``sensor_clk``) and for nets
behind ``rst_n`` (``net4246``) with wire on M7. The bus is taken to fill every reserved track at
minimum width, the only width that the abstract's openings allow. The paths of the 1,863 nets that
couple to the bus only across layers are in the totals above but not in the list. The figures rest
on the typical-only SRAM views and are estimates. The trial layout was not given to sign-off. The
stage was seen to stop on a copy of the database with a wire planted on a reserved track.
