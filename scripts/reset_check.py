#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models
import gate_level
from gate_level import CheckError


# the design's RTL, or a copy of it in folder in which one register has lost its reset
def rtl_files(folder, drop_reset):
    root = gate_level.project_root()
    sources = [os.path.join(root, path) for path in gate_level.design()["files"]]
    if not drop_reset:
        return sources
    module, _, register = drop_reset.partition(":")
    copy = os.path.join(folder, "copy")
    shutil.rmtree(copy, ignore_errors=True)
    copies = []
    dropped = 0
    for path in sources:
        target = os.path.join(copy, os.path.relpath(path, root))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(path) as handle:
            text = handle.read()
        if re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M):
            def strip(match):
                nonlocal dropped
                body, count = re.subn(rf"^\s*{re.escape(register)}\s*<=[^;]*;\n", "", match.group(2), flags=re.M)
                dropped += count
                return match.group(1) + body + match.group(3)
            text = re.sub(r"(if\s*\(\s*!\s*\w*rst\w*\s*\)\s*begin\n)(.*?)(^\s*end\b)", strip, text,
                          flags=re.S | re.M)
        with open(target, "w") as handle:
            handle.write(text)
        copies.append(target)
    if dropped == 0:
        raise CheckError(f"no reset of {register} found in module {module}")
    return copies


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the RTL or a netlist.")
    parser.add_argument("--netlist", help="check this netlist instead of the RTL")
    parser.add_argument("--drop-reset", metavar="MODULE:REGISTER",
                        help="check a copy of the RTL in which this register has no reset (a bad input)")
    parser.add_argument("--expect-failure", metavar="OUTPUT",
                        help="pass only when the check fails on this output (for a bad input)")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command template")
    parser.add_argument("--bench", default="tb/reset_check_tb.sv", help="testbench of the check, such as a patched copy")
    parser.add_argument("--out", default="build/checks/reset_check")
    parser.add_argument("--run-ns", type=int, default=2000)
    options = parser.parse_args()

    root = gate_level.project_root()
    out = os.path.join(root, options.out) if not os.path.isabs(options.out) else options.out
    name = "netlist" if options.netlist else "rtl"
    if options.drop_reset:
        name += "_without_reset_of_" + re.sub(r"\W", "_", options.drop_reset)
    out = os.path.join(out, name)
    os.makedirs(out, exist_ok=True)
    summary = []

    def say(line):
        print(line, flush=True)
        summary.append(line)

    try:
        design = gate_level.design()
        if options.netlist:
            if options.drop_reset:
                raise CheckError("a reset can be dropped from the RTL only")
            snapshot = gate_level.snapshot(options.netlist, out)
            netlist = gate_level.Netlist(snapshot)
            names = sorted(name for name in netlist.masters() if "_ASAP7_75t_" in name)
            models, _, written = cell_models.model_files(names, os.path.join(out, "cells.v"))
            design_files = models + [snapshot]
            say(f"netlist {options.netlist}: {len(names)} kit cells, {len(written)} of them modelled from Liberty")
        else:
            sources = rtl_files(out, options.drop_reset)
            text = ""
            for path in sources:
                with open(path) as handle:
                    text += handle.read()
            names = sorted(cell_models.cells_in_netlist(text))
            models, _, written = cell_models.model_files(names, os.path.join(out, "cells.v"))
            say(f"RTL with the kit cells {', '.join(names)}, {len(written)} of them modelled from Liberty")
            if options.drop_reset:
                say(f"copy of the RTL without the reset of {options.drop_reset}")
            design_files = models + sources
        files = gate_level.macro_models(design["macros"]) + design_files + [os.path.join(root, options.bench)]
        status, text, seconds, log = gate_level.run(options.simulate, files, "reset_check_tb",
                                                    [f"+run_ns={options.run_ns}"], out, "simulation.log")
    except (CheckError, cell_models.CellError, OSError) as error:
        say(f"error: {error}")
        say("RESET CHECK FAIL")
        write_summary(out, summary)
        return 1

    say(f"simulation: exit {status}, {seconds:.1f} s, log {log}")
    results = r"^(resets released .*|north_cmd_ready .*|at the end: .*|east_data has .*|failure .*|RESET \w+.*)$"
    for line in re.findall(results, text, re.M):
        say(line)
    passed = status == 0 and re.search(r"^RESET PASS", text, re.M)
    failed = re.search(r"^RESET FAIL", text, re.M)
    failing = set(re.findall(r"^failure (\w+)", text, re.M))

    if options.expect_failure:
        if failed and options.expect_failure in failing:
            say(f"RESET CHECK BAD INPUT CAUGHT: {options.expect_failure} fails")
            write_summary(out, summary)
            return 0
        say(f"RESET CHECK FAIL: the bad input was not caught on {options.expect_failure}")
        write_summary(out, summary)
        return 1

    if not passed and not failed:
        say("the simulation ended without a verdict")
    say("RESET CHECK PASS" if passed else "RESET CHECK FAIL")
    write_summary(out, summary)
    return 0 if passed else 1


def write_summary(folder, lines):
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
