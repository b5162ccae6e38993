#!/usr/bin/env python3
"""Release 1.1's functional patch worked through the 90 MHz grade's spare groups."""

import argparse
import collections
import os
import re
import statistics

import defread

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")

parser = argparse.ArgumentParser()
parser.add_argument("--patch", default="build/eco/work/patch.tcl")
parser.add_argument("--def", dest="def_file", default="build/grade90/flow/final.def")
parser.add_argument("--cache", default="build/spares/plan/g90.pkl")
parser.add_argument("--groups", default="build/spares/work/groups.tsv")
parser.add_argument("--facts", default="build/signoff/kayagum_sar_90/timing/func/ss_100C_1v60/sta.tsv")
parser.add_argument("--reach", type=float, default=175.0)
args = parser.parse_args()

# Spare kinds that build each copied master, by De Morgan on the group's cells
KINDS = ("inv", "nand", "nor", "mux", "aoi", "xor", "buf", "flop")
RECIPES = {
    "inv": "inv", "nand2": "nand", "nor2": "nor", "xor2": "xor", "mux2": "mux",
    "a21oi": "aoi", "buf": "buf",
    "xnor2": "xor inv",
    "nand2b": "inv nand",
    "and2": "nand inv",
    "or2": "nor inv",
    "or2b": "inv nand",
    "a21o": "aoi inv",
    "a21boi": "inv aoi",
    "nand3": "nand inv nand",
    "nand3b": "inv nor nand",
    "and3": "nand inv nor",
    "nor3": "nor inv nor",
    "or3": "nor inv nand",
    "or3b": "nor nand",
    "a22o": "nand nand nand",
    "a22oi": "nand inv aoi",
    "a2bb2o": "nor aoi inv",
    "a221o": "aoi nand nand",
    "a31oi": "nand inv aoi",
    "a211oi": "nor inv aoi",
    "mux2i": "mux inv",
    "nor4b": "inv nor nor nand inv",
    # The group has no OAI, so OR-AND gates are built from NOR, INV and NAND
    "o21ai": "nor inv nand",
    "o21a": "nor inv nor",
    "o22ai": "nor nor nor inv",
    "o2bb2ai": "nand nor inv nand",
    "o2bb2a": "nand inv nor nor",
    "o221ai": "nor inv nor nor inv nand",
    "o31a": "nor inv nor inv nor",
}


def function_of(master):
    return re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))


def base(name):
    name = name.replace("\\", "")
    match = re.match(r"^(.*)\$_[A-Z0-9_]+_$", name)
    return match[1] if match else name


def tcl_block(text, name):
    start = text.index(f"set {name} {{")
    end = text.index("\n}\n", start)
    return text[start:end].splitlines()[1:]


with open(args.patch) as handle:
    text = handle.read()
cells = {}
for line in tcl_block(text, "eco_cells"):
    match = re.match(r"\s*\{\{(\S+)\} (\S+)\}", line)
    cells[match[1]] = match[2]
flops = {}
for line in tcl_block(text, "eco_flops"):
    match = re.match(r"\s*\{\{(\S+)\} (\S+) \{(\S+)\}\}", line)
    flops[base(match[1])] = (match[2], match[3])
connections = []
for line in tcl_block(text, "eco_connections"):
    match = re.match(r"\s*\{\{(\S+)\} \{(\S+)\} \{\{net\} \{(\S+)\}\}\}", line)
    connections.append((base(match[1]), match[2], match[3].replace("\\", "")))
endpoints = []
for line in tcl_block(text, "eco_endpoints"):
    match = re.match(r"\s*\{\{(\S+)\} \{(\S+)\} \{\{net\} \{(\S+)\}\}\}", line)
    endpoints.append((base(match[1]), match[2], match[3].replace("\\", "")))

# Cone of each endpoint within the copied cells
OUTPUTS = {"X", "Y", "Q", "HI", "LO"}
driver = {}
inputs = collections.defaultdict(list)
for name, pin, net in connections:
    if pin in OUTPUTS:
        driver[net] = name
    else:
        inputs[name].append(net)
