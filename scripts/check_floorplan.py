#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SIGNAL_LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                settings[name] = value[1:-1].split()
            else:
                try:
                    settings[name] = float(value)
                except ValueError:
                    settings[name] = value
    return settings


def read_lef(paths):
    sizes = {}
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    inputs[macro].discard(pin)
                    outputs[macro].discard(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, outputs, inputs


def statements(lines):
    """DEF statements of one section, each as a list of words up to its ';'."""
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.pin_direction = {}
        self.nets = {}
        self.net_layers = defaultdict(set)
        self.special_boxes = []
        self.rows = []
        sections = defaultdict(list)
        section = None
        with open(path) as handle:
            for line in handle:
                head = line.split()[:1]
                if not head:
                    continue
                if head[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and section is None:
                    section = head[0]
                    continue
                if section and head[0] == "END" and line.split()[1:2] == [section]:
                    section = None
                    continue
                if section:
                    sections[section].append(line)
                elif head[0] == "UNITS":
                    self.dbu = float(line.split()[3])
                elif head[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = list(zip(numbers[0::2], numbers[1::2]))
                elif head[0] == "ROW":
                    words = line.split()
                    self.rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
        for words in statements(sections["COMPONENTS"]):
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.components[name] = (master, place)
        for words in statements(sections["PINS"]):
            self.read_pin(words)
        for words in statements(sections["NETS"]):
            self.read_net(words)
        for words in statements(sections["SPECIALNETS"]):
            self.read_special(words)

    def read_pin(self, words):
        name = words[1]
        shapes = []
        layer = None
        rect = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                self.pin_direction[name] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                x0, y0, x1, y1 = (int(words[index + k]) for k in (3, 4, 7, 8))
                rect = (x0, y0, x1, y1)
                index += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER") and rect:
                px, py, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                corners = [transform(orient, rect[0], rect[1]), transform(orient, rect[2], rect[3])]
                xs = [px + corner[0] for corner in corners]
                ys = [py + corner[1] for corner in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                rect = None
            index += 1
        self.pins[name] = shapes

    def read_net(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                self.net_layers[name].add(words[index + 1])

    def read_special(self, words):
        layer = width = None
        points = []
        index = 0

        def flush():
            if layer is None or not points:
                return
            half = (width or 0) // 2
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            self.special_boxes.append((layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)))

        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                flush()
                layer = words[index + 1]
                width = int(words[index + 2])
                points = []
                index += 3
                continue
            if word == "(" and layer is not None:
                x, y = words[index + 1], words[index + 2]
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                index += 4
                continue
            index += 1
        flush()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, layout, settings, sizes, outputs, inputs):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.outputs = outputs
        self.inputs = inputs
        self.spares = None
        self.leave_out = []
        self.failed = []
        xs = [point[0] for point in layout.die]
        ys = [point[1] for point in layout.die]
        self.width, self.height = max(xs), max(ys)
        self.half_w, self.half_h = self.width // 2, self.height // 2
        self.quarter = (self.half_w, 0, self.width, self.half_h)
        self.um = layout.dbu

    def report(self, name, faults, summary):
        if faults:
            self.failed.append(name)
            print("FAIL %s: %s" % (name, summary))
            for fault in faults[:20]:
                print("  " + fault)
            if len(faults) > 20:
                print("  ... %d more" % (len(faults) - 20))
        else:
            print("PASS %s: %s" % (name, summary))

    def box(self, name):
        master, place = self.layout.components[name]
        if place is None or master not in self.sizes:
            return None
        width, height = self.sizes[master]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * self.um), y + round(height * self.um))

    def macros(self):
        return sorted(name for name, (master, place) in self.layout.components.items()
                      if master.startswith("sky130_sram_"))

    def core(self):
        """Core box and notch edges as the rows give them."""
        rows = self.layout.rows
        height = round(self.sizes[self.settings["tap_master"]][1] * self.um)
        x0 = min(row[0] for row in rows)
        y0 = min(row[1] for row in rows)
        x1 = max(row[0] + row[2] for row in rows)
        y1 = max(row[1] for row in rows) + height
        notch_x = max(row[0] + row[2] for row in rows if row[1] < self.half_h)
        notch_y = min(row[1] for row in rows if row[0] + row[2] > self.half_w)
        return x0, y0, x1, y1, notch_x, notch_y

    def check_die(self):
        expected = {(0, 0), (self.half_w, 0), (self.half_w, self.half_h), (self.width, self.half_h),
                    (self.width, self.height), (0, self.height)}
        faults = []
        if set(self.layout.die) != expected:
            faults.append("die outline %s is not the bounding box less its south-east quarter" % self.layout.die)
        self.report("outline", faults, "%.0f x %.0f um, notch %.0f x %.0f um" % (
            self.width / self.um, self.height / self.um, self.half_w / self.um, self.half_h / self.um))

    def check_utilization(self):
        x0, y0, x1, y1, notch_x, notch_y = self.core()
        core = (x1 - x0) * (y1 - y0) - (x1 - notch_x) * (notch_y - y0)
        area = 0.0
        missing = set()
        for name, (master, place) in self.layout.components.items():
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in self.leave_out):
                continue
            if master not in self.sizes:
                missing.add(master)
                continue
            width, height = self.sizes[master]
            area += width * height
        utilization = area * self.um * self.um / core
        target = self.settings["util_target"]
        band = self.settings["util_band"]
        faults = ["no LEF size for %s" % master for master in sorted(missing)]
        if abs(utilization - target) > band:
            faults.append("%.1f%% is outside %.0f%% +- %.0f points; the outline needs recomputing" % (
                100 * utilization, 100 * target, 100 * band))
        self.report("utilization", faults, "%.1f%% of the L-shaped core (%.2f mm2), target %.0f%%" % (
            100 * utilization, core / self.um / self.um / 1e6, 100 * target))

    def check_quarter(self):
        faults = []
        for name in self.layout.components:
            box = self.box(name)
            if box and overlaps(box, self.quarter):
                faults.append("cell %s" % name)
        for name, shapes in self.layout.pins.items():
            for layer, box in shapes:
                if overlaps(box, self.quarter):
                    faults.append("pin %s on %s" % (name, layer))
        for layer, box in self.layout.special_boxes:
            if overlaps(box, self.quarter):
                faults.append("supply wire on %s at %s" % (layer, box))
        unplaced = [name for name, (master, place) in self.layout.components.items() if place is None]
        faults += ["unplaced %s" % name for name in unplaced]
        self.report("quarter", faults, "cells, pins and supply wires clear of the SerDes quarter")

    def side_of(self, box):
        x0, y0, x1, y1 = box
        sides = []
        if x0 == 0:
            sides.append("west")
        if y1 == self.height:
            sides.append("north")
        inset = self.settings.get("notch_pin_inset_um", 0) * self.um
        if 0 <= self.half_w - x1 <= inset and y1 <= self.half_h:
            sides.append("notch_vertical")
        if 0 <= y0 - self.half_h <= inset and x0 >= self.half_w:
            sides.append("notch_horizontal")
        return sides

    def check_pins(self):
        groups = [
            ("north", "pins_north"), ("west", "pins_west_lower"), ("west", "pins_west_clock"),
            ("west", "pins_west_upper"), ("notch_vertical", "pins_corner"),
            ("notch_vertical", "pins_notch_vertical"), ("notch_horizontal", "pins_notch_horizontal"),
        ]
        faults = []
        place = {}
        for name, shapes in self.layout.pins.items():
            if self.layout.pin_direction.get(name) == "INOUT" and name in ("VPWR", "VGND"):
                continue
            matched = [(side, key) for side, key in groups
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in self.settings[key])]
            if len(matched) != 1:
                faults.append("%s matches %d pin groups" % (name, len(matched)))
                continue
            side, key = matched[0]
            if not shapes:
                faults.append("%s has no pin shape" % name)
                continue
            layer, box = shapes[0]
            if side not in self.side_of(box):
                faults.append("%s is not on the %s edge" % (name, side.replace("_", " ")))
            place[name] = (key, box)

        corner = self.settings["corner_reach_um"] * self.um
        for name, (key, box) in place.items():
            if key == "pins_corner" and self.half_h - box[3] > corner:
                faults.append("%s is %.0f um from the inner corner" % (name, (self.half_h - box[3]) / self.um))

        seg = [self.box(name) for name in self.macros() if name.startswith("u_seg_data")]
        ras = [self.box(name) for name in self.macros() if name.startswith("u_ras_data")]
        if seg and ras:
            band = (max(box[3] for box in seg), min(box[1] for box in ras))
            for name, (key, box) in place.items():
                if key.startswith("pins_west") and not (band[0] <= box[1] and box[3] <= band[1]):
                    faults.append("%s lies outside the band between the arrays" % name)
        lower = [box[1] for key, box in place.values() if key == "pins_west_lower"]
        upper = [box[1] for key, box in place.values() if key == "pins_west_upper"]
        if lower and upper and max(lower) >= min(upper):
            faults.append("s_axis pins are not all below the m_axis pins")
        self.report("pins", faults, "%d signal pins on their edges" % len(place))

    def check_orientation(self):
        allowed = {ORIENTS[orient] for orient in self.settings["macro_orients"]}
        faults = []
        for name in self.macros():
            orient = self.layout.components[name][1][2]
            if orient not in allowed:
                faults.append("%s is %s" % (name, orient))
        self.report("orientation", faults, "%d macros in %s" % (len(self.macros()), "/".join(sorted(allowed))))

    def check_channels(self):
        channel = self.settings["macro_channel_um"] * self.um - 1
        x0, y0, x1, y1, notch_x, notch_y = self.core()
        boxes = {name: self.box(name) for name in self.macros()}
        faults = []
        narrowest = None

        def gap(name, other, value):
            nonlocal narrowest
            narrowest = value if narrowest is None else min(narrowest, value)
            if value < channel:
                faults.append("%s to %s: %.1f um" % (name, other, value / self.um))

        names = sorted(boxes)
        for index, name in enumerate(names):
            a = boxes[name]
            for other in names[index + 1:]:
                b = boxes[other]
                if a[1] < b[3] and b[1] < a[3]:
                    gap(name, other, max(b[0] - a[2], a[0] - b[2]))
                if a[0] < b[2] and b[0] < a[2]:
                    gap(name, other, max(b[1] - a[3], a[1] - b[3]))
            gap(name, "the west core edge", a[0] - x0)
            gap(name, "the north core edge", y1 - a[3])
            if a[1] < notch_y:
                gap(name, "the south core edge", a[1] - y0)
                gap(name, "the notch", notch_x - a[2])
            else:
                gap(name, "the east core edge", x1 - a[2])
                if a[2] > notch_x:
                    gap(name, "the notch", a[1] - notch_y)
        self.report("channels", faults, "narrowest %.1f um, %s required" % (
            (narrowest or 0) / self.um, self.settings["macro_channel_um"]))

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.pin_direction.get(pin) == "INPUT":
                    return ("PIN", pin)
            elif pin in self.outputs.get(self.layout.components[inst][0], ()):
                return (inst, pin)
        return None

    def pin_nets(self):
        nets = defaultdict(dict)
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                nets[inst][pin] = net
        return nets

    def clock_domain(self, inst, memo):
        net = self.inst_nets[inst].get("CLK")
        path = []
        domain = None
        for _ in range(100):
            if net is None:
                break
            if net in memo:
                domain = memo[net]
                break
            path.append(net)
            source = self.driver(net)
            if source is None:
                break
            if source[0] == "PIN":
                domain = source[1]
                break
            pins = self.inst_nets[source[0]]
            follow = next((pin for pin in ("CLK", "A0", "A") if pin in pins
                           and pin in self.inputs.get(self.layout.components[source[0]][0], ())), None)
            if follow is None:
                break
            net = pins[follow]
        for name in path:
            memo[name] = domain
        return domain

    def check_chains(self):
        self.inst_nets = self.pin_nets()
        count = int(self.settings["scan_chains"])
        domains = self.settings["scan_domains"]
        first_stages = self.settings["sync_first_stage"]
        faults = []
        memo = {}
        lengths = defaultdict(list)
        chained = set()
        for index in range(count):
            out_port, in_port = "scan_out[%d]" % index, "scan_in[%d]" % index
            out_net = next((net for net, connections in self.layout.nets.items()
                            if ("PIN", out_port) in connections), None)
            net = out_net
            flops = []
            reached = False
            for _ in range(200000):
                source = self.driver(net) if net else None
                if source is None:
                    break
                if source[0] == "PIN":
                    reached = source[1] == in_port
                    if not reached:
                        faults.append("chain %d starts at %s" % (index, source[1]))
                    break
                inst = source[0]
                pins = self.inst_nets[inst]
                if "SCD" in pins or "SCD" in self.inputs.get(self.layout.components[inst][0], ()):
                    if inst in chained:
                        faults.append("chain %d meets %s twice" % (index, inst))
                        break
                    chained.add(inst)
                    flops.append(inst)
                    net = pins.get("SCD")
                else:
                    signal = [pin for pin in self.inputs.get(self.layout.components[inst][0], ()) if pin in pins]
                    if len(signal) != 1:
                        faults.append("chain %d passes %s, which is no buffer" % (index, inst))
                        break
                    net = pins[signal[0]]
            if not reached:
                faults.append("chain %d does not run from %s to %s" % (index, in_port, out_port))
                continue
            seen = {self.clock_domain(flop, memo) for flop in flops}
            if len(seen) != 1 or not seen <= set(domains):
                faults.append("chain %d spans clock domains %s" % (index, sorted(map(str, seen))))
                continue
            if any(fnmatch.fnmatchcase(flops[0], pattern) for pattern in first_stages):
                faults.append("chain %d ends on the synchronizer stage %s" % (index, flops[0]))
            lengths[seen.pop()].append(len(flops))
        unchained = [name for name, (master, place) in self.layout.components.items()
                     if "SCD" in self.inputs.get(master, ()) and name not in chained]
        # Spare flops stay off the chains with clock and scan enable tied
        spares = [name for name in unchained if fnmatch.fnmatchcase(name, self.spares)] if self.spares else []
        for name in spares:
            pins = self.inst_nets[name]
            for pin in ("CLK", "SCE"):
                source = self.driver(pins[pin]) if pins.get(pin) else None
                if source is None or source[0] == "PIN" or "conb" not in self.layout.components[source[0]][0]:
                    faults.append("spare flop %s has %s off its tie cell" % (name, pin))
        unchained = [name for name in unchained if name not in spares]
        if unchained:
            faults.append("%d scan flops on no chain, first %s" % (len(unchained), unchained[0]))
        summary = ", ".join("%s %s" % (domain, "+".join(map(str, lengths[domain]))) for domain in domains if lengths[domain])
        if spares:
            summary += "; %d spare flops off the chains, clock and scan enable tied" % len(spares)
        self.report("chains", faults, "%d chains: %s" % (sum(map(len, lengths.values())), summary or "none"))

    def check_layers(self):
        low, high = self.settings["signal_layers"].split("-")
        allowed = set(SIGNAL_LAYER_ORDER[:SIGNAL_LAYER_ORDER.index(high) + 1])
        faults = []
        for name, layers in self.layout.net_layers.items():
            for layer in sorted(layers - allowed):
                faults.append("net %s on %s" % (name, layer))
        for name, shapes in self.layout.pins.items():
            if name in ("VPWR", "VGND"):
                continue
            for layer, box in shapes:
                if layer not in allowed:
                    faults.append("pin %s on %s" % (name, layer))
        self.report("layers", faults, "signal wires and pins on %s to %s" % (low, high))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", required=True,
                        help="settings files, each later one overriding the earlier")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--spares", help="name pattern of the spare flops, which stay off the chains")
    parser.add_argument("--leave-out", action="append", default=[],
                        help="master pattern left out of the utilization, such as the fill of a layout after its final stage")
    options = parser.parse_args()

    settings = {}
    for path in options.settings:
        settings.update(read_settings(path))
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    lefs = options.lef or [
        os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
        os.path.join(kit, "sky130_sram_macros", "lef", settings["seg_data_master"] + ".lef"),
        os.path.join(kit, "sky130_sram_macros", "lef", settings["context_master"] + ".lef"),
    ]
    sizes, outputs, inputs = read_lef(lefs)
    layout = Def(options.def_file)
    checker = Checker(layout, settings, sizes, outputs, inputs)
    checker.spares = options.spares
    checker.leave_out = options.leave_out
    for check in (checker.check_die, checker.check_utilization, checker.check_quarter, checker.check_pins,
                  checker.check_orientation, checker.check_channels, checker.check_chains, checker.check_layers):
        try:
            check()
        except (KeyError, ValueError, IndexError, TypeError) as error:
            checker.report(check.__name__[6:], ["could not run: %r" % (error,)], "not checked")
    if checker.failed:
        print("check_floorplan: FAIL (%s)" % ", ".join(checker.failed))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
