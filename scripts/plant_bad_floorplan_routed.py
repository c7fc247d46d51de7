#!/usr/bin/env python3
"""Plants one floorplan fault in each of two copies of a routed DEF: a bank moved 12 nm down, and a clock
tree buffer moved into the gap between the two west bank columns."""
import os
import re
import sys

source, moved_target, intruder_target = sys.argv[1:4]
text = open(source).read()

# bank 0 moved 12 nm down, off its row and off the M4 tracks
bank = re.search(r"(- u_reference_store\.u_ref_bank\\\[0\\\]\.u_sram\.u_macro \S+ \+ FIXED \( )(\d+) (\d+)( \))", text)
if not bank:
    sys.exit("plant_bad_floorplan_routed: bank 0 is not fixed in the DEF")
moved = text[:bank.start()] + f"{bank.group(1)}{bank.group(2)} {int(bank.group(3)) - 12}{bank.group(4)}" + text[bank.end():]
open(moved_target, "w").write(moved)


# the gap between banks 1 and 5, which stand side by side in the first and second columns
def bank_origin(index):
    found = re.search(rf"- u_reference_store\.u_ref_bank\\\[{index}\\\]\.u_sram\.u_macro (\S+) \+ FIXED \( (\d+) (\d+) \)", text)
    if not found:
        sys.exit(f"plant_bad_floorplan_routed: bank {index} is not fixed in the DEF")
    return found.group(1), int(found.group(2)), int(found.group(3))


master, west_x, west_y = bank_origin(1)
_, east_x, east_y = bank_origin(5)
platform = os.environ.get("PLATFORM") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef = open(os.path.join(platform, "lef", f"{master}.lef")).read()
width = round(float(re.search(r"SIZE ([\d.]+) BY", lef).group(1)) * 1000)
if west_y != east_y or not 0 < east_x - west_x - width < 14000:
    sys.exit("plant_bad_floorplan_routed: banks 1 and 5 do not form a narrow gap")
x = (west_x + width + east_x) // 2 // 54 * 54
y = west_y + (20000 // 270) * 270

# a clock tree buffer moved into that gap
buffer = re.search(r"(- clkbuf\S* BUF\w+ (?:\+ SOURCE \w+ )?\+ PLACED \( )\d+ \d+( \) \w+)", text)
if not buffer:
    sys.exit("plant_bad_floorplan_routed: no placed clock tree buffer in the DEF")
intruder = text[:buffer.start()] + f"{buffer.group(1)}{x} {y}{buffer.group(2)}" + text[buffer.end():]
open(intruder_target, "w").write(intruder)
print(f"planted: bank 0 at y {int(bank.group(3)) - 12}; {buffer.group(1).split()[1]} at {x} {y}, between banks 1 and 5")
