#!/usr/bin/env python3
"""Tie nets of the spare groups against the tie cell's limits in the ss Liberty."""

import argparse
import collections
import os
import statistics

import defread
import liberty

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")

parser = argparse.ArgumentParser()
parser.add_argument("--groups", default="build/spares/work/groups.tsv")
parser.add_argument("--liberty", default=os.path.join(KIT, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib"))
parser.add_argument("--lef", default="build/grade90/flow/lef/sky130_fd_sc_hd.lef")
parser.add_argument("--cap", type=float, default=0.1526, help="fF/um of wire")
args = parser.parse_args()

sizes, gate_area = defread.read_lef(args.lef)

rows = []
with open(args.groups) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
masters = sorted({row["master"] for row in rows})
cells = liberty.load(args.liberty, masters)
tie = cells["sky130_fd_sc_hd__conb_1"]
limits = {pin: float(tie.pins[pin]["max_capacitance"]) for pin in ("HI", "LO")}

groups = collections.defaultdict(list)
for row in rows:
    groups[row["group"]].append(row)
figures = collections.defaultdict(list)
for group, members in groups.items():
    centres = {}
    for row in members:
        width, height = sizes[row["master"]]
        centres[row["role"]] = (int(row["x"]) / 1000 + width / 2, int(row["y"]) / 1000 + height / 2)
    source = centres["tie"]
    for net in ("hi", "lo"):
        pins = []
        for row in members:
            for item in filter(lambda text: ":" in text, row.get("ties", "").split(",")):
                pin, level = item.split(":")
                if level == net:
                    pins.append((row["master"], pin, centres[row["role"]]))
        span = max(abs(x - source[0]) + abs(y - source[1]) for _, _, (x, y) in pins)
        star = sum(abs(x - source[0]) + abs(y - source[1]) for _, _, (x, y) in pins)
        pin_cap = sum(cells[master].capacitance(pin) for master, pin, _ in pins) * 1000
        area = sum(gate_area.get((master, pin), 0.0) for master, pin, _ in pins)
        figures[net].append((len(pins), span, star, pin_cap, pin_cap + args.cap * star, area))

print(f"groups {len(groups)}; conb_1 max_capacitance HI {limits['HI']} pF, LO {limits['LO']} pF, "
      f"max_transition {tie.pins['HI'].get('max_transition')} ns, timing arcs {len(tie.arcs)}")
for net, items in figures.items():
    counts = collections.Counter(item[0] for item in items)
    print(f"{net}: pins {dict(counts)}; farthest pin from the tie cell median {statistics.median(i[1] for i in items):.1f}, "
          f"max {max(i[1] for i in items):.1f} um; star length max {max(i[2] for i in items):.0f} um; "
          f"pin cap {max(i[3] for i in items):.1f} fF, with star wire at most {max(i[4] for i in items):.1f} fF "
          f"({100 * max(i[4] for i in items) / 1000 / limits[net.upper()]:.1f}% of the limit); gate area {max(i[5] for i in items):.3f} um2")
