#!/usr/bin/env python3
"""Splits a sign-off power run into the SRAMs, the clock network, other dynamic power and leakage.

    power_split.py SIGNOFF_FOLDER FINAL_DEF

Instance powers come from the run's power/instances.tsv. Clock network cells are those that drive a net
of USE CLOCK in the routed DEF (clock buffers and clock gates). The SRAMs are counted once, either by
their views (the instance table) or by the specification's 2 mW per fakeram_256x64 and 3 mW per larger
macro (the figures that the IR-drop check adds), and the total is given both ways.
"""
import csv
import json
import re
import sys

SPEC_MW = {"fakeram_256x64": 2.0, "fakeram_256x128": 3.0, "fakeram7_64x256": 3.0}
SENSOR = "thermal_droop_sensor"


def fail(message):
    print(f"FAIL  power_split: {message}")
    sys.exit(1)


def clock_drivers(def_path):
    with open(def_path) as source:
        text = source.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{def_path} has no NETS section")
    drivers = set()
    for statement in section.group(1).split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if inst != "PIN" and pin in ("Y", "GCLK"):
                drivers.add(inst.replace("\\", ""))
    if not drivers:
        fail(f"{def_path} has no clock net with a driving cell")
    return drivers


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    folder, def_path = sys.argv[1:3]
    try:
        with open(f"{folder}/report.json") as source:
            figures = json.load(source)["figures"]
        rows = list(csv.DictReader(open(f"{folder}/power/instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, json.JSONDecodeError) as error:
        fail(str(error))
    if not rows:
        fail("the instance table is empty")
    clocks = clock_drivers(def_path)
    sram_views = sensor = clock_dynamic = other_dynamic = leakage = 0.0
    sram_spec = 0.0
    srams = clock_cells = 0
    for row in rows:
        cell = row["cell"]
        internal, switching, leak = (1000 * float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        if cell in SPEC_MW:
            sram_views += internal + switching + leak
            sram_spec += SPEC_MW[cell]
            srams += 1
        elif cell == SENSOR:
            sensor += internal + switching + leak
        elif row["instance"].replace("\\", "") in clocks:
            clock_dynamic += internal + switching
            leakage += leak
            clock_cells += 1
        else:
            other_dynamic += internal + switching
            leakage += leak
    if srams != 21:
        fail(f"{srams} SRAM instances in the table, not 21")
    cells = clock_dynamic + other_dynamic + leakage
    window = figures.get("workload_ns")
    lines = [
        ("SRAMs, by their views", sram_views),
        ("SRAMs, by the specification's figures", sram_spec),
        (f"clock network, dynamic ({clock_cells} cells)", clock_dynamic),
        ("other standard cells, dynamic", other_dynamic),
        ("standard cells, leakage", leakage),
        ("sensor, by its views", sensor),
        ("total, SRAMs by their views", cells + sensor + sram_views),
        ("total, SRAMs by the specification", cells + sensor + sram_spec),
        ("sign-off's power_mw (both SRAM figures added)", figures["power_mw"]),
        ("sign-off's clock group", figures["clock_power_mw"]),
    ]
    for name, value in lines:
        print(f"{name:48} {value:8.2f} mW")
    print(f"{'window':48} {window:8.0f} ns")
    counted = cells + sensor + sram_views + sram_spec
    if abs(counted - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"the parts add to {counted:.2f} mW with both SRAM figures, against sign-off's {figures['power_mw']:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
