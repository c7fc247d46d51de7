#!/usr/bin/env python3
"""Scan chain of every scan flop of a routed netlist, as a Tcl dictionary for the ECO's stitching."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_level  # noqa: E402
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    netlist = gate_level.Netlist(gate_level.snapshot(options.netlist, options.work))
    _, cells, _ = scan_shift.model_files(netlist, options.work, "liberty")
    tracer = scan_shift.Chains(netlist, scan_shift.Roles(cells))
    with open(options.tcl, "w") as handle:
        handle.write("# written by scripts/eco_chains.py\nset chain_of [dict create]\nset chain_lengths {}\n")
        for chain in range(scan_shift.CHAINS):
            flops, latches, _, _ = tracer.trace(chain)
            for name in flops:
                handle.write(f"dict set chain_of {{{name.lstrip(chr(92))}}} {chain}\n")
            handle.write(f"lappend chain_lengths {len(flops)}\n")
            print(f"chain {chain}: {len(flops)} flops, {len(latches)} lockup latches")


if __name__ == "__main__":
    main()
