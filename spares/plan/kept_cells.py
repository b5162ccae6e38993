#!/usr/bin/env python3
"""Every placed cell of release 2.0 at the same place in release 2.1, fill aside."""

import argparse
import collections
import re

import defread

parser = argparse.ArgumentParser()
parser.add_argument("--before", default="build/grade90/flow/final.def")
parser.add_argument("--before-cache", default="build/spares/plan/g90.pkl")
parser.add_argument("--after", default="build/spares/flow/final.def")
parser.add_argument("--after-cache", default="build/spares/plan/spares.pkl")
args = parser.parse_args()

before = defread.read(args.before, args.before_cache)["components"]
after = defread.read(args.after, args.after_cache)["components"]
fill = re.compile(r"sky130_fd_sc_hd__(fill|decap)_\d+$|sky130_ef_sc_hd__decap")
moved = [name for name, value in before.items() if not fill.match(value[0]) and after.get(name) != value]
added = collections.Counter(value[0] for name, value in after.items() if name not in before and not fill.match(value[0]))
taps = lambda cells: sum(1 for value in cells.values() if value[0].endswith("tapvpwrvgnd_1"))
print(f"kept cells of release 2.0 (fill aside): {sum(1 for v in before.values() if not fill.match(v[0]))}, moved or lost {len(moved)} {moved[:5]}")
print(f"taps {taps(before)} -> {taps(after)}; added {sum(added.values())}: {dict(added)}")
fill_count = lambda cells: sum(1 for v in cells.values() if fill.match(v[0]))
print(f"fill and decap cells {fill_count(before)} -> {fill_count(after)}")
