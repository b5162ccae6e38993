#!/usr/bin/env python3
"""Delay that a spare at Manhattan distance d adds to a path at ss."""

import argparse
import os

import liberty

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", default=os.path.join(KIT, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib"))
parser.add_argument("--res", type=float, default=1.664, help="ohm/um, met2 at ss from wire_rc.py")
parser.add_argument("--cap", type=float, default=0.1526, help="fF/um, met2 at ss from wire_rc.py")
parser.add_argument("--slew", type=float, default=0.15, help="ns at the driver's input")
parser.add_argument("--derate", type=float, default=1.05)
args = parser.parse_args()

PREFIX = "sky130_fd_sc_hd__"
SPARES = {"inv_2": "A", "nand2_2": "A", "nor2_2": "A", "buf_4": "A", "a21oi_2": "A1",
 "mux2_2": "S", "xor2_1": "A", "sdfrtp_1": None}
DRIVERS = {"nand2_1": "A", "buf_4": "A"}
NEXT = ("nand2_1", "A")
cells = liberty.load(args.liberty, [PREFIX + name for name in set(SPARES) | set(DRIVERS) | {NEXT[0]}])
cell = lambda name: cells[PREFIX + name]

r = args.res / 1000.0          # kohm/um
c = args.cap / 1000.0          # pF/um
next_pin = cell(NEXT[0]).capacitance(NEXT[1])
local = 10 * c + next_pin      # the old net: 10 um and one pin


def slowest_input(name):
    spare = cell(name)
    best = None
    output = next(pin for pin, attributes in spare.pins.items() if attributes.get("direction") == "output")
    for arc in spare.arcs:
        if arc["to"] == output and arc["type"] == "combinational":
            delay = max(arc["cell_rise"](0.2, 0.02), arc["cell_fall"](0.2, 0.02))
            if best is None or delay > best[0]:
                best = (delay, arc["from"], output)
    return best[1], best[2]


def cost(driver, spare_name, distance):
    drive = cell(driver)
    old_delay, old_slew = drive.worst("A", "X" if "buf" in driver else "Y", args.slew, local)
    wire = c * distance
    spare = cell(spare_name)
    source, output = slowest_input(spare_name)
    spare_in = spare.capacitance(source)
    new_delay, new_slew = drive.worst("A", "X" if "buf" in driver else "Y", args.slew, wire + spare_in)
    elmore_in = r * distance * (wire / 2 + spare_in)
    spare_delay, spare_slew = spare.worst(source, output, new_slew, wire + next_pin)
    elmore_out = r * distance * (wire / 2 + next_pin)
    follower = cell(NEXT[0])
    next_old = follower.worst("A", "Y", old_slew, 0.005)[0]
    next_new = follower.worst("A", "Y", spare_slew, 0.005)[0]
    cells_part = (new_delay - old_delay) + spare_delay + (next_new - next_old)
    return args.derate * (cells_part + elmore_in + elmore_out), spare_delay, new_delay - old_delay, elmore_in + elmore_out, spare_slew


distances = [0, 25, 50, 75, 100, 150, 175, 200, 300]
print(f"met2 {args.res} ohm/um {args.cap} fF/um, input slew {args.slew} ns, late derate {args.derate}, old net 10 um + {NEXT[0]} pin")
for driver in DRIVERS:
    print(f"\ndriver {driver}: added delay in ns by spare and distance (um)")
    print("spare      " + "".join(f"{distance:>7}" for distance in distances))
    for name in SPARES:
        if SPARES[name] is None:
            continue
        print(f"{name:<10} " + "".join(f"{cost(driver, name, distance)[0]:7.3f}" for distance in distances))
    for name in ("nand2_2", "inv_2"):
        total, own, upstream, elmore, slew = cost(driver, name, 175)
        print(f"  {name} at 175 um: total {total:.3f}, spare {own:.3f}, driver's extra {upstream:.3f}, wire RC {elmore:.4f}, spare out slew {slew:.3f}")

spare = cell("sdfrtp_1")
for arc in spare.arcs:
    if arc["from"] == "CLK" and arc["to"] == "Q":
        print(f"\nsdfrtp_1 CLK->Q at 0.1 ns, 25 fF: rise {arc['cell_rise'](0.1, 0.025):.3f}")
print("pin caps (pF):", {name: round(cell(name).capacitance(pin), 4) for name, pin in SPARES.items() if pin})
