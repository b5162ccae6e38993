#!/usr/bin/env python3
"""Pipelined AHB transfers in the four-state simulator, on a netlist or on RTL."""

import re
import shlex
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "sim"))
import fourstate  # noqa: E402

BENCH = Path(__file__).resolve().parent / "ahb_pipeline_tb.sv"
TOP = "ahb_pipeline_tb"
CHECK = "ahb-pipeline"
TIMING_CHECKS = "timing_checks.tsv"
NETLIST_INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\)")
SDF_ZERO_DELAY = re.compile(r"^\s*\(IOPATH (?:\([^()]*\)|\S+) \S+ (?:\((?:0(?:\.0*)?::0(?:\.0*)?)?\)\s*)+\)$")
# Kit cells without timing arcs, which an SDF leaves out
NO_ARCS = re.compile(r"^sky130_fd_sc_hd__(tapvpwrvgnd|diode|conb|fill|decap)_")


def level_timing(path, label):
    """The ring_clk period and the ahb_* input and output delays ([min, max]) of a limits file, in ns."""
    try:
        limits = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fourstate.fail(CHECK, label, f"cannot read {path}: {error}")
    timing = limits.get("timing", {})
    periods = {}
    for name in ("ring_clk", "hclk"):
        clocks = [clock for clock in timing.get("clock", []) if clock.get("name") == name]
        if len(clocks) != 1 or not isinstance(clocks[0].get("period_ns"), (int, float)):
            fourstate.fail(CHECK, label, f"{path} has no single [[timing.clock]] {name} with period_ns")
        periods[name] = float(clocks[0]["period_ns"])
    # The bench makes hclk from ring_clk, as the chip's clock generator does
    if abs(periods["hclk"] - 2 * periods["ring_clk"]) > 0.002:
        fourstate.fail(CHECK, label, f"hclk in {path} is {periods['hclk']} ns, not twice ring_clk's {periods['ring_clk']} ns")
    ports = [port for port in timing.get("port", []) if port.get("name") == "ahb_*"]
    if len(ports) != 1:
        fourstate.fail(CHECK, label, f"{path} has {len(ports)} [[timing.port]] entries named ahb_*, not one")
    budgets = []
    for key in ("input_ns", "output_ns"):
        value = ports[0].get(key)
        if not (isinstance(value, list) and len(value) == 2 and all(isinstance(number, (int, float)) for number in value)):
            fourstate.fail(CHECK, label, f"ahb_* in {path} has no {key} = [min, max]")
        budgets.append([float(number) for number in value])
    return periods["ring_clk"], budgets


def unannotated(netlists, sdf):
    """Instances of the netlists with timing arcs that the SDF does not name, as a sorted list, and the number
    of the SDF's delay rows that hold zero."""
    timed = set()
    zero_rows = 0
    with open(sdf) as delays:
        for line in delays:
            match = SDF_INSTANCE.match(line)
            if match:
                timed.add(match.group(1).replace("\\", ""))
            elif SDF_ZERO_DELAY.match(line):
                zero_rows += 1
    missing = []
    for netlist in netlists:
        with open(netlist) as text:
            for line in text:
                match = NETLIST_INSTANCE.match(line)
                if match and not NO_ARCS.match(match.group(1)):
                    name = match.group(2).lstrip("\\")
                    if name not in timed:
                        missing.append(name)
    return sorted(missing), zero_rows


def timing_problems(out, netlists, sdf):
    """Why a timing run cannot be trusted or failed its timing checks, as a list."""
    problems = []
    missing, zero_rows = unannotated(netlists, sdf)
    if missing:
        problems.append(f"{len(missing)} instances have no delays in the SDF, as {missing[0]}")
    # A zero row is an arc that the timer left out, which would switch at
    # once in the simulation
    if zero_rows:
        problems.append(f"{zero_rows} delay rows of the SDF hold zero")
    report = out / TIMING_CHECKS
    if not report.is_file():
        problems.append(f"no list of timing-check misses ({TIMING_CHECKS}) from the simulator")
        return problems
    misses = report.read_text().splitlines()[1:]
    if misses:
        first = " ".join(misses[0].split())
        problems.append(f"{len(misses)} timing-check violations, the first: {first}")
    return problems


def main():
    parser = fourstate.bench_parser(__doc__)
    parser.add_argument("--limits", required=True, type=Path,
                        help="the level's limits file: clock periods, and the ahb_* budgets that place the input "
                             "changes and the output sample point")
    parser.add_argument("--sdf", type=Path,
                        help="delays of the netlist: the kit cells then run with their timing models and checks")
    parser.add_argument("--hclk-arrival", type=float,
                        help="with --sdf, the mean hclk arrival at the registers in ns, from which the port budgets count")
    parser.add_argument("--timing-options", default="",
                        help=f"with --sdf, the simulator options that make timing checks act and list their misses "
                             f"in {TIMING_CHECKS} (SIM_FOURSTATE_TIMING)")
    args = parser.parse_args()
    if bool(args.sdf) != (args.hclk_arrival is not None):
        fourstate.fail(CHECK, args.label, "--sdf and --hclk-arrival go together")
    if args.sdf and not args.timing_options.strip():
        fourstate.fail(CHECK, args.label, "no timing-check options given (SIM_FOURSTATE_TIMING)")

    # Drive and sample points. Unit-delay and RTL runs have no delays to
    # time, so their clock arrives with the edge at the pin and their inputs
    # change at once at the latest input time.
    ring_period, ((input_min, input_max), (_, output_max)) = level_timing(args.limits, args.label)
    if not args.sdf:
        input_min = input_max
    parameters = {"RING_PERIOD": ring_period, "HCLK_ARRIVAL": args.hclk_arrival or 0.0, "INPUT_MIN": input_min,
                  "INPUT_MAX": input_max, "OUTPUT_MAX": output_max}
    if args.sdf:
        (args.out / TIMING_CHECKS).unlink(missing_ok=True)
        lines, returncode = fourstate.run_bench(args, BENCH, TOP, CHECK, parameters, shlex.split(args.timing_options),
                                                defines=[], sdf=args.sdf)
    else:
        lines, returncode = fourstate.run_bench(args, BENCH, TOP, CHECK, parameters)

    # Verdict: the bench's mismatches, its summary and its last line, the
    # timing checks, and a clean exit
    report = [line for line in lines
              if line.startswith(("Timing: ", "MISMATCH ", "BENCH ERROR ", "AHB pipeline: ", "AHB pipeline group "))]
    print("\n".join(report))
    problems = timing_problems(args.out, args.design, args.sdf) if args.sdf else []
    for problem in problems:
        print(f"{CHECK} {args.label}: {problem}")
    verdicts = [line for line in lines if line.startswith(("AHB PIPELINE PASS", "AHB PIPELINE FAIL"))]
    if not verdicts:
        print("\n".join(lines[-10:]))
        fourstate.fail(CHECK, args.label, "no verdict from the bench")
    verdict = verdicts[-1]
    if verdict.startswith("AHB PIPELINE FAIL"):
        print(f"AHB PIPELINE FAIL: {args.label}, {verdict.split(': ', 1)[1]}")
        sys.exit(1)
    if problems:
        print(f"AHB PIPELINE FAIL: {args.label}, {'; '.join(problems)}")
        sys.exit(1)
    if returncode != 0:
        print("\n".join(lines[-10:]))
        fourstate.fail(CHECK, args.label, f"the simulator exited with {returncode}, an error or assertion in the log")
    print(f"AHB PIPELINE PASS: {args.label}, {verdict.split(': ', 1)[1]}")


if __name__ == "__main__":
    main()
