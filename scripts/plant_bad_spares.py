#!/usr/bin/env python3
"""Writes copies of a routed DEF, each with one planted fault of the spare cells, or only the named ones."""
import os
import re
import sys

source, folder = sys.argv[1:3]
chosen = set(sys.argv[3:])
lines = open(source).read().split("\n")


def section(name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    statements = []
    for line in lines[start + 1:end]:
        if line.startswith("    - ") or not statements:
            statements.append(line)
        else:
            statements[-1] += "\n" + line
    return start, end, statements


components_start, components_end, components = section("COMPONENTS")
nets_start, nets_end, nets = section("NETS")


def name_of(statement):
    return statement.split()[1]


def selected(fault):
    return not chosen or fault in chosen


def write(fault, new_components, new_nets, note=""):
    if not selected(fault):
        return
    planted.append(fault + (f" ({note})" if note else ""))
    text = "\n".join(lines[:components_start] + [f"COMPONENTS {len(new_components)} ;"] + new_components
                     + lines[components_end:nets_start] + [f"NETS {len(new_nets)} ;"] + new_nets + lines[nets_end:])
    with open(os.path.join(folder, fault + ".def"), "w") as copy:
        copy.write(text)


def without(removed):
    """Components and nets with the named components and their pins taken out."""
    kept = [statement for statement in components if name_of(statement) not in removed]
    pin = re.compile(r" \( (\S+) \S+ \)")
    new_nets = []
    for statement in nets:
        header, _, rest = statement.partition("+")
        header = pin.sub(lambda match: "" if match.group(1) in removed else match.group(0), header)
        if not re.search(r"\( \S+ \S+ \)", header):
            continue
        new_nets.append(header + ("+" + rest if rest else ""))
    return kept, new_nets


def moved(statement, dx, dy=0):
    return re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                  lambda match: f"+ {match.group(1)} ( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )", statement)


def location(statement):
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    return int(match.group(1)), int(match.group(2))


def replace_component(name, change):
    return [change(statement) if name_of(statement) == name else statement for statement in components]


def net_index(pattern):
    return next(i for i, statement in enumerate(nets) if re.search(pattern, statement.partition("+")[0]))


spares = [statement for statement in components if name_of(statement).startswith("spare_")]
groups = {}
for statement in spares:
    match = re.match(r"spare_(g\d+)_", name_of(statement))
    if match:
        groups.setdefault(match.group(1), []).append(statement)
if not groups:
    sys.exit(f"plant_bad_spares: no spare groups in {source}")
os.makedirs(folder, exist_ok=True)
planted = []

# every group within 35 um of a point in the channel's south half taken out, with its tie net
centre = (145000, 30000)
removed = {name_of(statement) for group in groups.values() for statement in group
           if max(abs(location(group[0])[0] - centre[0]), abs(location(group[0])[1] - centre[1])) < 35000}
if not removed:
    sys.exit("plant_bad_spares: no group near the point")
write("group_removed", *without(removed), f"{len(removed) // len(next(iter(groups.values())))} groups")


def write_taken(fault, names):
    if selected(fault):
        with open(os.path.join(folder, fault + ".taken"), "w") as taken_list:
            taken_list.write("".join(name + "\n" for name in names))


# the same groups left in place, but a change took every gate and flop of each, each output on a net of
# its own, and its list names them, so that no free spare is left there. on a change's layout the spares
# that it took already are left as they are.
masters = {name_of(statement): statement.split()[2] for statement in components}
driving = set(re.findall(r"\( (spare_\S+) (?:Y|QN|H) \)", "\n".join(statement.partition("+")[0] for statement in nets)))
taken = sorted(name for name in removed if not name.endswith("_tie") and name not in driving)
write("groups_taken", components, nets + [
    f"    - planted_{name} ( {name} {'QN' if masters[name].startswith('SDF') else 'Y'} ) + USE SIGNAL ;" for name in taken],
      f"{len(taken)} gates and flops")
write_taken("groups_taken", taken)

# the XOR of one group taken out
first = sorted(groups)[5]
write("group_incomplete", *without({f"spare_{first}_xor2_0"}), f"spare_{first}_xor2_0")

# every group twice, the copies on the originals
copies = []
copy_nets = []
for group, statements in groups.items():
    number = int(group[1:]) + 500
    for statement in statements:
        copies.append(statement.replace(f"spare_{group}_", f"spare_g{number:03d}_", 1))
    index = net_index(rf"- spare_{group}_low ")
    header = nets[index].partition("+")[0]
    copy_nets.append(header.replace(f"spare_{group}_", f"spare_g{number:03d}_") + "+ USE SIGNAL ;")
