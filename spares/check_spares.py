#!/usr/bin/env python3
"""Spare-cell groups of a routed layout: cells, ties, open outputs, used spares, reach and area share."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

LIBRARY = "sky130_fd_sc_hd__"

# Role, master and the tie net of its inputs, in group order
ROLES = {
    "tie": ("conb_1", None, ()),
    "inv0": ("inv_2", "lo", ("A",)),
    "inv1": ("inv_2", "lo", ("A",)),
    "nand0": ("nand2_2", "hi", ("A", "B")),
    "nand1": ("nand2_2", "hi", ("A", "B")),
    "nor0": ("nor2_2", "lo", ("A", "B")),
    "nor1": ("nor2_2", "lo", ("A", "B")),
    "mux0": ("mux2_2", "hi", ("A0", "A1", "S")),
    "aoi0": ("a21oi_2", "hi", ("A1", "A2", "B1")),
    "xor0": ("xor2_1", "hi", ("A", "B")),
    "buf0": ("buf_4", "lo", ("A",)),
    "flop0": ("sdfrtp_1", "lo", ("D", "SCD", "SCE", "CLK", "RESET_B")),
}
SPARE_NAME = re.compile(r"spare_g(\d{3})_(\w+)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Taps, fill and decap hold no logic and are left out of the reach and the area
LEFT_OUT = {"CORE WELLTAP", "CORE SPACER"}
SHOWN = 20


class InputError(Exception):
    pass


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words or (macro is None and words[0] != "MACRO"):
                    continue
                if words[0] == "MACRO":
                    macro = cells[words[1]] = {"class": "", "size": None, "inputs": [], "outputs": []}
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:3])
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] in ("INPUT", "OUTPUT"):
                    macro[words[1].lower() + "s"].append(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not cells:
        raise InputError("no MACRO in " + " ".join(paths))
    return cells


def read_used(path):
    """Pins of the used spares and the nets they must be on: (line, instance, pin, net) rows."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != "instance\tpin\tnet":
        raise InputError(f"{path}:1: header is not instance<TAB>pin<TAB>net")
    rows = []
    seen = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields) or any(char.isspace() for field in fields for char in field):
            raise InputError(f"{path}:{number}: unparsed line: {line[:120]!r}")
        if tuple(fields[:2]) in seen:
            raise InputError(f"{path}:{number}: {fields[0]} {fields[1]} listed again (line {seen[tuple(fields[:2])]})")
        seen[tuple(fields[:2])] = number
        rows.append((number, *fields))
    if not rows:
        raise InputError(f"{path}: no used pins")
    return rows


def read_def(path, nets=True):
    """Die outline, components and the pins of every net, skipping the routing."""
    layout = {"units": 1000.0, "die": [], "components": {}, "nets": {}}
    section = None
    statement = ""
    pins = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS ") and nets:
                    section = "nets"
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    if len(points) == 2:
                        points = [points[0], (points[0][0], points[1][1]), points[1], (points[1][0], points[0][1])]
                    layout["die"] = points
            elif section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    if not nets:
                        break
                    continue
                statement += line
                if ";" not in line:
                    continue
                match = COMPONENT.search(statement)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed component: {statement.strip()[:120]}")
                name, master, x, y, orient = match.groups()
                layout["components"][name] = (master, int(x), int(y), orient)
                statement = ""

            # Pins come before the first '+' or ';' of a net
            elif line.startswith("END NETS"):
                section = "done"
                break
            else:
                text = line.lstrip()
                if text.startswith("- "):
                    net, text = (text[2:].split(None, 1) + [""])[:2]
                    pins = layout["nets"][net] = []
                if pins is not None:
                    end = min((text.find(mark) for mark in "+;" if mark in text), default=len(text))
                    pins.extend(NET_PIN.findall(text[:end]))
                    pins = pins if end == len(text) else None
    if not layout["components"] or statement.strip():
        raise InputError(f"{path}: no COMPONENTS, or one without its ';'")
    if nets and (section != "done" or not layout["nets"]):
        raise InputError(f"{path}: no NETS, or no END NETS")
    return layout


def place(layout, cells, name):
    """Centre and box of a placed cell, in um."""
    master, x, y, orient = layout["components"][name]
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = x / layout["units"], y / layout["units"]
    return (x + width / 2, y + height / 2), (x, y, x + width, y + height)


def find_groups(layout):
    groups = defaultdict(dict)
    unknown = []
    for name in layout["components"]:
        match = SPARE_NAME.fullmatch(name)
        if match and match.group(2) in ROLES:
            groups[match.group(1)][match.group(2)] = name
        elif name.startswith("spare_"):
            unknown.append(name)
    return dict(sorted(groups.items())), sorted(unknown)


