#!/usr/bin/env python3
"""Clock latency of every sink against another layout's, from the clock-target script's tables."""

import argparse
import csv
import sys
from pathlib import Path


def read(path):
    with open(path) as handle:
        return {(row["clock"], row["pin"]): float(row["latency_ns"]) for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, help="clock_targets folder of the earlier layout")
    parser.add_argument("after", type=Path, help="clock_targets folder of the later layout")
    args = parser.parse_args()

    tables = sorted(args.before.glob("*_*.tsv"))
    if not tables:
        print(f"compare_latencies: no tables in {args.before}")
        return 2
    print("session    sinks  only before  only after  largest change (ns)  mean change (ns)")
    for table in tables:
        other = args.after / table.name
        if not other.exists():
            print(f"compare_latencies: no {other}")
            return 2
        before, after = read(table), read(other)
        common = set(before) & set(after)
        if not common:
            print(f"compare_latencies: no sink of {table.name} in both layouts")
            return 2
        changes = [after[key] - before[key] for key in common]
        largest = max(changes, key=abs)
        print(f"{table.stem:9} {len(common):6}  {len(set(before) - common):11}  {len(set(after) - common):10}"
              f"  {largest:+19.4f}  {sum(changes) / len(changes):+16.5f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
