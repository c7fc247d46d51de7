route-08: pin corridors under the sensor
========================================

The first run of ``make check-layout`` on the routed layout of route-06 failed the sensor's routing
target. Thirteen nets that do not belong to the sensor had vias on V3 and V4 in the pin opening, the
bay under the sensor's south edge that was left open on M1 to M5 so that the sensor's 18 signal
nets could reach their M4 pins::

  FAIL  sensor_routing         13 other nets on M1 to M5 over the sensor or halo
        _2699_ on V3 at 149.976 69.024 149.994 69.048
        u_difference_array._03684_ on V4 at 140.544 67.584 140.568 67.608
        ...

The bay was 14 um wide and 3.5 um deep, so the router used it as channel space for the crowded
cells under it. The sensor's own nets leave each pin on M5, straight down through the halo, and jog
on M4 below it. The bay was therefore replaced by one corridor on M5 for each signal pin (the pin's
width and 0.1 um on each side, from the halo's bottom edge to 0.5 um inside the sensor) with M1 to
M4 closed, so that no corridor leads anywhere but to its pin.

route-07 had exactly those corridors and failed global routing with three overflows on M4, all in
the row of routing cells that holds the pins::

  violation type: Horizontal congestion
        srcs: net:_2567_
        comment: capacity:0 usage:1 congestion:1
        bbox = (140.2200, 69.5400) - (140.7900, 70.1100) on Layer -

A pin and its corridor can fall into neighbouring routing cells, and the global router then needs a
horizontal step on M4, where the closed halo left it no capacity. route-08 adds a band of M4 along
the pins, from 0.6 um below the sensor's edge to the corridors' top and from the first corridor to
the last. The band is closed at both ends, so other nets can reach it only through a corridor.

=====================================  ==========  ==========  ==========
Figure                                 route-06    route-07    route-08
=====================================  ==========  ==========  ==========
Global route overflow                  0           3           0
Other nets over the sensor and halo    13          (no route)  0
Setup WNS, SS (ps)                     +44.4                   +32.9
Hold WNS, FF (ps)                      +14.4                   +10.4
Cells                                  50,330                  48,840
=====================================  ==========  ==========  ==========

Timing moved because placement moved, and both corners still hold their margins. The routing
blockages are written in the floorplan stage (sensor scripts), so ``make check-floorplan`` still
reports the halo closed outside the pin opening on every layer from M1 to M5.

route-08 still had the router's one marker between the AVDD strip and a VSS strap on M8, which
route-11 removes (see ir-01).
