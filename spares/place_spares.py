#!/usr/bin/env python3
"""Places groups of spare cells in the free sites of a routed layout.

Group centres are grid points, taken one by one where a group would
serve most standard cells not yet within --reach. Each cell of a group
takes the free site run nearest its point, with a penalty for every site under a
signal wire on met1, so that few nets need a new route. Fill counts as
free. Where a standard cell is still farther than --distance from the
nearest spare of some kind, a group is added beside it, until none is.
The result is a table of cells and places for the layout stage."""

import argparse
import re
import sys

import numpy

SITE = 460
ROW_HEIGHT = 2720
DBU = 1000

# Group contents: role, master and the tie net of each input pin
GROUP = [
    ("flop0", "sky130_fd_sc_hd__sdfrtp_1", {"D": "lo", "SCD": "lo", "SCE": "lo", "CLK": "lo", "RESET_B": "lo"}),
    ("mux0", "sky130_fd_sc_hd__mux2_2", {"A0": "hi", "A1": "hi", "S": "hi"}),
    ("xor0", "sky130_fd_sc_hd__xor2_1", {"A": "hi", "B": "hi"}),
    ("aoi0", "sky130_fd_sc_hd__a21oi_2", {"A1": "hi", "A2": "hi", "B1": "hi"}),
    ("nand0", "sky130_fd_sc_hd__nand2_2", {"A": "hi", "B": "hi"}),
    ("nand1", "sky130_fd_sc_hd__nand2_2", {"A": "hi", "B": "hi"}),
    ("nor0", "sky130_fd_sc_hd__nor2_2", {"A": "lo", "B": "lo"}),
    ("nor1", "sky130_fd_sc_hd__nor2_2", {"A": "lo", "B": "lo"}),
    ("buf0", "sky130_fd_sc_hd__buf_4", {"A": "lo"}),
    ("inv0", "sky130_fd_sc_hd__inv_2", {"A": "lo"}),
    ("inv1", "sky130_fd_sc_hd__inv_2", {"A": "lo"}),
    ("tie", "sky130_fd_sc_hd__conb_1", {}),
]

# The tie cell breaks the kit's npc.2 rule beside some cells, as does
# and2_0, so both keep one free site on each side
PADDED = {"sky130_fd_sc_hd__conb_1", "sky130_fd_sc_hd__and2_0"}
FILL = re.compile(r"sky130_fd_sc_hd__fill_\d+$")
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
    return sizes


def read_def(name):
    rows, components, blockages, wires = [], [], [], []
    section = None
    with open(name) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES", "SPECIALNETS", "PINS", "VIAS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7])))
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if not match:
                    sys.exit(f"place_spares: cannot read component line: {line.strip()}")
                components.append((match[1], match[2], int(match[4]), int(match[5]), match[6]))
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and "SOFT" not in words:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                blockages.append(tuple(numbers[:4]))
            elif section == "NETS" and words[0] == "-":
                net = words[1]
                if "met1" in line or "M1M2" in line:
                    wires.extend((box, net) for box in met1_shapes(words, line))
            elif section == "NETS" and ("met1" in line or "M1M2" in line):
                wires.extend((box, net) for box in met1_shapes(words, line))
    return rows, components, blockages, wires


# Boxes of met1 wires and M1M2 vias in one routing statement
def met1_shapes(words, line):
    layer = None
    for index, word in enumerate(words):
        if word in ("met1", "met2", "met3", "met4", "met5", "li1"):
            layer = word
            break
    points = []
    last = None
    for x, y in POINT.findall(line):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        points.append((x, y))
        last = (x, y)
    shapes = []
    if layer == "met1" and points:
        if len(points) >= 2:
            (x0, y0), (x1, y1) = points[0], points[1]
            shapes.append((min(x0, x1) - 70, min(y0, y1) - 70, max(x0, x1) + 70, max(y0, y1) + 70))
        else:
            shapes.append((points[0][0] - 170, points[0][1] - 170, points[0][0] + 170, points[0][1] + 170))
    if "M1M2_PR" in words and points:
        x, y = points[-1]
        shapes.append((x - 170, y - 170, x + 170, y + 170))
    return shapes


