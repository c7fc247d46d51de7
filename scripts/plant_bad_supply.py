#!/usr/bin/env python3
"""Moves the first supply wire of a copy of a routed DEF by one site, so that its supply wiring differs."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.find("\nSPECIALNETS")
routed = text.find("ROUTED", start)
if start < 0 or routed < 0:
    sys.exit(f"plant_bad_supply: no supply wiring in {source}")
point = re.compile(r"\( (-?\d+) ").search(text, routed)
moved = int(point.group(1)) + 54
open(target, "w").write(text[:point.start(1)] + str(moved) + text[point.end(1):])
print(f"planted: the first supply wire starts at x {moved} in place of {point.group(1)}")
