coupling-03: the frame-store bus as a step of the ECO stage
==========================================================

Until route-11 the flow timed and repaired the block with the reserved M7 tracks empty, and only
``make bus-coupling`` looked at the bus afterwards (coupling-01, coupling-02). A layout that missed
with the bus switching would have failed that stage with nothing in the flow to mend it, so the
+7.8 ps of route-11 was a margin of that layout alone.

The ECO stage now times the routed block with the bus in place before it saves the database. It
draws a minimum-width M7 wire over the die's height on each of the 1,451 reserved tracks, extracts
with the couplings kept by pairs of nets, writes the SPEF, and takes the bus nets out of the database
again. Each coupling to a bus wire becomes a capacitance to ground on the block's node, doubled in the
file for late arrivals and dropped in the one for early arrivals, which the timer reads with
``read_spef -max`` and ``-min`` at every scene of both modes (``func`` and ``shift`` at SS and FF).
This is the allowance of ``make bus-coupling``'s switching case, grounded instead of kept as coupling.

Where setup keeps less than 15 ps with the bus, the stage takes the block nets that carry at least
1 fF of coupling to the bus on any path under that margin, limits them to M2 to M6 and routes them
again. The driver that sees the bus is the cause in every case read so far: a small cell (AO32x1,
BUFx2) drives 14 to 22 fF of long M7 wire, and a third of that load couples to the bus, so the
allowance doubles a slow edge on an already heavy net. Below M7 the same net runs beside block wires
only. After the reroute the block is repaired on its own extraction as before. Where the bus still
takes the margin away and no net could be moved, the next repair raises its setup or hold margin by
what is missing. The stage runs two such rounds at most, then times the block with the bus once more
and writes the figures to ``reports/eco_bus_figures.txt``.

The hold margin with the bus is 10 ps. The early allowance already takes every coupling to the bus
away, which is the fastest the bus can make a block net, so the margin is the share of a parent's
flat timing (4 to 6 ps) with some room for a rebuild.

route-12
--------

route-12 is the first layout built with this ECO stage and with the new repair margins
(hold 20 ps, slew and load 15% under their limits, clock tree slew 50 ps). The stage's own lines::

  eco: bus round 1, setup 52.7 ps and hold 0.1 ps short of the margins, 5 nets to move below M7
  eco: bus round 2, setup 0.0 ps and hold 0.1 ps short of the margins, 0 nets to move below M7
  eco: 5 nets moved below M7; with the bus, setup 27.9 ps, hold 14.9 ps

Before the reroute the worst path with the bus switching missed setup by 37.7 ps at SS. It starts at
``u_vector_store.write_pending[3]`` and reaches ``u_search_control.state[1]`` through two AO32x1 gates
of ``u_search_control`` whose outputs, ``_0997_`` and ``_0998_``, ran on M7 beside the bus with 4.6
and 4.9 fF against it::

   14.1  221.8  173.1  931.8 ^ u_search_control._1960_/Y (AO32x1_ASAP7_75t_R)
   15.0  236.4  177.4 1109.2 ^ u_search_control._1961_/Y (AO32x1_ASAP7_75t_R)
                      -37.7   slack (VIOLATED)

The five nets moved below M7 were ``_3104_`` (5.9 fF against the bus), ``net4132`` (7.0),
``net4494`` (3.9), ``u_search_control._0997_`` (4.6) and ``u_search_control._0998_`` (4.9), all on
that path. The hold short of 0.1 ps was in ``shift`` at FF, on a scan path, and the raised hold
margin of round 2 found nothing to pad, since without the bus that end had 20.7 ps.

``make bus-coupling``, which now also times ``shift``, passed on route-12:

==================  ===========  ===========  ===========  ===========
Figure (ps)         without bus  bus quiet    bus          bus
                                              switching,   switching,
                                              before ECO   after ECO
==================  ===========  ===========  ===========  ===========
Setup WNS, SS       +70.5        +61.0        -37.7        +27.9
Setup WNS, FF       +263.0       +253.0       +240.1       +240.1
Setup WNS, shift SS +408.4       +396.1       +351.5       +351.5
Hold WNS, SS        +49.4        +49.4        +44.4        +44.4
Hold WNS, FF        +20.7        +20.7        +19.5        +19.5
Hold WNS, shift FF  +20.7        +20.7        +14.9        +14.9
==================  ===========  ===========  ===========  ===========

The column before the ECO is the stage's first round on the routed database (``eco_bus_1``), and the
others are from ``make bus-coupling`` on the final database. The worst path with the bus switching is
now ``north_cmd_valid`` to ``u_command_queue.entries[2][21]``, whose M7 net
``u_command_queue._0010_`` has 9.7 fF against the bus. The path named in coupling-02,
``u_candidate_unit.measured_column`` to ``u_search_control.slice_x[3]``, keeps +49.9 ps with the bus
and still loses 46 ps to it on ``u_search_control._0672_`` and ``_0866_``. It stays on M7 because it
keeps the margin.

Not checked: the typical corner, timing windows (every bus wire switches against every block net),
the bus's own slew and noise on the block's nets. The figures rest on the typical-only SRAM views.
