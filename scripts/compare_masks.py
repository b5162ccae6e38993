#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one design, against the lowest layer a change may touch."""

import argparse
import contextlib
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# Process order of the sky130 layers, by their base name in the kit's layer
# properties. Every datatype of a layer (drawing, pin, label, net, blockage and
# so on) sits at its layer's level, so a changed li1 pin or label counts as a
# changed li1. Derived mask layers (cli1m, cmm1, ...) sit with the layer they
# are made from. Markers and outlines (areaid, prBoundary, text, ...) come from
# the cells and the die outline, which a metal-only change never redraws, so
# they sit with the base layers.
STACK = (
    ("base", """
        nwell pwell pwelliso dnwell vhvi hvi diff tap fom psdm nsdm poly ldntm lvtn hvtp hvtr
        tunm hvntm rpm urpm ncm npc licon1 li1
        cnwm cdnm cfom clvtnm chvtpm chvtrm ctunm conom cnsdm cpsdm cntm chvntm cldntm clvom
        cp1m cncm crpm cnpc cctm1 cli1m cpbo
        prBoundary boundary areaid text overlap prune padCenter target blanking r1c v20
        pnp npn capacitor inductor
    """),
    ("mcon", "mcon clicm1"),
    ("met1", "met1 cmm1"),
    ("via", "via cviam"),
    ("met2", "met2 cmm2"),
    ("via2", "via2 cviam2"),
    ("met3", "met3 cmm3"),
    ("capm", "capm"),
    ("via3", "via3 cviam3"),
    ("met4", "met4 cmm4"),
    ("capm2", "capm2"),
    ("via4", "via4 cviam4"),
    ("met5", "met5 cmm5"),
    ("top", "pad nsm pmm pmm2 rdl ubm bump cpdm cnsm cpmm cpmm2 ccu1m cubm cbump"),
)
LEVELS = [level for level, _ in STACK]
LEVEL_OF = {base: level for level, bases in STACK for base in bases.split()}

POLYGONS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
LABEL_PROPERTY = "label"


class InputError(Exception):
    pass


def read_layer_names(path):
    """GDS layer/datatype to kit name, from the <name> and <source> of every entry in a .lyp file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        source = (entry.findtext("source") or "").split("@")[0]
        if not name or "/" not in source:
            continue
        layer, datatype = source.split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        raise InputError(f"no layer/datatype entries in {path}")
    return names


def default_layer_props():
    pdk = os.environ.get("PDK_ROOT")
    return os.path.join(pdk, "sky130A/libs.tech/klayout/tech/sky130A.lyp") if pdk else None


def level_of(name):
    return LEVEL_OF.get(name.split(".")[0])


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_gds(path, top):
    if not os.path.isfile(path):
        raise InputError(f"no such file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise InputError(f"{path}: top cells {' '.join(tops) or 'none'}, expected {top} alone")
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def placements(layout):
    """Number of flat placements of every cell under the top cell."""
    counts = defaultdict(int)
    counts[layout.top_cell().cell_index()] = 1
    for parent in layout.each_cell_top_down():
        for instance in layout.cell(parent).each_inst():
            counts[instance.cell_index] += counts[parent] * instance.size()
    return counts


def label_totals(layout, keys, counts):
    totals = {}
    for key in keys:
        index = layer_keys(layout).get(key)
        total = 0
        if index is not None:
            for cell, count in counts.items():
                total += count * sum(1 for _ in layout.cell(cell).shapes(index).each(db.Shapes.STexts))
        totals[key] = total
    return totals


class AreaSums(db.TileOutputReceiver):
    def __init__(self):
        self.sums = defaultdict(lambda: [0, 0, 0])
        self.tiles = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.tiles += 1
        for row in value:
            sums = self.sums[int(row[0])]
            for column, area in enumerate(row[1:]):
                sums[column] += int(area)


def tiled_areas(layouts, keys, threads, tile):
    """Flat merged area of every layer in dbu2, in tiles of the top cell. With two layouts, the XOR
    area comes first in each row."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = layouts[0].dbu
    empty = db.Region()
    indexes = [layer_keys(layout) for layout in layouts]
    rows = []
    for number, key in enumerate(keys):
        names = []
        for side, layout in enumerate(layouts):
            name = f"{'ab'[side]}{number}"
            names.append(name)
            index = indexes[side].get(key)
            if index is None:
                processor.input(name, empty)
            else:
                iterator = layout.top_cell().begin_shapes_rec(index)
                iterator.shape_flags = POLYGONS
                processor.input(name, iterator)
        # A layout that fits one tile is not tiled, and _tile is nil then
        regions = names if len(names) == 1 else [f"({names[0]} ^ {names[1]})"] + names
        areas = [f"(_tile ? {region}.area(_tile.bbox) : {region}.area)" for region in regions]
        rows.append(f"[{number}, " + ", ".join(areas) + "]")
    sums = AreaSums()
    processor.output("sums", sums)
    processor.queue("_output(sums, [" + ", ".join(rows) + "])")
    processor.execute("mask layer areas")
    if sums.tiles == 0:
        raise InputError("the tiled area pass ran on no tile")
    return [sums.sums[number] for number in range(len(keys))], sums.tiles


