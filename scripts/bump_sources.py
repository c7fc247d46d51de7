#!/usr/bin/env python3
import argparse
import re
import sys

BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0
POINT_STEP_UM = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=BUMP_PITCH_UM)
parser.add_argument("--pad", type=float, default=BUMP_PAD_UM)
arguments = parser.parse_args()

# m9 stripes of each supply net
stripes = {}
net = None
units = 1000.0
with open(arguments.def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers]
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        shape = re.search(r"M9 (\d+) .*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
        if shape and net:
            width = int(shape.group(1)) / units
            x1, y1 = int(shape.group(2)) / units, int(shape.group(3)) / units
            x2 = x1 if shape.group(4) == "*" else int(shape.group(4)) / units
            y2 = y1 if shape.group(5) == "*" else int(shape.group(5)) / units
            stripes.setdefault(net, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width))

for supply in ("VDD", "VSS", "AVDD"):
    if supply not in stripes:
        sys.exit(f"bump_sources: no M9 shape on {supply}")

# vdd and vss bumps on a 50 um grid each, vss offset by half a pitch. a bump is a square pad over every
# full-height stripe of its net that it covers, and feeds each along the pad's height. a pad that covers
# none lands on the nearest stripe.
width, height = die[2] - die[0], die[3] - die[1]
lines = []
steps = int(arguments.pad / POINT_STEP_UM)
for supply, offset in (("VDD", 0.25), ("VSS", 0.75)):
    tall = [stripe for stripe in stripes[supply] if stripe[3] - stripe[1] > height / 2]
    points = []
    row = offset * arguments.pitch
    while row < height:
        column = offset * arguments.pitch
        while column < width:
            covered = [stripe for stripe in tall
                       if stripe[0] - stripe[4] / 2 < column + arguments.pad / 2
                       and stripe[0] + stripe[4] / 2 > column - arguments.pad / 2]
            if not covered:
                covered = [min(tall, key=lambda stripe: abs(stripe[0] - column))]
            for stripe in covered:
                for step in range(steps + 1):
                    y = row - arguments.pad / 2 + step * POINT_STEP_UM
                    y = min(max(y, stripe[1]), stripe[3])
                    points.append(f'["M9", {stripe[0]:.3f}, {y:.3f}]')
            column += arguments.pitch
        row += arguments.pitch
    lines.append(f"sources.{supply} = [{', '.join(points)}]")

# one avdd bump above the sensor, at the centre of its own m9 pin
x1, y1, x2, y2, _ = max(stripes["AVDD"], key=lambda stripe: stripe[3] - stripe[1])
lines.append(f'sources.AVDD = [["M9", {(x1 + x2) / 2:.3f}, {(y1 + y2) / 2:.3f}]]')
print("\n".join(lines))
