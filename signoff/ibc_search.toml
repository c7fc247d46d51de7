include = "signoff/ibc_search.limits.toml"
design = "design.json"

[vars]
layout = "build/ibc_search"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["tb/sensor_feed_pkg.sv", "views/thermal_droop_sensor.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a cycle where a chain crosses from one clock domain to the next"

# bumps above the block: VDD and VSS every 50 um on each rail, one AVDD bump over the sensor
# (points on the routed M9 straps, printed by scripts/bump_sources.py from the final DEF)
[power]
sources.VDD = [["M9", 19.960, 4.500], ["M9", 19.960, 6.500], ["M9", 19.960, 8.500], ["M9", 19.960, 10.500], ["M9", 19.960, 12.500], ["M9", 19.960, 14.500], ["M9", 19.960, 16.500], ["M9", 19.960, 18.500], ["M9", 19.960, 20.500], ["M9", 9.160, 4.500], ["M9", 9.160, 6.500], ["M9", 9.160, 8.500], ["M9", 9.160, 10.500], ["M9", 9.160, 12.500], ["M9", 9.160, 14.500], ["M9", 9.160, 16.500], ["M9", 9.160, 18.500], ["M9", 9.160, 20.500], ["M9", 63.160, 4.500], ["M9", 63.160, 6.500], ["M9", 63.160, 8.500], ["M9", 63.160, 10.500], ["M9", 63.160, 12.500], ["M9", 63.160, 14.500], ["M9", 63.160, 16.500], ["M9", 63.160, 18.500], ["M9", 63.160, 20.500], ["M9", 117.160, 4.500], ["M9", 117.160, 6.500], ["M9", 117.160, 8.500], ["M9", 117.160, 10.500], ["M9", 117.160, 12.500], ["M9", 117.160, 14.500], ["M9", 117.160, 16.500], ["M9", 117.160, 18.500], ["M9", 117.160, 20.500], ["M9", 106.360, 4.500], ["M9", 106.360, 6.500], ["M9", 106.360, 8.500], ["M9", 106.360, 10.500], ["M9", 106.360, 12.500], ["M9", 106.360, 14.500], ["M9", 106.360, 16.500], ["M9", 106.360, 18.500], ["M9", 106.360, 20.500], ["M9", 171.160, 4.500], ["M9", 171.160, 6.500], ["M9", 171.160, 8.500], ["M9", 171.160, 10.500], ["M9", 171.160, 12.500], ["M9", 171.160, 14.500], ["M9", 171.160, 16.500], ["M9", 171.160, 18.500], ["M9", 171.160, 20.500], ["M9", 160.360, 4.500], ["M9", 160.360, 6.500], ["M9", 160.360, 8.500], ["M9", 160.360, 10.500], ["M9", 160.360, 12.500], ["M9", 160.360, 14.500], ["M9", 160.360, 16.500], ["M9", 160.360, 18.500], ["M9", 160.360, 20.500], ["M9", 214.360, 4.500], ["M9", 214.360, 6.500], ["M9", 214.360, 8.500], ["M9", 214.360, 10.500], ["M9", 214.360, 12.500], ["M9", 214.360, 14.500], ["M9", 214.360, 16.500], ["M9", 214.360, 18.500], ["M9", 214.360, 20.500], ["M9", 203.560, 4.500], ["M9", 203.560, 6.500], ["M9", 203.560, 8.500], ["M9", 203.560, 10.500], ["M9", 203.560, 12.500], ["M9", 203.560, 14.500], ["M9", 203.560, 16.500], ["M9", 203.560, 18.500], ["M9", 203.560, 20.500], ["M9", 268.360, 4.500], ["M9", 268.360, 6.500], ["M9", 268.360, 8.500], ["M9", 268.360, 10.500], ["M9", 268.360, 12.500], ["M9", 268.360, 14.500], ["M9", 268.360, 16.500], ["M9", 268.360, 18.500], ["M9", 268.360, 20.500], ["M9", 257.560, 4.500], ["M9", 257.560, 6.500], ["M9", 257.560, 8.500], ["M9", 257.560, 10.500], ["M9", 257.560, 12.500], ["M9", 257.560, 14.500], ["M9", 257.560, 16.500], ["M9", 257.560, 18.500], ["M9", 257.560, 20.500], ["M9", 19.960, 54.500], ["M9", 19.960, 56.500], ["M9", 19.960, 58.500], ["M9", 19.960, 60.500], ["M9", 19.960, 62.500], ["M9", 19.960, 64.500], ["M9", 19.960, 66.500], ["M9", 19.960, 68.500], ["M9", 19.960, 70.500], ["M9", 9.160, 54.500], ["M9", 9.160, 56.500], ["M9", 9.160, 58.500], ["M9", 9.160, 60.500], ["M9", 9.160, 62.500], ["M9", 9.160, 64.500], ["M9", 9.160, 66.500], ["M9", 9.160, 68.500], ["M9", 9.160, 70.500], ["M9", 63.160, 54.500], ["M9", 63.160, 56.500], ["M9", 63.160, 58.500], ["M9", 63.160, 60.500], ["M9", 63.160, 62.500], ["M9", 63.160, 64.500], ["M9", 63.160, 66.500], ["M9", 63.160, 68.500], ["M9", 63.160, 70.500], ["M9", 117.160, 54.500], ["M9", 117.160, 56.500], ["M9", 117.160, 58.500], ["M9", 117.160, 60.500], ["M9", 117.160, 62.500], ["M9", 117.160, 64.500], ["M9", 117.160, 66.500], ["M9", 117.160, 68.500], ["M9", 117.160, 70.500], ["M9", 106.360, 54.500], ["M9", 106.360, 56.500], ["M9", 106.360, 58.500], ["M9", 106.360, 60.500], ["M9", 106.360, 62.500], ["M9", 106.360, 64.500], ["M9", 106.360, 66.500], ["M9", 106.360, 68.500], ["M9", 106.360, 70.500], ["M9", 171.160, 54.500], ["M9", 171.160, 56.500], ["M9", 171.160, 58.500], ["M9", 171.160, 60.500], ["M9", 171.160, 62.500], ["M9", 171.160, 64.500], ["M9", 171.160, 66.500], ["M9", 171.160, 68.500], ["M9", 171.160, 70.500], ["M9", 160.360, 54.500], ["M9", 160.360, 56.500], ["M9", 160.360, 58.500], ["M9", 160.360, 60.500], ["M9", 160.360, 62.500], ["M9", 160.360, 64.500], ["M9", 160.360, 66.500], ["M9", 160.360, 68.500], ["M9", 160.360, 70.500], ["M9", 214.360, 54.500], ["M9", 214.360, 56.500], ["M9", 214.360, 58.500], ["M9", 214.360, 60.500], ["M9", 214.360, 62.500], ["M9", 214.360, 64.500], ["M9", 214.360, 66.500], ["M9", 214.360, 68.500], ["M9", 214.360, 70.500], ["M9", 203.560, 54.500], ["M9", 203.560, 56.500], ["M9", 203.560, 58.500], ["M9", 203.560, 60.500], ["M9", 203.560, 62.500], ["M9", 203.560, 64.500], ["M9", 203.560, 66.500], ["M9", 203.560, 68.500], ["M9", 203.560, 70.500], ["M9", 268.360, 54.500], ["M9", 268.360, 56.500], ["M9", 268.360, 58.500], ["M9", 268.360, 60.500], ["M9", 268.360, 62.500], ["M9", 268.360, 64.500], ["M9", 268.360, 66.500], ["M9", 268.360, 68.500], ["M9", 268.360, 70.500], ["M9", 257.560, 54.500], ["M9", 257.560, 56.500], ["M9", 257.560, 58.500], ["M9", 257.560, 60.500], ["M9", 257.560, 62.500], ["M9", 257.560, 64.500], ["M9", 257.560, 66.500], ["M9", 257.560, 68.500], ["M9", 257.560, 70.500], ["M9", 19.960, 104.500], ["M9", 19.960, 106.500], ["M9", 19.960, 108.500], ["M9", 19.960, 110.500], ["M9", 19.960, 112.500], ["M9", 19.960, 114.500], ["M9", 19.960, 116.500], ["M9", 19.960, 118.500], ["M9", 19.960, 120.500], ["M9", 9.160, 104.500], ["M9", 9.160, 106.500], ["M9", 9.160, 108.500], ["M9", 9.160, 110.500], ["M9", 9.160, 112.500], ["M9", 9.160, 114.500], ["M9", 9.160, 116.500], ["M9", 9.160, 118.500], ["M9", 9.160, 120.500], ["M9", 63.160, 104.500], ["M9", 63.160, 106.500], ["M9", 63.160, 108.500], ["M9", 63.160, 110.500], ["M9", 63.160, 112.500], ["M9", 63.160, 114.500], ["M9", 63.160, 116.500], ["M9", 63.160, 118.500], ["M9", 63.160, 120.500], ["M9", 117.160, 104.500], ["M9", 117.160, 106.500], ["M9", 117.160, 108.500], ["M9", 117.160, 110.500], ["M9", 117.160, 112.500], ["M9", 117.160, 114.500], ["M9", 117.160, 116.500], ["M9", 117.160, 118.500], ["M9", 117.160, 120.500], ["M9", 106.360, 104.500], ["M9", 106.360, 106.500], ["M9", 106.360, 108.500], ["M9", 106.360, 110.500], ["M9", 106.360, 112.500], ["M9", 106.360, 114.500], ["M9", 106.360, 116.500], ["M9", 106.360, 118.500], ["M9", 106.360, 120.500], ["M9", 171.160, 104.500], ["M9", 171.160, 106.500], ["M9", 171.160, 108.500], ["M9", 171.160, 110.500], ["M9", 171.160, 112.500], ["M9", 171.160, 114.500], ["M9", 171.160, 116.500], ["M9", 171.160, 118.500], ["M9", 171.160, 120.500], ["M9", 160.360, 104.500], ["M9", 160.360, 106.500], ["M9", 160.360, 108.500], ["M9", 160.360, 110.500], ["M9", 160.360, 112.500], ["M9", 160.360, 114.500], ["M9", 160.360, 116.500], ["M9", 160.360, 118.500], ["M9", 160.360, 120.500], ["M9", 214.360, 104.500], ["M9", 214.360, 106.500], ["M9", 214.360, 108.500], ["M9", 214.360, 110.500], ["M9", 214.360, 112.500], ["M9", 214.360, 114.500], ["M9", 214.360, 116.500], ["M9", 214.360, 118.500], ["M9", 214.360, 120.500], ["M9", 203.560, 104.500], ["M9", 203.560, 106.500], ["M9", 203.560, 108.500], ["M9", 203.560, 110.500], ["M9", 203.560, 112.500], ["M9", 203.560, 114.500], ["M9", 203.560, 116.500], ["M9", 203.560, 118.500], ["M9", 203.560, 120.500], ["M9", 268.360, 104.500], ["M9", 268.360, 106.500], ["M9", 268.360, 108.500], ["M9", 268.360, 110.500], ["M9", 268.360, 112.500], ["M9", 268.360, 114.500], ["M9", 268.360, 116.500], ["M9", 268.360, 118.500], ["M9", 268.360, 120.500], ["M9", 257.560, 104.500], ["M9", 257.560, 106.500], ["M9", 257.560, 108.500], ["M9", 257.560, 110.500], ["M9", 257.560, 112.500], ["M9", 257.560, 114.500], ["M9", 257.560, 116.500], ["M9", 257.560, 118.500], ["M9", 257.560, 120.500], ["M9", 19.960, 154.500], ["M9", 19.960, 156.500], ["M9", 19.960, 158.500], ["M9", 19.960, 160.500], ["M9", 19.960, 162.500], ["M9", 19.960, 164.500], ["M9", 19.960, 166.500], ["M9", 19.960, 168.500], ["M9", 19.960, 170.500], ["M9", 9.160, 154.500], ["M9", 9.160, 156.500], ["M9", 9.160, 158.500], ["M9", 9.160, 160.500], ["M9", 9.160, 162.500], ["M9", 9.160, 164.500], ["M9", 9.160, 166.500], ["M9", 9.160, 168.500], ["M9", 9.160, 170.500], ["M9", 63.160, 154.500], ["M9", 63.160, 156.500], ["M9", 63.160, 158.500], ["M9", 63.160, 160.500], ["M9", 63.160, 162.500], ["M9", 63.160, 164.500], ["M9", 63.160, 166.500], ["M9", 63.160, 168.500], ["M9", 63.160, 170.500], ["M9", 117.160, 154.500], ["M9", 117.160, 156.500], ["M9", 117.160, 158.500], ["M9", 117.160, 160.500], ["M9", 117.160, 162.500], ["M9", 117.160, 164.500], ["M9", 117.160, 166.500], ["M9", 117.160, 168.500], ["M9", 117.160, 170.500], ["M9", 106.360, 154.500], ["M9", 106.360, 156.500], ["M9", 106.360, 158.500], ["M9", 106.360, 160.500], ["M9", 106.360, 162.500], ["M9", 106.360, 164.500], ["M9", 106.360, 166.500], ["M9", 106.360, 168.500], ["M9", 106.360, 170.500], ["M9", 171.160, 154.500], ["M9", 171.160, 156.500], ["M9", 171.160, 158.500], ["M9", 171.160, 160.500], ["M9", 171.160, 162.500], ["M9", 171.160, 164.500], ["M9", 171.160, 166.500], ["M9", 171.160, 168.500], ["M9", 171.160, 170.500], ["M9", 160.360, 154.500], ["M9", 160.360, 156.500], ["M9", 160.360, 158.500], ["M9", 160.360, 160.500], ["M9", 160.360, 162.500], ["M9", 160.360, 164.500], ["M9", 160.360, 166.500], ["M9", 160.360, 168.500], ["M9", 160.360, 170.500], ["M9", 214.360, 154.500], ["M9", 214.360, 156.500], ["M9", 214.360, 158.500], ["M9", 214.360, 160.500], ["M9", 214.360, 162.500], ["M9", 214.360, 164.500], ["M9", 214.360, 166.500], ["M9", 214.360, 168.500], ["M9", 214.360, 170.500], ["M9", 203.560, 154.500], ["M9", 203.560, 156.500], ["M9", 203.560, 158.500], ["M9", 203.560, 160.500], ["M9", 203.560, 162.500], ["M9", 203.560, 164.500], ["M9", 203.560, 166.500], ["M9", 203.560, 168.500], ["M9", 203.560, 170.500], ["M9", 268.360, 154.500], ["M9", 268.360, 156.500], ["M9", 268.360, 158.500], ["M9", 268.360, 160.500], ["M9", 268.360, 162.500], ["M9", 268.360, 164.500], ["M9", 268.360, 166.500], ["M9", 268.360, 168.500], ["M9", 268.360, 170.500], ["M9", 257.560, 154.500], ["M9", 257.560, 156.500], ["M9", 257.560, 158.500], ["M9", 257.560, 160.500], ["M9", 257.560, 162.500], ["M9", 257.560, 164.500], ["M9", 257.560, 166.500], ["M9", 257.560, 168.500], ["M9", 257.560, 170.500]]
sources.VSS = [["M9", 37.560, 29.500], ["M9", 37.560, 31.500], ["M9", 37.560, 33.500], ["M9", 37.560, 35.500], ["M9", 37.560, 37.500], ["M9", 37.560, 39.500], ["M9", 37.560, 41.500], ["M9", 37.560, 43.500], ["M9", 37.560, 45.500], ["M9", 91.560, 29.500], ["M9", 91.560, 31.500], ["M9", 91.560, 33.500], ["M9", 91.560, 35.500], ["M9", 91.560, 37.500], ["M9", 91.560, 39.500], ["M9", 91.560, 41.500], ["M9", 91.560, 43.500], ["M9", 91.560, 45.500], ["M9", 80.760, 29.500], ["M9", 80.760, 31.500], ["M9", 80.760, 33.500], ["M9", 80.760, 35.500], ["M9", 80.760, 37.500], ["M9", 80.760, 39.500], ["M9", 80.760, 41.500], ["M9", 80.760, 43.500], ["M9", 80.760, 45.500], ["M9", 145.560, 29.500], ["M9", 145.560, 31.500], ["M9", 145.560, 33.500], ["M9", 145.560, 35.500], ["M9", 145.560, 37.500], ["M9", 145.560, 39.500], ["M9", 145.560, 41.500], ["M9", 145.560, 43.500], ["M9", 145.560, 45.500], ["M9", 134.760, 29.500], ["M9", 134.760, 31.500], ["M9", 134.760, 33.500], ["M9", 134.760, 35.500], ["M9", 134.760, 37.500], ["M9", 134.760, 39.500], ["M9", 134.760, 41.500], ["M9", 134.760, 43.500], ["M9", 134.760, 45.500], ["M9", 188.760, 29.500], ["M9", 188.760, 31.500], ["M9", 188.760, 33.500], ["M9", 188.760, 35.500], ["M9", 188.760, 37.500], ["M9", 188.760, 39.500], ["M9", 188.760, 41.500], ["M9", 188.760, 43.500], ["M9", 188.760, 45.500], ["M9", 242.760, 29.500], ["M9", 242.760, 31.500], ["M9", 242.760, 33.500], ["M9", 242.760, 35.500], ["M9", 242.760, 37.500], ["M9", 242.760, 39.500], ["M9", 242.760, 41.500], ["M9", 242.760, 43.500], ["M9", 242.760, 45.500], ["M9", 231.960, 29.500], ["M9", 231.960, 31.500], ["M9", 231.960, 33.500], ["M9", 231.960, 35.500], ["M9", 231.960, 37.500], ["M9", 231.960, 39.500], ["M9", 231.960, 41.500], ["M9", 231.960, 43.500], ["M9", 231.960, 45.500], ["M9", 37.560, 79.500], ["M9", 37.560, 81.500], ["M9", 37.560, 83.500], ["M9", 37.560, 85.500], ["M9", 37.560, 87.500], ["M9", 37.560, 89.500], ["M9", 37.560, 91.500], ["M9", 37.560, 93.500], ["M9", 37.560, 95.500], ["M9", 91.560, 79.500], ["M9", 91.560, 81.500], ["M9", 91.560, 83.500], ["M9", 91.560, 85.500], ["M9", 91.560, 87.500], ["M9", 91.560, 89.500], ["M9", 91.560, 91.500], ["M9", 91.560, 93.500], ["M9", 91.560, 95.500], ["M9", 80.760, 79.500], ["M9", 80.760, 81.500], ["M9", 80.760, 83.500], ["M9", 80.760, 85.500], ["M9", 80.760, 87.500], ["M9", 80.760, 89.500], ["M9", 80.760, 91.500], ["M9", 80.760, 93.500], ["M9", 80.760, 95.500], ["M9", 145.560, 79.500], ["M9", 145.560, 81.500], ["M9", 145.560, 83.500], ["M9", 145.560, 85.500], ["M9", 145.560, 87.500], ["M9", 145.560, 89.500], ["M9", 145.560, 91.500], ["M9", 145.560, 93.500], ["M9", 145.560, 95.500], ["M9", 134.760, 79.500], ["M9", 134.760, 81.500], ["M9", 134.760, 83.500], ["M9", 134.760, 85.500], ["M9", 134.760, 87.500], ["M9", 134.760, 89.500], ["M9", 134.760, 91.500], ["M9", 134.760, 93.500], ["M9", 134.760, 95.500], ["M9", 188.760, 79.500], ["M9", 188.760, 81.500], ["M9", 188.760, 83.500], ["M9", 188.760, 85.500], ["M9", 188.760, 87.500], ["M9", 188.760, 89.500], ["M9", 188.760, 91.500], ["M9", 188.760, 93.500], ["M9", 188.760, 95.500], ["M9", 242.760, 79.500], ["M9", 242.760, 81.500], ["M9", 242.760, 83.500], ["M9", 242.760, 85.500], ["M9", 242.760, 87.500], ["M9", 242.760, 89.500], ["M9", 242.760, 91.500], ["M9", 242.760, 93.500], ["M9", 242.760, 95.500], ["M9", 231.960, 79.500], ["M9", 231.960, 81.500], ["M9", 231.960, 83.500], ["M9", 231.960, 85.500], ["M9", 231.960, 87.500], ["M9", 231.960, 89.500], ["M9", 231.960, 91.500], ["M9", 231.960, 93.500], ["M9", 231.960, 95.500], ["M9", 37.560, 129.500], ["M9", 37.560, 131.500], ["M9", 37.560, 133.500], ["M9", 37.560, 135.500], ["M9", 37.560, 137.500], ["M9", 37.560, 139.500], ["M9", 37.560, 141.500], ["M9", 37.560, 143.500], ["M9", 37.560, 145.500], ["M9", 91.560, 129.500], ["M9", 91.560, 131.500], ["M9", 91.560, 133.500], ["M9", 91.560, 135.500], ["M9", 91.560, 137.500], ["M9", 91.560, 139.500], ["M9", 91.560, 141.500], ["M9", 91.560, 143.500], ["M9", 91.560, 145.500], ["M9", 80.760, 129.500], ["M9", 80.760, 131.500], ["M9", 80.760, 133.500], ["M9", 80.760, 135.500], ["M9", 80.760, 137.500], ["M9", 80.760, 139.500], ["M9", 80.760, 141.500], ["M9", 80.760, 143.500], ["M9", 80.760, 145.500], ["M9", 145.560, 129.500], ["M9", 145.560, 131.500], ["M9", 145.560, 133.500], ["M9", 145.560, 135.500], ["M9", 145.560, 137.500], ["M9", 145.560, 139.500], ["M9", 145.560, 141.500], ["M9", 145.560, 143.500], ["M9", 145.560, 145.500], ["M9", 134.760, 129.500], ["M9", 134.760, 131.500], ["M9", 134.760, 133.500], ["M9", 134.760, 135.500], ["M9", 134.760, 137.500], ["M9", 134.760, 139.500], ["M9", 134.760, 141.500], ["M9", 134.760, 143.500], ["M9", 134.760, 145.500], ["M9", 188.760, 129.500], ["M9", 188.760, 131.500], ["M9", 188.760, 133.500], ["M9", 188.760, 135.500], ["M9", 188.760, 137.500], ["M9", 188.760, 139.500], ["M9", 188.760, 141.500], ["M9", 188.760, 143.500], ["M9", 188.760, 145.500], ["M9", 242.760, 129.500], ["M9", 242.760, 131.500], ["M9", 242.760, 133.500], ["M9", 242.760, 135.500], ["M9", 242.760, 137.500], ["M9", 242.760, 139.500], ["M9", 242.760, 141.500], ["M9", 242.760, 143.500], ["M9", 242.760, 145.500], ["M9", 231.960, 129.500], ["M9", 231.960, 131.500], ["M9", 231.960, 133.500], ["M9", 231.960, 135.500], ["M9", 231.960, 137.500], ["M9", 231.960, 139.500], ["M9", 231.960, 141.500], ["M9", 231.960, 143.500], ["M9", 231.960, 145.500], ["M9", 37.560, 179.500], ["M9", 37.560, 181.500], ["M9", 37.560, 183.500], ["M9", 37.560, 185.500], ["M9", 37.560, 187.500], ["M9", 37.560, 189.500], ["M9", 37.560, 191.500], ["M9", 37.560, 193.500], ["M9", 37.560, 195.500], ["M9", 91.560, 179.500], ["M9", 91.560, 181.500], ["M9", 91.560, 183.500], ["M9", 91.560, 185.500], ["M9", 91.560, 187.500], ["M9", 91.560, 189.500], ["M9", 91.560, 191.500], ["M9", 91.560, 193.500], ["M9", 91.560, 195.500], ["M9", 80.760, 179.500], ["M9", 80.760, 181.500], ["M9", 80.760, 183.500], ["M9", 80.760, 185.500], ["M9", 80.760, 187.500], ["M9", 80.760, 189.500], ["M9", 80.760, 191.500], ["M9", 80.760, 193.500], ["M9", 80.760, 195.500], ["M9", 145.560, 179.500], ["M9", 145.560, 181.500], ["M9", 145.560, 183.500], ["M9", 145.560, 185.500], ["M9", 145.560, 187.500], ["M9", 145.560, 189.500], ["M9", 145.560, 191.500], ["M9", 145.560, 193.500], ["M9", 145.560, 195.500], ["M9", 134.760, 179.500], ["M9", 134.760, 181.500], ["M9", 134.760, 183.500], ["M9", 134.760, 185.500], ["M9", 134.760, 187.500], ["M9", 134.760, 189.500], ["M9", 134.760, 191.500], ["M9", 134.760, 193.500], ["M9", 134.760, 195.500], ["M9", 188.760, 179.500], ["M9", 188.760, 181.500], ["M9", 188.760, 183.500], ["M9", 188.760, 185.500], ["M9", 188.760, 187.500], ["M9", 188.760, 189.500], ["M9", 188.760, 191.500], ["M9", 188.760, 193.500], ["M9", 188.760, 195.500], ["M9", 242.760, 179.500], ["M9", 242.760, 181.500], ["M9", 242.760, 183.500], ["M9", 242.760, 185.500], ["M9", 242.760, 187.500], ["M9", 242.760, 189.500], ["M9", 242.760, 191.500], ["M9", 242.760, 193.500], ["M9", 242.760, 195.500], ["M9", 231.960, 179.500], ["M9", 231.960, 181.500], ["M9", 231.960, 183.500], ["M9", 231.960, 185.500], ["M9", 231.960, 187.500], ["M9", 231.960, 189.500], ["M9", 231.960, 191.500], ["M9", 231.960, 193.500], ["M9", 231.960, 195.500]]
sources.AVDD = [["M9", 142.496, 76.386]]

[[allow]]
what = "unread_input"
names = ["west_pos[0]", "west_pos[1]", "west_pos[2]", "west_pos[3]", "north_cmd_data[26]", "north_cmd_data[27]", "north_cmd_data[28]", "north_cmd_data[29]", "north_cmd_data[30]", "north_cmd_data[31]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "a West beat starts at a 16-aligned x, command bits 31 to 26 are reserved, and no register has a field above bit 23"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "sensor_rst_n"]
modes = ["func"]
reason = "each reset pin passes the two-stage synchroniser of its own clock, and the test-mode bypass is held off"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.config_request", "u_register_file.config_acknowledge", "u_register_file.unconfigured", "u_register_file.status_request", "u_register_file.status_acknowledge", "u_register_file.setting_request", "u_register_file.readback_acknowledge", "u_sensor_control.setting_acknowledge", "u_sensor_control.readback_request"]
reason = "request and acknowledge levels of the four-phase handshakes (configuration, status, sensor setting, code readback) and the core's not-configured level"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.bundle_width", "u_register_file.bundle_height", "u_register_file.bundle_lambda", "u_register_file.bundle_threshold", "u_register_file.bundle_default0", "u_register_file.bundle_default1", "u_register_file.status_bundle_refine", "u_register_file.status_bundle_winner", "u_register_file.status_bundle_blocks", "u_register_file.setting_enable", "u_register_file.setting_trim", "u_sensor_control.readback_code", "u_sensor_control.readback_captured"]
reason = "held data: stable from before its request rises until the acknowledge returns, and taken only when the synchronised request rises"
