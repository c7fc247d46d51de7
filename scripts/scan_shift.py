#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models
import gate_level
from gate_level import CheckError

CHAINS = 8
REPORT_LINE = re.compile(r"scan_stitch: (\d+) flops in (\d+) chains of (\d+) to (\d+), (\d+) lockup latches")


def evaluate(function, values):
    expression = cell_models.function_to_verilog(function).replace("1'b0", "0").replace("1'b1", "1")
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1


# what each cell can be in a chain: a scan flop, a lockup latch, a buffer or an inverter
class Roles:
    def __init__(self, cells):
        self.cells = cells
        self.role = {}
        for name, cell in cells.items():
            if cell.flops and "SI" in cell.inputs and "SE" in cell.inputs:
                edge, _ = cell_models.edge_of(cell.flops[0].attributes["clocked_on"])
                self.role[name] = ("flop", "SI", self.flop_outputs(cell), edge)
            elif cell.latches and not cell.flops:
                latch = cell.latches[0]
                data = cell_models.function_to_verilog(latch.attributes["data_in"])
                if not re.fullmatch(r"[A-Za-z_]\w*", data):
                    continue
                state, inverse = latch.arguments
                outputs = {}
                for output, function in cell.outputs.items():
                    outputs[output] = evaluate(function, {state: 1, inverse: 0}) == 0
                enable = cell_models.function_to_verilog(latch.attributes["enable"])
                opens = "low" if enable.startswith("(~") else "high"
                self.role[name] = ("latch", data, outputs, opens)
            elif not cell.sequential and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                pin = cell.inputs[0]
                output, function = next(iter(cell.outputs.items()))
                low, high = evaluate(function, {pin: 0}), evaluate(function, {pin: 1})
                if low != high:
                    self.role[name] = ("buffer", pin, {output: high == 0}, None)
            elif not cell.sequential and len(cell.inputs) == 2 and len(cell.outputs) == 1:
                self.role[name] = ("gate", None, cell, None)

    @staticmethod
    def flop_outputs(cell):
        flop = cell.flops[0]
        state, inverse = flop.arguments
        outputs = {}
        for scan_in in (0, 1):
            captured = {evaluate(flop.attributes["next_state"], {"SE": 1, "SI": scan_in, "D": data,
                                                                 **{pin: 0 for pin in cell.inputs
                                                                    if pin not in ("SE", "SI", "D")}})
                        for data in (0, 1)}
            if captured != {scan_in} and captured != {1 - scan_in}:
                raise CheckError(f"{cell.name} does not take SI while SE is high")
            stored = captured.pop()
            for output, function in cell.outputs.items():
                value = evaluate(function, {state: stored, inverse: 1 - stored})
                outputs.setdefault(output, value != scan_in)
        return outputs


# Times count shift cycles from the rising edge before scan_in first changes, with falling edges at
# halves. The bench changes scan_in and reads scan_out a quarter cycle after each rising edge.
def next_edge(ready, timing):
    if timing == "posedge":
        return math.floor(ready) + 1
    if timing == "negedge":
        return math.floor(ready + 0.5) + 0.5
    phase = ready - math.floor(ready)
    if timing == "low":
        return ready if phase >= 0.5 else math.floor(ready) + 0.5
    return ready if phase < 0.5 else math.floor(ready) + 1


