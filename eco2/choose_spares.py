#!/usr/bin/env python3
"""Spares for a metal-only change: the nearest free spare of each kind whose pins the router can reach."""

import argparse
import re
import sys
from collections import defaultdict

LIBRARY = "sky130_fd_sc_hd__"

# Roles of a group by kind, and each role's tie net
KINDS = {
    "inv": ("inv0", "inv1"),
    "nand": ("nand0", "nand1"),
    "nor": ("nor0", "nor1"),
    "mux": ("mux0",),
    "aoi": ("aoi0",),
    "xor": ("xor0",),
    "buf": ("buf0",),
    "flop": ("flop0",),
}
TIE_OF_ROLE = {"inv0": "lo", "inv1": "lo", "nand0": "hi", "nand1": "hi", "nor0": "lo", "nor1": "lo",
               "mux0": "hi", "aoi0": "hi", "xor0": "hi", "buf0": "lo", "flop0": "lo"}
SPARE_NAME = re.compile(r"^(spare_g\d{3})_(\w+)$")

# A contact on a pin: the mcon cut must sit inside the li1 shape, and its
# met1 pad (the kit's L1M1_PR, 0.29 x 0.23 um, either way round) must keep
# met1 spacing (0.14 um) from every other net's met1
CUT_HALF = 0.085
PAD_HALF = (0.145, 0.115)
MET1_SPACING = 0.14
MET1_WIDTH = 0.14
STEP = 0.01
WINDOW = 3.0


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF: cell sizes, signal pins on li1, met1 obstructions; via pads on met1
def read_lef(paths):
    cells = {}
    vias = {}
    for path in paths:
        cell = via = pin = None
        layer = None
        in_obs = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"size": None, "pins": {}, "directions": {}, "obs": []}
                    cells[words[1]] = cell
                elif words[0] == "VIA" and len(words) >= 2 and cell is None:
                    via = vias.setdefault(words[1], [])
                elif words[0] == "END" and len(words) == 2 and via is not None and words[1] in vias:
                    via = None
                elif cell is not None and words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif cell is not None and words[0] == "PIN":
                    pin = words[1]
                    cell["pins"][pin] = []
                elif cell is not None and words[0] == "DIRECTION" and pin:
                    cell["directions"][pin] = words[1]
                elif cell is not None and words[0] == "OBS":
                    in_obs = True
                elif words == ["END"] and in_obs:
                    in_obs = False
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    if via is not None and layer == "met1":
                        via.append(box)
                    elif cell is not None and in_obs and layer == "met1":
                        cell["obs"].append(box)
                    elif cell is not None and pin and not in_obs and layer == "li1":
                        cell["pins"][pin].append(box)
                elif words[0] == "END" and len(words) == 2 and cell is not None:
                    if words[1] == pin:
                        pin = None
                    if words[1] in cells and cells[words[1]] is cell:
                        cell = None
                        in_obs = False
    return cells, vias


def place_box(box, origin, orient, size):
    """A cell-local box in die microns for a DEF orientation."""
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        corners = (x1, y1, x2, y2)
    elif orient == "FS":
        corners = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        corners = (width - x2, y1, width - x1, y2)
    else:
        raise InputError(f"orientation {orient} is not a row orientation")
    return (origin[0] + corners[0], origin[1] + corners[1], origin[0] + corners[2], origin[1] + corners[3])


def read_components(path):
    components = {}
    units = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[unescape(name)] = (master, int(x), int(y), orient)
    if not units or not components:
        raise InputError(f"{path}: no units or no placed components")
    return units, components


