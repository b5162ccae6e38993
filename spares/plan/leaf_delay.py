#!/usr/bin/env python3
"""Clock-tree leaf at ss before and after a spare flop's clock wire is added."""

import argparse
import os

import liberty

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", default=os.path.join(KIT, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib"))
parser.add_argument("--leaf", default="clkinv_8")
parser.add_argument("--flop", default="sdfrtp_1")
parser.add_argument("--slew", type=float, default=0.28, help="ns at the leaf's input")
parser.add_argument("--load", type=float, default=25.0, help="fF that the leaf drives today")
parser.add_argument("--wire", type=float, default=165.0, help="um to the spare flop")
parser.add_argument("--cap", type=float, default=0.1526, help="fF/um, met2 at ss from wire_rc.py")
args = parser.parse_args()

PREFIX = "sky130_fd_sc_hd__"
cells = liberty.load(args.liberty, [PREFIX + args.leaf, PREFIX + args.flop])
leaf = cells[PREFIX + args.leaf]
clock_pin = cells[PREFIX + args.flop].capacitance("CLK") * 1000
added = clock_pin + args.wire * args.cap
print(f"added load: {args.flop} CLK {clock_pin:.2f} fF + {args.wire:.0f} um x {args.cap} fF/um = {added:.1f} fF")

delays = []
for load in (args.load, args.load + added):
    delay, slew = leaf.worst("A", "Y", args.slew, load / 1000)
    delays.append(delay)
    print(f"{args.leaf} at {args.slew} ns input slew, {load:.1f} fF: delay {delay:.3f} ns, output slew {slew:.3f} ns")
print(f"leaf later by {1000 * (delays[1] - delays[0]):.0f} ps")
