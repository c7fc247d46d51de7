#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the timing model's port slacks with the routed block's.")
    parser.add_argument("--results", required=True, help="build folder of the routed block")
    parser.add_argument("--liberty", required=True, help="timing model, with {corner} and {mode} in the path")
    parser.add_argument("--parasitics", required=True, nargs="+", metavar="CORNER=SPEF",
                        help="block parasitics that each corner's model was written from")
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps the model may read above the block")
    parser.add_argument("--pessimism", type=float, required=True, help="ps the model may read below the block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--block-timer", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--top-timer", default="sta -no_init -no_splash -exit")
    return parser.parse_args()


def bus_name(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def write_top(ports_file, top_file):
    ports = []
    for line in ports_file.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[1] not in ("input", "output"):
            raise ValueError(f"{ports_file}: unparsed line '{line}'")
        ports.append(fields)
    if not ports:
        raise ValueError(f"{ports_file}: no ports")

    # ports of the block, grouped into buses
    groups = {}
    for name, direction in ports:
        base, index = bus_name(name)
        entry = groups.setdefault(base, [direction, []])
        if entry[0] != direction:
            raise ValueError(f"{ports_file}: bus {base} mixes directions")
        if index is not None:
            entry[1].append(index)

    declarations = []
    connections = []
    for base, (direction, indices) in groups.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        declarations.append(f"  {direction} {width}{base};")
        connections.append(f"    .{base}({base})")
    top_file.write_text(
        "module ibc_search_top (\n  " + ",\n  ".join(groups) + "\n);\n"
        + "\n".join(declarations) + "\n\n  ibc_search u_ibc_search (\n"
        + ",\n".join(connections) + "\n  );\nendmodule\n"
    )


def slack_value(text, path, port):
    if text in ("none", "-"):
        return None
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}: unparsed figure '{text}' of {port}") from None


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6 or fields[0] != "port" or fields[2] not in ("input", "output"):
            raise ValueError(f"{path}: unparsed line '{line}'")
        setup, hold, bound_latency = (slack_value(text, path, fields[1]) for text in fields[3:])
        slacks[fields[1]] = {"setup": setup, "hold": hold, "bound_latency": bound_latency}
    if not slacks:
        raise ValueError(f"{path}: no port")
    return slacks


def run_session(command, environment, log):
    with open(log, "w") as output:
        status = subprocess.run(command + ["scripts/check_model.tcl"], env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"{log.name} ended with status {status}; see {log}")


def time_case(arguments, mode, corner, threads):
    work = Path(arguments.out) / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    for name in ("ports.txt", "latencies.txt", "block_slacks.txt", "top_slacks.txt", "top.v"):
        (work / name).unlink(missing_ok=True)
    liberty = Path(arguments.liberty.format(corner=corner, mode=mode))
    parasitics = dict(pair.split("=", 1) for pair in arguments.parasitics if "=" in pair)
    if corner not in parasitics:
        raise FileNotFoundError(f"no parasitics named for {corner}")
    parasitics = Path(parasitics[corner])
    for needed in (liberty, parasitics, Path(arguments.results) / "final.def", Path(f"constraints/{mode}.sdc")):
        if not needed.is_file():
            raise FileNotFoundError(f"{needed} is missing")

    environment = dict(os.environ, MODEL_CORNER=corner, MODEL_MODE=mode, MODEL_WORK=str(work),
                       MODEL_PARASITICS=str(parasitics), MODEL_LIBERTY=str(liberty), RESULTS=arguments.results)
    block_command = arguments.block_timer.split() + ["-threads", str(threads)]
    run_session(block_command, dict(environment, MODEL_ROLE="block"), work / "block.log")
    write_top(work / "ports.txt", work / "top.v")
    run_session(arguments.top_timer.split(), dict(environment, MODEL_ROLE="top"), work / "top.log")

    block = read_slacks(work / "block_slacks.txt")
    top = read_slacks(work / "top_slacks.txt")
    return block, top


def compare(block, top, tolerance, pessimism):
    rows = []
    failures = []
    for port in list(block) + [port for port in top if port not in block]:
        if port not in top:
            failures.append((port, "-", "not in the top"))
            continue
        if port not in block:
            failures.append((port, "-", "not in the block"))
            continue
        row = {"port": port, "bound_latency": block[port]["bound_latency"]}
        for check in CHECKS:
            expected = block[port][check]
            found = top[port][check]
            # a set_max_delay -ignore_clock_latency bound ends at the register in the block, while the
            # model's setup arc counts from the clock pin, so the model gains that register's latency
            if check == "setup" and expected is not None and row["bound_latency"] is not None:
                expected += row["bound_latency"]
            row[check] = (expected, found)
            if expected is None and found is None:
                continue
            if found is None:
                failures.append((port, check, f"no path in the model, block {expected:.1f} ps"))
            elif expected is None:
                failures.append((port, check, f"no path in the block, model {found:.1f} ps"))
            elif found - expected > tolerance or expected - found > pessimism:
                failures.append((port, check, f"model {found:.1f} ps, block {expected:.1f} ps, "
                                              f"off by {found - expected:+.1f}"))
        rows.append(row)
    return rows, failures


def text(value):
    return "-" if value is None else f"{value:.1f}"


def worst(values):
    found = [value for value in values if value is not None]
    return min(found) if found else None


def largest_difference(pairs):
    differences = [found - expected for expected, found in pairs if expected is not None and found is not None]
    return max(differences, key=abs) if differences else None


def port_table(rows):
    lines = [f"{'port':<24} {'setup block':>11} {'model':>8} {'hold block':>11} {'model':>8} {'bound latency':>13}"]
    for row in rows:
        setup, hold = row["setup"], row["hold"]
        lines.append(f"{row['port']:<24} {text(setup[0]):>11} {text(setup[1]):>8} {text(hold[0]):>11} {text(hold[1]):>8} "
                     f"{text(row['bound_latency']):>13}")
    return lines


# one line a bus: worst slack in the block and in the model, and the largest difference of a bit
def bus_table(rows):
    groups = {}
    for row in rows:
        base, index = bus_name(row["port"])
        groups.setdefault(base, []).append(row)
    lines = [f"{'port':<20} {'bits':>4} {'setup block':>11} {'model':>8} {'diff':>6} "
             f"{'hold block':>11} {'model':>8} {'diff':>6}"]
    for base, members in groups.items():
        fields = [f"{base:<20} {len(members):>4}"]
        for check in CHECKS:
            pairs = [row[check] for row in members]
            fields.append(f"{text(worst(pair[0] for pair in pairs)):>11} {text(worst(pair[1] for pair in pairs)):>8} "
                          f"{text(largest_difference(pairs)):>6}")
        lines.append(" ".join(fields))
    return lines


def main():
    arguments = parse_arguments()
    cases = [(mode, corner) for mode in arguments.modes.split() for corner in arguments.corners.split()]
    if not cases:
        print("check_model: FAIL no mode or corner to compare")
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # the block sessions share the threads
    jobs = max(1, min(len(cases), arguments.threads // 2))
    threads = max(1, arguments.threads // jobs)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(time_case, arguments, mode, corner, threads): (mode, corner) for mode, corner in cases}
        for future, case in futures.items():
            try:
                results[case] = future.result()
            except (OSError, RuntimeError, ValueError) as error:
                results[case] = error

    failed = []
    report = []
    for mode, corner in cases:
        title = f"{mode} {corner}: {arguments.liberty.format(corner=corner, mode=mode)}"
        result = results[(mode, corner)]
        if isinstance(result, Exception):
            print(f"\n{title}\ncheck_model: FAIL {mode} {corner}: {result}")
            failed.append(f"{mode} {corner}")
            continue
        rows, failures = compare(*result, arguments.tolerance, arguments.pessimism)
        timed = sum(1 for row in rows if any(value is not None for check in CHECKS for value in row[check]))
        report += [f"{title}", *port_table(rows), ""]
        print(f"\n{title}")
        print("\n".join(bus_table(rows)))
        print(f"{len(rows)} ports, {timed} with a timed path, {len(failures)} more than {arguments.tolerance:g} ps above "
              f"or {arguments.pessimism:g} ps below the block")
        for row in rows:
            if row["bound_latency"] is not None:
                print(f"{row['port']}: a bound without clock latency in the block, so its setup slack there plus "
                      f"the capture register's latency ({row['bound_latency']:.1f} ps) is compared")
        for port, check, reason in failures:
            print(f"check_model: FAIL {mode} {corner} {port} {check}: {reason}")
        if failures:
            failed.append(f"{mode} {corner}")

    (out / "ports.rpt").write_text("\n".join(report) + "\n")
    print(f"\nper-port table: {out / 'ports.rpt'}")
    if failed:
        print(f"check_model: FAIL in {', '.join(failed)}")
        return 1
    print(f"check_model: PASS, every port of {len(cases)} cases from {arguments.pessimism:g} ps below to "
          f"{arguments.tolerance:g} ps above the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
