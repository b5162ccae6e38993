#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain of the chain list."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__se?df\w+)\s+(\S+)\s*\(")
CHAINS = 16
BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"

# The kit's flops get 1 ns from clock to Q and every other cell stays at
# zero delay, so the zero-delay clock paths can never race the chain data.
MODEL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]


def fail(message):
    print(f"scan-shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def read_chains(path):
    chains = defaultdict(list)
    domains = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["chain", "position", "domain", "instance"]:
            fail(f"{path} does not start with the chain list header")
        for line in table:
            chain, position, domain, instance = line.rstrip("\n").split("\t")
            chain = int(chain)
            if int(position) != len(chains[chain]):
                fail(f"chain {chain} skips to position {position} in {path}")
            chains[chain].append(instance.replace("\\", ""))
            domains[chain] = domain
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains, domains


def netlist_scan_flops(path):
    flops = set()
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if match:
                flops.add(match.group(2).lstrip("\\"))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="chain list from the flow")
    parser.add_argument("--out", required=True, type=Path, help="build folder of this run")
    parser.add_argument("--simulator", default="", help="four-state simulator command")
    parser.add_argument("--spares", help="name prefix of spare flops, which stay off the chains")
    parser.add_argument("models", nargs="+", type=Path, help="cell and SRAM models")
    args = parser.parse_args()

    if not args.simulator.strip():
        fail("no four-state simulator given (SIM_FOURSTATE)")
    for path in [args.netlist, args.chains, BENCH, *args.models]:
        if not path.is_file():
            fail(f"{path} is missing")

    # Chain list against the netlist
    chains, domains = read_chains(args.chains)
    listed = {flop for flops in chains.values() for flop in flops}
    flops = netlist_scan_flops(args.netlist)
    spares = {flop for flop in flops if args.spares and flop.startswith(args.spares)}
    if args.spares and not spares:
        fail(f"no spare flops named {args.spares}* in {args.netlist}")
    if spares:
        print(f"scan-shift: {len(spares)} spare flops of {args.netlist} stay off the chains")
        flops -= spares
    if listed - flops:
        fail(f"{len(listed - flops)} listed flops are not in {args.netlist}, "
             f"for example {sorted(listed - flops)[0]}")
    if flops - listed:
        fail(f"{len(flops - listed)} scan flops of {args.netlist} are on no chain, "
             f"for example {sorted(flops - listed)[0]}")

    # Bench inputs
    args.out.mkdir(parents=True, exist_ok=True)
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    (args.out / "chain_lengths.svh").write_text(
        f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    files = [*MODEL_DEFINES, f"+incdir+{args.out.resolve()}",
             *[str(path.resolve()) for path in args.models],
             str(args.netlist.resolve()), str(BENCH)]
    (args.out / "files.f").write_text("\n".join(files) + "\n")

    # Simulation
    log_path = args.out / "sim.log"
    command = shlex.split(args.simulator) + ["-f", "files.f", "--top", "scan_shift_tb", "--seed", "1"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    # Verdict: the bench's table and its last line, and a clean exit
    lines = log_path.read_text(errors="replace").splitlines()
    rows = [line for line in lines if re.match(r"^\s*\d+\s+\d+\s+-?\d+\s+\d+\s+\d+\s+(pass|FAIL)", line)]
    print(f"scan-shift: {args.netlist}, {len(listed)} flops, {seconds:.1f} s, log in {log_path}")
    header = next((line for line in lines if line.startswith("chain  listed")), None)
    if header:
        print(f"{header}  domain")
    for row in rows:
        print(f"{row}  {domains[int(row.split()[0])]}")
    failed = [row.split()[0] for row in rows if "FAIL" in row]
    passed = any(line.startswith("SCAN SHIFT PASS") for line in lines)
    if result.returncode != 0 or not passed or len(rows) != CHAINS or failed:
        if len(rows) != CHAINS:
            print(f"scan-shift: the bench reported {len(rows)} of {CHAINS} chains, exit code {result.returncode}")
            print("\n".join(lines[-10:]))
        print(f"SCAN SHIFT FAIL: chains {' '.join(failed) if failed else 'unknown'}")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
