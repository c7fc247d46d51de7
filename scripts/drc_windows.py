#!/usr/bin/env python3
"""Lists the DRC windows of the die that hold the wires of given nets, and which of them a sign-off DRC
run drew.

The die is split into the windows of about 10 um that sign-off's DRC samples (the outline divided
evenly into ceil(size / 10 um) columns and rows). A window holds a net when a wire segment or via of the
net's routing in the DEF touches it. A window counts as drawn when one of the window files of the DRC
folder (windowN.gds) was cut around it; the window is found from the middle of that file's small shapes, which
spread to the cut's margin all round.
"""
import argparse
import math
import pathlib
import re
import sys

WINDOW_UM = 10.0


def read_def(path, wanted):
    units = None
    die = None
    boxes = {}
    statement = ""
    inside = False
    with open(path) as layout:
        for line in layout:
            if units is None and (match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match.group(1))
            if die is None and (match := re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
                die = [int(value) for value in match.groups()]
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            name = re.match(r"\s*- (\S+)", statement)
            if name and name.group(1) in wanted:
                found = []
                for piece in re.split(r"\+ ROUTED|NEW", statement)[1:]:
                    points = []
                    last = None
                    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        last = (x, y)
                        points.append(last)
                    if points:
                        xs = [point[0] for point in points]
                        ys = [point[1] for point in points]
                        found.append((min(xs), min(ys), max(xs), max(ys)))
                boxes[name.group(1)] = found
            statement = ""
    if units is None or die is None or not inside:
        sys.exit(f"drc_windows: {path} has no units, die area or nets")
    return units, die, boxes


def grid(die, units):
    left, bottom, right, top = (value / units for value in die)
    columns = math.ceil((right - left) / WINDOW_UM)
    lines = math.ceil((top - bottom) / WINDOW_UM)
    width = (right - left) / columns
    height = (top - bottom) / lines
    return left, bottom, width, height, columns, lines


def windows_of(box, units, layout_grid):
    left, bottom, width, height, columns, lines = layout_grid
    x0, y0, x1, y1 = (value / units for value in box)
    first_column = max(0, min(columns - 1, math.floor((x0 - left) / width)))
    last_column = max(0, min(columns - 1, math.floor((x1 - left) / width)))
    first_line = max(0, min(lines - 1, math.floor((y0 - bottom) / height)))
    last_line = max(0, min(lines - 1, math.floor((y1 - bottom) / height)))
    return {(column, line) for column in range(first_column, last_column + 1)
            for line in range(first_line, last_line + 1)}


def drawn_windows(folder, layout_grid):
    import klayout.db as db

    left, bottom, width, height, columns, lines = layout_grid
    files = sorted(pathlib.Path(folder).glob("window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window files in {folder}")
    drawn = {}
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        centres = []
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each():
                box = shape.dbbox()
                if box.width() < 2.0 and box.height() < 2.0:
                    centres.append(box.center())
        if not centres:
            sys.exit(f"drc_windows: {path} has no small shapes to place it by")
        xs = sorted(point.x for point in centres)
        ys = sorted(point.y for point in centres)
        middle = db.DPoint((xs[len(xs) // 50] + xs[-1 - len(xs) // 50]) / 2, (ys[len(ys) // 50] + ys[-1 - len(ys) // 50]) / 2)
        box = db.DBox(middle, middle)
        column = math.floor((box.center().x - left) / width)
        line = math.floor((box.center().y - bottom) / height)
        drawn[(column, line)] = path.name
    return drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("nets", help="file whose lines end with the names of the nets")
    parser.add_argument("--drc", action="append", default=[], help="a DRC folder of a sign-off run, once for each run")
    args = parser.parse_args()

    wanted = []
    with open(args.nets) as listing:
        for line in listing:
            if line.strip() and not line.startswith("#"):
                wanted.append(line.split()[-1])
    if not wanted:
        sys.exit(f"drc_windows: no nets in {args.nets}")
    units, die, boxes = read_def(args.def_file, set(wanted))
    absent = [name for name in wanted if name not in boxes]
    if absent:
        sys.exit(f"drc_windows: {args.def_file} has no nets {', '.join(absent[:5])}")
    bare = [name for name in wanted if not boxes[name]]
    if len(bare) == len(wanted):
        sys.exit(f"drc_windows: none of the nets has wires in {args.def_file}")
    for name in bare:
        print(f"drc_windows: {name} has no wires")
    layout_grid = grid(die, units)
    held = {}
    for name in wanted:
        for box in boxes[name]:
            for square in windows_of(box, units, layout_grid):
                held.setdefault(square, set()).add(name)
    runs = [drawn_windows(folder, layout_grid) for folder in args.drc]
    left, bottom, width, height, columns, lines = layout_grid
    print(f"drc_windows: {columns} x {lines} windows of {width:.3f} x {height:.3f} um; "
          f"{len(held)} hold wires of the {len(wanted)} nets")
    uncovered = []
    for square in sorted(held):
        column, line = square
        x0, y0 = left + column * width, bottom + line * height
        seen = [str(number) for number, drawn in enumerate(runs) if square in drawn]
        if runs and not seen:
            uncovered.append(square)
        print(f"window ({column:2d}, {line:2d})  x {x0:7.2f} to {x0 + width:7.2f}  y {y0:7.2f} to {y0 + height:7.2f}  "
              f"nets {len(held[square]):3d}  drawn in runs: {', '.join(seen) if seen else '-'}")
    if runs:
        print(f"drc_windows: {len(held) - len(uncovered)} of {len(held)} windows drawn in {len(runs)} runs")
        if uncovered:
            print("drc_windows: not drawn: " + ", ".join(f"({column}, {line})" for column, line in uncovered))
            sys.exit(1)


if __name__ == "__main__":
    main()
