#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Both netlists are simulated on the same random register states and inputs. A revision bit whose net
is driven at another level than the new netlist gives it is a changed constant, and so is a tie cell
whose level changed under a name of the same place. The routed netlist is simulated with them at their
new levels. A revision bit's net moves to the bit's tie cell of its new level, and any other changed
constant gets a tie cell of that level in the patch. A register whose next state differs,
or that the routed netlist lacks, is a target; its fan-in cone in the new netlist is copied until it
meets a net whose values the routed netlist already has. The patch is written as JSON for the layout
script, with a summary of what it adds.
"""
import argparse
import collections
import fnmatch
import hashlib
import json
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

WORDS = 256
ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = np.zeros(WORDS, dtype=np.uint64)
# a net whose values are this close to a constant is never taken as a match
LOW_ENTROPY = 32
# in the first three quarters of the patterns every bus of ports or registers runs through the values
# 0 to 255 in an order of its own, so that a compare with a small constant, such as the register port's
# address decode, is met some 48 times; the rest are random
SWEEP = WORDS * 64 * 3 // 4
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]([^\[\]]*)$")
HELD_INPUTS = {"scan_en": 0, "test_mode": 0}


# structural netlist

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET_REF = re.compile(r"\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01]+)\s*(\[\s*\d+\s*\])?")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, words[1])
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.aliases.append((self.bits(left), self.bits(right)))
            else:
                self.instance(statement)

    def declare(self, keyword, rest):
        match = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
        names = rest
        width = None
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            width = (high, low)
            names = match.group(3)
        for name in names.split(","):
            name = clean(name)
            if not name:
                continue
            bits = [name] if width is None else [f"{name}[{index}]" for index in
                                                   range(width[0], width[1] - 1, -1)]
            if keyword == "input":
                self.inputs.extend(bits)
            elif keyword == "output":
                self.outputs.extend(bits)

    def bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            result = []
            for part in split_top(text[1:text.rindex("}")]):
                result.extend(self.bits(part))
            return result
        match = re.fullmatch(r"(\d+)'[bB]([01]+)", text)
        if match:
            return ["1'b" + bit for bit in match.group(2)]
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*\]", text)
        if match:
            return [f"{clean(match.group(1))}[{match.group(2)}]"]
        return [clean(text)]

    def instance(self, statement):
        match = re.match(r"\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{self.path}: cannot read '{statement[:120]}'")
        cell, name, ports = clean(match.group(1)), clean(match.group(2)), match.group(3)
        pins = {}
        for part in split_top(ports):
            part = part.strip()
            if not part:
                continue
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", part, re.S)
            if not pin_match:
                raise SystemExit(f"{self.path}: cannot read the pin '{part[:80]}' of {name}")
            inner = pin_match.group(2).strip()
            pins[pin_match.group(1)] = self.bits(inner) if inner else []
        self.instances[name] = (cell, pins)


def split_statements(body):
    statement = []
    escaped = False
    for char in body:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            statement.append(char)
        elif char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)


def split_top(text):
    depth = 0
    escaped = False
    part = []
    for char in text:
        if escaped:
            part.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            yield "".join(part)
            part = []
            continue
        part.append(char)
    yield "".join(part)


# cells

def macro_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        text = cell_models.read_text(path)
        cell = None
        pin = None
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)|"
                                 r"\bdirection\s*:\s*(\w+)", text):
            if match.group(1):
                cell = match.group(1)
            elif match.group(2):
                pin = match.group(2)
            elif match.group(3) == "output" and cell and pin:
                outputs[cell].add(pin)
    return outputs


class Library:
    def __init__(self, cells, macro_files):
        kit = sorted(name for name in cells if re.match(r".*_ASAP7_75t_(R|L|SL)$", name))
        self.cells = {name: cell_models.Cell(group) for name, group in cell_models.read_cells(kit).items()}
        self.macros = macro_outputs(macro_files)
        self.functions = {}
        for name, cell in self.cells.items():
            if self.sequential(name):
                continue
            compiled = {}
            for output, function in cell.outputs.items():
                expression = cell_models.function_to_verilog(function)
                expression = expression.replace("1'b1", "ONES").replace("1'b0", "ZEROS")
                compiled[output] = compile(expression, f"{name}.{output}", "eval")
            self.functions[name] = compiled
        missing = [name for name in cells if name not in self.cells and name not in self.macros]
        if missing:
            raise SystemExit(f"no Liberty view for {', '.join(sorted(missing))}")

    def sequential(self, name):
        cell = self.cells.get(name)
        return cell is None or bool(cell.flops or cell.latches or cell.gating or cell.tables)

    def is_flop(self, name):
        cell = self.cells.get(name)
        return cell is not None and bool(cell.flops) and not cell.gating

    def tie_level(self, name):
        cell = self.cells.get(name)
        if cell is None or cell.inputs or len(cell.outputs) != 1 or self.sequential(name):
            return None
        function = cell_models.function_to_verilog(next(iter(cell.outputs.values())))
        return {"1'b1": 1, "1'b0": 0}.get(function)

    def output_pins(self, name):
        if name in self.cells:
            return set(self.cells[name].outputs)
        return self.macros[name]


# simulation

# the patterns of a confirming draw start from keys of their own
SALT = ""


def seed_of(key):
    return int.from_bytes(hashlib.blake2b((SALT + key).encode(), digest_size=8).digest(), "little")


def pattern_words(key):
    match = BUS_BIT.match(key)
    if not match:
        return random_words(key)
    bus = match.group(1) + match.group(3)
    bit = int(match.group(2))
    order = np.random.default_rng(seed_of("bus " + bus)).permutation(256)
    swept = (order[np.arange(SWEEP) % 256] >> bit) & 1 if bit < 8 else np.zeros(SWEEP, dtype=np.int64)
    rest = np.unpackbits(random_words(key).view(np.uint8), bitorder="little")[SWEEP:]
    bits = np.concatenate([swept.astype(np.uint8), rest])
    return np.packbits(bits, bitorder="little").view(np.uint64).copy()


def random_words(key):
    return np.random.default_rng(seed_of(key)).integers(0, 2**64, size=WORDS, dtype=np.uint64)


class Simulation:
    """Values of every net for one netlist, registers and macro outputs taken as free variables."""

    def __init__(self, netlist, library, forced=None):
        self.netlist = netlist
        self.library = library
        self.forced = forced or {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            outputs = library.output_pins(cell)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if pin in outputs:
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))
        self.values = {}
        for port in netlist.inputs:
            base = port.split("[")[0]
            if base in HELD_INPUTS:
                self.values[port] = ONES.copy() if HELD_INPUTS[base] else ZEROS.copy()
            else:
                self.values[port] = pattern_words(port)
        self.values["1'b0"] = ZEROS
        self.values["1'b1"] = ONES
        for net, level in self.forced.items():
            self.values[net] = ONES if level else ZEROS
        self.alias = {}
        for left, right in netlist.aliases:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.evaluate()

    def state(self, instance):
        return pattern_words(instance)

    def evaluate(self):
        pending = {}
        order = []
        for name, (cell, pins) in self.netlist.instances.items():
            if self.library.sequential(cell):
                self.sequential_outputs(name, cell, pins)
                continue
            if any(net in self.forced for nets in pins.values() for net in nets) and \
                    self.library.tie_level(cell) is not None:
                continue
            inputs = [net for pin, nets in pins.items()
                      if pin not in self.library.output_pins(cell) for net in nets]
            pending[name] = inputs
            order.append(name)
        # repeated passes in netlist order; each pass settles every gate whose inputs are known
        remaining = order
        while remaining:
            left = []
            for name in remaining:
                if all(self.known(net) for net in pending[name]):
                    self.combinational(name)
                else:
                    left.append(name)
            if len(left) == len(remaining):
                raise SystemExit(f"{self.netlist.path}: {len(left)} gates in a loop or on undriven nets, "
                                 f"for example {left[0]}")
            remaining = left

    def known(self, net):
        if net in self.values:
            return True
        if net in self.alias:
            source = self.alias[net]
            if self.known(source):
                self.values[net] = self.values[source]
                return True
            return False
        if net not in self.driver:
            # an undriven net reads 0, as sign-off takes it
            self.values[net] = ZEROS
            return True
        return False

    def sequential_outputs(self, name, cell, pins):
        if self.library.is_flop(cell):
            state = self.state(name)
            library_cell = self.library.cells[cell]
            for output in library_cell.outputs:
                function = library_cell.outputs[output]
                value = ~state if "IQN" in function or function.strip().startswith("!") else state
                for net in pins.get(output, []):
                    self.values[net] = value
        else:
            for pin in self.library.output_pins(cell):
                for index, net in enumerate(pins.get(pin, [])):
                    self.values[net] = random_words(f"output {name}/{pin}/{index}")

    def combinational(self, name):
        cell, pins = self.netlist.instances[name]
        scope = {"ONES": ONES, "ZEROS": ZEROS}
        outputs = self.library.output_pins(cell)
        for pin, nets in pins.items():
            if pin not in outputs:
                scope[pin] = self.values[nets[0]] if nets else ZEROS
        for output, code in self.library.functions[cell].items():
            value = eval(code, {}, scope)
            for net in pins.get(output, []):
                self.values[net] = value

    def value(self, net):
        self.known(net)
        return self.values[net]


def signature(value):
    return value.tobytes()


def entropy(value):
    ones = int(sum(bin(int(word)).count("1") for word in value))
    return min(ones, WORDS * 64 - ones)


# constants

def tie_cells(netlist, library):
    ties = {}
    for name, (cell, pins) in netlist.instances.items():
        level = library.tie_level(cell)
        if level is None:
            continue
        pin = next(iter(library.output_pins(cell)))
        nets = pins.get(pin) or []
        ties[name] = (cell, pin, nets[0] if nets else None, level)
    return ties


# each revision bit has its own tie cell under the revision pattern of the flow's settings and a
# spare tie cell of the other level beside it, spare_revision_N for the bit's index N. either of the
# two drives the bit's net, and both stay placed.
def revision_pattern():
    settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
    match = re.search(r"^set revision_pattern \{(\S+)\}", open(settings).read(), re.M)
    if not match:
        raise SystemExit(f"eco_patch: {settings} sets no revision_pattern")
    return match.group(1)


def revision_partner(name, old_ties, pattern):
    if not fnmatch.fnmatchcase(name, pattern):
        return None
    indexes = re.findall(r"\[(\d+)\]", name[len(pattern.rstrip("*")):])
    if len(indexes) != 1:
        raise SystemExit(f"eco_patch: revision tie cell {name} has no single bit index")
    partner = f"spare_revision_{indexes[0]}"
    if partner not in old_ties:
        raise SystemExit(f"eco_patch: revision tie cell {name} has no {partner} in the routed netlist")
    return partner


# a revision bit changes when the level that the new netlist gives it differs from the level of the
# cell that drives its net in the routed netlist, whichever of its two cells that is, so a bit can be
# set either way at any metal revision. the net then moves to the bit's cell of the new level.
# any other tie cell of the new netlist stands for a routed tie cell of the other level when the two
# names have the same depth and leaf and differ in one enclosing level. a name that pairs with more
# than one routed tie cell is not taken. such a change gets a new tie cell beside the old one.
def changed_constants(routed, new, library):
    old_ties = tie_cells(routed, library)
    new_ties = tie_cells(new, library)
    pattern = revision_pattern()

    def keys(name):
        parts = name.split(".")
        return [tuple(parts[:position] + ["*"] + parts[position + 1:]) for position in range(len(parts) - 1)]

    index = collections.defaultdict(set)
    for name in old_ties:
        if name not in new_ties:
            for key in keys(name):
                index[key].add(name)
    moves = []
    changes = []
    taken = set()
    for name, (cell, pin, net, level) in sorted(new_ties.items()):
        own = None
        if name in old_ties:
            if not fnmatch.fnmatchcase(name, pattern):
                continue
            own = name
        else:
            matches = set()
            for key in keys(name):
                matches |= index.get(key, set())
            matches = sorted(match for match in matches if old_ties[match][3] != level)
            if len(matches) != 1 or matches[0] in taken:
                continue
            own = matches[0]
        taken.add(own)
        partner = revision_partner(own, old_ties, pattern)
        if partner is None:
            if old_ties[own][2] is None:
                continue
            changes.append({"instance": own, "pin": old_ties[own][1], "net": old_ties[own][2], "value": level,
                            "new_instance": name, "master": cell, "new_pin": pin, "new_net": net})
            continue
        drivers = [cell_name for cell_name in (own, partner) if old_ties[cell_name][2] is not None]
        if len(drivers) != 1:
            raise SystemExit(f"eco_patch: {len(drivers)} of the cells {own} and {partner} drive a net")
        driver = drivers[0]
        if old_ties[driver][3] == level:
            continue
        target = own if old_ties[own][3] == level else partner
        if old_ties[target][3] != level:
            raise SystemExit(f"eco_patch: neither {own} nor {partner} is a tie cell at {level}")
        moves.append({"net": old_ties[driver][2], "value": level, "driver": driver, "target": target,
                      "new_instance": name, "new_net": net})
    return moves, changes


# patch

def unit_of(name):
    return name.split(".", 1)[0] if name.startswith("u_") else ""


def tcl_word(text):
    if re.search(r"[{}\\]", text):
        raise SystemExit(f"cannot quote '{text}' for Tcl")
    return "{" + text + "}"


def tcl_reference(reference):
    kind, value = next(iter(reference.items()))
    return f"{kind} {tcl_word(str(value))}"


def write_tcl(path, patch):
    with open(path, "w") as handle:
        handle.write("# written by scripts/eco_patch.py\n")
        handle.write("set eco_nets {\n")
        for net in patch["nets"]:
            handle.write(f"  {tcl_word(net)}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for cell in patch["cells"]:
            pins = " ".join(f"{pin} {{{tcl_reference(reference)}}}" for pin, reference in sorted(cell["pins"].items()))
            handle.write(f"  {{{tcl_word(cell['name'])} {cell['master']} {tcl_word(cell['unit'])} "
                         f"{int(cell['register'])} {tcl_word(cell.get('clock', ''))} {{{pins}}} "
                         f"{tcl_word(cell.get('near', ''))}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for item in patch["reconnect"]:
            handle.write(f"  {{{tcl_word(item['instance'])} {item['pin']} {{{tcl_reference(item['net'])}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_disconnect {\n")
        for item in patch["disconnect"]:
            handle.write(f"  {{{tcl_word(item['instance'])} {item['pin']}}}\n")
        handle.write("}\n")
        handle.write("set eco_ties {\n")
        for item in patch["ties"]:
            handle.write(f"  {{{tcl_word(item['net'])} {item['value']} {tcl_word(item['driver'])} "
                         f"{tcl_word(item['target'])}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--tcl", required=True, help="the same patch as Tcl lists for the layout script")
    arguments = parser.parse_args()

    routed = Netlist(arguments.routed)
    new = Netlist(arguments.new)
    cells = {cell for cell, _ in routed.instances.values()} | {cell for cell, _ in new.instances.values()}
    library = Library(cells, arguments.macro_lib)

    # the routed netlist is simulated with its changed constants already at their new levels
    moves, constants = changed_constants(routed, new, library)
    old_sim = Simulation(routed, library, {item["net"]: item["value"] for item in moves + constants})
    new_sim = Simulation(new, library)

    # routed nets by their values; clock and scan nets are left out
    by_value = collections.defaultdict(list)
    for net, value in old_sim.values.items():
        if net.startswith("1'b") or entropy(value) < LOW_ENTROPY:
            continue
        if "clknet" in net or "scan_" in net or net.startswith("clk"):
            continue
        if net not in old_sim.driver and net not in routed.inputs:
            continue
        by_value[signature(value)].append(net)

    # targets: registers that are new or whose next state changed
    targets = []
    changed = []
    added = []
    for name, (cell, pins) in new.instances.items():
        if not library.is_flop(cell):
            continue
        data = pins["D"][0]
        if name not in routed.instances:
            added.append(name)
            targets.append(name)
            continue
        old_cell, old_pins = routed.instances[name]
        if signature(old_sim.value(old_pins["D"][0])) != signature(new_sim.value(data)):
            changed.append(name)
            targets.append(name)

    # every other comparison point must agree
    mismatches = []
    for port in new.outputs:
        if signature(old_sim.value(port)) != signature(new_sim.value(port)):
            mismatches.append(f"output {port}")
    for name, (cell, pins) in new.instances.items():
        if library.is_flop(cell) or not library.sequential(cell) or name not in routed.instances:
            continue
        old_pins = routed.instances[name][1]
        for pin, nets in pins.items():
            if pin in library.output_pins(cell) or pin not in old_pins:
                continue
            for index, net in enumerate(nets):
                if index < len(old_pins[pin]) and \
                        signature(old_sim.value(old_pins[pin][index])) != signature(new_sim.value(net)):
                    mismatches.append(f"pin {name}/{pin}[{index}]")

    # cones, cut where the routed netlist already has the values
    # two nets can agree on every pattern of a draw by chance, as address decodes behind the sweep did, so
    # every reused net is confirmed on three further draws, and a pair that differs there is barred and the
    # cones are built again
    banned = set()
    forced = {item["net"]: item["value"] for item in moves + constants}

    def routed_net(net, consumer):
        value = new_sim.value(net)
        if net.startswith("1'b"):
            return {"const": int(net[-1])}
        if entropy(value) >= LOW_ENTROPY:
            candidates = [name for name in by_value.get(signature(value), []) if (net, name) not in banned]
            if candidates:
                unit = unit_of(consumer)
                candidates = sorted(candidates, key=lambda name: (unit_of(old_sim.driver.get(name, ("",))[0])
                                                                   != unit, len(old_sim.loads[name]), name))
                reused[net] = candidates[0]
                return {"old": candidates[0]}
        return None

    def new_net_name(net):
        if net not in new_nets:
            unit = unit_of(net)
            counter[unit] += 1
            new_nets[net] = (f"{unit}." if unit else "") + f"{arguments.prefix}n{counter[unit]}"
        return new_nets[net]

    def gate_name(name):
        unit = unit_of(name)
        if name in added or name in changed:
            return name
        tail = re.sub(r"[^A-Za-z0-9_]", "_", name.split(".", 1)[-1]).strip("_")
        return (f"{unit}." if unit else "") + f"{arguments.prefix}{tail}"

    constant_nets = {item["new_net"]: item["net"] for item in moves + constants if item["new_net"]}

    def resolve(net, consumer):
        if net in constant_nets:
            return {"old": constant_nets[net]}
        found = routed_net(net, consumer)
        if found:
            return found
        driver = new_sim.driver.get(net)
        if driver is None:
            if net in new.inputs:
                return {"old": net}
            raise SystemExit(f"net {net} of the new netlist has no driver and no match")
        instance, pin, _ = driver
        cell = new.instances[instance][0]
        if library.is_flop(cell) and instance not in added:
            raise SystemExit(f"register {instance} drives {net}, which matches no routed net")
        if library.tie_level(cell) is not None:
            return {"const": library.tie_level(cell)}
        if not library.sequential(cell):
            copy_gate(instance)
        return {"new": new_net_name(net)}

    def copy_gate(instance):
        if instance in new_cells:
            return
        cell, pins = new.instances[instance]
        entry = {"name": gate_name(instance), "master": cell, "unit": unit_of(instance), "pins": {},
                 "register": library.is_flop(cell)}
        new_cells[instance] = entry
        outputs = library.output_pins(cell)
        for pin, nets in pins.items():
            if not nets:
                continue
            if pin in outputs:
                entry["pins"][pin] = {"new": new_net_name(nets[0])}
            elif entry["register"] and pin == "CLK":
                entry["clock"] = nets[0]
            else:
                entry["pins"][pin] = resolve(nets[0], instance)

    def build_cones():
        for name in added:
            copy_gate(name)
        connections = []
        for name in changed:
            data = new.instances[name][1]["D"][0]
            connections.append({"instance": name, "pin": "D", "net": resolve(data, name)})
        return connections

    def differing(pairs):
        global SALT
        found = set()
        for draw in range(1, 4):
            SALT = f"confirm {draw} "
            old_check = Simulation(routed, library, forced)
            new_check = Simulation(new, library)
            found |= {(net, name) for net, name in pairs
                      if signature(old_check.value(name)) != signature(new_check.value(net))}
            SALT = ""
        return found

    rounds = 0
    while True:
        rounds += 1
        new_cells = {}
        new_nets = {}
        reused = {}
        counter = collections.Counter()
        reconnect = build_cones()
        wrong = differing(sorted(reused.items()))
        if not wrong:
            break
        for net, name in sorted(wrong):
            print(f"eco_patch: {name} matched {net} by chance and is barred for it")
        banned |= wrong
        if rounds > 20:
            raise SystemExit("eco_patch: the reused nets did not settle in 20 rounds")

    # each changed constant gets a tie cell of its new level beside the old one, which lets go of the net
    disconnect = []
    for item in constants:
        new_cells[item["new_instance"]] = {
            "name": gate_name(item["new_instance"]), "master": item["master"], "unit": unit_of(item["instance"]),
            "pins": {item["new_pin"]: {"old": item["net"]}}, "register": False, "near": item["instance"]}
        disconnect.append({"instance": item["instance"], "pin": item["pin"]})


    patch = {
        "added_registers": sorted(added),
        "changed_registers": sorted(changed),
        "cells": sorted(new_cells.values(), key=lambda entry: entry["name"]),
        "nets": sorted(set(new_nets.values())),
        "reconnect": reconnect,
        "ties": moves,
        "constants": constants,
        "disconnect": disconnect,
        "mismatches": mismatches,
    }
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)

    write_tcl(arguments.tcl, patch)

    masters = collections.Counter(entry["master"] for entry in new_cells.values())
    units = collections.Counter(entry["unit"] for entry in new_cells.values())
    with open(arguments.summary, "w") as handle:
        handle.write(f"routed netlist {arguments.routed}: {len(routed.instances)} instances\n")
        handle.write(f"new netlist {arguments.new}: {len(new.instances)} instances\n")
        handle.write(f"registers added {len(added)}, changed {len(changed)}, "
                     f"constants changed {len(moves) + len(constants)} ({len(moves)} revision bits)\n")
        handle.write(f"cells added {len(new_cells)} ({sum(entry['register'] for entry in new_cells.values())} "
                     f"registers), nets added {len(new_nets)}, routed nets reused {len(set(reused.values()))}, "
                     f"{len(banned)} chance matches barred in {rounds} rounds\n")
        handle.write("cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())) + "\n")
        handle.write("cells by master: " + ", ".join(f"{master} {count}" for master, count in
                                                     sorted(masters.items())) + "\n")
        for name in sorted(changed):
            handle.write(f"changed {name}\n")
        for item in moves:
            handle.write(f"revision bit {item['net']} to {item['value']}, from {item['driver']} to {item['target']}\n")
        for item in constants:
            handle.write(f"constant {item['instance']} ({item['net']}) to {item['value']}\n")
        for item in mismatches:
            handle.write(f"MISMATCH {item}\n")
    print(open(arguments.summary).read(), end="")
    if mismatches:
        raise SystemExit(f"eco_patch: {len(mismatches)} points outside the targets differ")


if __name__ == "__main__":
    main()
