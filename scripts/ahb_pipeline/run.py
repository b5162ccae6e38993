#!/usr/bin/env python3
"""Pipelined AHB transfers in the four-state simulator, on a netlist or on RTL."""

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "ahb_pipeline_tb.sv"

# As in the reset X check: kit flops get 1 ns from clock to Q and every
# other cell zero delay, so a netlist's zero-delay clock paths never race
# its data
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
        print(f"ahb-pipeline {args.label}: {message}")
        print(f"AHB PIPELINE FAIL: {args.label}, {message}")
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
    command = shlex.split(args.simulator) + ["-f", "files.f", "--top", "ahb_pipeline_tb", "--seed", "1"]
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    seconds = time.monotonic() - start

    # Verdict: the bench's mismatches and its last line, and a clean exit
    lines = log_path.read_text(errors="replace").splitlines()
    print(f"ahb-pipeline {args.label}: {seconds:.1f} s, log in {log_path}")
    report = [line for line in lines if line.startswith(("MISMATCH ", "AHB pipeline: "))]
    print("\n".join(report))
    verdicts = [line for line in lines if line.startswith(("AHB PIPELINE PASS", "AHB PIPELINE FAIL"))]
    if not verdicts:
        print("\n".join(lines[-10:]))
        fail("no verdict from the bench")
    verdict = verdicts[-1]
    if verdict.startswith("AHB PIPELINE FAIL"):
        print(f"AHB PIPELINE FAIL: {args.label}, {verdict.split(': ', 1)[1]}")
        sys.exit(1)
    if result.returncode != 0:
        print("\n".join(lines[-10:]))
        fail(f"the simulator exited with {result.returncode}, an error or assertion in the log")
    print(f"AHB PIPELINE PASS: {args.label}, {verdict.split(': ', 1)[1]}")


if __name__ == "__main__":
    main()
