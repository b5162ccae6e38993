#!/usr/bin/env python3
"""Four-state reset simulation: no control output may be unknown after reset."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "reset_xcheck_tb.sv"

# The kit's flops get 1 ns from clock to Q and every other cell stays at
# zero delay, so the zero-delay clock paths of a netlist can never race its
# data. The RTL instantiates no kit flop, so the setting does not touch it.
MODEL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="what is simulated, for the report")
    parser.add_argument("--design", required=True, nargs="+", type=Path, help="netlist, or RTL files in order")
    parser.add_argument("--models", required=True, nargs="+", type=Path, help="cell and SRAM models")
    parser.add_argument("--out", required=True, type=Path, help="build folder of this run")
    parser.add_argument("--simulator", default="", help="four-state simulator command")
    args = parser.parse_args()

    def fail(message):
        print(f"reset-xcheck {args.label}: {message}")
        print(f"RESET XCHECK FAIL: {args.label}")
        sys.exit(1)

    if not args.simulator.strip():
        fail("no four-state simulator given (SIM_FOURSTATE)")
    for path in [BENCH, *args.models, *args.design]:
        if not path.is_file():
            fail(f"{path} is missing")

    # Simulation
    args.out.mkdir(parents=True, exist_ok=True)
    files = [*MODEL_DEFINES, *[str(path.resolve()) for path in args.models + args.design], str(BENCH)]
    (args.out / "files.f").write_text("\n".join(files) + "\n")
    log_path = args.out / "sim.log"
    command = shlex.split(args.simulator) + ["-f", "files.f", "--top", "reset_xcheck_tb", "--seed", "1"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    # Verdict: the bench's table and its last line, and a clean exit
    lines = log_path.read_text(errors="replace").splitlines()
    print(f"reset-xcheck {args.label}: {seconds:.1f} s, log in {log_path}")
    table = [line for line in lines
             if line.startswith(("Resets released", "output ")) or re.match(r"^[a-z]\S*\s.*\s(pass|FAIL.*)$", line)]
    print("\n".join(table))
    failed = [line.split()[0] for line in table if re.search(r"\sFAIL", line)]
    passed = any(line.startswith("RESET XCHECK PASS") for line in lines)
    if result.returncode != 0 or not passed or failed:
        if not table:
            print("\n".join(lines[-10:]))
        if failed:
            reason = " ".join(failed)
        elif not passed:
            reason = "no verdict from the bench"
        else:
            reason = f"the simulator exited with {result.returncode}, an error or assertion in the log"
        print(f"RESET XCHECK FAIL: {args.label}, {reason}")
        sys.exit(1)
    print(f"RESET XCHECK PASS: {args.label}")


if __name__ == "__main__":
    main()
