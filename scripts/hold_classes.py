#!/usr/bin/env python3
"""Hold slack and hold buffers of the final layout, by class of path."""

import argparse
import re
import sys
from fnmatch import fnmatch

DOMAINS = ["ring_clk", "hclk", "rx_clk", "port_clk"]

# Port classes by port name, in the order of the tables
PORT_CLASSES = [
    ("rx inputs", ["rx_*"]),
    ("tx outputs", ["tx_*"]),
    ("AXI4-Stream", ["s_axis_*", "m_axis_*"]),
    # hrst_n is timed as an AHB input where the bus side leaves reset with
    # it (release 1.1), and has no hold check elsewhere
    ("AHB", ["ahb_*", "hrst_n"]),
    ("scan chains", ["scan_in*", "scan_out*"]),
]

CLASSES = (["ring_clk to hclk", "hclk to ring_clk", "into the SRAMs", "out of the SRAMs", "scan chains"]
           + [name for name, _ in PORT_CLASSES if name != "scan chains"]
           + ["inside " + domain for domain in DOMAINS])

# Figures that rest on the SRAMs' typical-only view
ESTIMATES = {"into the SRAMs", "out of the SRAMs"}

NEAR_NS = 0.1

# A hold buffer fights setup where the worst setup path through it at ss
# has less than this share of its capture clock's period as slack
FIGHT_SHARE = 0.1


