#!/usr/bin/env python3
import argparse
import re
import sys


def pin_span(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"plant_bad_model: no pin {name} in the model")
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    sys.exit(f"plant_bad_model: pin {name} is not closed")


def timing_groups(text):
    groups = []
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    groups.append((match.start(), index + 1))
                    break
    return groups


def raise_delays(group, amount):
    def shift_table(match):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                        lambda number: f"{float(number.group(0)) + amount:.2f}", match.group(2))
        return match.group(1) + values
    return re.sub(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*(?:index_\d\s*\([^)]*\)\s*;\s*)*values\()([^;]*)",
                  shift_table, group)


def main():
    parser = argparse.ArgumentParser(description="Copy a timing model with one port's arcs late and another's removed.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--late", required=True, help="output whose clock-to-output delays are raised")
    parser.add_argument("--amount", type=float, default=50.0, help="ps")
    parser.add_argument("--drop", required=True, help="output whose timing groups are removed")
    arguments = parser.parse_args()
    with open(arguments.source) as source:
        text = source.read()

    start, end = pin_span(text, arguments.late)
    pin = text[start:end]
    raised = pin
    for group_start, group_end in reversed(timing_groups(pin)):
        raised = raised[:group_start] + raise_delays(raised[group_start:group_end], arguments.amount) + raised[group_end:]
    if raised == pin:
        sys.exit(f"plant_bad_model: {arguments.late} has no delay table to raise")
    text = text[:start] + raised + text[end:]

    start, end = pin_span(text, arguments.drop)
    pin = text[start:end]
    groups = timing_groups(pin)
    if not groups:
        sys.exit(f"plant_bad_model: {arguments.drop} has no timing group to remove")
    for group_start, group_end in reversed(groups):
        pin = pin[:group_start] + pin[group_end:]
    text = text[:start] + pin + text[end:]

    with open(arguments.target, "w") as target:
        target.write(text)
    print(f"plant_bad_model: {arguments.late} {arguments.amount:g} ps late, {len(groups)} timing groups of "
          f"{arguments.drop} removed, in {arguments.target}")


if __name__ == "__main__":
    main()