def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def report(name, passed, figures, faults=()):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figures}")
    for fault in faults[:SHOWN]:
        print("  " + fault)
    if len(faults) > SHOWN:
        print(f"  ... and {len(faults) - SHOWN} more")
    return passed


def check_groups(layout, cells, groups, unknown):
    faults = [f"{name}: not a spare_gNNN_<role> name" for name in unknown]
    die = [(x / layout["units"], y / layout["units"]) for x, y in layout["die"]]
    widest = 0.0
    for number, members in groups.items():
        for role, (master, _, _) in ROLES.items():
            placed = layout["components"].get(members.get(role), (None,))[0]
            if placed is None:
                faults.append(f"spare_g{number}: no {role}")
            elif placed != LIBRARY + master:
                faults.append(f"{members[role]}: {placed}, expected {LIBRARY + master}")
        places = {name: place(layout, cells, name) for name in members.values()}
        faults += [f"{name}: outside the die" for name, (centre, _) in places.items()
                   if die and not inside(centre, die)]
        boxes = [box for _, box in places.values()]
        widest = max(widest, max(box[2] for box in boxes) - min(box[0] for box in boxes),
                     max(box[3] for box in boxes) - min(box[1] for box in boxes))
    figures = (f"{len(groups)} groups (spare_g{min(groups)} to spare_g{max(groups)}) of {len(ROLES)} roles, "
               f"{sum(map(len, groups.values()))} cells, {len(unknown)} other spare_* cells, "
               f"widest group {widest:.1f} um")
    return report("groups", not faults, figures, faults)


def check_ties(layout, cells, groups, where, taken=None):
    taken = taken or {}
    faults = []
    for role, (master, _, listed) in ROLES.items():
        inputs = cells.get(LIBRARY + master, {}).get("inputs", [])
        if sorted(inputs) != sorted(listed):
            faults.append(f"{LIBRARY + master}: LEF inputs {' '.join(inputs) or 'none'}, expected {' '.join(listed)}")
    count = 0
    for number, members in groups.items():
        for role, name in members.items():
            if name in taken:
                continue
            expected = [f"spare_g{number}_{ROLES[role][1]}"]
            for pin in ROLES[role][2]:
                count += 1
                if not where.get((name, pin)):
                    faults.append(f"{name} {pin}: unconnected")
                elif where[(name, pin)] != expected:
                    faults.append(f"{name} {pin}: on net {' '.join(where[(name, pin)])}, expected {expected[0]}")
        tie = f"spare_g{number}_tie"
        for polarity, driver in (("lo", "LO"), ("hi", "HI")):
            net = f"spare_g{number}_{polarity}"
            if net not in layout["nets"]:
                faults.append(f"{net}: no such net")
                continue
            if (tie, driver) not in layout["nets"][net]:
                faults.append(f"{net}: driver {tie} {driver} missing")
            for inst, pin in layout["nets"][net]:
                match = SPARE_NAME.fullmatch(inst)
                role = match.group(2) if match and match.group(1) == number else None
                if taken.get(inst, {}).get(pin) == net:
                    continue
                if (inst, pin) != (tie, driver) and (role not in ROLES or ROLES[role][1] != polarity
                                                     or pin not in ROLES[role][2]):
                    faults.append(f"{net}: foreign pin {inst} {pin}")
    figures = f"{count} spare inputs checked against {2 * len(groups)} tie nets of their own group"
    if taken:
        figures += f", those of the {len(taken)} used spares under used"
    return report("ties", not faults and count > 0, figures, faults)


def check_outputs(layout, cells, groups, where, taken=None):
    taken = taken or {}
    faults = []
    count = 0
    for number, members in groups.items():
        for role, name in members.items():
            if name in taken:
                continue
            for pin in cells[layout["components"][name][0]]["outputs"]:
                count += 1
                nets = where.get((name, pin), [])
                if role == "tie" and nets == [f"spare_g{number}_{pin.lower()}"]:
                    continue
                faults += [f"{name} {pin}: on net {net}" for net in nets]
    figures = f"{count} spare outputs, {len(faults)} on a net other than the tie's own"
    if taken:
        figures += f", those of the {len(taken)} used spares under used"
    return report("outputs", not faults and count > 0, figures, faults)


