coupling-02: the frame-store bus beside the M7 wires of route-11
================================================================

``make bus-coupling`` ran on the final database of route-11 with the method of coupling-01, unchanged.
It passed::

  bus_coupling: 2763 nets with 49091 um of M7 beside the reserved tracks
  bus_coupling: 1451 bus wires of 200.34 um on M7
  bus_coupling: 3877 block nets with 6770 fF of coupling to the bus
  bus_coupling: setup and hold met with the bus switching

=========================  ==========  ==========  ==========
Figure (ps)                without     bus quiet   bus
                           bus                     switching
=========================  ==========  ==========  ==========
Setup WNS, SS              +51.8       +46.1       +7.8
Setup TNS, SS              0.0         0.0         0.0
Setup WNS, FF              +262.5      +250.7      +234.3
Hold WNS, SS               +26.7       +27.2       +26.7
Hold WNS, FF               +10.7       +10.6       +10.0
=========================  ==========  ==========  ==========

The worst path with the bus switching runs from ``u_candidate_unit.measured_column[7]`` to
``u_search_control.slice_x[3]``. It loses 58 ps to the bus on two M7 nets of ``u_search_control``
(5.1 and 3.6 fF against the bus). The difference array's path that missed in coupling-01 keeps
+27.9 ps here.

No change to the flow made this pass. route-11 has 30.7 ps more setup slack without the bus than
route-04, and the M7 wiring moved with the new placement. The reroute proposed in coupling-01 for
nets that cannot take the coupling is still not in the flow, so the 7.8 ps is a margin of this layout
alone, and the stage, which is part of ``make signoff``, fails any later layout that misses.

Not checked, as in coupling-01: the ``shift`` mode, the typical corner, timing windows, bus slew and
noise. The figures rest on the typical-only SRAM views and are estimates.

The stage now also writes the block's parasitics with the bus for the timing models, one file a
corner. Each coupling to a bus wire in a block net's section becomes a capacitance to ground on the
block's node, scaled by 2 for the slow view and by 0 for the fast one, and the bus nets and ports are
left out, since the views are written in sessions without them. On route-11 that grounds 32,025
couplings in each file. ``make views`` takes them, so it now runs after the stage and only when the
stage has passed. Against the slow model of the same layout without the bus (from the clean-checkout
rebuild of ``make signoff``), the first entry of the clock-to-output tables grows by up to 35.8 ps, on
``east_valid``, with ``east_data[39]`` next at 33.3 ps. Sign-off gives ``east_valid`` 184 ps of output
setup slack at SS without the bus.