class Sites:
    """Free sites and met1 cover of every row."""

    def __init__(self, rows, components, blockages, wires, sizes, halo):
        self.rows = sorted(rows, key=lambda row: row[1])
        self.row_of = {row[1]: index for index, row in enumerate(self.rows)}
        self.free = [numpy.ones(row[3], dtype=bool) for row in self.rows]
        self.cover = [numpy.zeros(row[3], dtype=numpy.int32) for row in self.rows]
        self.row_wires = [[] for _ in self.rows]
        for name, master, x, y, orient in components:
            if FILL.match(master):
                continue
            width, height = sizes[master]
            if height > ROW_HEIGHT:
                self.block((x - halo, y - halo, x + width + halo, y + height + halo))
                continue
            pad = SITE if master in PADDED else 0
            self.block((x - pad, y, x + width + pad, y + height))
        for box in blockages:
            self.block(box)
        for box, net in wires:
            self.mark_wire(box, net)
        self.prefix = [numpy.concatenate(([0], numpy.cumsum(cover))) for cover in self.cover]

    def rows_in(self, y0, y1):
        for index, (x0, y, orient, count) in enumerate(self.rows):
            if y < y1 and y + ROW_HEIGHT > y0:
                yield index

    def site_span(self, index, x0, x1):
        start, _, _, count = self.rows[index]
        first = max(0, (x0 - start) // SITE)
        last = min(count, -((start - x1) // SITE))
        return first, last

    def block(self, box):
        for index in self.rows_in(box[1], box[3]):
            first, last = self.site_span(index, box[0], box[2])
            if first < last:
                self.free[index][first:last] = False

    # Signal wires inside a row, not on its rails
    def mark_wire(self, box, net):
        for index in self.rows_in(box[1], box[3]):
            y = self.rows[index][1]
            if box[3] <= y + 240 or box[1] >= y + ROW_HEIGHT - 240:
                continue
            first, last = self.site_span(index, box[0], box[2])
            if first < last:
                self.cover[index][first:last] += 1
                self.row_wires[index].append((box[0], box[2], net))

    # Nets with a signal wire over a cell placed at x in a row
    def nets_over(self, index, x, width):
        return {net for x0, x1, net in self.row_wires[index] if x0 < x + width and x1 > x}

    def take(self, index, first, width):
        self.free[index][first:first + width] = False

    def position(self, index, first):
        start, y, orient, _ = self.rows[index]
        return start + first * SITE, y, orient


def place_cell(sites, point, width, pad, penalty, reach):
    """Free run nearest the point, for a cell of width sites with pad free
    sites on each side; returns (row, first site, cost) or None."""
    px, py = int(point[0]), int(point[1])
    best = None
    span = width + 2 * pad
    for index in sites.rows_in(py - reach, py + reach):
        start, y, _, count = sites.rows[index]
        first, last = sites.site_span(index, px - reach, px + reach)
        first, last = max(first, 0), min(last, count)
        if last - first < span:
            continue
        free = sites.free[index][first:last].astype(numpy.int32)
        window = numpy.convolve(free, numpy.ones(span, dtype=numpy.int32), "valid")
        fits = numpy.nonzero(window == span)[0]
        if fits.size == 0:
            continue
        cells = fits + first + pad
        centres = start + cells * SITE + width * SITE // 2
        prefix = sites.prefix[index]
        covered = prefix[cells + width] - prefix[cells]
        cost = numpy.abs(centres - px) + abs(y + ROW_HEIGHT // 2 - py) + penalty * covered
        pick = int(numpy.argmin(cost))
        if best is None or cost[pick] < best[2]:
            best = (index, int(cells[pick]), float(cost[pick]), int(covered[pick]))
    return best


def place_group(sites, point, sizes, penalty):
    placed = []
    for role, master, ties in GROUP:
        width = sizes[master][0] // SITE
        pad = 1 if master in PADDED else 0
        spot = None
        for reach in (40 * DBU, 80 * DBU, 160 * DBU):
            spot = place_cell(sites, point, width, pad, penalty, reach)
            if spot:
                break
        if spot is None:
            return None
        index, first, _, covered = spot
        sites.take(index, first - pad, width + 2 * pad)
        x, y, orient = sites.position(index, first)
        placed.append((role, master, ties, x, y, orient, covered, index))
    return placed


def inside(box, point):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=150.0, help="cover radius of a group's centre, um")
    parser.add_argument("--bin", type=float, default=10.0, help="grid of candidate centres, um")
    parser.add_argument("--distance", type=float, default=175.0, help="stated distance to each kind, um")
    parser.add_argument("--halo", type=float, default=10.0, help="macro halo, um")
    parser.add_argument("--wire-penalty", type=float, default=5.0, help="um of distance per site under met1")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    rows, components, blockages, wires = read_def(args.design)
    if not rows or not components:
        sys.exit("place_spares: no rows or components in the layout")
    missing = {master for _, master, *_ in components if master not in sizes}
    if missing:
        sys.exit(f"place_spares: no size for {sorted(missing)[:5]}")
    if any(name.startswith("spare_") for name, *_ in components):
        sys.exit("place_spares: the layout has spare cells already")
    sites = Sites(rows, components, blockages, wires, sizes, round(args.halo * DBU))

    # Standard cells whose distance to the spares counts
    macros = [(x, y, x + sizes[m][0], y + sizes[m][1]) for _, m, x, y, _ in components if sizes[m][1] > ROW_HEIGHT]
    cells = numpy.array([(x + sizes[m][0] / 2, y + sizes[m][1] / 2) for _, m, x, y, _ in components
                         if sizes[m][1] <= ROW_HEIGHT and not FILL.match(m) and m != TAP], dtype=float)
    halo = round(args.halo * DBU)
    xs = [row[0] for row in rows]
    core = (min(xs), min(row[1] for row in rows), max(row[0] + row[3] * SITE for row in rows),
            max(row[1] for row in rows) + ROW_HEIGHT)
    outside = [(m[0] - halo, m[1] - halo, m[2] + halo, m[3] + halo) for m in macros] + blockages

    groups = []
    nearest = {role: numpy.full(len(cells), numpy.inf) for role, _, _ in GROUP}

    def add(point):
        group = place_group(sites, point, sizes, args.wire_penalty * DBU)
        if group is None:
            return False
        groups.append(group)
        for role, master, _, x, y, _, _, _ in group:
            width, height = sizes[master]
            span = numpy.abs(cells[:, 0] - x - width / 2) + numpy.abs(cells[:, 1] - y - height / 2)
            numpy.minimum(nearest[role], span, out=nearest[role])
        return True

    # Group centres by greedy cover: on a grid of bins, the placeable bin
    # whose diamond of radius --reach holds most uncovered cells is taken,
    # until every cell is covered
    step = round(args.bin * DBU)
    columns = (core[2] - core[0]) // step + 1
    lines = (core[3] - core[1]) // step + 1
    counts = numpy.zeros((lines, columns))
    numpy.add.at(counts, (((cells[:, 1] - core[1]) // step).astype(int),
                          ((cells[:, 0] - core[0]) // step).astype(int)), 1)
    centres_x = core[0] + (numpy.arange(columns) + 0.5) * step
    centres_y = core[1] + (numpy.arange(lines) + 0.5) * step
    placeable = numpy.ones((lines, columns), dtype=bool)
    for box in outside:
        x_in = (centres_x >= box[0]) & (centres_x < box[2])
        y_in = (centres_y >= box[1]) & (centres_y < box[3])
        placeable[numpy.ix_(y_in, x_in)] = False
    radius = int(args.reach * DBU // step)
    offsets = [(dy, dx) for dy in range(-radius, radius + 1) for dx in range(-radius, radius + 1)
               if abs(dx) + abs(dy) <= radius]

    def diamond_sum(grid):
        padded = numpy.pad(grid, radius)
        total = numpy.zeros_like(grid)
        for dy, dx in offsets:
            total += padded[radius + dy:radius + dy + lines, radius + dx:radius + dx + columns]
        return total

    uncovered = counts.copy()
    while uncovered.sum() > 0:
        gain = numpy.where(placeable, diamond_sum(uncovered), -1)
        line, column = numpy.unravel_index(int(numpy.argmax(gain)), gain.shape)
        if gain[line, column] <= 0:
            sys.exit("place_spares: cells that no placeable bin covers")
        for dy, dx in offsets:
            if 0 <= line + dy < lines and 0 <= column + dx < columns:
                uncovered[line + dy, column + dx] = 0
        if not add((int(centres_x[column]), int(centres_y[line]))):
            sys.exit(f"place_spares: no room for a group near bin {column}, {line}")
    from_cover = len(groups)

    # Cells still beyond the stated distance get a group beside them
    limit = args.distance * DBU
    while True:
        worst = numpy.max([nearest[role] for role in nearest], axis=0)
        far = numpy.nonzero(worst > limit)[0]
        if far.size == 0:
            break
        # The far cell with most far cells around it, and their centre
        spots = cells[far[:4000]]
        near = (numpy.abs(spots[:, None, 0] - spots[None, :, 0])
                + numpy.abs(spots[:, None, 1] - spots[None, :, 1])) < limit / 2
        pick = int(numpy.argmax(near.sum(axis=1)))
        point = tuple(int(v) for v in spots[near[pick]].mean(axis=0))
        if not add(point) and not add(tuple(int(v) for v in spots[pick])):
            sys.exit(f"place_spares: no room for a group near {spots[pick] / DBU}")
        if len(groups) > 4 * from_cover + 100:
            sys.exit("place_spares: coverage does not converge")

    with open(args.out, "w") as table:
        table.write("group\trole\tinstance\tmaster\tx\ty\torient\tx_um\ty_um\tties\tmet1_sites\n")
        for number, group in enumerate(groups, 1):
            name = f"spare_g{number:03d}"
            for role, master, ties, x, y, orient, covered, _ in group:
                width, height = sizes[master]
                tie_text = ",".join(f"{pin}:{net}" for pin, net in ties.items()) or "-"
                table.write(f"{name}\t{role}\t{name}_{role}\t{master}\t{x}\t{y}\t{orient}\t"
                            f"{(x + width / 2) / DBU:.2f}\t{(y + height / 2) / DBU:.2f}\t{tie_text}\t{covered}\n")

    group_area = sum(sizes[m][0] * sizes[m][1] for _, m, _ in GROUP) / DBU ** 2
    covered = sum(cell[6] > 0 for group in groups for cell in group)
    print(f"Groups: {len(groups)} ({from_cover} from the cover of radius {args.reach:g} um, "
          f"{len(groups) - from_cover} added for coverage), {len(groups) * len(GROUP)} cells")
    print(f"Spare area: {len(groups) * group_area:.0f} um2 ({group_area:.2f} um2 a group)")
    print(f"Cells on sites under met1 wires: {covered} of {len(groups) * len(GROUP)}")
    crossed = set()
    for group in groups:
        for _, master, _, x, _, _, _, index in group:
            crossed |= sites.nets_over(index, x, sizes[master][0])
    print(f"Nets with a met1 wire over a spare cell: {len(crossed)}; tie nets: {2 * len(groups)}")
    for role in nearest:
        print(f"Largest distance to a {role}: {numpy.max(nearest[role]) / DBU:.1f} um")


if __name__ == "__main__":
    main()
