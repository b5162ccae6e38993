#!/usr/bin/env python3
"""Insertion delay and skew of each clock tree, and the ring_clk to hclk gap."""

import argparse
import collections
import csv
import os
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DOMAINS = ["ring_clk", "hclk", "rx_clk", "port_clk"]


def pairs(values, what):
    result = {}
    for value in values:
        name, _, rest = value.partition("=")
        if not rest:
            sys.exit("clock_targets: %s wants NAME=VALUE, got %s" % (what, value))
        result[name] = rest
    return result


def run_tool(args, mode, sdc, corner, liberty, rules, table):
    env = dict(os.environ)
    env.update({
        "LATENCY_DB": os.path.abspath(args.db),
        "LATENCY_SDC": os.path.abspath(sdc),
        "LATENCY_LIBERTY": " ".join(os.path.abspath(path) for path in [liberty] + args.macro_liberty),
        "LATENCY_LEF": " ".join(os.path.abspath(path) for path in args.lef),
        "LATENCY_PARASITICS": args.parasitics,
        "LATENCY_RULES": os.path.abspath(rules) if rules else "",
        "LATENCY_OUT": os.path.abspath(table),
    })
    log = os.path.join(args.out, "%s_%s.log" % (mode, corner))
    command = shlex.split(args.tool) + [os.path.join(HERE, "clock_latencies.tcl")]
    with open(log, "w") as handle:
        status = subprocess.call(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(table):
        print("clock_targets: the timer failed on %s at %s, see %s" % (mode, corner, log))
        return False
    return True


# Shift mode names the four trees scan_ring_clk and so on
def domain_of(clock):
    if clock.startswith("scan_") and clock[5:] in DOMAINS:
        return clock[5:]
    return clock


def read_table(path):
    latencies = collections.defaultdict(list)
    slews = collections.defaultdict(float)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            domain = domain_of(row["clock"])
            latencies[domain].append(float(row["latency_ns"]))
            if row.get("slew_ns"):
                slews[domain] = max(slews[domain], float(row["slew_ns"]))
    return latencies, slews


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", help="routed or post-tree database (.odb) or DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, for a DEF")
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC")
    parser.add_argument("--corner", action="append", default=[], help="NAME=standard-cell Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[], help="SRAM Liberty, in every corner")
    parser.add_argument("--rules", action="append", default=[], help="CORNER=extraction rules")
    parser.add_argument("--parasitics", choices=["extract", "placement"], default="extract")
    parser.add_argument("--tool", help="place-and-route command that runs a Tcl script")
    parser.add_argument("--latencies", help="folder of MODE_CORNER.tsv tables, in place of a timer run")
    parser.add_argument("--out", default="build/flow/clock_targets")
    parser.add_argument("--insertion", type=float, default=3.5)
    parser.add_argument("--skew", type=float, default=0.6)
    parser.add_argument("--gap", type=float, default=0.3)
    parser.add_argument("--reference", default="ring_clk")
    parser.add_argument("--matched", default="hclk")
    parser.add_argument("--gap-mode", default="func")
    args = parser.parse_args()

    modes = pairs(args.mode, "--mode")
    corners = pairs(args.corner, "--corner")
    rules = pairs(args.rules, "--rules")
    if not modes or not corners:
        print("FAIL clock targets: no mode or corner given")
        return 2
    os.makedirs(args.out, exist_ok=True)

    tables = {}
    for mode, sdc in modes.items():
        for corner, liberty in corners.items():
            if args.latencies:
                table = os.path.join(args.latencies, "%s_%s.tsv" % (mode, corner))
            else:
                table = os.path.join(args.out, "%s_%s.tsv" % (mode, corner))
                if os.path.exists(table):
                    os.remove(table)
                if not args.tool or not args.db:
                    print("FAIL clock targets: --tool and --db are needed without --latencies")
                    return 2
                if args.parasitics == "extract" and corner not in rules:
                    print("FAIL clock targets: no extraction rules for %s" % corner)
                    return 2
                if not run_tool(args, mode, sdc, corner, liberty, rules.get(corner), table):
                    print("FAIL clock targets: could not run")
                    return 2
            if not os.path.exists(table):
                print("FAIL clock targets: no table %s" % table)
                return 2
            tables[mode, corner] = read_table(table)

    if args.latencies:
        source = "tables in %s" % args.latencies
    elif args.parasitics == "extract":
        source = "extracted parasitics"
    else:
        source = "placement estimates"
    print("Clock latency in ns, from %s, without OCV derates. Slew is the largest at a sink, for reference." % source)
    print("%-6s %-6s %-9s %6s %7s %7s %7s %7s %7s" % ("mode", "corner", "domain", "sinks", "min", "mean", "max", "skew", "slew"))

    faults = []
    worst = {"insertion": 0.0, "skew": 0.0, "gap": 0.0}
    for (mode, corner), (latencies, slews) in tables.items():
        for domain in DOMAINS:
            values = latencies.get(domain)
            if not values:
                faults.append("%s/%s/%s has no sinks" % (mode, corner, domain))
                continue
            low, high = min(values), max(values)
            mean = sum(values) / len(values)
            skew = high - low
            print("%-6s %-6s %-9s %6d %7.3f %7.3f %7.3f %7.3f %7.3f" % (
                mode, corner, domain, len(values), low, mean, high, skew, slews.get(domain, 0.0)))
            worst["insertion"] = max(worst["insertion"], high)
            worst["skew"] = max(worst["skew"], skew)
            if high > args.insertion:
                faults.append("%s/%s/%s insertion %.3f ns" % (mode, corner, domain, high))
            if skew > args.skew:
                faults.append("%s/%s/%s skew %.3f ns" % (mode, corner, domain, skew))
        for clock in latencies:
            if clock not in DOMAINS:
                faults.append("%s/%s: %d sinks on clock %s, which is no domain" % (mode, corner, len(latencies[clock]), clock))
        if mode == args.gap_mode:
            reference = latencies.get(args.reference)
            matched = latencies.get(args.matched)
            if reference and matched:
                gap = sum(reference) / len(reference) - sum(matched) / len(matched)
                print("%-6s %-6s %s mean minus %s mean: %+.3f ns" % (mode, corner, args.reference, args.matched, gap))
                worst["gap"] = max(worst["gap"], abs(gap))
                if abs(gap) > args.gap:
                    faults.append("%s/%s %s to %s gap %+.3f ns" % (mode, corner, args.reference, args.matched, gap))

    figures = "insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %s to %s gap %.3f ns (limit %.1f), %d modes x %d corners" % (
        worst["insertion"], args.insertion, worst["skew"], args.skew, args.reference, args.matched,
        worst["gap"], args.gap, len(modes), len(corners))
    if faults:
        for fault in faults:
            print("  " + fault)
        print("FAIL clock targets: %s" % figures)
        return 1
    print("PASS clock targets: %s" % figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
