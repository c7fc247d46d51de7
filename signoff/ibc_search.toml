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
sources.VDD = [["M9", 8.760, 12.500], ["M9", 51.960, 12.500], ["M9", 116.760, 12.500], ["M9", 159.960, 12.500], ["M9", 203.160, 12.500], ["M9", 267.960, 12.500], ["M9", 8.760, 62.500], ["M9", 51.960, 62.500], ["M9", 116.760, 62.500], ["M9", 159.960, 62.500], ["M9", 203.160, 62.500], ["M9", 267.960, 62.500], ["M9", 8.760, 112.500], ["M9", 51.960, 112.500], ["M9", 116.760, 112.500], ["M9", 159.960, 112.500], ["M9", 203.160, 112.500], ["M9", 267.960, 112.500], ["M9", 8.760, 162.500], ["M9", 51.960, 162.500], ["M9", 116.760, 162.500], ["M9", 159.960, 162.500], ["M9", 203.160, 162.500], ["M9", 267.960, 162.500]]
sources.VSS = [["M9", 26.760, 37.500], ["M9", 91.560, 37.500], ["M9", 134.760, 37.500], ["M9", 177.960, 37.500], ["M9", 242.760, 37.500], ["M9", 26.760, 87.500], ["M9", 91.560, 87.500], ["M9", 134.760, 87.500], ["M9", 177.960, 87.500], ["M9", 242.760, 87.500], ["M9", 26.760, 137.500], ["M9", 91.560, 137.500], ["M9", 134.760, 137.500], ["M9", 177.960, 137.500], ["M9", 242.760, 137.500], ["M9", 26.760, 187.500], ["M9", 91.560, 187.500], ["M9", 134.760, 187.500], ["M9", 177.960, 187.500], ["M9", 242.760, 187.500]]
sources.AVDD = [["M9", 143.696, 71.040]]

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
