#!/usr/bin/env python3
"""Cells that the synthesis of a metal-only change may not use.

Every combinational function of the kit that no spare logic cell of the released netlist has is barred,
so that each cell of the patch can find a spare of its function. Functions go by the cell's name before
its drive strength (NAND2x1 and NAND2xp5 are both NAND2).
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

NAME = re.compile(r"^([A-Z0-9]+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$")


def function_of(master):
    match = NAME.match(master)
    return match.group(1) if match else master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the release")
    parser.add_argument("--out", required=True, help="patterns of the barred cells, one a line")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    spares = re.findall(r"^\s*(\w+)\s+\\?(spare_\S+)\s*\(", text, re.M)
    if not spares:
        raise SystemExit(f"spare_functions: {options.netlist} has no spare cell")
    # the revision spares serve their own bits and each group's tie cell holds the group's inputs low,
    # so neither offers a function to the patch
    offered = {function_of(master) for master, name in spares
               if not name.startswith("spare_revision_") and not name.endswith("_tie")}

    kit = set()
    for path in cell_models.liberty_files("RVT", "SS"):
        names = set(re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", cell_models.read_text(path)))
        for name, group in cell_models.find_cells(cell_models.read_text(path), names).items():
            cell = cell_models.Cell(group)
            if cell.inputs and cell.outputs and not (cell.flops or cell.latches or cell.gating or cell.tables):
                kit.add(function_of(name))
    barred = sorted(kit - offered)
    with open(options.out, "w") as handle:
        for function in barred:
            handle.write(f"{function}x*_ASAP7_75t_*\n")
    print(f"spare_functions: spares offer {', '.join(sorted(offered))}; {len(barred)} other functions barred")


if __name__ == "__main__":
    main()
