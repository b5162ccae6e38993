#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into a plain wire."""
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port} in the module header")
kept = ", ".join(name for name in names if name != port)
text = text[: header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
if count != 1:
    sys.exit(f"{source}: found {count} declarations of output {port}")

open(target, "w").write(text)
