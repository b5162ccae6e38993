#!/usr/bin/env python3
"""Spare area and hold-buffer share from a groups table and the Liberty areas."""

import argparse
import collections
import os

import liberty

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")

parser = argparse.ArgumentParser()
parser.add_argument("--groups", default="build/spares/work/groups.tsv")
parser.add_argument("--liberty", default=os.path.join(KIT, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib"))
parser.add_argument("--cells", type=float, default=695996.2656, help="standard-cell area without taps, release 2.0")
parser.add_argument("--hold", type=float, default=9623.0, help="hold-buffer area, release 2.0")
parser.add_argument("--core", type=float, default=7527568.0)
parser.add_argument("--macros", type=float, default=2657732.892)
parser.add_argument("--radius", type=float, default=150.0)
args = parser.parse_args()

masters = collections.Counter()
groups = set()
with open(args.groups) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        masters[row["master"]] += 1
        groups.add(row["group"])
areas = {name: float(cell.attributes["area"]) for name, cell in liberty.load(args.liberty, list(masters)).items()}
total = sum(areas[name] * count for name, count in masters.items())
print(f"groups {len(groups)}, cells {sum(masters.values())}, area {total:.0f} um2 ({total / len(groups):.2f} a group)")
print(f"share of the standard-cell area: {100 * total / args.cells:.2f}% (1% = {args.cells / 100:.0f} um2, 3% = {3 * args.cells / 100:.0f} um2,"
      f" so {3 * args.cells / 100 / (total / len(groups)):.0f} groups at most)")
print(f"hold buffers: {100 * args.hold / args.cells:.2f}% without the spares, {100 * args.hold / (args.cells + total):.2f}% with them")
print(f"L-shaped core: spares add {100 * total / args.core:.2f} points of utilization")
cover = 2 * args.radius ** 2
print(f"diamonds of radius {args.radius:.0f} um ({cover:.0f} um2): {args.core / cover:.0f} over the core, "
      f"{(args.core - args.macros) / cover:.0f} over the core less the macros")
