#!/usr/bin/env python3
"""Compares the port arcs of two timing models of the block, for the integration notes.

    compare_models.py OLD.lib NEW.lib

Each arc is keyed by pin, related pin, timing type and table, and stands for the largest value of its
table. The report gives, by related clock, timing type and table, the number of arcs and the least and
largest change from OLD to NEW with the pin of the largest, then the arcs that only one model has.
"""
import collections
import re
import sys

ITEM = re.compile(
    r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|related_pin\s*:\s*"?([^";]+)"?\s*;'
    r'|timing_type\s*:\s*"?([^";]+)"?\s*;'
    r'|\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^;]*)\)',
    re.S)


def arcs(path):
    with open(path) as source:
        text = source.read()
    found = {}
    pin = related = kind = None
    for match in ITEM.finditer(text):
        if match.group(1):
            pin, related, kind = match.group(1), None, None
        elif match.group(2):
            related = match.group(2)
        elif match.group(3):
            kind = match.group(3)
        else:
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", match.group(5))]
            if pin is None or related is None or kind is None or not values:
                sys.exit(f"compare_models: a {match.group(4)} table in {path} has no pin, related pin or timing type")
            found[(pin, related, kind, match.group(4))] = max(values)
    if not found:
        sys.exit(f"compare_models: no arc in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
    groups = collections.defaultdict(list)
    for key in set(old) & set(new):
        groups[key[1:]].append((new[key] - old[key], key[0]))
    print(f"{len(old)} arcs in {sys.argv[1]}, {len(new)} in {sys.argv[2]}, {len(set(old) & set(new))} in both")
    for (related, kind, table), changes in sorted(groups.items()):
        changes.sort()
        print(f"{related:11} {kind:20} {table:16} {len(changes):4} arcs  {changes[0][0]:+8.1f} to "
              f"{changes[-1][0]:+8.1f}  (largest {changes[-1][1]})")
    for key in sorted(set(old) - set(new)):
        print("only in the first: " + " ".join(key))
    for key in sorted(set(new) - set(old)):
        print("only in the second: " + " ".join(key))
    return 0


if __name__ == "__main__":
    sys.exit(main())
