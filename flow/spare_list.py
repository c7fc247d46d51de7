#!/usr/bin/env python3
"""Lists the spare cells and revision ties of a routed DEF for metal-only changes, with the net that
each one drives, so that the cells already in use are known."""
import csv
import re
import sys

source, target = sys.argv[1:3]
units = None
rows = []
revision_bits = set()
spare_bits = set()
statement = ""
inside = False
with open(source) as layout:
    for line in layout:
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        statement = ""
        if not match:
            continue
        name, cell, x, y, orientation = match.groups()
        group = re.match(r"spare_(g\d+)_", name)
        bit = re.match(r"spare_revision_(\d+)$", name)
        tie = re.match(r"u_register_file\.u_revision\.g_bit\\\[(\d+)\\\]\.", name)
        if group:
            key = (0, group.group(1), name)
            group = group.group(1)
        elif bit:
            key = (1, int(bit.group(1)), 1)
            group = "revision"
            spare_bits.add(int(bit.group(1)))
        elif tie:
            key = (1, int(tie.group(1)), 0)
            group = "revision"
            revision_bits.add(int(tie.group(1)))
        else:
            continue
        rows.append((key, [name, cell, f"{int(x) / units:.3f}", f"{int(y) / units:.3f}", orientation, group]))

if units is None or not any(row[5] != "revision" for _, row in rows):
    sys.exit(f"spare_list: no spare groups in {source}")
if revision_bits != set(range(16)) or spare_bits != revision_bits:
    sys.exit(f"spare_list: revision ties for bits {sorted(revision_bits)}, spares for {sorted(spare_bits)}")
# the net on each output pin. a group's tie cell always drives the group's low net; any other spare
# that drives a net has been taken into use by a change.
outputs = {"Y", "QN", "H", "L"}
names = {row[0] for _, row in rows}
driven = {}
statement = ""
inside = False
with open(source) as layout:
    for line in layout:
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        net = re.match(r"\s*- (\S+)", statement)
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        statement = ""
        if not net:
            continue
        for instance, pin in pins:
            if pin in outputs and instance in names:
                driven[instance] = net.group(1)
if not inside:
    sys.exit(f"spare_list: no NETS section in {source}")
for _, row in rows:
    net = driven.get(row[0], "")
    if row[5] != "revision" and row[0].endswith("_tie"):
        use = "group tie"
    elif row[5] == "revision" and not row[0].startswith("spare_"):
        use = "revision bit" if net else "released"
    else:
        use = "in use" if net else "free"
    row.extend([net, use])
rows.sort(key=lambda entry: entry[0])
with open(target, "w", newline="") as listing:
    writer = csv.writer(listing)
    writer.writerow(["name", "cell", "x_um", "y_um", "orientation", "group", "output_net", "use"])
    writer.writerows(row for _, row in rows)
groups = len({row[5] for _, row in rows}) - 1
in_use = sum(1 for _, row in rows if row[7] == "in use")
print(f"spare_list: {len(rows)} cells, {groups} groups and 16 revision pairs, {in_use} spares in use, written to {target}")
