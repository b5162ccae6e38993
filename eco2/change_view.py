#!/usr/bin/env python3
"""The used spares and the changed nets of a metal-only change, from its edit list and both DEFs."""

import argparse
import hashlib
import re
import sys


def read_def(path):
    """Components, and each net's pins and routed length per layer in um."""
    components = {}
    nets = {}
    units = None
    with open(path) as handle:
        section = None
        text = []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith(("END COMPONENTS", "END NETS")):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("-"):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2].replace("sky130_fd_sc_hd__", "")
            elif section == "NETS":
                text.append(line)
                if line.rstrip().endswith(";"):
                    statement = " ".join(text)
                    text = []
                    name = statement.split()[1].replace("\\", "")
                    head, _, route = statement.partition("+ ROUTED")
                    pins = sorted(f"{inst.replace(chr(92), '')}/{pin}"
                                  for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
                    lengths = {}
                    for part in re.split(r"\bNEW\b", route):
                        words = part.split()
                        if not words:
                            continue
                        previous = None
                        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", part):
                            x = previous[0] if x == "*" else int(x)
                            y = previous[1] if y == "*" else int(y)
                            if previous:
                                lengths[words[0]] = lengths.get(words[0], 0) + abs(x - previous[0]) + abs(y - previous[1])
                            previous = (x, y)
                    nets[name] = (pins, route.strip(), {layer: value / units for layer, value in lengths.items()})
    if not units or not components or not nets:
        sys.exit(f"change-view: {path} has no units, components or nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.change) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "pin", "net"]:
            sys.exit(f"change-view: {args.change} header {header}")
        edits = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not edits or any(len(edit) != 3 for edit in edits):
        sys.exit(f"change-view: {args.change} has no edits or a line without three fields")
    cells_before, nets_before = read_def(args.before)
    cells_after, nets_after = read_def(args.after)
    if cells_before != cells_after:
        sys.exit("change-view: the two layouts differ in their cells")

    changed = sorted(name for name in set(nets_before) | set(nets_after)
                     if nets_before.get(name, (None, None))[:2] != nets_after.get(name, (None, None))[:2])
    lines = []
    digest = hashlib.sha256(open(args.after, "rb").read()).hexdigest()
    lines.append(f"Used spares and changed nets of {args.after} (SHA-256 {digest})")
    lines.append(f"against {args.before}, written by eco2/change_view.py")
    lines.append("")
    lines.append("Pin edits")
    for instance, pin, net in edits:
        if instance not in cells_after:
            sys.exit(f"change-view: {instance} is not in {args.after}")
        if f"{instance}/{pin}" not in nets_after.get(net, ([],))[0]:
            sys.exit(f"change-view: {instance}/{pin} is not on {net} in {args.after}")
        lines.append(f"  {instance:40} {cells_after[instance]:10} {pin:3} -> {net}")
    lines.append("")
    lines.append("Changed nets (pins, routed length in um before -> after, layers after)")
    for name in changed:
        pins_before, _, lengths_before = nets_before.get(name, ([], "", {}))
        pins_after, _, lengths_after = nets_after.get(name, ([], "", {}))
        layers = ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(lengths_after.items()))
        lines.append(f"  {name:18} {len(pins_before):3} -> {len(pins_after):3} pins  "
                     f"{sum(lengths_before.values()):7.1f} -> {sum(lengths_after.values()):7.1f}  {layers}")
    lines.append("")
    lines.append(f"{len({edit[0] for edit in edits if edit[0].startswith('spare_')})} spares used, "
                 f"{len(edits)} pin edits, {len(changed)} nets changed, cells unchanged")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
