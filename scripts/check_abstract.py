#!/usr/bin/env python3
"""Holds the LEF abstract to the routed DEF: size, pins, the reserved M7 tracks and the closed layers."""
import bisect
import re
import sys

abstract_file, def_file, tech_file = sys.argv[1:4]
track_step = 3
closed_layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M8"]
detail_limit = 20


class Unparsed(Exception):
    pass


def statements(text):
    return [part.split() for part in text.split(";")]


# technology: the M7 wire and its spacing
def read_tech(path):
    with open(path) as source:
        text = source.read()
    block = re.search(r"^LAYER M7\s*\n(.*?)^END M7", text, re.S | re.M)
    if not block:
        raise Unparsed(f"{path} has no LAYER M7")
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", block.group(1), re.M)
    spacing = re.search(r"^\s*SPACING ([\d.]+) ;", block.group(1), re.M)
    if not width or not spacing:
        raise Unparsed(f"{path} gives M7 no WIDTH or SPACING")
    return float(width.group(1)), float(spacing.group(1))


# DEF: units, die, M7 grid and pins
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    grids = set(re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unparsed(f"{path} lacks its units, die area or pins")
    if len(grids) != 1:
        raise Unparsed(f"{path} has {len(grids)} vertical M7 track grids, not one")
    start, count, step = [int(value) for value in grids.pop()]
    pins = {}
    for words in statements(section.group(1)):
        if not words:
            continue
        if words[0] != "-":
            raise Unparsed(f"pin statement in {path} starts with {words[0]}")
        name = words[1]
        direction = None
        ports = []
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 1
                continue
            if word in ("NET", "USE"):
                index += 2
            elif word == "SPECIAL":
                index += 1
            elif word == "DIRECTION":
                direction = words[index + 1]
                index += 2
            elif word == "PORT":
                shapes = []
                ports.append(shapes)
                index += 1
            elif word == "LAYER":
                if not ports:
                    ports.append(shapes)
                layer = words[index + 1]
                index += 2
                if words[index] == "MASK":
                    index += 2
                if words[index] != "(" or words[index + 4] != "(":
                    raise Unparsed(f"pin {name} in {path}: shape of {layer} not read")
                x1, y1 = int(words[index + 1]), int(words[index + 2])
                x2, y2 = int(words[index + 5]), int(words[index + 6])
                shapes.append([layer, x1, y1, x2, y2])
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orientation not in ORIENTATIONS:
                    raise Unparsed(f"pin {name} in {path}: orientation {orientation}")
                turn = ORIENTATIONS[orientation]
                for shape in shapes:
                    corners = [turn(*shape[1:3]), turn(*shape[3:5])]
                    shape[1:] = [x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                 x + max(c[0] for c in corners), y + max(c[1] for c in corners)]
                index += 6
            else:
                raise Unparsed(f"pin {name} in {path}: '{word}' not read")
        placed = sorted(tuple(shape) for port in ports for shape in port)
        pins[name] = (direction, placed)
    return {
        "units": int(units.group(1)),
        "die": [int(value) for value in die.groups()],
        "tracks": [start + i * step for i in range(count)],
        "pins": pins,
    }


# abstract: size, pins and obstructions
def read_abstract(path, units):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"#[^\n]*", "", text)

    def dbu(value):
        return round(float(value) * units)

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size or len(re.findall(r"^MACRO ", text, re.M)) != 1:
        raise Unparsed(f"{path} has no SIZE or not one MACRO")
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", text, re.M)
    shift = (dbu(origin.group(1)), dbu(origin.group(2))) if origin else (0, 0)
    pins = {}
    obstructions = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END (\S+)", text, re.S | re.M):
        name, body, closing = match.groups()
        if closing != name:
            raise Unparsed(f"pin {name} in {path} ends as {closing}")
        direction = re.search(r"DIRECTION (\S+) ;", body)
        shapes = []
        layer = None
        for words in statements(body):
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                if layer is None or len(values) != 4:
                    raise Unparsed(f"pin {name} in {path}: RECT not read")
                x1, y1, x2, y2 = [dbu(value) for value in values]
                shapes.append((layer, x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1]))
            elif words[0] not in ("DIRECTION", "USE", "SHAPE"):
                raise Unparsed(f"pin {name} in {path}: '{words[0]}' not read")
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not block:
        raise Unparsed(f"{path} has no OBS")
    layer = None
    for words in statements(block.group(1)):
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[0] == "RECT" and layer and len(words) == 5:
            x1, y1, x2, y2 = [dbu(value) for value in words[1:]]
            obstructions[layer].append((x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1]))
        else:
            raise Unparsed(f"obstruction in {path}: '{' '.join(words)}' not read")
    return {"size": (dbu(size.group(1)), dbu(size.group(2))), "pins": pins, "obstructions": obstructions}


# die area left free by a set of rectangles: (x1, x2, y1, y2) pieces, slab by slab
def free_pieces(rects, die):
    dx1, dy1, dx2, dy2 = die
    edges = {dx1, dx2}
    for x1, _, x2, _ in rects:
        edges.update(min(max(x, dx1), dx2) for x in (x1, x2))
    edges = sorted(edges)
    by_left = sorted(rects)
    lefts = [rect[0] for rect in by_left]
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in by_left[:bisect.bisect_right(lefts, left)]
                       if x2 >= right)
        bottom = dy1
        for y1, y2 in spans:
            if y1 > bottom:
                pieces.append((left, right, bottom, min(y1, dy2)))
            bottom = max(bottom, y2)
            if bottom >= dy2:
                break
        if bottom < dy2:
            pieces.append((left, right, bottom, dy2))
    return [piece for piece in pieces if piece[3] > piece[2]]