class Chains:
    def __init__(self, netlist, roles):
        self.netlist = netlist
        self.roles = roles
        self.loads = {}
        self.gates = {}
        enable_nets = self.enable_tree()
        for index, (master, name, pins) in enumerate(netlist.instances):
            role = roles.role.get(master)
            if role is None:
                continue
            if role[0] == "gate":
                # a two-input gate belongs to a chain only when scan_en drives its other input
                cell = role[2]
                side = [pin for pin in cell.inputs if netlist.find(pins.get(pin, "")) in enable_nets]
                data = [pin for pin in cell.inputs if pin not in side]
                if len(side) != 1 or len(data) != 1 or not pins.get(data[0]):
                    continue
                output, function = next(iter(cell.outputs.items()))
                low = evaluate(function, {data[0]: 0, side[0]: 1})
                high = evaluate(function, {data[0]: 1, side[0]: 1})
                if low == high:
                    continue
                self.gates[index] = {output: high == 0}
                self.loads.setdefault(netlist.find(pins[data[0]]), []).append(index)
                continue
            for pin, net in pins.items():
                if pin == role[1]:
                    self.loads.setdefault(netlist.find(net), []).append(index)

    # nets of the scan_en port and of the buffers that it drives
    def enable_tree(self):
        buffers = {}
        for master, name, pins in self.netlist.instances:
            role = self.roles.role.get(master)
            if role and role[0] == "buffer" and pins.get(role[1]):
                buffers.setdefault(self.netlist.find(pins[role[1]]), []).extend(
                    self.netlist.find(pins[output]) for output in role[2] if pins.get(output))
        nets = set()
        stack = [self.netlist.find("scan_en")]
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            stack.extend(buffers.get(net, []))
        return nets

    def reach(self, net, inverted, end):
        found = []
        stack = [(net, inverted)]
        visited = set()
        while stack:
            net, inverted = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net == end:
                found.append((None, inverted))
            for index in self.loads.get(net, []):
                master, name, pins = self.netlist.instances[index]
                kind, _, outputs, _ = self.roles.role[master]
                if kind == "gate":
                    outputs = self.gates[index]
                if kind in ("buffer", "gate"):
                    for output, inverts in outputs.items():
                        if pins.get(output):
                            stack.append((self.netlist.find(pins[output]), inverted ^ inverts))
                else:
                    found.append((index, inverted))
        return found

    # flops, lockup latches, polarity and shift count of one chain
    def trace(self, chain):
        net = self.netlist.find(f"scan_in[{chain}]")
        end = self.netlist.find(f"scan_out[{chain}]")
        inverted = False
        flops = []
        latches = []
        previous = f"scan_in[{chain}]"
        ready = 0.25
        while True:
            found = self.reach(net, inverted, end)
            if not found:
                raise CheckError(f"chain {chain} stops after {previous}")
            if len(found) > 1:
                names = [self.netlist.instances[index][1] if index is not None else f"scan_out[{chain}]"
                         for index, _ in found]
                raise CheckError(f"chain {chain} forks after {previous} into {', '.join(names[:4])}")
            index, inverted = found[0]
            if index is None:
                return flops, latches, inverted, math.floor(ready - 0.25) + 1
            master, name, pins = self.netlist.instances[index]
            kind, _, outputs, timing = self.roles.role[master]
            (flops if kind == "flop" else latches).append(name)
            ready = next_edge(ready, timing)
            driven = [(output, inverts) for output, inverts in outputs.items() if pins.get(output)]
            if len(driven) != 1:
                raise CheckError(f"chain {chain}: {name} drives {len(driven)} outputs")
            output, inverts = driven[0]
            inverted ^= inverts
            net = self.netlist.find(pins[output])
            previous = name


def model_files(netlist, folder, source):
    names = sorted(name for name in netlist.masters() if "_ASAP7_75t_" in name)
    os.makedirs(folder, exist_ok=True)
    return cell_models.model_files(names, os.path.join(folder, "cells.v"), source)


# a copy of the netlist in which the scan input of one flop is tied low
def break_chain(netlist_path, instance, copy_path):
    with open(netlist_path) as handle:
        text = handle.read()
    escaped = re.escape(instance)
    pattern = re.compile(r"(\b\w+\s+" + escaped + r"\s*\((?:[^;])*?\.SI\s*\()([^;]*?)(\)\s*[,)])", re.S)
    changed, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    if count != 1:
        raise CheckError(f"cannot find the SI pin of {instance} to cut")
    with open(copy_path, "w") as handle:
        handle.write(changed)


