#!/usr/bin/env python3
"""Worst setup-side and hold-side slack of a sign-off report, by mode and corner.

The setup side takes the setup, output setup and recovery items, the hold
side the hold, output hold and removal items, so that each figure is the
sign-off command's own worst of all its checks."""

import argparse
import json
import re
import sys

SIDES = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="report.json of sign-off runs")
    args = parser.parse_args()
    for path in args.reports:
        with open(path) as handle:
            report = json.load(handle)
        items = report["checks"]["slack"]["items"]
        worst = {}
        for item in items:
            kind, mode, corner = item["name"].split("/")
            side = next((side for side, kinds in SIDES.items() if kind in kinds), None)
            if side is None:
                continue
            match = re.match(r"(-?[\d.]+) ns", item["text"])
            if not match:
                sys.exit(f"slack_table: cannot read {item['name']}: {item['text']}")
            key = (side, mode, corner.split("_")[0])
            value = float(match.group(1))
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, kind)
        if not worst:
            sys.exit(f"slack_table: no slack items in {path}")
        print(f"{report['name']} ({report['verdict'] if 'verdict' in report else '?'}):")
        for key in sorted(worst):
            value, kind = worst[key]
            print(f"  {key[0]:5} {key[1]:5} {key[2]}  {value:+.3f} ns  ({kind})")


if __name__ == "__main__":
    main()
