#!/usr/bin/env python3
"""Setup slacks at ss of the D pins that one clock captures, and the spacing trial's endpoints."""

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--facts", default="build/signoff/kayagum_sar_90/timing/func/ss_100C_1v60/sta.tsv")
parser.add_argument("--clock", default="ring_clk")
parser.add_argument("--limit", type=float, default=3.5, help="ns, endpoints below it go to the trial")
parser.add_argument("--per-pin", action="store_true", help="keep only the worst check of each D pin")
parser.add_argument("--slacks", default="build/spares/plan/ring_d_slacks.tsv")
parser.add_argument("--ends", default="build/spares/plan/trial_ends.txt")
args = parser.parse_args()

# Registers of the clock, and setup checks of D pins
# sta.tsv has one slack line for each path group of an endpoint, so a D pin
# behind a crossing's max delay appears twice unless --per-pin is given.
captured = set()
checks = []
with open(args.facts) as facts:
    for line in facts:
        words = line.rstrip("\n").split("\t")
        if words[0] == "sink" and words[1] == args.clock:
            captured.add(words[2].rsplit("/", 1)[0])
        elif words[:4] == ["slack", "max", "setup", "0"] and words[5].endswith("/D"):
            checks.append((float(words[4]), f"{words[4]}\t{words[5]}", words[5]))
checks = sorted(check for check in checks if check[2].rsplit("/", 1)[0] in captured)
if not checks:
    raise SystemExit(f"no setup checks of {args.clock} D pins in {args.facts}")
if args.per_pin:
    seen = set()
    checks = [check for check in checks if not (check[2] in seen or seen.add(check[2]))]

with open(args.slacks, "w") as handle:
    handle.writelines(text + "\n" for _, text, _ in checks)
with open(args.ends, "w") as handle:
    handle.writelines(pin + "\n" for slack, _, pin in checks if slack < args.limit)

pins = {pin for _, _, pin in checks}
print(f"{args.clock}: {len(checks)} D-pin setup checks on {len(pins)} D pins, worst {checks[0][0]:.3f} ns")
for edge in (1.0, args.limit):
    below = [pin for slack, _, pin in checks if slack < edge]
    print(f"  below {edge:.1f} ns: {len(below)} checks on {len(set(below))} D pins")
print(f"trial endpoints below {args.limit:.1f} ns: {sum(1 for slack, _, _ in checks if slack < args.limit)} lines in {args.ends}")