def check_used(layout, cells, taken, where, path):
    """Used spares: every pin on its listed net, no pin left out, and every output driving a load."""
    faults = []

    def direction(inst, pin):
        if inst == "PIN":
            return "port"
        master = layout["components"].get(inst, (None,))[0]
        if master is None or master not in cells:
            return None
        return "input" if pin in cells[master]["inputs"] else "output" if pin in cells[master]["outputs"] else None

    pins = loads = 0
    for name, nets in sorted(taken.items()):
        match = SPARE_NAME.fullmatch(name)
        if name not in layout["components"]:
            faults.append(f"{name}: used spare not in the layout")
            continue
        if not match or match.group(2) not in ROLES:
            faults.append(f"{name}: not a spare_gNNN_<role> cell")
            continue
        master = layout["components"][name][0]
        if master != LIBRARY + ROLES[match.group(2)][0]:
            faults.append(f"{name}: {master}, expected {LIBRARY + ROLES[match.group(2)][0]}")
        own = cells[master]["inputs"] + cells[master]["outputs"]
        faults += [f"{name} {pin}: no such pin on {master}" for pin in sorted(set(nets) - set(own))]
        ties = {f"spare_g{match.group(1)}_lo", f"spare_g{match.group(1)}_hi"}
        for pin in own:
            placed = where.get((name, pin), [])
            on = "on net " + " ".join(placed) if placed else "unconnected"
            if pin not in nets:
                reason = "left on its tie net" if set(placed) & ties else "not listed"
                faults.append(f"{name} {pin}: {reason}, {on}")
                continue
            if placed != [nets[pin]]:
                faults.append(f"{name} {pin}: {on}, listed {nets[pin]}")
                continue
            pins += 1
            if pin in cells[master]["outputs"]:
                others = [other for other in layout["nets"][nets[pin]] if other != (name, pin)]
                driven = [other for other in others if direction(*other) in ("input", "port")]
                drivers = [" ".join(other) for other in others if direction(*other) == "output"]
                loads += len(driven)
                if not driven:
                    faults.append(f"{name} {pin}: drives no load on {nets[pin]}")
                if drivers:
                    faults.append(f"{name} {pin}: {nets[pin]} also driven by {', '.join(drivers)}")
    figures = (f"{len(taken)} used spares in {path} ({', '.join(sorted(taken))}), "
               f"{pins} pins on their listed nets, outputs driving {loads} loads")
    return report("used", not faults, figures, faults)


