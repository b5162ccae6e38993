#!/usr/bin/env python3
"""Copy of a netlist with one register's reset pin tied off, for the reset X check's bad case."""

import argparse
import re
import sys
from pathlib import Path

RESET_PIN = re.compile(r"\.(RESET_B|SET_B)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--register", required=True, help="RTL register name, for example u_unit.state[0]")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Synthesis names a register's flop after it, with a cell-type suffix
    head = re.compile(r"^\s*\S+\s+\\?" + re.escape(args.register) + r"(\$\S*)?\s+\(")
    lines = args.netlist.read_text().splitlines(keepends=True)
    first = next((index for index, line in enumerate(lines) if head.match(line)), None)
    if first is None:
        sys.exit(f"tie_reset: no flop for {args.register} in {args.netlist}")

    index = first
    while True:
        match = RESET_PIN.search(lines[index])
        if match:
            break
        if lines[index].rstrip().endswith(");"):
            sys.exit(f"tie_reset: the flop of {args.register} has no reset or set pin")
        index += 1

    lines[index] = lines[index][:match.start()] + f".{match.group(1)}(1'b1)" + lines[index][match.end():]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    print(f"tie_reset: {lines[first].split()[1]} {match.group(1)} tied high, was {match.group(2).strip()}")


if __name__ == "__main__":
    main()
