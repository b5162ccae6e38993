"""Components, nets and routed lengths per layer of a DEF, with a pickle cache, and cell sizes from a LEF."""

import os
import pickle
import re

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")


def read(path, cache=None):
    if cache and os.path.exists(cache) and os.path.getmtime(cache) > os.path.getmtime(path):
        with open(cache, "rb") as handle:
            return pickle.load(handle)
    design = {"units": 1000, "components": {}, "nets": {}, "rows": [], "die": None}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [(int(x), int(y)) for x, y in POINT.findall(line)]
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]), words[5], int(words[7])))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    design["components"][match[1].replace("\\", "")] = (match[2], int(match[4]), int(match[5]), match[6])
            else:
                design["nets"].update([net_of(text)])
    if cache:
        os.makedirs(os.path.dirname(cache) or ".", exist_ok=True)
        with open(cache, "wb") as handle:
            pickle.dump(design, handle)
    return design


def net_of(text):
    head, _, routing = text.partition("+ ROUTED")
    name = head.split()[1].replace("\\", "")
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])]
    lengths = dict.fromkeys(LAYERS, 0)
    vias = 0
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.split()
        layer = next((word for word in words if word in LAYERS), None)
        if layer is None:
            continue
        points = []
        last = None
        for x, y in POINT.findall(segment.split("RECT")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
        vias += len(re.findall(r"\b\w+_PR\w*\b|\bVIA\w*\b", segment))
    return name, {"pins": pins, "lengths": lengths, "vias": vias}


def read_lef(path):
    sizes, gate_area = {}, {}
    with open(path) as handle:
        macro = pin = None
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["ANTENNAGATEAREA"]:
                gate_area[(macro, pin)] = float(words[1])
    return sizes, gate_area


def centre(design, sizes, name):
    master, x, y, _ = design["components"][name]
    width, height = sizes[master]
    return x / design["units"] + width / 2, y / design["units"] + height / 2
