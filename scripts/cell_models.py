import glob
import gzip
import os
import re

# State elements update 10 ps after their clock or enable. A clock tree without delays adds only delta
# cycles, so it can never race the data that it clocks.
STATE_DELAY = "#0.01"

VT_BY_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class CellError(Exception):
    pass


def platform_dir():
    platform = os.environ.get("PLATFORM")
    if not platform:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CellError("neither PLATFORM nor FLOW_HOME is set")
        platform = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isdir(platform):
        raise CellError(f"no platform folder {platform}")
    return platform


def liberty_files(vt, corner="TT"):
    pattern = os.path.join(platform_dir(), "lib", "NLDM", f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")
    files = sorted(glob.glob(pattern))
    if not files:
        raise CellError(f"no Liberty files match {pattern}")
    return files


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# liberty groups

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(items, position, kind, arguments):
    group = Group(kind, arguments)
    while True:
        token = items[position]
        position += 1
        if token == "}":
            return group, position
        name = token
        token = items[position]
        position += 1
        if token == ":":
            # a few of the kit's attributes lack the semicolon
            group.attributes[name] = items[position].strip('"')
            position += 1
            if items[position] == ";":
                position += 1
        elif token == "(":
            end = items.index(")", position)
            values = [value.strip('"') for value in items[position:end] if value != ","]
            position = end + 1
            if items[position] == "{":
                child, position = parse_group(items, position + 1, name, values)
                group.groups.append(child)
            else:
                group.attributes[name] = values
                if items[position] == ";":
                    position += 1
        else:
            raise CellError(f"unexpected '{token}' after {name}")


CELL_START = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")


# groups that no model needs, innermost first: tables, timing, power
UNUSED_GROUP = re.compile(r"\b(?!pin\b|ff\b|latch\b|statetable\b|bus\b|test_cell\b)\w+\s*\([^(){}]*\)\s*\{[^{}]*\}")


def find_cells(text, names):
    cells = {}
    starts = list(CELL_START.finditer(text))
    for index, match in enumerate(starts):
        name = match.group(1)
        if name not in names:
            continue
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        while True:
            body, count = UNUSED_GROUP.subn(" ", body)
            if count == 0:
                break
        cells[name], _ = parse_group(list(tokens(body)), 0, "cell", [name])
    return cells


def read_cells(names):
    by_vt = {}
    for name in names:
        match = re.match(r".*_ASAP7_75t_([A-Z]+)$", name)
        if not match or match.group(1) not in VT_BY_SUFFIX:
            raise CellError(f"{name} is not a cell of the kit's R, L or SL libraries")
        by_vt.setdefault(VT_BY_SUFFIX[match.group(1)], []).append(name)
    cells = {}
    for vt, wanted in by_vt.items():
        for path in liberty_files(vt):
            missing = [name for name in wanted if name not in cells]
            if not missing:
                break
            cells.update(find_cells(read_text(path), set(missing)))
    return cells


# boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def function_to_verilog(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CellError(f"cannot read the function '{text}'")
        items.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise CellError(f"unbalanced '{text}'")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise CellError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def starts_operand(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def conjunction():
        value = primary()
        while True:
            if peek() in ("*", "&"):
                take()
                value = f"{value} & {primary()}"
            elif starts_operand(peek()):
                value = f"{value} & {primary()}"
            else:
                return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value}) ^ ({conjunction()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {exclusive()}"
        return value

    result = expression()
    if index != len(items):
        raise CellError(f"trailing text in '{text}'")
    return result


def edge_of(clock_text):
    clock = function_to_verilog(clock_text)
    match = re.fullmatch(r"\(~([A-Za-z_]\w*)\)", clock)
    if match:
        return "negedge", match.group(1)
    if re.fullmatch(r"[A-Za-z_]\w*", clock):
        return "posedge", clock
    raise CellError(f"clock '{clock_text}' is not a single pin")


# cell descriptions

class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.group = group
        self.inputs = []
        self.outputs = {}
        self.internal = {}
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction")
            name = pin.arguments[0]
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs[name] = pin.attributes.get("function") or pin.attributes.get("state_function")
            elif direction == "internal":
                self.internal[name] = pin
            else:
                raise CellError(f"{self.name}: pin {name} has direction {direction}")
        self.flops = group.find("ff")
        self.latches = group.find("latch")
        self.gating = group.attributes.get("clock_gating_integrated_cell")
        self.tables = group.find("statetable")
        if self.tables and not self.gating:
            raise CellError(f"{self.name}: a state table outside a clock gate is not modelled")
        for output, function in self.outputs.items():
            if function is None:
                raise CellError(f"{self.name}: output {output} has no function")

    @property
    def sequential(self):
        return bool(self.flops or self.latches or self.gating)

    def pin_with(self, attribute):
        for pin in self.group.find("pin"):
            if pin.attributes.get(attribute) == "true":
                return pin.arguments[0]
        raise CellError(f"{self.name}: no pin with {attribute}")

    def verilog(self):
        ports = ", ".join(list(self.outputs) + self.inputs)
        lines = [f"module {self.name} ({ports});"]
        for name in self.inputs:
            lines.append(f"  input {name};")
        for name in self.outputs:
            lines.append(f"  output {name};")
        for flop in self.flops:
            lines += self.flop_lines(flop)
        for latch in self.latches:
            lines += self.latch_lines(latch)
        if self.gating:
            lines += self.gate_lines()
        for output, function in self.outputs.items():
            lines.append(f"  assign {output} = {function_to_verilog(function)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def flop_lines(self, flop):
        state, inverse = flop.arguments
        edge, clock = edge_of(flop.attributes["clocked_on"])
        next_state = function_to_verilog(flop.attributes["next_state"])
        lines = [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clear = flop.attributes.get("clear")
        preset = flop.attributes.get("preset")
        if clear or preset:
            triggers = [f"{edge} {clock}"]
            body = []
            if clear:
                clear_edge, clear_pin = edge_of(clear)
                triggers.append(f"{clear_edge} {clear_pin}")
                body.append(f"if ({function_to_verilog(clear)}) {state} <= {STATE_DELAY} 1'b0;")
            if preset:
                preset_edge, preset_pin = edge_of(preset)
                triggers.append(f"{preset_edge} {preset_pin}")
                body.append(("else " if body else "") +
                            f"if ({function_to_verilog(preset)}) {state} <= {STATE_DELAY} 1'b1;")
            body.append(f"else {state} <= {STATE_DELAY} {next_state};")
            lines.append(f"  always @({' or '.join(triggers)}) begin")
            lines += [f"    {line}" for line in body]
            lines.append("  end")
        else:
            lines.append(f"  always @({edge} {clock}) {state} <= {STATE_DELAY} {next_state};")
        return lines

    def latch_lines(self, latch):
        state, inverse = latch.arguments
        if latch.attributes.get("clear") or latch.attributes.get("preset"):
            raise CellError(f"{self.name}: a latch with clear or preset is not modelled")
        enable = function_to_verilog(latch.attributes["enable"])
        data = function_to_verilog(latch.attributes["data_in"])
        # An unknown enable leaves the latch known only where the data agrees with it. The state stays out
        # of the event list, because a block that wakes on its own delayed write never settles in some
        # two-state simulators.
        return [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            f"  always @({' or '.join(self.inputs)}) begin",
            f"    if ({enable} === 1'b1) {state} <= {STATE_DELAY} {data};",
            f"    else if ({enable} !== 1'b0 && {state} !== {data}) {state} <= {STATE_DELAY} 1'bx;",
            "  end",
        ]

    def gate_lines(self):
        if self.gating != "latch_posedge_precontrol":
            raise CellError(f"{self.name}: clock gate type {self.gating} is not modelled")
        clock = self.pin_with("clock_gate_clock_pin")
        enable = self.pin_with("clock_gate_enable_pin")
        test = self.pin_with("clock_gate_test_pin")
        if len(self.internal) != 1:
            raise CellError(f"{self.name}: expected one internal node")
        state = next(iter(self.internal))
        return [
            f"  reg {state};",
            f"  always @({' or '.join(self.inputs)}) begin",
            f"    if ({clock} === 1'b0) {state} <= {STATE_DELAY} {enable} | {test};",
            f"    else if ({clock} !== 1'b1 && {state} !== ({enable} | {test})) {state} <= {STATE_DELAY} 1'bx;",
            "  end",
        ]


def kit_modules():
    folder = os.path.join(platform_dir(), "verilog", "stdcell")
    modules = {}
    primitives = []
    for name in sorted(os.listdir(folder)):
        # dff.v redefines three flops of the sequential file for another simulator
        if not name.endswith(".v") or name == "dff.v":
            continue
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            modules.setdefault(module, path)
        if re.search(r"^\s*primitive\s", text, re.M):
            primitives.append(path)
    return modules, primitives


# With source "kit" a cell that the kit's Verilog defines is read from there, and the rest (the kit models
# the RVT cells only) get models from Liberty, written to path. With source "liberty" every cell with a
# function gets one, for simulators that cannot read the kit's primitives.
def model_files(names, path, source="kit"):
    cells = {name: Cell(group) for name, group in read_cells(names).items()}
    modules, primitives = kit_modules()
    if source == "kit":
        from_kit = {name for name in names if name in modules}
    else:
        from_kit = {name for name in names if name in modules and name not in cells}
    missing = set(names) - set(cells) - from_kit
    if missing:
        raise CellError("no Liberty cell and no kit model for " + ", ".join(sorted(missing)))
    files = sorted({modules[name] for name in from_kit})
    if any(name in cells for name in from_kit):
        files = sorted(set(files) | set(primitives))
    written = sorted(set(cells) - from_kit)
    if written:
        with open(path, "w") as handle:
            handle.write("// written by scripts/cell_models.py from the kit's Liberty functions\n")
            handle.write("`timescale 1ns/1ps\n")
            for name in written:
                handle.write(cells[name].verilog())
        files.append(path)
    return files, cells, written


CELL_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def cells_in_netlist(text):
    names = set()
    for match in CELL_INSTANCE.finditer(text):
        if "_ASAP7_75t_" in match.group(1):
            names.add(match.group(1))
    return names
