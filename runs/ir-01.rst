ir-01: static IR drop from the bumps
====================================

The whole sign-off run full1 (route-05) failed the static drop on both core rails, against 2% (14
mV) a rail::

  FAIL  ir           1 of 3 items passed
        drop/VDD     6.62 % (at most 2), 46.3 mV at u_reference_store.u_ref_bank[0].u_sram.u_macro
        drop/VSS     9.30 % (at most 2), 65.1 mV at clkbuf_leaf_121_clk

Two causes were found. The sources were one point for each bump, on the M9 stripe nearest to it,
so every bump's current entered the 1.6 um stripe at a single node. M9 is thin in sign-off's
extraction, and a real bump is a pad of about 16 um that lands on the stripe over the pad's height.
The grid was sparse below M8: M5 and M6 straps every 5.4 um, M7 straps every 168 tracks (10.75 um),
and the 32 nm M7 straps take one cut a crossing, so the current of the cells passed few cuts
between M5 and M8.

Three changes were made, in two steps. The bump sources were first modelled as 16 um pads, each
feeding its stripe every 2 um over the pad's height; with the 10.8 um mesh below, a pad feeds every
stripe of its net under it. The M5 and M6 straps were halved to 2.7 um and the M7 straps to every
48 tracks (3.07 um), which quadruples the cuts from M5 to M8. The M8 and M9 mesh went to the
layers' maximum width of 2.0 um and then to a pitch of 10.8 um for each rail.

The AVDD strip on M8 and the AVDD pin on M9 then stood beside the wide straps at 0.5 um. The
kit's spacing table asks 1.0 um beside metal over 1 um wide for a run of 1.8 um or more, so route-09
and route-10 had two and three router markers there (one had been there since route-02). The stack
now keeps 1.05 um from the straps on both layers, and route-11 has no marker.

====================  ==========  ==========  ==========  ==========
Figure                route-05    route-06    route-10    route-11
                      (full1)     (ir07)      (ir10)      (full3)
====================  ==========  ==========  ==========  ==========
M5, M6 strap pitch    5.4 um      2.7 um      2.7 um      2.7 um
M7 strap pitch        168 tr.     48 tr.      48 tr.      48 tr.
M8, M9 mesh           1.6 / 21.6  2.0 / 21.6  2.0 / 10.8  2.0 / 10.8
Source points         24 / 20     216 / 180   396 / 288   396 / 288
VDD drop              6.62%       1.68%       0.75%       0.75%
VSS drop              9.30%       1.91%       0.80%       0.80%
AVDD drop             0.70%       0.69%       0.67%       0.62%
Setup WNS, SS (flow)  +29 ps      +44.4 ps    +57.4 ps    +51.8 ps
Router markers        1           1           3           0
====================  ==========  ==========  ==========  ==========

Source points are those of VDD and VSS. The mesh is given as width and pitch in um. In full3 the
worst VDD point is bank 0 (5.23 mV) and the worst VSS point a clock buffer at the die's north edge
(5.63 mV).

The pad model and the denser grid were changed together between route-05 and route-06, so their
shares of the first step are not separated. At 1.91% on VSS route-06 left the top level almost
nothing, and its worst cells lay far from any via stack, at the die's north edge and beside the
south-east banks, so the drop was in the mesh rather than in the cuts. Halving the mesh pitch took
both rails under 1%.

Not checked: dynamic drop, and electromigration, for which the kit gives no limits. The SRAMs' power
is the 2 and 3 mW a macro of the specification, and the cells' power is that of the workload run's
activity at TT, as sign-off's power group computes it. The bump plan is this block's assumption
(VDD and VSS every 50 um on each rail, VSS offset by 25 um in both directions, one AVDD bump over
the sensor); the top level's package drop comes on top.