class Unclassified(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_tsv(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise ValueError("%s: no column %s" % (path, ", ".join(missing)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(header)))
            rows.append(dict(zip(header, fields)))
    return rows


def scan_in_pins(liberty):
    """(cell, pin) pairs that the Liberty marks as scan data inputs."""
    found = set()
    cell = pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if 'signal_type' in line and '"test_scan_in"' in line and cell and pin:
                found.add((cell, pin))
    if not found:
        raise ValueError("%s: no pin marked test_scan_in" % liberty)
    return found


def chain_members(path):
    members = set()
    for row in read_tsv(path, ["chain", "instance"]):
        members.add(plain(row["instance"]))
    if not members:
        raise ValueError("%s: no chain members" % path)
    return members


def port_class(port):
    for name, patterns in PORT_CLASSES:
        if any(fnmatch(port, pattern) for pattern in patterns):
            return name
    raise Unclassified("port %s belongs to no interface" % port)


def domain(clock, mode):
    name = clock[len("scan_"):] if mode == "shift" and clock.startswith("scan_") else clock
    if name not in DOMAINS:
        raise Unclassified("clock %s is not one of the four domains" % clock)
    return name


def classify(row, mode, scan_pins, members):
    if row["startpoint_kind"] == "port":
        return port_class(row["startpoint"])
    if row["endpoint_kind"] == "port":
        return port_class(row["endpoint"])
    if row["endpoint_kind"] == "macro":
        return "into the SRAMs"
    instance, _, pin = plain(row["endpoint"]).rpartition("/")
    if (row["endpoint_master"], pin) in scan_pins:
        if instance not in members:
            raise Unclassified("scan data pin of %s, which no chain lists" % instance)
        return "scan chains"
    if row["startpoint_kind"] == "macro":
        return "out of the SRAMs"
    if row["launch_clock"] == "-" or row["capture_clock"] == "-":
        raise Unclassified("unclocked path from %s" % row["startpoint"])
    launch = domain(row["launch_clock"], mode)
    capture = domain(row["capture_clock"], mode)
    if launch == capture:
        return "inside " + launch
    if (launch, capture) in {("ring_clk", "hclk"), ("hclk", "ring_clk")}:
        return "%s to %s" % (launch, capture)
    raise Unclassified("crossing from %s to %s, where hold should be excepted" % (row["launch_clock"], row["capture_clock"]))


def table(headings, rows, widths=None):
    widths = widths or [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def fighting_buffers(sessions, class_of_buffer):
    """Report lines on the hold buffers whose worst setup path at ss has under FIGHT_SHARE of the period."""
    lines = []
    for mode, corner, _, buffers, _ in sessions:
        if corner != "ss":
            continue
        fighting = []
        for row in buffers:
            if row["setup_slack_ns"] == "-":
                continue
            slack = float(row["setup_slack_ns"])
            period = float(row["setup_period_ns"])
            if slack < FIGHT_SHARE * period:
                fighting.append((slack, period, row["buffer"], class_of_buffer.get(row["buffer"], "-")))
        counts = {}
        for _, _, _, name in fighting:
            counts[name] = counts.get(name, 0) + 1
        lines += ["", "%s at ss: %d of %d hold buffers sit on paths with under %d%% of the period as setup slack"
                  % (mode, len(fighting), len(buffers), round(100 * FIGHT_SHARE)), ""]
        if fighting:
            rows = [[name, count] for name, count in sorted(counts.items(), key=lambda item: -item[1])]
            lines += [table(["Class", "Buffers"], rows), ""]
            lines += ["%+.3f ns of %.3f  %s  (%s)" % item for item in sorted(fighting)[:20]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", action="append", required=True, metavar="MODE:CORNER:PREFIX",
                        help="files PREFIX.endpoints.tsv, .buffers.tsv and .cells.tsv of one timer session")
    parser.add_argument("--chains", required=True, help="scan chain list of the flow")
    parser.add_argument("--liberty", required=True, help="cell Liberty that marks the scan data pins")
    parser.add_argument("--limit", type=float, default=8.0, help="hold-buffer budget, percent of standard-cell area")
    parser.add_argument("--label", default="", help="run and commit named in the reports")
    parser.add_argument("--report", required=True, help="hold slack by class")
    parser.add_argument("--buffers", required=True, help="hold buffers by class")
    args = parser.parse_args()

    try:
        scan_pins = scan_in_pins(args.liberty)
        members = chain_members(args.chains)
        sessions = []
        for text in args.session:
            mode, corner, prefix = text.split(":", 2)
            endpoints = read_tsv(prefix + ".endpoints.tsv", ["endpoint", "endpoint_kind", "endpoint_master", "startpoint",
                                                              "startpoint_kind", "launch_clock", "capture_clock", "slack_ns"])
            columns = ["buffer", "master", "area_um2", "endpoints"]
            if corner == "ss":
                columns += ["setup_slack_ns", "setup_period_ns"]
            buffers = read_tsv(prefix + ".buffers.tsv", columns)
            cells = read_tsv(prefix + ".cells.tsv", ["standard_cell_area_um2"])
            if not endpoints:
                raise ValueError("%s.endpoints.tsv: no endpoints" % prefix)
            if len(cells) != 1:
                raise ValueError("%s.cells.tsv: no standard-cell area" % prefix)
            sessions.append((mode, corner, endpoints, buffers, float(cells[0]["standard_cell_area_um2"])))
    except (OSError, ValueError) as error:
        print("hold report: cannot read the inputs: %s" % error)
        return 2

    # Endpoints by class, in every session
    faults = []
    classes_of = {}
    figures = {}
    for mode, corner, endpoints, _, _ in sessions:
        for row in endpoints:
            try:
                name = classify(row, mode, scan_pins, members)
            except Unclassified as reason:
                faults.append("%s/%s %s: %s" % (mode, corner, row["endpoint"], reason))
                continue
            slack = float(row["slack_ns"])
            classes_of.setdefault(plain(row["endpoint"]), []).append((slack, mode, corner, name))
            entry = figures.setdefault((mode, corner, name), {"count": 0, "worst": None, "tns": 0.0, "near": 0})
            entry["count"] += 1
            entry["tns"] += min(slack, 0.0)
            entry["near"] += slack < NEAR_NS
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, row["startpoint"], row["endpoint"])
    if faults:
        print("hold report: %d endpoints fit no class" % len(faults))
        for fault in faults[:20]:
            print("  " + fault)
        return 1

    # Slack tables
    lines = []
    if args.label:
        lines += [args.label, ""]
    lines += ["Hold slack by class of path, worst path of each endpoint. TNS sums the negative slacks, and the last",
              "column counts endpoints under %.1f ns. Classes marked * rest on the SRAMs' typical view (estimates)." % NEAR_NS, ""]
    worst_paths = []
    for mode, corner, _, _, _ in sessions:
        rows = []
        for name in CLASSES:
            entry = figures.get((mode, corner, name))
            label = name + (" *" if name in ESTIMATES else "")
            if entry is None:
                rows.append([label, 0, "-", "-", "-"])
                continue
            rows.append([label, entry["count"], "%+.3f" % entry["worst"][0], "%.3f" % entry["tns"], entry["near"]])
            worst_paths.append((mode, corner, name) + entry["worst"])
        lines += ["%s at %s" % (mode, corner), "",
                  table(["Class", "Endpoints", "Worst (ns)", "TNS (ns)", "Under %.1f ns" % NEAR_NS], rows), ""]
    lines += ["Worst path of each class", ""]
    lines += ["%-5s %-2s %-18s %+.3f  %s -> %s" % row for row in worst_paths]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Hold buffers by the class of the worst endpoint that each reaches,
    # over every mode and corner. The largest standard-cell area read is
    # the base of the share.
    standard = max(area for _, _, _, _, area in sessions)
    groups = {}
    seen = set()
    class_of_buffer = {}
    for _, _, _, buffers, _ in sessions:
        for row in buffers:
            if row["buffer"] in seen:
                continue
            seen.add(row["buffer"])
            timed = [entry for endpoint in row["endpoints"].split() for entry in classes_of.get(plain(endpoint), [])]
            if timed:
                slack, _, corner, name = min(timed)
                modes = sorted({entry[1] for entry in timed if entry[0] < slack + 0.001 and entry[2] == corner})
                binding = "%s, %s" % (corner, modes[0] if len(modes) == 1 else "both modes")
            else:
                name, binding = "no hold check", "-"
            class_of_buffer[row["buffer"]] = name
            group = groups.setdefault(name, {"count": 0, "area": 0.0, "binding": {}})
            group["count"] += 1
            group["area"] += float(row["area_um2"])
            group["binding"][binding] = group["binding"].get(binding, 0) + 1
    rows = []
    total_count = 0
    total_area = 0.0
    for name in CLASSES + ["no hold check"]:
        group = groups.get(name)
        if group is None:
            continue
        binding = "; ".join("%s %d" % item for item in sorted(group["binding"].items(), key=lambda item: -item[1]))
        rows.append([name + (" *" if name in ESTIMATES else ""), group["count"], "%.0f" % group["area"],
                     "%.3f" % (100 * group["area"] / standard), binding])
        total_count += group["count"]
        total_area += group["area"]
    rows.append(["all hold buffers", total_count, "%.0f" % total_area, "%.2f" % (100 * total_area / standard), ""])
    rows.append(["other standard cells", "", "%.0f" % (standard - total_area),
                 "%.2f" % (100 * (standard - total_area) / standard), ""])
    lines = []
    if args.label:
        lines += [args.label, ""]
    lines += ["Cells named hold_buffer_*, by the class of the endpoint with the least hold slack that each one's",
              "output reaches, over both modes and all corners. Share of %.0f um2 of standard cells, against a" % standard,
              "budget of %.1f%%. The last column counts the buffers by the corner and mode of that least slack." % args.limit, "",
              table(["Class", "Buffers", "Area (um2)", "Share (%)", "Least slack at"], rows)]
    lines += fighting_buffers(sessions, class_of_buffer)
    with open(args.buffers, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("hold report: %d sessions, %d endpoints classified, %d hold buffers (%.2f%% of standard cells)"
          % (len(sessions), len(classes_of), total_count, 100 * total_area / standard))
    print("  " + args.report)
    print("  " + args.buffers)
    return 0


if __name__ == "__main__":
    sys.exit(main())