class Differences:
    """Where the two hierarchies differ, from a cell-by-cell comparison by cell name: shapes and
    instances of the top cell that are on one side only, and the other cells whose own content differs."""

    def __init__(self, before, after):
        self.layouts = {"a": before, "b": after}
        self.top = before.top_cell().name
        self.boxes = defaultdict(list)
        self.instances = []
        self.cells = set()
        self.one_sided = set()
        self.errors = []
        self.placed = {}
        self.cell = None
        self.layer = None

        diff = db.LayoutDiff()
        diff.on_begin_cell.add(self.begin_cell)
        diff.on_begin_layer.add(self.begin_layer)
        for side in "ab":
            for kind in ("polygon", "box", "path", "text", "edge"):
                getattr(diff, f"on_{kind}_in_{side}_only").add(self.shape)
            getattr(diff, f"on_instance_in_{side}_only").add(self.instance_a if side == "a" else self.instance_b)
            getattr(diff, f"on_layer_in_{side}_only").add(self.layer_one_side)
        diff.on_bbox_differs.add(self.cell_differs)
        diff.on_per_layer_bbox_differs.add(self.cell_differs)

        # Verbose is what makes the comparison report each difference; Silent
        # stops it at the first one
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
                 | db.LayoutDiff.NoTextOrientation)
        self.same = diff.compare(before.top_cell(), after.top_cell(), flags)
        if self.errors:
            raise InputError("hierarchical comparison: " + self.errors[0])
        self.found = bool(self.boxes or self.instances or self.cells or self.one_sided)
        if not self.same and not self.found:
            raise InputError("the hierarchies differ, but no difference was placed")

    # KLayout passes a callback as many arguments as it declares, and prints
    # and drops an exception raised in it, so every callback names its
    # arguments and keeps its errors for the end of the comparison. The
    # objects passed live only for the call, so instances are copied.
    @contextlib.contextmanager
    def kept(self):
        try:
            yield
        except Exception as error:
            self.errors.append(f"{type(error).__name__}: {error}")

    def begin_cell(self, cell_a, cell_b):
        with self.kept():
            self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        with self.kept():
            self.layer = (info.layer, info.datatype)

    def shape(self, shape, properties):
        with self.kept():
            if self.cell == self.top:
                self.boxes[self.layer].append(shape.bbox())
            else:
                self.cells.add(self.cell)

    def instance_a(self, instance, properties):
        with self.kept():
            self.instance("a", instance)

    def instance_b(self, instance, properties):
        with self.kept():
            self.instance("b", instance)

    def instance(self, side, instance):
        if self.cell == self.top:
            self.instances.append((side, instance.dup()))
        else:
            self.cells.add(self.cell)

    def layer_one_side(self, info):
        with self.kept():
            self.one_sided.add((info.layer, info.datatype))

    def cell_differs(self, box_a, box_b):
        with self.kept():
            if self.cell != self.top:
                self.cells.add(self.cell)

    def cell_boxes(self, side, name):
        if (side, name) in self.placed:
            return self.placed[(side, name)]
        layout = self.layouts[side]
        cell = layout.cell(name)
        if cell is None:
            return []
        iterator = layout.top_cell().begin_instances_rec()
        iterator.targets = [cell.cell_index()]
        boxes = []
        while not iterator.at_end():
            if iterator.inst_cell().cell_index() == cell.cell_index():
                boxes.append(cell.bbox().transformed(iterator.trans() * iterator.inst_trans()))
            iterator.next()
        self.placed[(side, name)] = boxes
        return boxes

    def window(self, key):
        """Region outside which both sides hold the same flat shapes and labels on this layer."""
        region = db.Region()
        for side, layout in self.layouts.items():
            index = layer_keys(layout).get(key)
            if index is None:
                continue
            if key in self.one_sided:
                region.insert(layout.top_cell().bbox(index).enlarged(1, 1))
            for instance_side, instance in self.instances:
                if instance_side == side:
                    box = instance.bbox(layout, index)
                    if not box.empty():
                        region.insert(box.enlarged(1, 1))
            for name in sorted(self.cells):
                for box in self.cell_boxes(side, name):
                    region.insert(box.enlarged(1, 1))
        for box in self.boxes.get(key, ()):
            region.insert(box.enlarged(1, 1))
        return region.merged()


