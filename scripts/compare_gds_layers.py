#!/usr/bin/env python3
"""Compares two GDS files of the block layer by layer and writes the list of mask layers that differ.

A layer differs when a shape of its own in any cell differs, or when an instance of a cell that holds
the layer, at any depth, is added, removed or moved. The comparison follows the hierarchy, so the cells'
own layouts are compared once and the placed cells and vias of the top cell by name and transformation.
It fails when a layer that the change must keep (with --keep) differs, or when either file can't be read.
"""
import argparse
import collections
import re
import sys

import klayout.db as db

ROUTING = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
           55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9"}


def layer_names(path):
    names = {}
    if path:
        with open(path) as properties:
            text = properties.read()
        for name, number, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)</name>\s*<source>(\d+)/(\d+)@",
                                                 text):
            names[(int(number), int(datatype))] = name.strip()
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"compare_gds_layers: can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_gds_layers: {path} has {len(tops)} top cells")
    return layout


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = collections.Counter(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path()
                                        else shape) for shape in cell.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    return shapes


def instances(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        placement = (str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() \
            else (str(array.cplx_trans),)
        found[(layout.cell(array.cell_index).name, placement)] += 1
    return found


def layers_below(layout, cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        layers |= layers_below(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = layers
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer-names")
    parser.add_argument("--keep", default="", help="comma-separated layer names or numbers that must not differ, "
                        "or 'base' for every layer below M1")
    args = parser.parse_args()

    names = layer_names(args.layer_names)
    old = read(args.release)
    new = read(args.change)
    old_top = old.top_cell()
    new_top = new.top_cell()
    if old_top.name != new_top.name:
        sys.exit(f"compare_gds_layers: top cells {old_top.name} and {new_top.name}")

    added = collections.Counter()
    removed = collections.Counter()
    changed_cells = []

    # cells' own layouts, matched by name
    new_cells = {cell.name: cell for cell in new.each_cell()}
    for cell in old.each_cell():
        other = new_cells.get(cell.name)
        if other is None:
            continue
        before = own_shapes(old, cell)
        after = own_shapes(new, other)
        for layer in set(before) | set(after):
            plus = after.get(layer, collections.Counter()) - before.get(layer, collections.Counter())
            minus = before.get(layer, collections.Counter()) - after.get(layer, collections.Counter())
            added[layer] += sum(plus.values())
            removed[layer] += sum(minus.values())
            if (plus or minus) and cell.name != old_top.name:
                changed_cells.append(cell.name)

    # placed cells and vias, by name and transformation, in every cell of both
    old_memo = {}
    new_memo = {}
    old_cells = {cell.name: cell for cell in old.each_cell()}
    moved_masters = collections.Counter()
    for name in sorted(set(old_cells) | set(new_cells)):
        before = instances(old, old_cells[name]) if name in old_cells else collections.Counter()
        after = instances(new, new_cells[name]) if name in new_cells else collections.Counter()
        for (child, _), count in (after - before).items():
            for layer in layers_below(new, new.cell(new.cell_by_name(child)), new_memo):
                added[layer] += count
            moved_masters[child] += count
        for (child, _), count in (before - after).items():
            for layer in layers_below(old, old.cell(old.cell_by_name(child)), old_memo):
                removed[layer] += count
            moved_masters[child] += count

    def kind(layer):
        number = layer[0]
        if number in ROUTING:
            label = ROUTING[number]
            return "supply" if label in ("M8", "V8", "M9") else ("via" if label.startswith("V") else "metal")
        return "base"

    keep = set()
    for item in filter(None, args.keep.split(",")):
        keep.add(item)
    all_layers = sorted(set(layer for layer in list(added) + list(removed)) |
                        {(info.layer, info.datatype) for info in old.layer_infos()} |
                        {(info.layer, info.datatype) for info in new.layer_infos()})
    failures = []
    with open(args.out, "w") as listing:
        listing.write(f"# mask layers of {args.change} against {args.release}, written by compare_gds_layers.py\n")
        listing.write(f"{'layer':<8} {'name':<24} {'kind':<7} {'state':<10} {'added':>8} {'removed':>8}\n")
        for layer in all_layers:
            name = names.get(layer, ROUTING.get(layer[0], ""))
            state = "changed" if added[layer] or removed[layer] else "unchanged"
            listing.write(f"{str(layer[0]) + '/' + str(layer[1]):<8} {name:<24} {kind(layer):<7} {state:<10} "
                          f"{added[layer]:>8} {removed[layer]:>8}\n")
            label = ROUTING.get(layer[0], "")
            held = ("base" in keep and kind(layer) == "base") or label in keep or str(layer[0]) in keep
            if state == "changed" and held:
                failures.append(f"{layer[0]}/{layer[1]} {name}")
        if changed_cells:
            listing.write(f"# cells whose own layout differs: {', '.join(sorted(set(changed_cells))[:20])}\n")
        standard = sorted(child for child in moved_masters if "ASAP7" in child or child.startswith("fakeram")
                          or child.startswith("thermal"))
        if standard:
            listing.write(f"# placed cells added, removed or moved: {', '.join(standard[:20])}\n")
    with open(args.out) as listing:
        print(listing.read(), end="")
    changed = [layer for layer in all_layers if added[layer] or removed[layer]]
    masks = sorted({names.get(layer, ROUTING.get(layer[0], str(layer[0]))).split()[0] for layer in changed
                    if layer[1] == 0})
    print(f"compare_gds_layers: drawn layers that differ: {', '.join(masks) if masks else 'none'}")
    if changed_cells:
        failures.append("cell layouts " + ", ".join(sorted(set(changed_cells))[:5]))
    if failures:
        print(f"compare_gds_layers: FAIL, layers that must not change differ: {'; '.join(failures)}")
        sys.exit(1)
    print("compare_gds_layers: PASS, no layer that must be kept differs")


if __name__ == "__main__":
    main()