def statements(handle, end):
    text = []
    for line in handle:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_nets(path, units, vias, windows):
    """Each net's pins, and the met1 shapes that fall into any window."""
    pins = {}
    shapes = defaultdict(list)
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")

    def near(box):
        return any(box[0] < w[2] and box[2] > w[0] and box[1] < w[3] and box[3] > w[1] for w in windows)

    def add_route(net, text):
        for part in re.split(r"\bNEW\b", text):
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = []
            previous = None
            via_name = None
            rect = None
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    x, y = words[index + 1], words[index + 2]
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    previous = (x, y)
                    points.append(previous)
                    index = close + 1
                elif word == "RECT":
                    rect = tuple(int(value) for value in words[index + 2:index + 6])
                    index += 7
                elif word in ("MASK", "TAPERRULE", "STYLE"):
                    index += 2
                elif word in ("TAPER", "VIRTUAL", ";"):
                    index += 1
                elif re.match(r"^-?\d+$", word):
                    index += 1
                else:
                    via_name = word
                    index += 1
            if layer == "met1" and rect and points:
                x, y = points[-1]
                box = ((x + rect[0]) / units, (y + rect[1]) / units, (x + rect[2]) / units, (y + rect[3]) / units)
                if near(box):
                    shapes[net].append(box)
            elif layer == "met1" and len(points) >= 2:
                half = MET1_WIDTH / 2
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    box = (min(xa, xb) / units - half, min(ya, yb) / units - half,
                           max(xa, xb) / units + half, max(ya, yb) / units + half)
                    if near(box):
                        shapes[net].append(box)
            if via_name and points and layer in ("li1", "met1"):
                if via_name not in vias:
                    raise InputError(f"via {via_name} of net {net} is not defined")
                x, y = points[-1]
                for pad in vias[via_name]:
                    box = (x / units + pad[0], y / units + pad[1], x / units + pad[2], y / units + pad[3])
                    if near(box):
                        shapes[net].append(box)

    with open(path) as handle:
        for line in handle:
            if line.startswith("VIAS "):
                for text in statements(handle, "END VIAS"):
                    read_generated_via(text, vias)
            elif line.startswith("SPECIALNETS "):
                for text in statements(handle, "END SPECIALNETS"):
                    name = text.split()[1]
                    route = text.split("+ ROUTED", 1)
                    if len(route) == 2:
                        for part in re.split(r"\bNEW\b", route[1]):
                            add_special(name, part, units, near, shapes)
            elif line.startswith("NETS "):
                for text in statements(handle, "END NETS"):
                    name = unescape(text.split()[1])
                    head, _, route = text.partition("+ ROUTED")
                    pins[name] = [(unescape(inst), pin) for inst, pin in pin_pattern.findall(head.split("+")[0])]
                    if route:
                        add_route(name, route.rstrip(" ;\n"))
    if not pins:
        raise InputError(f"{path}: no nets")
    return pins, shapes


def read_generated_via(text, vias):
    words = text.split()
    name = words[1]
    if "+ VIARULE" not in text:
        return
    layers = words[words.index("+LAYERS") + 1:] if "+LAYERS" in words else words[words.index("LAYERS") + 1:]
    cut = [int(value) for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
    spacing = [int(value) for value in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3]]
    enclosure = [int(value) for value in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]]
    rows, columns = 1, 1
    if "ROWCOL" in words:
        rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
    if layers[0] != "met1":
        return
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    # the bottom layer's enclosure comes first, x then y
    half_x = width / 2 + enclosure[0]
    half_y = height / 2 + enclosure[1]
    vias[name] = [(-half_x / 1000, -half_y / 1000, half_x / 1000, half_y / 1000)]


