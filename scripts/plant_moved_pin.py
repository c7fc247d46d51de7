#!/usr/bin/env python3
"""Writes a copy of the LEF abstract with one pin's shapes moved along x: plant_moved_pin.py PIN DX IN OUT"""
import re
import sys

name, shift, source, target = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
text = open(source).read()
pin = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", text, re.S | re.M)
if not pin:
    sys.exit(f"plant_moved_pin: no pin {name} in {source}")


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    return f"RECT  {x1 + shift:.3f} {y1:.3f} {x2 + shift:.3f} {y2:.3f} ;"


body = re.sub(r"RECT\s+([-\d. ]+?)\s*;", move, pin.group(1))
if body == pin.group(1):
    sys.exit(f"plant_moved_pin: pin {name} has no RECT")
open(target, "w").write(text[:pin.start(1)] + body + text[pin.end(1):])
print(f"planted: {name} moved by {shift} um")