def inside(layout, key, window):
    """Flat shapes clipped to the window and labels in it, as (string, x, y)."""
    index = layer_keys(layout).get(key)
    if index is None or window.is_empty():
        return db.Region(), Counter()
    iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, False)
    iterator.shape_flags = POLYGONS
    shapes = db.Region(iterator) & window
    labels = Counter()
    iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, False)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        labels[(text.string, text.x, text.y)] += 1
        iterator.next()
    return shapes, labels


def compare_in_windows(before, after, keys, threads, tile):
    """Rows of XOR, before and after area (dbu2) and labels before, after and on one side only."""
    differences = Differences(before, after)
    areas, tiles = tiled_areas([before], keys, threads, tile)
    totals = label_totals(before, keys, placements(before))
    rows = {}
    windows = 0.0
    for number, key in enumerate(keys):
        area_before = areas[number][0]
        window = differences.window(key)
        windows += window.area()
        shapes_before, labels_before = inside(before, key, window)
        shapes_after, labels_after = inside(after, key, window)
        gone = (shapes_before - shapes_after).area()
        added = (shapes_after - shapes_before).area()
        labels_gone = sum((labels_before - labels_after).values())
        labels_added = sum((labels_after - labels_before).values())
        rows[key] = (gone + added, area_before, area_before - gone + added,
                     totals[key], totals[key] - labels_gone + labels_added, labels_gone + labels_added)
    method = (f"Cells were compared by name, hierarchically, and the flat shapes and labels of both sides were "
              f"compared inside the places that differ ({windows * before.dbu ** 2:,.3f} um2 summed over all "
              f"layers), since both sides hold the same cells at the same places everywhere else. "
              f"The areas before are flat, in {tiles} tiles of {tile:g} um, and the areas after are those "
              f"less the XOR on the before side and plus the XOR on the after side. "
              f"A label counts as changed when the other side has fewer labels with its string at its position.")
    return rows, method