def merged_x(pieces):
    spans = []
    for x1, x2, y1, y2 in sorted(pieces):
        if spans and x1 <= spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], x2)
            spans[-1][2] = min(spans[-1][2], y1)
            spans[-1][3] = max(spans[-1][3], y2)
        else:
            spans.append([x1, x2, y1, y2])
    return spans


def report(name, failures, summary):
    print(f"{'FAIL' if failures else 'PASS'}  {name:<18} {summary}")
    for line in failures[:detail_limit]:
        print(f"      {line}")
    if len(failures) > detail_limit:
        print(f"      and {len(failures) - detail_limit} more")
    return not failures


def main():
    try:
        width, spacing = read_tech(tech_file)
        layout = read_def(def_file)
        abstract = read_abstract(abstract_file, layout["units"])
    except (Unparsed, OSError, ValueError, IndexError) as error:
        print(f"FAIL  abstract_read      {error}")
        return 1
    units = layout["units"]
    dx1, dy1, dx2, dy2 = layout["die"]
    die = (0, 0, dx2 - dx1, dy2 - dy1)

    def um(value):
        return f"{value / units:.3f}"

    passed = True

    # size
    size = abstract["size"]
    failures = [] if size == die[2:] else [f"SIZE {um(size[0])} by {um(size[1])} um, die {um(die[2])} by {um(die[3])} um"]
    passed &= report("abstract_size", failures, f"{um(size[0])} x {um(size[1])} um against the DEF's die")

    # pins
    failures = []
    expected = {name: (direction, sorted((shape[0], shape[1] - dx1, shape[2] - dy1, shape[3] - dx1, shape[4] - dy1)
                                         for shape in shapes))
                for name, (direction, shapes) in layout["pins"].items()}
    found = abstract["pins"]
    for name in sorted(set(expected) - set(found)):
        failures.append(f"{name} missing from the abstract")
    for name in sorted(set(found) - set(expected)):
        failures.append(f"{name} is not a pin of the DEF")
    for name in sorted(set(expected) & set(found)):
        if expected[name][0] != found[name][0]:
            failures.append(f"{name} is {found[name][0]} in the abstract, {expected[name][0]} in the DEF")
        if expected[name][1] != found[name][1]:
            extra = sorted(set(found[name][1]) - set(expected[name][1]))
            lost = sorted(set(expected[name][1]) - set(found[name][1]))
            shape = (extra or lost or found[name][1])[0]
            failures.append(f"{name} shapes differ: {len(found[name][1])} in the abstract, {len(expected[name][1])} "
                            f"in the DEF, e.g. {shape[0]} {' '.join(um(v) for v in shape[1:])}")
    passed &= report("abstract_pins", failures,
                     f"{len(found)} pins in the abstract, {len(expected)} in the DEF, compared by name, direction, "
                     "layer and shape")

    # reserved M7 tracks
    failures = []
    rects = sorted(abstract["obstructions"].get("M7", []))
    tracks = [x - dx1 for x in layout["tracks"]]
    reserved = tracks[::track_step]
    half_wire = round(width * units / 2)
    half_opening = half_wire + round(spacing * units)
    lefts = [rect[0] for rect in rects]
    widest = max((rect[2] - rect[0] for rect in rects), default=0)
    closed = 0
    for number, x in enumerate(reserved):
        first = bisect.bisect_left(lefts, x - half_wire - widest)
        for x1, y1, x2, y2 in rects[first:bisect.bisect_left(lefts, x + half_wire)]:
            if x1 < x + half_wire and x2 > x - half_wire and y1 < die[3] and y2 > die[1]:
                failures.append(f"reserved track {number * track_step} at x {um(x)} um closed at y {um(y1)} to {um(y2)} um")
                closed += 1
                break
    windows = [(x - half_opening, x + half_opening) for x in reserved]
    starts = [window[0] for window in windows]
    outside = []
    for piece in free_pieces(rects, die):
        slot = bisect.bisect_right(starts, piece[0]) - 1
        if slot < 0 or piece[1] > windows[slot][1]:
            outside.append(piece)
    extra = merged_x(outside)
    for x1, x2, y1, y2 in extra:
        failures.append(f"opening at x {um(x1)} to {um(x2)} um, y {um(y1)} to {um(y2)} um, off the reserved tracks")
    passed &= report("abstract_m7", failures,
                     f"{len(reserved) - closed} of {len(reserved)} reserved tracks open, {len(extra)} other openings")

    # layers closed over the die, and M9 closed but over its pins
    failures = []
    pin_shapes = {}
    for _, shapes in found.values():
        for layer, *box in shapes:
            pin_shapes.setdefault(layer, []).append(tuple(box))
    for layer in closed_layers + ["M9"]:
        rects = abstract["obstructions"].get(layer, [])
        cover = rects + (pin_shapes.get(layer, []) if layer == "M9" else [])
        for x1, x2, y1, y2 in merged_x(free_pieces(cover, die)):
            failures.append(f"{layer} open at x {um(x1)} to {um(x2)} um, y {um(y1)} to {um(y2)} um")
        if layer == "M9":
            for pin in pin_shapes.get("M9", []):
                if any(r[0] < pin[2] and r[2] > pin[0] and r[1] < pin[3] and r[3] > pin[1] for r in rects):
                    failures.append(f"M9 pin at x {um(pin[0])} to {um(pin[2])} um is under an obstruction")
    passed &= report("abstract_layers", failures,
                     f"{', '.join(closed_layers)} closed over the die, M9 closed but over its supply pins")
    return 0 if passed else 1


sys.exit(main())
