#!/usr/bin/env python3
"""Area of the hold buffers against a share of the standard-cell area."""

import argparse
import re
import sys

# Fill, decap and taps are not logic, and macros are not standard cells
LEFT_OUT = {"CORE SPACER", "CORE WELLTAP", "BLOCK", "PAD", "COVER", "RING"}


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        kind = ""
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kind = ""
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:3]) if len(words) > 2 and words[1] == "CORE" else words[1]
                elif name and words[0] == "SIZE":
                    cells[name] = (kind, float(words[1]) * float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def read_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--prefix", default="hold_buffer_", help="name prefix that only hold repair uses")
    parser.add_argument("--spares", help="name prefix of spare cells, whose area is also left out")
    parser.add_argument("--limit", type=float, default=8.0, help="percent of the standard-cell area")
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        components = read_components(args.def_file)
    except OSError as error:
        print("FAIL hold buffers: cannot read %s" % error.filename)
        return 2
    if not components:
        print("FAIL hold buffers: no components in %s" % args.def_file)
        return 2
    unknown = sorted({master for _, master in components if master not in cells})
    if unknown:
        print("FAIL hold buffers: no LEF size for %s" % " ".join(unknown[:10]))
        return 2

    standard = 0.0
    hold = 0.0
    count = 0
    spare = 0.0
    for name, master in components:
        kind, area = cells[master]
        if kind in LEFT_OUT:
            continue
        standard += area
        if name.startswith(args.prefix):
            hold += area
            count += 1
        if args.spares and name.startswith(args.spares):
            spare += area
    if standard == 0:
        print("FAIL hold buffers: no standard cells in %s" % args.def_file)
        return 2

    share = 100 * hold / standard
    figures = "%d cells named %s*, %.0f um2, %.2f%% of %.0f um2 of standard cells (limit %.1f%%)" % (
        count, args.prefix, hold, share, standard, args.limit)
    if args.spares:
        if spare == 0:
            print("FAIL hold buffers: no cells named %s* in %s" % (args.spares, args.def_file))
            return 2
        share = max(share, 100 * hold / (standard - spare))
        figures += "; %.2f%% of the %.0f um2 without the %.0f um2 of %s* cells" % (
            100 * hold / (standard - spare), standard - spare, spare, args.spares)
    if share > args.limit:
        print("FAIL hold buffers: " + figures)
        return 1
    print("PASS hold buffers: " + figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
