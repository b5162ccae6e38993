#!/usr/bin/env python3
"""ID change by spares: the serving group, its new wires and their delay at ss."""

import argparse
import os

import defread
import liberty

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/grade90/flow/final.def")
parser.add_argument("--cache", default="build/spares/plan/g90.pkl")
parser.add_argument("--groups", default="build/spares/work/groups.tsv")
parser.add_argument("--liberty", default=os.path.join(KIT, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib"))
parser.add_argument("--res", type=float, default=1.664)
parser.add_argument("--cap", type=float, default=0.1526)
args = parser.parse_args()

PREFIX = "sky130_fd_sc_hd__"
design = defread.read(args.def_file, args.cache)
units = design["units"]
sizes = {}
with open(os.path.join(KIT, "lef", "sky130_fd_sc_hd.lef")) as handle:
    macro = None
    for line in handle:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))


def centre(name):
    master, x, y, _ = design["components"][name]
    width, height = sizes[master]
    return x / units + width / 2, y / units + height / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


flop = {0: "u_ahb_regs.read_data[0]$_DFF_PP0_", 1: "u_ahb_regs.read_data[1]$_DFF_PP0_"}
drivers = {0: "_29498_", 1: "_29571_"}
decode_net = "net38569"
decode_pins = [centre(inst) for inst, pin in design["nets"][decode_net]["pins"]]
for bit in (0, 1):
    print(f"read_data[{bit}] at {centre(flop[bit])[0]:.1f}, {centre(flop[bit])[1]:.1f}; D driver {drivers[bit]} "
          f"{design['components'][drivers[bit]][0].replace(PREFIX, '')} at {centre(drivers[bit])[0]:.1f}, {centre(drivers[bit])[1]:.1f}")
print(f"{decode_net}: {len(decode_pins)} pins, routed {sum(design['nets'][decode_net]['lengths'].values()) / units:.0f} um")

groups = {}
with open(args.groups) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        width, height = sizes[row["master"]]
        groups.setdefault(row["group"], {})[row["role"]] = (int(row["x"]) / units + width / 2, int(row["y"]) / units + height / 2)

# Bit 0 is cleared on an ID read (inv, nor), bit 1 set (nor, inv)
options = []
for group, cells in groups.items():
    tap = lambda place: min(distance(place, pin) for pin in decode_pins)
    wires = {
        "bit 0 driver to inv0": distance(centre(drivers[0]), cells["inv0"]),
        "bit 0 inv0 to nor0": distance(cells["inv0"], cells["nor0"]),
        "bit 0 decode to nor0": tap(cells["nor0"]),
        "bit 0 nor0 to D": distance(cells["nor0"], centre(flop[0])),
        "bit 1 driver to nor1": distance(centre(drivers[1]), cells["nor1"]),
        "bit 1 decode to nor1": tap(cells["nor1"]),
        "bit 1 nor1 to inv1": distance(cells["nor1"], cells["inv1"]),
        "bit 1 inv1 to D": distance(cells["inv1"], centre(flop[1])),
    }
    options.append((max(wires.values()), sum(wires.values()), group, wires))
options.sort()
for longest, total, group, wires in options[:3]:
    print(f"\n{group}: longest new wire {longest:.0f} um, all new wires {total:.0f} um")
    for label, length in wires.items():
        print(f"  {label}: {length:.0f} um")

# Added delay at ss on the D paths, worse edge, 1.05 late derate
cells = liberty.load(args.liberty, [PREFIX + name for name in ("o41a_1", "a31oi_1", "inv_2", "nor2_2", "sdfrtp_2", "sdfrtp_1")])
cell = lambda name: cells[PREFIX + name]
r = args.res / 1000.0
c = args.cap / 1000.0
longest, total, group, wires = options[0]
slew = 0.15
inv_pin = cell("inv_2").capacitance("A")
nor_pin = cell("nor2_2").capacitance("A")


def elmore(length, load):
    return r * length * (c * length / 2 + load)


# Bit 0: o41a_1 -> inv_2 -> nor2_2 (A) -> D
d_pin0 = cell("sdfrtp_2").capacitance("D")
old = cell("o41a_1").worst("A1", "X", slew, c * 4.2 + d_pin0)
new = cell("o41a_1").worst("A1", "X", slew, c * wires["bit 0 driver to inv0"] + inv_pin)
step1 = cell("inv_2").worst("A", "Y", new[1], c * wires["bit 0 inv0 to nor0"] + nor_pin)
step2 = cell("nor2_2").worst("A", "Y", step1[1], c * wires["bit 0 nor0 to D"] + d_pin0)
added0 = 1.05 * ((new[0] - old[0]) + step1[0] + step2[0] + elmore(wires["bit 0 driver to inv0"], inv_pin)
                 + elmore(wires["bit 0 nor0 to D"], d_pin0))
# Bit 1: a31oi_1 -> nor2_2 (A) -> inv_2 -> D
d_pin1 = cell("sdfrtp_1").capacitance("D")
old = cell("a31oi_1").worst("A1", "Y", slew, c * 2.5 + d_pin1)
new = cell("a31oi_1").worst("A1", "Y", slew, c * wires["bit 1 driver to nor1"] + nor_pin)
step1 = cell("nor2_2").worst("A", "Y", new[1], c * wires["bit 1 nor1 to inv1"] + inv_pin)
step2 = cell("inv_2").worst("A", "Y", step1[1], c * wires["bit 1 inv1 to D"] + d_pin1)
added1 = 1.05 * ((new[0] - old[0]) + step1[0] + step2[0] + elmore(wires["bit 1 driver to nor1"], nor_pin)
                 + elmore(wires["bit 1 inv1 to D"], d_pin1))
print(f"\nadded delay at ss through {group}: bit 0 {added0:.3f} ns, bit 1 {added1:.3f} ns")
