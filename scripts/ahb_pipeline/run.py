#!/usr/bin/env python3
"""Pipelined AHB transfers in the four-state simulator, on a netlist or on RTL."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "sim"))
import fourstate  # noqa: E402

BENCH = Path(__file__).resolve().parent / "ahb_pipeline_tb.sv"


def main():
    args = fourstate.bench_arguments(__doc__)
    lines, returncode = fourstate.run_bench(args, BENCH, "ahb_pipeline_tb", "ahb-pipeline")

    # Verdict: the bench's mismatches and its last line, and a clean exit
    report = [line for line in lines if line.startswith(("MISMATCH ", "AHB pipeline: "))]
    print("\n".join(report))
    verdicts = [line for line in lines if line.startswith(("AHB PIPELINE PASS", "AHB PIPELINE FAIL"))]
    if not verdicts:
        print("\n".join(lines[-10:]))
        fourstate.fail("ahb-pipeline", args.label, "no verdict from the bench")
    verdict = verdicts[-1]
    if verdict.startswith("AHB PIPELINE FAIL"):
        print(f"AHB PIPELINE FAIL: {args.label}, {verdict.split(': ', 1)[1]}")
        sys.exit(1)
    if returncode != 0:
        print("\n".join(lines[-10:]))
        fourstate.fail("ahb-pipeline", args.label, f"the simulator exited with {returncode}, an error or assertion in the log")
    print(f"AHB PIPELINE PASS: {args.label}, {verdict.split(': ', 1)[1]}")


if __name__ == "__main__":
    main()
