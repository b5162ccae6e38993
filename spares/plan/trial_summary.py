#!/usr/bin/env python3
"""Cost of a spare at each distance of the spacing trial, and the endpoints it fails."""

import collections
import statistics
import sys

distances = [int(item) for item in (sys.argv[2] if len(sys.argv) > 2 else "0 75 150 175 200 300").split()]
rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[1])]
print(f"{len(rows)} endpoints, slack today {min(float(row[1]) for row in rows):.3f} to {max(float(row[1]) for row in rows):.3f} ns")
for index, distance in enumerate(distances):
    costs = [float(row[1]) - float(row[2 + index]) for row in rows]
    failing = [row for row in rows if float(row[2 + index]) < 0]
    units = collections.Counter(row[0].split(".")[0] for row in failing)
    worst_before = max((float(row[1]) for row in failing), default=0.0)
    print(f"  {distance:>3} um: cost median {statistics.median(costs):.3f}, largest {max(costs):.3f} ns; "
          f"{len(failing)} below 0 (slack today up to {worst_before:.3f} ns) {dict(units)}")
