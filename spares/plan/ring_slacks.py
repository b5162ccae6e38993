#!/usr/bin/env python3
"""Setup slacks at ss of the endpoints that ring_clk captures, from sign-off's timer facts."""

import argparse
import collections

parser = argparse.ArgumentParser()
parser.add_argument("--facts", default="build/signoff/kayagum_sar_90/timing/func/ss_100C_1v60/sta.tsv")
parser.add_argument("--costs", default="", help="comma-separated wire costs in ns to count against")
parser.add_argument("--clock", default="ring_clk")
args = parser.parse_args()

capture = {}
slacks = []
with open(args.facts) as facts:
    for line in facts:
        words = line.rstrip("\n").split("\t")
        if words[0] == "sink":
            capture[words[2].rsplit("/", 1)[0]] = words[1]
        elif words[0] == "slack" and words[1] == "max" and words[2] == "setup" and words[3] == "0":
            slacks.append((float(words[4]), words[5], words[6]))

by_clock = collections.defaultdict(list)
unknown = collections.Counter()
for slack, end, start in slacks:
    instance = end.rsplit("/", 1)[0]
    clock = capture.get(instance)
    if clock is None and instance.endswith("u_macro"):
        clock = "ring_clk"
    if clock is None:
        unknown[instance.split(".")[0]] += 1
        clock = "unknown"
    by_clock[clock].append((slack, end, start))

for clock, ends in sorted(by_clock.items()):
    ends.sort()
    print(f"{clock}: {len(ends)} setup endpoints, worst {ends[0][0]:.3f} ns")
print("unmapped by unit:", dict(unknown))

ring = by_clock[args.clock]
print(f"\n{args.clock} worst 15:")
for slack, end, start in ring[:15]:
    print(f"  {slack:.3f} {end} <- {start}")
edges = [0.443, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0, 1.25, 1.5, 2.0, 3.0]
print(f"\n{args.clock} endpoints below a slack:")
for edge in edges:
    count = sum(1 for slack, _, _ in ring if slack < edge)
    print(f"  < {edge:.3f} ns: {count} ({100.0 * count / len(ring):.2f}%)")
for cost in [float(item) for item in args.costs.split(",") if item]:
    count = sum(1 for slack, _, _ in ring if slack < cost)
    units = collections.Counter(end.split(".")[0] for slack, end, _ in ring if slack < cost)
    print(f"cost {cost:.3f} ns: {count} of {len(ring)} ({100.0 * count / len(ring):.2f}%) below, by unit {dict(units.most_common(8))}")
