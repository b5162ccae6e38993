#!/usr/bin/env python3
"""Distance from each register of each clock domain to the nearest spare flop."""

import argparse
import collections
import statistics

import defread

parser = argparse.ArgumentParser()
parser.add_argument("--groups", default="build/spares/work/groups.tsv")
parser.add_argument("--def", dest="def_file", default="build/grade90/flow/final.def")
parser.add_argument("--cache", default="build/spares/plan/g90.pkl")
parser.add_argument("--facts", default="build/signoff/kayagum_sar_90/timing/func/ss_100C_1v60/sta.tsv")
args = parser.parse_args()

design = defread.read(args.def_file, args.cache)
domains = collections.defaultdict(list)
with open(args.facts) as handle:
    for line in handle:
        words = line.rstrip("\n").split("\t")
        if words[0] == "sink":
            instance = words[2].rsplit("/", 1)[0]
            if instance in design["components"]:
                _, x, y, _ = design["components"][instance]
                domains[words[1]].append((x / 1000, y / 1000))
flops = []
with open(args.groups) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        if row["role"] == "flop0":
            flops.append((int(row["x"]) / 1000, int(row["y"]) / 1000))
print(f"{len(flops)} spare flops")
for clock, points in sorted(domains.items()):
    nearest = [min(abs(x - px) + abs(y - py) for x, y in flops) for px, py in points]
    print(f"  {clock} ({len(points)} registers): nearest spare flop median {statistics.median(nearest):.0f} um, "
          f"90% within {sorted(nearest)[int(0.9 * len(nearest))]:.0f} um, max {max(nearest):.0f} um")
