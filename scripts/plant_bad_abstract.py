#!/usr/bin/env python3
"""Writes a copy of the LEF abstract with faults that the abstract check must name, one line each."""
import re
import sys

source, target, def_file = sys.argv[1:4]
with open(def_file) as lines:
    header = ""
    for line in lines:
        header += line
        if line.startswith("COMPONENTS"):
            break
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
start, step = [int(value) for value in re.search(r"TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER M7 ;", header).groups()]
with open(source) as lines:
    text = lines.read()


def replace(old, new):
    global text
    if text.count(old) != 1:
        sys.exit(f"plant_bad_abstract: '{old.strip()}' is not in {source} exactly once")
    text = text.replace(old, new)


# reserved track 900 closed for 10 um
closed = (start + 900 * step) / units
replace("    LAYER M7 ;\n", f"    LAYER M7 ;\n     RECT  {closed - 0.016:.3f} 50.000 {closed + 0.016:.3f} 60.000 ;\n")
print(f"reserved_closed {closed:.3f}")

# a hole between reserved tracks 1800 and 1803
left = (start + 1800 * step) / units + 0.048
right = (start + 1803 * step) / units - 0.048
rect = re.search(rf"\n     RECT  {left:.3f} (\S+) {right:.3f} (\S+) ;\n", text)
if not rect:
    sys.exit(f"plant_bad_abstract: no M7 obstruction from {left:.3f} to {right:.3f} um")
bottom, top = rect.groups()
replace(rect.group(0), f"\n     RECT  {left:.3f} {bottom} {right:.3f} 100.000 ;\n"
        f"     RECT  {left:.3f} 110.000 {right:.3f} {top} ;\n")
print(f"extra_opening {left:.3f}")

# pins: one moved along its edge, one gone, one turned round
pin = re.search(r"(  PIN east_data\[3\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", text, re.S)
x1, y1, x2, y2 = [float(value) for value in pin.groups()[1:]]
replace(pin.group(0), f"{pin.group(1)}{x1:.3f} {y1 + 1:.3f} {x2:.3f} {y2 + 1:.3f}")
print("moved_pin east_data[3]")
missing = re.search(r"  PIN north_cmd_valid\n.*?  END north_cmd_valid\n", text, re.S)
replace(missing.group(0), "")
print("missing_pin north_cmd_valid")
turned = re.search(r"  PIN reg_ack\n    DIRECTION OUTPUT ;", text)
replace(turned.group(0), "  PIN reg_ack\n    DIRECTION INPUT ;")
print("direction reg_ack")

# M3 left open
m3 = re.search(r"    LAYER M3 ;\n     RECT [^\n]*\n", text)
replace(m3.group(0), "")
print("open_layer M3")

# one site wider than the die
size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
replace(size.group(0), f"SIZE {float(size.group(1)) + 0.054:.3f} BY {size.group(2)} ;")
print("size")

with open(target, "w") as output:
    output.write(text)
