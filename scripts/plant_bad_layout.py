#!/usr/bin/env python3
"""Plants faults in two copies of a routed DEF: one copy with the sensor moved, one with every other fault."""
import re
import sys

source, faults_target, moved_target = sys.argv[1:4]
text = open(source).read()
faults = {}
nets = {}


def plant(name, pattern, replace, flags=0):
    global text
    text, count = re.subn(pattern, replace, text, count=1, flags=flags)
    faults[name] = faults.get(name, 0) + count


sensor = re.search(r"- (u_sensor\.u_macro) thermal_droop_sensor \+ FIXED \( (\d+) (\d+) \)", text)
sensor_x, sensor_y = int(sensor.group(2)), int(sensor.group(3))
track_x, track_step = [int(value) for value in re.search(r"TRACKS X (\d+) DO \d+ STEP (\d+) LAYER M7 ;", text).groups()]
nets_at = text.index("\nNETS ")

# the sensor 40 um east, away from the difference array, in a copy of its own
moved = text.replace(sensor.group(0), sensor.group(0).replace(f"( {sensor_x} {sensor_y} )", f"( {sensor_x + 40000} {sensor_y} )"))
open(moved_target, "w").write(moved)


# a wire added to the first routed net of a pattern, before its other wires
def add_wire(name, net_pattern, wire):
    global text
    head = text[:nets_at]
    tail = text[nets_at:]
    match = re.search(r"\n    - (" + net_pattern + r") [^;]*?\+ ROUTED ", tail)
    if match:
        tail = tail[:match.end()] + f"{wire}\n      NEW " + tail[match.end():]
        nets[name] = match.group(1)
    text = head + tail
    faults[name] = 1 if match else 0


# an M7 wire of a signal net on reserved track 300
reserved_x = track_x + 300 * 3 * track_step
add_wire("reserved_tracks", r"_\d+_", f"M7 ( {reserved_x} 20000 ) ( {reserved_x} 30000 )")

# an M3 wire of another net across the sensor
add_wire("sensor_routing", r"net\d+", f"M3 ( {sensor_x - 2000} {sensor_y + 5000} ) ( {sensor_x + 16000} {sensor_y + 5000} )")

# an M6 wire of a leaf of clk across the halo above the sensor
add_wire("sensor_clocks", r"clknet_leaf_\d+_clk", f"M6 ( {sensor_x - 2000} {sensor_y + 11500} ) ( {sensor_x + 16000} {sensor_y + 11500} )")

# a buffer placed in the halo, beside the sensor's west edge
plant("sensor_halo_cells", r"(\n    - \S+ BUF\w+ \+ PLACED \( )\d+ \d+( \) \w+)",
      lambda match: f"{match.group(1)}{sensor_x - 1500} {sensor_y + 2700}{match.group(2)}")

# one AVDD cut taken out of the V7 level, and a VDD strip laid over the AVDD strip on M8
plant("sensor_supply", r"(\n    - AVDD [^;]*?)\n      NEW M7 0 \+ SHAPE STRIPE \( \d+ \d+ \) VIA78", lambda match: match.group(1), re.S)
strip = re.search(r"\n    - AVDD [^;]*?(M8 \d+ \+ SHAPE STRIPE \( \d+ \d+ \) \( \d+ \d+ \))", text, re.S).group(1)
plant("sensor_supply", r"(\n    - VDD [^;]*?\+ ROUTED )", lambda match: f"{match.group(1)}{strip}\n      NEW ", re.S)

# 40% of the cells swapped to SLVT
components = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
lines = text[components:end].split("\n")
cells = [index for index, line in enumerate(lines) if re.match(r"    - \S+ (?!TAPCELL|FILLER)\w+_ASAP7_75t_[RL] ", line)]
for index in cells[:int(0.4 * len(cells))]:
    lines[index] = re.sub(r"_ASAP7_75t_[RL] ", "_ASAP7_75t_SL ", lines[index], count=1)
text = text[:components] + "\n".join(lines) + text[end:]
faults["slvt_share"] = int(0.4 * len(cells))

# the top row of the core left out, which moves the outline
rows = re.findall(r"\nROW \S+ \S+ \d+ (\d+) ", text)
top = max(int(row) for row in rows)
text, count = re.subn(r"\nROW \S+ \S+ \d+ " + str(top) + r" [^\n]*", "", text)
faults["utilization"] = count

missing = [name for name, count in faults.items() if count < 1]
if missing:
    sys.exit(f"plant_bad_layout: no place found for {', '.join(missing)}")
open(faults_target, "w").write(text)
for name, net in nets.items():
    print(f"{name} {net}")
print("planted: sensor_centroid, " + ", ".join(faults))
