import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import time

import cell_models


class CheckError(Exception):
    pass


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = re.sub(r"\(\*.*?\*\)", " ", handle.read(), flags=re.S)
        self.path = path
        self.instances = []
        self.aliases = []
        self.parse()
        self.parent = {}
        for left, right in self.aliases:
            self.join(left, right)

    # a flat netlist: one module of declarations, assignments and cell instances
    def parse(self):
        items = [token for token in TOKEN.findall(self.text) if not token.startswith("//") and not token.startswith("/*")]
        position = 0
        modules = 0
        while position < len(items):
            token = items[position]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"{self.path} holds more than one module")
                position = items.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                position = items.index(";", position) + 1
            elif token == "assign":
                end = items.index(";", position)
                statement = items[position + 1:end]
                equal = statement.index("=")
                self.aliases.append((self.net(statement[:equal]), self.net(statement[equal + 1:])))
                position = end + 1
            elif token == "endmodule":
                position += 1
            else:
                end = items.index(";", position)
                self.instance(items[position:end])
                position = end + 1

    @staticmethod
    def net(tokens):
        return "".join(tokens)

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        if tokens[2] == "#":
            raise CheckError(f"parameterised instance {name} in the netlist")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                cursor = start
                while True:
                    if tokens[cursor] == "(":
                        depth += 1
                    elif tokens[cursor] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    cursor += 1
                pins[pin] = self.net(tokens[start:cursor])
                position = cursor + 1
            else:
                position += 1
        self.instances.append((master, name, pins))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def masters(self):
        return {master for master, _, _ in self.instances}


# The flow may rewrite a netlist while a check runs, so every check reads its own copy.
def snapshot(path, folder):
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, "netlist.v")
    shutil.copyfile(path, copy)
    return copy


# model files

def project_root():
    return os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def design():
    with open(os.path.join(project_root(), "design.json")) as handle:
        return json.load(handle)


# models of the macros: the project's own views first, else the kit's
def macro_models(names):
    root = project_root()
    files = []
    for name in names:
        choices = [os.path.join(root, "views", f"{name}.sv"), os.path.join(root, "views", f"{name}.v"),
                   os.path.join(cell_models.platform_dir(), "verilog", f"{name}.v")]
        found = [path for path in choices if os.path.isfile(path)]
        if not found:
            raise CheckError(f"no model for the macro {name}")
        files.append(found[0])
    packages = []
    for path in files:
        with open(path) as handle:
            for package in re.findall(r"\b(\w+)::", handle.read()):
                for folder in ("tb", "rtl", "views"):
                    candidate = os.path.join(root, folder, f"{package}.sv")
                    if os.path.isfile(candidate) and candidate not in packages:
                        packages.append(candidate)
    return packages + files


# simulator

# the simulator command of the make fragment, with {files}, {top}, {args} and {work} filled in
def run(template, files, top, arguments, folder, log_name, timeout=1800):
    if not template or "{files}" not in template or "{top}" not in template:
        raise CheckError("the simulator command must contain {files} and {top}")
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    work = os.path.join(folder, "work")
    command = template.format(files=shlex.quote(file_list), top=top, work=shlex.quote(work),
                              args=" ".join(shlex.quote(argument) for argument in arguments))
    log = os.path.join(folder, log_name)
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(command + "\n")
        handle.flush()
        process = subprocess.Popen(command, shell=True, cwd=project_root(), stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"the simulator ran past {timeout} s, log {log}")
    seconds = time.monotonic() - start
    with open(log) as handle:
        text = handle.read()
    return status, text, seconds, log