served = collections.defaultdict(set)
for register, pin, net in endpoints:
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        name = driver.get(current)
        if name is None or name in seen or name not in cells:
            continue
        seen.add(name)
        served[name].add(register)
        stack.extend(inputs[name])
# Cells outside every register cone drive the AHB ready output
orphans = [name for name in cells if not served[name]]
for name in orphans:
    served[name].add("port:ahb_hreadyout")

demand_by_function = collections.Counter(function_of(master) for master in cells.values())
kinds_needed = collections.Counter()
unmapped = []
for function, count in demand_by_function.items():
    recipe = RECIPES.get(function)
    if recipe is None:
        unmapped.append(function)
        continue
    for kind in recipe.split():
        kinds_needed[kind] += count
kinds_needed["flop"] = len(flops)
if unmapped:
    raise SystemExit(f"no recipe for {unmapped}")
direct = sum(count for function, count in demand_by_function.items() if len(RECIPES[function].split()) == 1)
print(f"copied cells {len(cells)}, of {len(demand_by_function)} functions; {direct} map to one spare, {len(cells) - direct} need two or more")
print(f"new flops {len(flops)}: " + ", ".join(f"{master.replace('sky130_fd_sc_hd__', '')} {count}" for master, count in
                                            collections.Counter(master for master, _ in flops.values()).items()))
print("spare cells needed by kind:", dict(kinds_needed), "total", sum(kinds_needed.values()))
supply = {"inv": 2, "nand": 2, "nor": 2, "mux": 1, "aoi": 1, "xor": 1, "buf": 1, "flop": 1}
print("groups' worth by kind:", {kind: round(kinds_needed[kind] / supply[kind], 1) for kind in KINDS})

# Places in the grade's layout
design = defread.read(args.def_file, args.cache)
units = design["units"]
sizes, _ = defread.read_lef(os.path.join(KIT, "lef", "sky130_fd_sc_hd.lef"))
place = {}
by_base = {}
for name, (master, x, y, orient) in design["components"].items():
    by_base[base(name)] = name
centre = lambda name: defread.centre(design, sizes, name)

hreadyout = next(inst for inst, pin in design["nets"]["ahb_hreadyout"]["pins"] if inst != "PIN")
missing = []
for register in {register for names in served.values() for register in names} | set(flops):
    # The release netlist's output buffer of ahb_hreadyout
    if register in ("port:ahb_hreadyout", "output36848"):
        place[register] = centre(hreadyout)
    elif register in by_base:
        place[register] = centre(by_base[register])
    else:
        missing.append(register)
print(f"endpoint registers placed in the grade: {len(place)}, not found: {missing}")

clusters = collections.defaultdict(list)
for register, (x, y) in place.items():
    unit = register.split(".")[0].replace("port:", "")
    clusters["ahb_hreadyout" if unit == "output36848" else unit].append((x, y))
for unit, points in sorted(clusters.items()):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    print(f"  {unit}: {len(points)} registers, x {min(xs):.0f} to {max(xs):.0f}, y {min(ys):.0f} to {max(ys):.0f} um")

# Demands: every spare that the patch uses, at the median place of the registers it serves
demands = []
for name, master in cells.items():
    points = [place[register] for register in served[name] if register in place]
    where = (statistics.median(x for x, _ in points), statistics.median(y for _, y in points))
    unit = sorted(served[name])[0].split(".")[0].replace("port:", "")
    unit = "ahb_hreadyout" if unit == "output36848" else unit
    for kind in RECIPES[function_of(master)].split():
        demands.append((kind, where, unit, name))
for register in flops:
    demands.append(("flop", place[register], register.split(".")[0], register))

# Spares of the groups table
spares = collections.defaultdict(list)
with open(args.groups) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        kind = re.sub(r"\d+$", "", row["role"])
        if kind == "tie":
            continue
        master = row["master"]
        width, height = sizes[master]
        spares[kind].append((int(row["x"]) / units + width / 2, int(row["y"]) / units + height / 2, row["instance"]))