def compare_flat(before, after, keys, threads, tile):
    """The same rows from the whole of both layouts, flat; much slower, as a check on the windows."""
    areas, tiles = tiled_areas([before, after], keys, threads, tile)
    store = db.DeepShapeStore()
    store.threads = threads
    rows = {}
    for number, key in enumerate(keys):
        markers = []
        totals = []
        for layout in (before, after):
            index = layer_keys(layout).get(key)
            texts = db.Texts()
            if index is not None:
                iterator = layout.top_cell().begin_shapes_rec(index)
                iterator.shape_flags = db.Shapes.STexts
                texts = db.Texts(iterator, store)
            totals.append(texts.count())
            markers.append(texts.polygons(1, LABEL_PROPERTY))
        only = 0
        if totals != [0, 0]:
            only = (markers[0].not_(markers[1], db.Region.SamePropertiesConstraint).count()
                    + markers[1].not_(markers[0], db.Region.SamePropertiesConstraint).count())
        rows[key] = tuple(areas[number]) + (totals[0], totals[1], only)
    method = (f"Both top cells were compared flat, in {tiles} tiles of {tile:g} um, and their labels "
              f"hierarchically. A changed label here is a position where the other side has no label with the "
              f"same string, so labels stacked at one position count once.")
    return rows, method


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(str(cell).rjust(width) if column > 2 else str(cell).ljust(width)
                              for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    return text + [rule]


def compare(args):
    start = time.time()
    try:
        if not args.layer_props:
            raise InputError("no --layer-props and no PDK_ROOT")
        names = read_layer_names(args.layer_props)
        if args.lowest not in LEVELS:
            raise InputError(f"--lowest {args.lowest} is not one of {' '.join(LEVELS)}")
        before = read_gds(args.before, args.top)
        after = read_gds(args.after, args.top)
        if abs(before.dbu - after.dbu) > 1e-12:
            raise InputError(f"database units differ: {before.dbu} and {after.dbu} um")
        keys = sorted(set(layer_keys(before)) | set(layer_keys(after)))
        unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
        if unknown:
            raise InputError("not in the kit's layer properties: " + " ".join(unknown))
        unplaced = sorted({names[key] for key in keys if level_of(names[key]) is None})
        if unplaced:
            raise InputError("no level in the layer order for " + " ".join(unplaced))
        if not keys:
            raise InputError("no layers in either file")
        keys.sort(key=lambda key: (LEVELS.index(level_of(names[key])), key))
        read_time = time.time() - start
        method = compare_flat if args.flat else compare_in_windows
        results, description = method(before, after, keys, args.threads, args.tile)
        hashes = [digest(path) for path in (args.before, args.after)]
    except (InputError, RuntimeError) as error:
        print(f"FAIL read: {error}")
        print("MASK LIST FAIL")
        return 2

    # Areas are exact multiples of dbu2
    unit = before.dbu * before.dbu
    lowest = LEVELS.index(args.lowest)
    rows = []
    failures = []
    changed = 0
    for key in keys:
        name = names[key]
        level = level_of(name)
        xor, area_before, area_after, labels_before, labels_after, labels_changed = results[key]
        is_changed = xor > 0 or labels_changed > 0
        changed += is_changed
        rows.append([name, f"{key[0]}/{key[1]}", level, "yes" if is_changed else "no",
                     f"{xor * unit:,.6f}", f"{area_before * unit:,.2f}", f"{area_after * unit:,.2f}",
                     f"{labels_before:,}", f"{labels_after:,}", f"{labels_changed:,}"])
        if is_changed and LEVELS.index(level) < lowest:
            failures.append(f"FAIL {name} ({key[0]}/{key[1]}, level {level}) changed below {args.lowest}: "
                            f"XOR {xor * unit:,.6f} um2, {labels_changed} labels on one side only")
    if not rows:
        print("FAIL read: no rows to report")
        print("MASK LIST FAIL")
        return 2

    verdict = "MASK LIST FAIL" if failures else "MASK LIST PASS"
    summary = (f"{len(rows)} layers compared, {changed} changed, {len(failures)} changed below {args.lowest}, "
               f"the lowest level allowed to change")
    title = f"Mask layers of {args.top}"
    lines = [
        title,
        "=" * len(title),
        "",
        f"Before: {args.before} (SHA-256 {hashes[0]}).",
        f"After: {args.after} (SHA-256 {hashes[1]}).",
        "",
        description,
        "Areas are in um2 after merging the shapes of a layer, and the XOR is the area covered on one side only.",
        "The XOR is exact, but the areas before and after are rounded to 0.01 um2, because a 45-degree edge cut "
        "at a tile border moves them by a few thousandths of a um2.",
        "Labels are GDS texts.",
        "Levels follow the process order " + ", ".join(LEVELS) + ".",
        "Pins, labels and the other datatypes of a layer count at that layer's level, "
        "and markers and outlines count with the base layers.",
        "",
    ]
    lines += table(["Layer", "GDS", "Level", "Changed", "XOR (um2)", "Before (um2)", "After (um2)",
                    "Labels before", "Labels after", "Labels changed"], rows)
    lines += ["", summary + ".", ""] + failures + [verdict]

    try:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"FAIL write: {error}")
        print("MASK LIST FAIL")
        return 2

    for line in failures:
        print(line)
    print(summary)
    print(f"run time {time.time() - start:.0f} s (read {read_time:.0f} s, {args.threads} threads, "
          f"{'flat' if args.flat else 'windows'}), table in {args.out}")
    print(verdict)
    return 1 if failures else 0