def add_special(name, part, units, near, shapes):
    words = part.split()
    if len(words) < 2 or words[0] != "met1":
        return
    width = int(words[1]) / units
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)]
    for (xa, ya), (xb, yb) in zip(points, points[1:]):
        half = width / 2
        if ya == yb:
            box = (min(xa, xb) / units, ya / units - half, max(xa, xb) / units, ya / units + half)
        else:
            box = (xa / units - half, min(ya, yb) / units, xa / units + half, max(ya, yb) / units)
        if near(box):
            shapes[name].append(box)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def landing(pin_boxes, obstacles):
    """A contact centre on the pin with a clear met1 pad, or None."""
    for box in pin_boxes:
        x = box[0] + CUT_HALF
        while x <= box[2] - CUT_HALF + 1e-9:
            y = box[1] + CUT_HALF
            while y <= box[3] - CUT_HALF + 1e-9:
                for half_x, half_y in (PAD_HALF, PAD_HALF[::-1]):
                    keep = (x - half_x - MET1_SPACING, y - half_y - MET1_SPACING,
                            x + half_x + MET1_SPACING, y + half_y + MET1_SPACING)
                    if not any(overlaps(keep, obstacle) for obstacle in obstacles):
                        return (round(x, 3), round(y, 3))
                y += STEP
            x += STEP
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, then cell LEFs")
    parser.add_argument("--change", required=True, help="the change in spare kinds")
    parser.add_argument("--radius", type=float, default=400.0, help="largest distance searched, um")
    parser.add_argument("--out", required=True, help="the change's edits for the router (TSV)")
    parser.add_argument("--used", required=True, help="used spares' pins and nets (TSV)")
    args = parser.parse_args()

    try:
        cells, vias = read_lef(args.lef)
        units, components = read_components(args.def_file)
        rows = read_change(args.change)
    except (InputError, OSError, ValueError) as error:
        print(f"choose-spares: FAIL, {error}")
        return 1

    def centre(name):
        master, x, y, orient = components[name]
        width, height = cells[master]["size"]
        return (x / units + width / 2, y / units + height / 2)

    # Every spare by kind, and the windows to read wires in
    spares = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            spares[match.group(2)].append(name)
    logic = {}
    for row in rows:
        if row["kind"] == "existing":
            continue
        if row["kind"] not in KINDS:
            print(f"choose-spares: FAIL, kind {row['kind']} of {row['cell']} is not a spare kind")
            return 1
        if row["near"] not in components:
            print(f"choose-spares: FAIL, {row['near']} is not in the layout")
            return 1
        logic.setdefault(row["cell"], {"kind": row["kind"], "near": row["near"], "pins": {}})["pins"][row["pin"]] = row["net"]
    windows = []
    for cell in logic.values():
        cx, cy = centre(cell["near"])
        windows.append((cx - args.radius, cy - args.radius, cx + args.radius, cy + args.radius))
    try:
        net_pins, shapes = read_nets(args.def_file, units, vias, windows)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"choose-spares: FAIL, {error}")
        return 1
    pin_net = {}
    for net, items in net_pins.items():
        for item in items:
            pin_net[item] = net

    # Cell obstructions and the pins of other cells count as met1 only where
    # a cell has met1 of its own, so only obstructions are added here
    def obstacles_near(point, own_nets):
        found = []
        x, y = point
        window = (x - WINDOW, y - WINDOW, x + WINDOW, y + WINDOW)
        for net, boxes in shapes.items():
            if net in own_nets:
                continue
            found.extend(box for box in boxes if overlaps(box, window))
        for name in nearby_cells(point):
            master, cx, cy, orient = components[name]
            cell = cells[master]
            for box in cell["obs"]:
                placed = place_box(box, (cx / units, cy / units), orient, cell["size"])
                if overlaps(placed, window):
                    found.append(placed)
        return found

    grid = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if cells.get(master, {}).get("obs"):
            grid[(int(x / units // 20), int(y / units // 20))].append(name)

    def nearby_cells(point):
        gx, gy = int(point[0] // 20), int(point[1] // 20)
        return [name for dx in (-1, 0, 1) for dy in (-1, 0, 1) for name in grid.get((gx + dx, gy + dy), [])]

    def pin_boxes(name, pin):
        master, x, y, orient = components[name]
        cell = cells[master]
        if pin not in cell["pins"]:
            raise InputError(f"{name} ({master}) has no pin {pin}")
        return [place_box(box, (x / units, y / units), orient, cell["size"]) for box in cell["pins"][pin]]

    def is_free(name):
        group, role = SPARE_NAME.match(name).groups()
        master = components[name][0]
        for pin, direction in cells[master]["directions"].items():
            if pin not in cells[master]["pins"] or not cells[master]["pins"][pin]:
                continue
            net = pin_net.get((name, pin))
            if direction == "INPUT" and net != f"{group}_{TIE_OF_ROLE[role]}":
                return f"{pin} is on {net}, not its tie net"
            if direction == "OUTPUT" and net is not None:
                return f"{pin} drives {net}"
        return None

    # Nearest free spare for each cell of the change, in file order
    taken = {}
    report = []
    status = 0
    for cell_name, cell in logic.items():
        anchor = centre(cell["near"])
        candidates = []
        for role in KINDS[cell["kind"]]:
            for name in spares.get(role, []):
                position = centre(name)
                distance = abs(position[0] - anchor[0]) + abs(position[1] - anchor[1])
                if distance <= args.radius:
                    candidates.append((distance, name))
        chosen = None
        passed = []
        for distance, name in sorted(candidates):
            if name in taken.values():
                passed.append((name, distance, f"taken by {[key for key, value in taken.items() if value == name][0]}"))
                continue
            reason = is_free(name)
            if reason:
                passed.append((name, distance, f"not free, {reason}"))
                continue
            blocked = []
            for pin in cell["pins"]:
                own = {pin_net.get((name, pin))} - {None}
                boxes = pin_boxes(name, pin)
                middle = ((boxes[0][0] + boxes[0][2]) / 2, (boxes[0][1] + boxes[0][3]) / 2)
                if landing(boxes, obstacles_near(middle, own)) is None:
                    blocked.append(pin)
            if blocked:
                passed.append((name, distance, f"no free met1 landing on {', '.join(blocked)}"))
                continue
            chosen = (name, distance)
            break
        if chosen is None:
            report.append(f"{cell_name}: FAIL, no free {cell['kind']} within {args.radius:.0f} um of {cell['near']}")
            status = 1
            continue
        taken[cell_name] = chosen[0]
        report.append(f"{cell_name}: {chosen[0]}, {chosen[1]:.1f} um from {cell['near']}")
        for name, distance, reason in passed:
            report.append(f"  passed over {name} at {distance:.1f} um: {reason}")

    # The edits, with every reference made concrete
    edits = []
    used = []
    new_nets = set()
    for row in rows:
        instance = row["cell"] if row["kind"] == "existing" else taken.get(row["cell"])
        if instance is None:
            continue
        kind, _, reference = row["net"].partition(":")
        if kind == "old":
            inst, _, pin = reference.rpartition("/")
            net = pin_net.get((inst, pin))
            if net is None:
                report.append(f"{row['cell']}: FAIL, {reference} is on no net")
                status = 1
                continue
        elif kind == "net":
            net = reference
            if net not in net_pins:
                report.append(f"{row['cell']}: FAIL, no net {net}")
                status = 1
                continue
        elif kind == "new":
            net = reference
            if net in net_pins:
                report.append(f"{row['cell']}: FAIL, new net {net} exists already")
                status = 1
                continue
            new_nets.add(net)
        elif kind == "tie":
            group = SPARE_NAME.match(instance).group(1)
            net = f"{group}_{reference}"
        else:
            report.append(f"{row['cell']}: FAIL, net reference {row['net']} not understood")
            status = 1
            continue
        edits.append((instance, row["pin"], net))
        if row["kind"] != "existing":
            used.append((instance, row["pin"], net))

    print("\n".join(report))
    if status:
        print("choose-spares: FAIL")
        return status
    with open(args.out, "w") as out:
        out.write("instance\tpin\tnet\n")
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    with open(args.used, "w") as out:
        out.write("instance\tpin\tnet\n")
        for edit in used:
            out.write("\t".join(edit) + "\n")
    print(f"choose-spares: {len(taken)} spares, {len(edits)} pin edits, {len(new_nets)} new nets")
    return 0


def read_change(path):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != ["cell", "kind", "near", "pin", "net"]:
                    raise InputError(f"{path}:{number}: header {fields} is not cell, kind, near, pin, net")
                continue
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


if __name__ == "__main__":
    sys.exit(main())