print(f"groups table: {sum(len(items) for items in spares.values())} spare cells of {len(spares)} kinds")

# Greedy matching by distance, shortest pairs first
pairs = []
for index, (kind, (x, y), unit, name) in enumerate(demands):
    for spare_index, (sx, sy, instance) in enumerate(spares[kind]):
        distance = abs(sx - x) + abs(sy - y)
        if distance < 2000:
            pairs.append((distance, index, kind, spare_index))
pairs.sort()
taken = set()
assigned = {}
for distance, index, kind, spare_index in pairs:
    if index in assigned or (kind, spare_index) in taken:
        continue
    assigned[index] = (distance, spares[kind][spare_index][2])
    taken.add((kind, spare_index))

print(f"\nspares assigned to {len(assigned)} of {len(demands)} demands (greedy, nearest pairs first)")
for limit in (75, 100, 150, 175, 200, 300, 500, 1000):
    within = sum(1 for distance, _ in assigned.values() if distance <= limit)
    print(f"  within {limit} um: {within} ({100.0 * within / len(demands):.0f}%)")
by_unit = collections.defaultdict(list)
for index, (kind, where, unit, name) in enumerate(demands):
    by_unit[unit].append(assigned.get(index, (float("inf"), None))[0])
for unit, distances in sorted(by_unit.items()):
    near = sum(1 for distance in distances if distance <= args.reach)
    print(f"  {unit}: {len(distances)} spares, {near} within {args.reach:.0f} um, longest {max(distances):.0f} um, median {statistics.median(distances):.0f} um")
for kind in KINDS:
    distances = [assigned[index][0] for index, demand in enumerate(demands) if demand[0] == kind and index in assigned]
    if distances:
        near = sum(1 for distance in distances if distance <= args.reach)
        print(f"  {kind}: {len(distances)} used, {near} within {args.reach:.0f} um, longest {max(distances):.0f} um")
groups_used = {instance.rsplit("_", 1)[0] for _, instance in assigned.values()}
near_groups = {instance.rsplit("_", 1)[0] for distance, instance in assigned.values() if distance <= args.reach}
print(f"groups touched: {len(groups_used)}, of which {len(near_groups)} serve within {args.reach:.0f} um")

# Groups by distance from each cluster's centre
for unit, points in sorted(clusters.items()):
    cx = statistics.median(x for x, _ in points)
    cy = statistics.median(y for _, y in points)
    flops_near = sorted(abs(sx - cx) + abs(sy - cy) for sx, sy, _ in spares["flop"])
    count = sum(1 for distance in flops_near if distance <= args.reach)
    print(f"  {unit} centre ({cx:.0f}, {cy:.0f}): {count} groups within {args.reach:.0f} um, nearest {', '.join(f'{d:.0f}' for d in flops_near[:6])} um")
    nearest = sorted((abs(sx - cx) + abs(sy - cy), instance) for sx, sy, instance in spares["flop"])[:4]
    print("    nearest groups:", ", ".join(f"{instance.rsplit('_', 1)[0]} {distance:.0f} um" for distance, instance in nearest))

# Slack of the endpoints in the grade at ss
worst = {}
with open(args.facts) as handle:
    for line in handle:
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack" and words[1] == "max" and words[2] in ("setup", "recovery") and words[3] == "0":
            register = base(words[5].rsplit("/", 1)[0])
            if register in place:
                worst[register] = min(worst.get(register, 99.0), float(words[4]))
for unit in sorted(clusters):
    values = [slack for register, slack in worst.items() if register.startswith(unit)]
    if values:
        print(f"  {unit}: endpoint setup or recovery slack at ss, worst {min(values):.3f} ns over {len(values)} registers")

# Kinds by part, and the groups' worth of the kind that binds
for unit in sorted(by_unit):
    kinds = collections.Counter(kind for kind, _, part, _ in demands if part == unit)
    worth = max(kinds[kind] / supply[kind] for kind in kinds)
    print(f"  {unit}: {dict(kinds)}, {worth:.1f} groups' worth by the binding kind")