def shift(args):
    """Copy of a GDS with one polygon of a layer moved, in the top cell or a cell placed once."""
    try:
        names = read_layer_names(args.layer_props)
        keys = [key for key, name in names.items() if name == args.layer]
        if len(keys) != 1:
            raise InputError(f"{args.layer} names {len(keys)} layer/datatype pairs in {args.layer_props}")
        layout = read_gds(args.source, args.top)
        index = layer_keys(layout).get(keys[0])
        if index is None:
            raise InputError(f"{args.source} has no {args.layer}")
        candidates = sorted((layout.cell(cell).name, cell) for cell, count in placements(layout).items()
                            if count == 1 and not layout.cell(cell).shapes(index).is_empty())
        if not candidates:
            raise InputError(f"no cell placed once with {args.layer} shapes")
        name, cell = candidates[0]
        shapes = sorted((shape for shape in layout.cell(cell).shapes(index).each(POLYGONS)),
                        key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
        if not shapes:
            raise InputError(f"{name} has no polygon on {args.layer}")
        box = shapes[0].dbbox()
        shapes[0].transform(db.DTrans(args.by, 0.0))
        layout.write(args.out)
    except (InputError, RuntimeError, OSError) as error:
        print(f"FAIL shift: {error}")
        return 2
    print(f"moved the {args.layer} shape at {box} of {name} (placed once) by {args.by:g} um in x, "
          f"written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    compare_parser = commands.add_parser("compare", help="compare two GDS files layer by layer")
    compare_parser.add_argument("--before", required=True, help="GDS of the earlier release")
    compare_parser.add_argument("--after", required=True, help="GDS of the later release")
    compare_parser.add_argument("--lowest", required=True, help="lowest level that may change, e.g. mcon")
    compare_parser.add_argument("--out", required=True, help="reStructuredText table to write")
    compare_parser.add_argument("--threads", type=int, default=3)
    compare_parser.add_argument("--tile", type=float, default=300.0, help="tile edge, um")
    compare_parser.add_argument("--flat", action="store_true",
                                help="compare the whole of both layouts flat (slow, a check on the default; "
                                     "labels are counted by position)")

    shift_parser = commands.add_parser("shift", help="copy a GDS with one polygon moved")
    shift_parser.add_argument("--layer", required=True, help="kit name, e.g. li1.drawing")
    shift_parser.add_argument("--by", type=float, default=0.3, help="move in x, um")
    shift_parser.add_argument("source")
    shift_parser.add_argument("out")

    for sub in (compare_parser, shift_parser):
        sub.add_argument("--top", default="kayagum_sar", help="top cell of every file")
        sub.add_argument("--layer-props", default=default_layer_props(), help="the kit's .lyp file")
    args = parser.parse_args()
    return compare(args) if args.command == "compare" else shift(args)


if __name__ == "__main__":
    sys.exit(main())
