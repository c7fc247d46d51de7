#!/usr/bin/env python3
"""Plants one fault for each floorplan target in a copy of a placed DEF and its figures."""
import re
import sys

source, target, source_figures, target_figures, halo_target = sys.argv[1:6]
text = open(source).read()
faults = {}

# a copy with one fault alone, since the moved sensor below also leaves its halo unblocked: the M3
# blockage under the sensor's pins left out
halo_text, count = re.subn(r"\n    - LAYER M3 RECT \( \d+ \d+ \) \( \d+ \d+ \) ;", "", text, count=1)
if count != 1:
    sys.exit("plant_bad_floorplan: no M3 blockage found")
open(halo_target, "w").write(halo_text)


def plant(name, pattern, replace, flags=0):
    global text
    text, count = re.subn(pattern, replace, text, count=1, flags=flags)
    faults[name] = count


die_top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( \d+ (\d+) \)", text).group(1))

# bank 0 turned to R180
plant("macro_orientation", r"(- u_reference_store\.u_ref_bank\\\[0\\\]\.u_sram\.u_macro \S+ \+ FIXED \( \d+ \d+ \) )\w+",
      lambda match: match.group(1) + "S")

# the sensor 40 um east, away from the difference array
plant("sensor_centroid", r"(- u_sensor\.u_macro \S+ \+ FIXED \( )(\d+) (\d+)",
      lambda match: f"{match.group(1)}{int(match.group(2)) + 40000} {match.group(3)}")

# a cell in the gap between the two west bank columns
plant("keep_outs", r"(- \S+ (?:INV|BUF)\w+ \+ PLACED \( )\d+ \d+( \) \w+)",
      lambda match: f"{match.group(1)}95000 120000{match.group(2)}")

# a West pin on the north edge
plant("pin_sides", r"(- west_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )\d+ \d+",
      lambda match: f"{match.group(1)}100000 {die_top - 12}", re.S)

# the AVDD pin on M8
plant("supply_pins", r"(- AVDD \+ NET AVDD .*?\+ LAYER )M9", lambda match: match.group(1) + "M8", re.S)

# a signal pin on M8, above the routing layers
plant("routing_layers", r"(- west_data\[1\] \+ NET .*?\+ LAYER )M4", lambda match: match.group(1) + "M8", re.S)

# the blockage of reserved track 0 left out
plant("reserved_tracks", r"\n    - LAYER M7 RECT \( \d+ \d+ \) \( \d+ \d+ \) ;", "")

# one scan flop's SI cut off, which breaks its chain
plant("scan_chains", r"\( \S+ SI \) ", "")

missing = [name for name, count in faults.items() if count != 1]
if missing:
    sys.exit(f"plant_bad_floorplan: no place found for {', '.join(missing)}")
open(target, "w").write(text)

# a starting utilization of 40%
figures = open(source_figures).read()
figures = re.sub(r"starting_utilization \S+", "starting_utilization 0.4000", figures)
open(target_figures, "w").write(figures)
print("planted: utilization, " + ", ".join(faults))
