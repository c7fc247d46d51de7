#!/usr/bin/env python3
"""Compares the supply wiring (the SPECIALNETS section) of two routed DEFs, net by net."""
import re
import sys


def special_nets(path):
    nets = {}
    inside = False
    name = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                return nets
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                nets[name] = []
            if name is not None:
                nets[name].append(line.strip())
    sys.exit(f"compare_supply_wiring: no SPECIALNETS section in {path}")


release, change = sys.argv[1:3]
before = special_nets(release)
after = special_nets(change)
differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
for name in sorted(before):
    shapes = sum(1 for line in before[name] if "ROUTED" in line or line.startswith("NEW"))
    state = "differs" if name in differ else "unchanged"
    print(f"{name:<12} {shapes:>7} wires and vias  {state}")
if differ:
    print(f"compare_supply_wiring: FAIL, supply wiring differs on {', '.join(differ)}")
    sys.exit(1)
print(f"compare_supply_wiring: PASS, {len(before)} supply nets with the release's wiring")