def nearest(layout, cells, spares, kinds, limit):
    """Distance from every standard cell to the nearest spare of each kind: the worst cell, the
    worst per kind, the number of cells farther than the limit, and the taps and fill left out."""
    step = 50.0
    buckets = defaultdict(list)
    for name, kind in spares:
        (x, y), _ = place(layout, cells, name)
        buckets[(int(x // step), int(y // step))].append((x, y, kinds.index(kind)))
    targets = []
    left_out = Counter()
    for name, (master, *_) in layout["components"].items():
        kind = cells[master]["class"]
        if kind in LEFT_OUT:
            left_out[master.replace(LIBRARY, "")] += 1
        elif kind.startswith("CORE") and not name.startswith("spare_"):
            targets.append((name, place(layout, cells, name)[0]))
    if not targets:
        return None
    keys = list(buckets) + [(int(x // step), int(y // step)) for _, (x, y) in targets]
    span = max(max(key[axis] for key in keys) - min(key[axis] for key in keys) for axis in (0, 1)) + 1

    # Rings of buckets around the cell, until no farther bucket can hold a nearer spare
    worst = (-1.0, None, None)
    per_kind = [0.0] * len(kinds)
    farther = 0
    for name, (x, y) in targets:
        column, row = int(x // step), int(y // step)
        best = [float("inf")] * len(kinds)
        for ring in range(span + 1):
            for dx in range(-ring, ring + 1):
                for dy in ((-ring, ring) if abs(dx) < ring else range(-ring, ring + 1)):
                    for sx, sy, kind in buckets.get((column + dx, row + dy), ()):
                        best[kind] = min(best[kind], abs(sx - x) + abs(sy - y))
            if max(best) <= ring * step:
                break
        far = max(best)
        farther += far > limit
        per_kind = list(map(max, per_kind, best))
        if far > worst[0]:
            worst = (far, name, kinds[best.index(far)])
    return worst, per_kind, farther, len(targets), left_out


def check_reach(layout, cells, groups, limit, taken=None):
    roles = [role for role in ROLES if any(role in members for members in groups.values())]
    absent = [role for role in ROLES if role not in roles]
    spares = [(name, role) for members in groups.values() for role, name in members.items()]
    found = nearest(layout, cells, spares, roles, limit)
    if found is None:
        return report("reach", False, "no standard cells")
    (distance, name, role), per_role, farther, count, left_out = found
    (x, y), _ = place(layout, cells, name)
    figures = (f"worst {distance:.1f} um (limit {limit:g} um, Manhattan, centre to centre) from {name} "
               f"({layout['components'][name][0]}) at ({x:.2f}, {y:.2f}) to the nearest {role}, "
               f"{farther} of {count} cells farther")
    details = ["worst per role: " + ", ".join(f"{role} {value:.1f}" for role, value in zip(roles, per_role)),
               "left out as taps and fill: "
               + ", ".join(f"{count} {master}" for master, count in sorted(left_out.items()))]
    if absent:
        details.insert(0, "no spare of role " + " ".join(absent))
    if taken:
        details.append(f"the {len(taken)} used spares count here as placed, and the free spares' reach follows")
    return report("reach", distance <= limit and not absent, figures, details)


def free_reach(layout, cells, groups, limit, taken):
    """Reach of the spares still free, by cell kind, as a figure and not a condition."""
    spares = [(name, layout["components"][name][0].replace(LIBRARY, ""))
              for members in groups.values() for role, name in members.items()
              if role != "tie" and name not in taken]
    kinds = sorted({kind for _, kind in spares})
    found = nearest(layout, cells, spares, kinds, limit) if spares else None
    if found is None:
        print("free spares: none, or no standard cells")
        return
    (distance, name, kind), per_kind, farther, count, _ = found
    print(f"free spares: {len(spares)} gates and flops, {len(taken)} used ones left out; worst {distance:.1f} um "
          f"from {name} to the nearest free {kind}, {farther} of {count} cells farther than {limit:g} um "
          f"(a figure, not a condition)")
    print("  worst per kind: " + ", ".join(f"{kind} {value:.1f}" for kind, value in zip(kinds, per_kind)))


def check_area(layout, cells, low, high, taken=None):
    taken = taken or {}
    area = Counter()
    count = 0
    used = 0.0
    for name, (master, *_) in layout["components"].items():
        kind = cells[master]["class"]
        if kind in LEFT_OUT or not kind.startswith("CORE"):
            continue
        width, height = cells[master]["size"]
        prefix = "spare" if name.startswith("spare_") else "hold" if name.startswith("hold_buffer_") else "other"
        area[prefix] += width * height
        used += width * height if name in taken else 0
        count += prefix == "hold"
    standard = sum(area.values())
    design = standard - area["spare"]
    if design <= 0:
        return report("area", False, "no standard-cell area")
    share = 100 * area["spare"] / design
    figures = (f"spares {area['spare']:,.1f} um2, {100 * area['spare'] / standard:.2f}% of {standard:,.0f} um2 "
               f"with them, {share:.2f}% of {design:,.0f} um2 without them (bounds {low:g} to {high:g}%, "
               f"taps and fill left out)")
    passed = report("area", area["spare"] > 0 and low <= share <= high, figures)
    print(f"hold buffers: {count} hold_buffer_* cells, {area['hold']:,.0f} um2, "
          f"{100 * area['hold'] / standard:.2f}% with the spares, {100 * area['hold'] / design:.2f}% without")
    if taken:
        print(f"used spares: {len(taken)} cells, {used:,.2f} um2, counted above as spares and not as "
              f"the design's own")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes and pins")
    parser.add_argument("--distance", type=float, default=175.0, help="reach limit, um")
    parser.add_argument("--share-min", type=float, default=1.0, help="percent of the design's own cell area")
    parser.add_argument("--share-max", type=float, default=3.0, help="percent of the design's own cell area")
    parser.add_argument("--used", help="TSV of the used spares' pins and the nets they are on after a change")
    args = parser.parse_args()

    start = time.time()
    try:
        cells = read_lef(args.lef)
        used = read_used(args.used) if args.used else []
        layout = read_def(args.def_file)
        missing = sorted({master for master, *_ in layout["components"].values()
                          if cells.get(master, {}).get("size") is None})
        if missing:
            raise InputError("no LEF size for " + " ".join(missing[:10]))
        groups, unknown = find_groups(layout)
        if not groups:
            raise InputError(f"{args.def_file}: no spare_gNNN_<role> cells")
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        print("SPARE CHECK FAIL")
        return 2
    where = defaultdict(list)
    for net, pins in layout["nets"].items():
        for pin in pins:
            if pin[0].startswith("spare_"):
                where[pin].append(net)
    print(f"read {args.def_file}: {len(layout['components'])} components, {len(layout['nets'])} nets "
          f"in {time.time() - start:.1f} s")
    taken = defaultdict(dict)
    for _, name, pin, net in used:
        taken[name][pin] = net
    if used:
        print(f"read {args.used}: {len(used)} pins of {len(taken)} used spares, which are checked under used "
              f"and not under ties and outputs")

    results = [
        check_groups(layout, cells, groups, unknown),
        check_ties(layout, cells, groups, where, taken),
        check_outputs(layout, cells, groups, where, taken),
    ]
    if used:
        results.append(check_used(layout, cells, taken, where, args.used))
    results.append(check_reach(layout, cells, groups, args.distance, taken))
    if used:
        free_reach(layout, cells, groups, args.distance, taken)
    results.append(check_area(layout, cells, args.share_min, args.share_max, taken))
    print(f"checked in {time.time() - start:.1f} s")
    print("SPARE CHECK PASS" if all(results) else "SPARE CHECK FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
