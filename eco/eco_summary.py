#!/usr/bin/env python3
"""Figures of the functional ECO: cells against the release layout, routing and timing from the stage logs."""

import argparse
import collections
import re
import sys
from pathlib import Path

FILL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")


def components(path):
    cells = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, _, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    return cells


def last_match(path, pattern):
    found = None
    if path.exists():
        for line in path.read_text().splitlines():
            match = re.search(pattern, line)
            if match:
                found = match
    return found


def kind_of(name, prefix):
    if name.startswith(prefix):
        return "cone cells"
    if name.startswith("hold_buffer_"):
        return "hold buffers"
    if "$_" in name:
        return "flops"
    if "diode" in name or name.startswith("ANTENNA"):
        return "antenna diodes"
    return "repair cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF of the release")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--patch", required=True, help="report of eco_diff.py")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--frozen-except", action="store_true",
                        help="print only the names that the frozen check must except, as a TOML list")
    args = parser.parse_args()
    logs = Path(args.logs)

    start = {name: cell for name, cell in components(args.start).items() if not FILL.match(cell[0])}
    final = {name: cell for name, cell in components(args.final).items() if not FILL.match(cell[0])}
    # A register whose type suffix changed keeps its cell under the new name
    base = lambda name: re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    old_names = {base(name): name for name in set(start) - set(final) if "$_" in name}
    renamed = {}
    for name in set(final) - set(start):
        if "$_" in name and base(name) in old_names:
            renamed[name] = old_names[base(name)]
            start[name] = start.pop(old_names[base(name)])
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final) if start[name][1:] != final[name][1:])

    # Removed and moved cells break the frozen placement, and added flops,
    # removed flops and the old and new names of renamed flops its clock tree
    if args.frozen_except:
        flop = lambda name: "$_" in name
        groups = [
            ("Gates that drive nothing after the patch", [n for n in removed if not flop(n)]),
            ("Flops that the patched RTL no longer has", [n for n in removed if flop(n)]),
            ("Flops of the patched RTL, each on its neighbour's clock leaf", [n for n in added if flop(n)]),
            ("Flops whose register type changed, under the old and the new name",
             sorted(set(renamed) | set(renamed.values()))),
            ("Resized cells that the legalizer moved", moved),
        ]
        print("except = [")
        for title, names in groups:
            print(f"  # {title}")
            for name in sorted(names):
                escaped = name.replace("\\", "\\\\")
                print(f'  "{escaped}",')
        print("]")
        return 0

    lines = ["ECO figures against the release layout (fill and taps left out)", ""]
    by_kind = collections.Counter(kind_of(name, args.prefix) for name in added)
    lines.append(f"Cells added      {len(added):6d}  " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    lines.append(f"Cells removed    {len(removed):6d}")
    lines.append(f"Cells resized    {len(resized):6d}")
    lines.append(f"Cells moved      {len(moved):6d}")
    lines.append(f"Flops renamed    {len(renamed):6d}")
    # Sign-off's frozen placement counts removed cells, and its clock tree
    # check added flops
    for name in removed:
        lines.append(f"  removed {name} {start[name][0]}")
    for name in added:
        if "$_" in name:
            lines.append(f"  added flop {name} {final[name][0]}")
    for name in resized:
        lines.append(f"  resized {name}: {start[name][0]} -> {final[name][0]}")
    for name in moved:
        lines.append(f"  moved {name}: {start[name][1:]} -> {final[name][1:]}")

    routed = last_match(logs / "eco_patch.log", r"ECO: (\d+) nets to route")
    rounds = []
    if (logs / "eco.log").exists():
        rounds = re.findall(r"ECO round \d+: \d+ hold cells, (\d+) nets to route", (logs / "eco.log").read_text())
    lines.append(f"Nets rerouted    {int(routed.group(1)) if routed else 0:6d}  patch, then "
                 f"{' + '.join(rounds) if rounds else 'none'} in the repair rounds")
    drc = last_match(logs / "final.log", r"DRT-0199\]\s+Number of violations = (\d+)")
    lines.append(f"Router DRC       {drc.group(1) if drc else 'unknown':>6s}  on the final layout")
    antenna = last_match(logs / "final.log", r"ANT-0002\] Found (\d+) net violations")
    lines.append(f"Antenna nets     {antenna.group(1) if antenna else 'unknown':>6s}  on the final layout")
    lines.append("")

    # Worst slack by scene after the repair rounds
    text = (logs / "eco.log").read_text() if (logs / "eco.log").exists() else ""
    tables = re.findall(r"^(Before the ECO, extracted|After ECO round \d+, extracted)\n(.*?)\nMisses: (.*?)$",
                        text, flags=re.S | re.M)
    for title, table, misses in (tables[:1] + tables[-1:] if len(tables) > 1 else tables):
        lines.append(title)
        lines.extend(line for line in table.splitlines() if not line.startswith("["))
        lines.append(f"Misses: {misses}")
        lines.append("")
    lines.append("Patch")
    report = Path(args.patch).read_text().splitlines()
    lines.extend(line for line in report if line.startswith(("Registers:", "Changed endpoint", "Cells copied")))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