write("over_share", components + copies, nets + copy_nets)

# one input taken off its tie net
group = sorted(groups)[10]
index = net_index(rf"- spare_{group}_low ")
untied = list(nets)
untied[index] = untied[index].replace(f" ( spare_{group}_nand2_0 A )", "", 1)
write("input_untied", components, untied, f"spare_{group}_nand2_0 A")

# one output joined to a net of the logic
used = list(nets)
index = next(i for i, statement in enumerate(nets) if not name_of(statement).startswith("spare_")
             and re.search(r"\( \S+ \S+ \)", statement.partition("+")[0]))
header, _, rest = used[index].partition("+")
used[index] = header.rstrip() + f" ( spare_{group}_inv_0 Y ) +" + rest
write("output_used", components, used, f"spare_{group}_inv_0 Y on {name_of(nets[index])}")

# one spare flop's scan input on scan_in[0]
chained = list(nets)
tie = net_index(rf"- spare_{group}_low ")
chained[tie] = chained[tie].replace(f" ( spare_{group}_flop_0 SI )", "", 1)
port = net_index(r"\( PIN scan_in\[0\] \)")
header, _, rest = chained[port].partition("+")
chained[port] = header.rstrip() + f" ( spare_{group}_flop_0 SI ) +" + rest
write("flop_in_chain", components, chained, f"spare_{group}_flop_0 SI on scan_in[0]")

# the spare of revision bit 3 moved 30 um east
write("revision_apart", replace_component("spare_revision_3", lambda statement: moved(statement, 30000)), nets,
      "spare_revision_3")

# one spare moved by four sites
write("spare_moved", replace_component(f"spare_{group}_buf_0", lambda statement: moved(statement, 216)), nets,
      f"spare_{group}_buf_0")

# one spare moved onto the sensor
sensor = next(statement for statement in components if name_of(statement) == "u_sensor.u_macro")
sensor_x, sensor_y = location(sensor)
buffer = next(statement for statement in spares if name_of(statement).endswith("_buf_0"))
write("keep_out", replace_component(name_of(buffer), lambda statement: re.sub(
    r"\( -?\d+ -?\d+ \)", f"( {sensor_x + 2000} {sensor_y + 2160} )", statement, count=1)), nets,
      f"{name_of(buffer)} on the sensor")

# the free-running clk network without its routed wires: the nets reached from the clk port through
# buffers and inverters alone lose every ROUTED segment, so no spare flop has a wire to join
pin = re.compile(r"\( (\S+) (\S+) \)")
inputs = {}
outputs = {}
for statement in nets:
    net = name_of(statement)
    for inst, terminal in pin.findall(statement.partition("+")[0]):
        if re.match(r"(BUF|INV)", masters.get(inst, "")):
            if terminal == "A":
                inputs.setdefault(net, []).append(inst)
            elif terminal == "Y":
                outputs[inst] = net
queue = [name_of(nets[net_index(r"\( PIN clk \)")])]
seen = set()
while queue:
    net = queue.pop()
    if net in seen:
        continue
    seen.add(net)
    for inst in inputs.get(net, []):
        if inst in outputs:
            queue.append(outputs[inst])
stripped = [re.sub(r"\s*\+ ROUTED .*?(?=\s*\+ [A-Z]+ [^(]|;?$)", " ", statement, flags=re.S)
            if name_of(statement) in seen else statement for statement in nets]
if sum(1 for old, new in zip(nets, stripped) if old != new) < 2:
    sys.exit("plant_bad_spares: no routed net of the free-running clk network")
write("clock_leaf_far", components, stripped, f"{len(seen)} nets of the free-running clk network without wires")
flop = next(statement for statement in spares if name_of(statement).endswith("_flop_0"))
if selected("clock_leaf_far"):
    with open(os.path.join(folder, "clock_leaf_far.names"), "w") as names:
        names.write(name_of(flop) + "\n")

# no spares at all
write("no_spares", *without({name_of(statement) for statement in spares}))

# a change's layout with a buffer in use that the change's list does not name
unlisted = next(name_of(statement) for statement in spares
                if name_of(statement).endswith("_buf_0") and name_of(statement) not in driving)
write("taken_unlisted", components, nets + [f"    - planted_{unlisted} ( {unlisted} Y ) + USE SIGNAL ;"], unlisted)
write_taken("taken_unlisted", [])

print("planted: " + ", ".join(planted))