def chain_report(path, lengths, lockups):
    if not path or not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    with open(path) as handle:
        lines = REPORT_LINE.findall(handle.read())
    if not lines:
        raise CheckError(f"{path} has no line of the scan stitching")
    total, chains, shortest, longest, latch_count = map(int, lines[-1])
    problems = []
    if chains != len(lengths):
        problems.append(f"report has {chains} chains, netlist {len(lengths)}")
    if total != sum(lengths):
        problems.append(f"report has {total} flops, chains hold {sum(lengths)}")
    if (shortest, longest) != (min(lengths), max(lengths)):
        problems.append(f"report has chains of {shortest} to {longest}, netlist {min(lengths)} to {max(lengths)}")
    if latch_count != lockups:
        problems.append(f"report has {latch_count} lockup latches, chains hold {lockups}")
    if longest - shortest > 1 or max(lengths) - min(lengths) > 1:
        problems.append("chains differ by more than one flop")
    return f"{total} flops in {chains} chains of {shortest} to {longest}, {latch_count} lockup latches", problems


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-report", help="log of the stitching step (default: place.log beside the netlist)")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command template")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--cells", choices=["kit", "liberty"], default="kit",
                        help="cell models: the kit's Verilog where it has the cell, or all from Liberty")
    parser.add_argument("--break-chain", type=int, help="cut this chain in a copy and expect exactly it to fail")
    options = parser.parse_args()

    root = gate_level.project_root()
    out = os.path.join(root, options.out) if not os.path.isabs(options.out) else options.out
    if options.break_chain is not None:
        out = os.path.join(out, f"break_chain_{options.break_chain}")
    os.makedirs(out, exist_ok=True)
    summary = []

    def say(line):
        print(line, flush=True)
        summary.append(line)

    # structure: chains traced in the netlist against the flow's report
    structure_failures = []
    shift_failures = []
    try:
        snapshot = gate_level.snapshot(options.netlist, out)
        netlist = gate_level.Netlist(snapshot)
        models, cells, written = model_files(netlist, out, options.cells)
        roles = Roles(cells)
        tracer = Chains(netlist, roles)
        traced = [tracer.trace(chain) for chain in range(CHAINS)]
        lengths = [len(flops) for flops, _, _, _ in traced]
        lockups = sum(len(latches) for _, latches, _, _ in traced)
        # spare flops stand outside the chains
        spare_flops = sum(1 for master, name, _ in netlist.instances
                          if name.startswith("spare_") and roles.role.get(master, ("",))[0] == "flop")
        scan_flops = sum(1 for master, name, _ in netlist.instances
                         if not name.startswith("spare_") and roles.role.get(master, ("",))[0] == "flop")
        unscanned = [name for master, name, _ in netlist.instances
                     if master in cells and cells[master].flops and master not in roles.role]
        say(f"netlist {options.netlist}: {scan_flops} scan flops, {spare_flops} spare flops, {len(unscanned)} other flops")
        say(f"cell models: {len(netlist.masters()) - len(written)} masters from the kit's Verilog and macro "
            f"views, {len(written)} from Liberty")
        for chain, (flops, latches, inverted, shifts) in enumerate(traced):
            say(f"chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, {shifts} shifts, "
                f"{'inverting' if inverted else 'direct'}, {flops[0]} to {flops[-1]}")
        if sum(lengths) != scan_flops:
            structure_failures.append(f"chains hold {sum(lengths)} of {scan_flops} scan flops")
        if unscanned:
            structure_failures.append(f"{len(unscanned)} flops are in no chain: {', '.join(unscanned[:8])}")

        report = options.chain_report or os.path.join(os.path.dirname(options.netlist), "place.log")
        reported, problems = chain_report(report, lengths, lockups)
        say(f"chain report {report}: {reported}")
        structure_failures += problems

        # shift simulation, of the netlist or of a copy with one chain cut
        simulated = snapshot
        if options.break_chain is not None:
            flops = traced[options.break_chain][0]
            victim = flops[len(flops) // 2]
            simulated = os.path.join(out, "broken.v")
            break_chain(snapshot, victim, simulated)
            say(f"chain {options.break_chain} cut at flop {len(flops) // 2} ({victim}): its SI tied low")

        files = models + gate_level.macro_models(gate_level.design()["macros"]) + \
            [simulated, os.path.join(root, "tb", "scan_shift_tb.sv")]
        arguments = [f"+margin={options.margin}"]
        for chain, (_, _, inverted, shifts) in enumerate(traced):
            arguments += [f"+length{chain}={shifts}", f"+inverting{chain}={int(inverted)}"]
        status, text, seconds, log = gate_level.run(options.simulate, files, "scan_shift_tb", arguments, out,
                                                    "simulation.log")
        say(f"simulation: exit {status}, {seconds:.1f} s, log {log}")
    except (CheckError, cell_models.CellError, OSError) as error:
        say(f"error: {error}")
        say("SCAN SHIFT FAIL")
        write_summary(out, summary)
        return 1

    failing_chains = set()
    for chain in range(CHAINS):
        result = re.search(rf"^chain {chain} length \d+ \w+: (.*)$", text, re.M)
        measured = re.search(rf"^chain {chain} measured (none|\d+)(?: (\w+))?$", text, re.M)
        if not result or not measured:
            shift_failures.append(f"chain {chain}: no result from the bench")
            continue
        say(f"chain {chain}: {result.group(1)}; shift measured {measured.group(1)} {measured.group(2) or ''}".rstrip())
        if not result.group(1).endswith("pass"):
            failing_chains.add(chain)
        elif measured.group(1) != str(traced[chain][3]):
            shift_failures.append(f"chain {chain}: measured {measured.group(1)} shifts, traced {traced[chain][3]}")
    code = re.search(r"^sensor_code (low in all|not low in) .*$", text, re.M)
    if not code:
        shift_failures.append("no result on sensor_code from the bench")
    else:
        say(code.group(0))
        if code.group(1) != "low in all":
            structure_failures.append("sensor_code is not held low in test mode")
    passed = status == 0 and re.search(r"^SCAN PASS", text, re.M)
    failed = re.search(r"^SCAN FAIL", text, re.M)
    if not passed and not failed:
        shift_failures.append("the simulation ended without a verdict")
    warnings = len(re.findall(r"^warning: ce_in=1", text, re.M))
    if warnings:
        say(f"memory models: {warnings} warnings of an unknown address or write enable while enabled")

    # A cut chain must fail alone. Faults of the structure are listed but judged by the run without a cut.
    if options.break_chain is not None:
        for failure in structure_failures:
            say(f"note: {failure}")
        if failing_chains == {options.break_chain} and failed and not shift_failures:
            say(f"SCAN SHIFT BAD INPUT CAUGHT: chain {options.break_chain} fails, the others pass")
            write_summary(out, summary)
            return 0
        say(f"SCAN SHIFT FAIL: the cut in chain {options.break_chain} was not caught as expected "
            f"(failing chains {sorted(failing_chains)}; {'; '.join(shift_failures)})")
        write_summary(out, summary)
        return 1

    failures = structure_failures + shift_failures + [f"chain {chain} fails the shift" for chain in sorted(failing_chains)]
    for failure in failures:
        say(f"fail: {failure}")
    verdict = not failures and passed
    say("SCAN SHIFT PASS" if verdict else "SCAN SHIFT FAIL")
    write_summary(out, summary)
    return 0 if verdict else 1


def write_summary(folder, lines):
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
