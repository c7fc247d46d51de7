place-06: 80 lanes and the outline at 46%
=========================================

The same flow ran on a copy of the RTL with ``LANES = 80``. At the 200 um minimum height of the
first runs the outline came out at 44.6%, so the minimum now only keeps the bank stack flush with the
north edge over a 6 um south strip (192 um), and the outline follows from the cells again::

  cells 6,261 um2 + macros 18,701 um2 (SRAMs 18,561, sensor 140) = 24,962 um2
  24,962 / 0.46 = 54,266 um2, at 1.4:1 about 275.6 x 196.9 um
  rounded to the rows and sites: 275.67 x 197.10 um, 54,335 um2, 45.9% at the start

The south strip under the banks is then 10.9 um high.

==================  ============  ============
Figure              LANES 80,     LANES 80,
                    200 um min.   192 um min.
==================  ============  ============
Core (um)           280.04 x      275.67 x
                    200.07        197.10
Start utilization   44.6%         45.9%
Placed utilization  46.7%         48.2%
WNS clk (ps)        +31.4         +36.3
Hold, ideal (ps)    +19.3         +20.0
Cells               45,305        45,343
Route overflow      0             0
==================  ============  ============

The floorplan check passed on both. The figures rest on the fakeram views, which are typical only,
and on a stand-in LEF and Liberty of the sensor, so they are estimates.
