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
sizes, _ = defread.read_lef(os.path.join(KIT, "lef", "sky130_fd_sc_hd.lef"))
centre = lambda name: defread.centre(design, sizes, name)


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
spare = {"inv": "inv_2", "nor": "nor2_2"}


def elmore(length, load):
    return r * length * (c * length / 2 + load)


def added_delay(bit, driver, output, old_wire, first, second, flop_master):
    to_first = wires[f"bit {bit} driver to {first}{bit}"]
    between = wires[f"bit {bit} {first}{bit} to {second}{bit}"]
    to_d = wires[f"bit {bit} {second}{bit} to D"]
    first_pin = cell(spare[first]).capacitance("A")
    second_pin = cell(spare[second]).capacitance("A")
    d_pin = cell(flop_master).capacitance("D")
    old = cell(driver).worst("A1", output, slew, c * old_wire + d_pin)
    new = cell(driver).worst("A1", output, slew, c * to_first + first_pin)
    step1 = cell(spare[first]).worst("A", "Y", new[1], c * between + second_pin)
    step2 = cell(spare[second]).worst("A", "Y", step1[1], c * to_d + d_pin)
    return 1.05 * ((new[0] - old[0]) + step1[0] + step2[0] + elmore(to_first, first_pin) + elmore(to_d, d_pin))


# Bit 0: o41a_1 -> inv_2 -> nor2_2 (A) -> D, bit 1: a31oi_1 -> nor2_2 (A) -> inv_2 -> D
added0 = added_delay(0, "o41a_1", "X", 4.2, "inv", "nor", "sdfrtp_2")
added1 = added_delay(1, "a31oi_1", "Y", 2.5, "nor", "inv", "sdfrtp_1")
print(f"\nadded delay at ss through {group}: bit 0 {added0:.3f} ns, bit 1 {added1:.3f} ns")
