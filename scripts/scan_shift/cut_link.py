#!/usr/bin/env python3
"""Copy of a netlist with one scan link broken, for the scan shift check's bad case."""

import argparse
import re
import sys
from pathlib import Path

SCD = re.compile(r"\.SCD\(([^()]*)\)")


def instance_lines(lines, name):
    """First and last line of an instance, found by its unescaped name."""
    head = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\(")
    for first, line in enumerate(lines):
        if head.match(line):
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
            return first, last
    sys.exit(f"cut_link: instance {name} is not in the netlist")


def scan_input(lines, name):
    first, last = instance_lines(lines, name)
    for index in range(first, last + 1):
        match = SCD.search(lines[index])
        if match:
            return index, match
    sys.exit(f"cut_link: instance {name} has no SCD connection")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--chain", required=True, type=int)
    parser.add_argument("--position", type=int, help="flop position, the middle of the chain by default")
    parser.add_argument("--fault", choices=["skip", "cut"], required=True,
                        help="skip: the next flop takes this flop's scan input; cut: this flop's scan input is tied low")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    chain = []
    with open(args.chains) as table:
        table.readline()
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == args.chain:
                chain.append(fields[3].replace("\\", ""))
    position = len(chain) // 2 if args.position is None else args.position
    if not 0 <= position < len(chain) - 1:
        sys.exit(f"cut_link: chain {args.chain} has {len(chain)} flops, no link after position {position}")

    lines = args.netlist.read_text().splitlines(keepends=True)
    index, match = scan_input(lines, chain[position])
    if args.fault == "cut":
        lines[index] = lines[index][:match.start()] + ".SCD(1'b0)" + lines[index][match.end():]
        change = f"{chain[position]} SCD tied low"
    else:
        source = match.group(1)
        index, match = scan_input(lines, chain[position + 1])
        lines[index] = lines[index][:match.start()] + f".SCD({source})" + lines[index][match.end():]
        change = f"{chain[position + 1]} SCD from {source.strip()}, skipping {chain[position]}"

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    print(f"cut_link: chain {args.chain} position {position}: {change}")


if __name__ == "__main__":
    main()
