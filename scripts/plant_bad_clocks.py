#!/usr/bin/env python3
"""Plants two clock faults in copies of a routed DEF and its SPEF."""
import re
import sys

source_def, target_def, source_spef, target_spef = sys.argv[1:5]
# the bank as the SPEF's name map writes it
late_sram = r"u_reference_store\.u_ref_bank\[7\]\.u_sram\.u_macro"

# the registers of sensor_clk moved from its leaf nets to the port's own net, which leaves it no tree
text = open(source_def).read()
nets_at = text.index("\nNETS ")
head, tail = text[:nets_at], text[nets_at:]
moved = []


def strip_sinks(match):
    connections = re.findall(r"\( \S+ CLK \)", match.group(2))
    moved.extend(connections)
    return match.group(1) + re.sub(r" ?\( \S+ CLK \)", "", match.group(2))


tail = re.sub(r"(\n    - clknet_leaf_\d+_sensor_clk )([^+;]*)", strip_sinks, tail)
tail, count = re.subn(r"(\n    - sensor_clk \( PIN sensor_clk \))", lambda match: match.group(1) + " " + " ".join(moved), tail, count=1)
if not moved or count != 1:
    sys.exit("plant_bad_clocks: no sensor_clk leaf nets or port net found")
open(target_def, "w").write(head + tail)

# 5 kOhm on the last branch to one bank's clock pin, so that pin alone arrives late
spef = open(source_spef).read()
index = re.search(r"\n\*(\d+) " + re.escape(late_sram) + r"\n", spef)
if not index:
    sys.exit("plant_bad_clocks: the bank is not in the name map")
spef, count = re.subn(r"(\n\d+ \S+ \*" + index.group(1) + r":clk )\S+", lambda match: match.group(1) + "5000", spef, count=1)
if count != 1:
    sys.exit("plant_bad_clocks: no resistor found at the bank's clock pin")
open(target_spef, "w").write(spef)
print(f"planted: {len(moved)} sensor_clk registers on the port net, 5 kOhm at the clock pin of {late_sram.replace(chr(92), '')}")
