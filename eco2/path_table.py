#!/usr/bin/env python3
"""Setup and hold of the changed D pins in releases 2.1 and 2.2, by mode and corner."""

import csv
import sys
from pathlib import Path

LEVELS = [("spares", "2.1"), ("eco2", "2.2")]


def read(folder, session, pins):
    path = Path(folder) / f"{session}.tsv"
    if not path.exists():
        sys.exit(f"path-table: no {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    slacks = {(row["pin"], row["side"]): row["slack_ns"] for row in rows}
    for pin in pins:
        for side in ("max", "min"):
            if slacks.get((pin, side), "-") == "-":
                sys.exit(f"path-table: {path} has no {side} path through {pin}")
    return slacks


def main():
    folder = sys.argv[1]
    pins = sys.argv[2:]
    if not pins:
        sys.exit("path-table: no pins given")
    print("mode   corner  check  " + "  ".join(f"pin{index} {release:>4}" for index in range(len(pins)) for _, release in LEVELS))
    for mode in ("func", "shift"):
        for side, check in (("max", "setup"), ("min", "hold")):
            for corner in ("ss", "tt", "ff"):
                tables = {level: read(folder, f"{level}_{mode}_{corner}", pins) for level, _ in LEVELS}
                values = [float(tables[level][(pin, side)]) for pin in pins for level, _ in LEVELS]
                print(f"{mode:6} {corner:7} {check:6} " + "  ".join(f"{value:+9.3f}" for value in values))


if __name__ == "__main__":
    main()
