"""Runs a netlist bench in the four-state simulator, on a netlist or on RTL."""

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

SIM_DIR = Path(__file__).resolve().parent

# The kit's flops get 1 ns from clock to Q and every other cell stays at
# zero delay, so the zero-delay clock paths of a netlist can never race its
# data. The RTL instantiates no kit flop, so the setting does not touch it.
MODEL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]


def missing_inputs(simulator, bench, models, design):
    """What stops the run before it starts, or None."""
    if not simulator.strip():
        return "no four-state simulator given (SIM_FOURSTATE)"
    for path in [bench, SIM_DIR / "bench_clocks.sv", SIM_DIR / "block_pins.svh", *models, *design]:
        if not path.is_file():
            return f"{path} is missing"
    return None


def simulate(simulator, bench, top, models, design, out):
    """Runs the bench in OUT and returns the log's lines, the exit code, the seconds and the log's path."""
    out.mkdir(parents=True, exist_ok=True)
    files = [*MODEL_DEFINES, f"+incdir+{SIM_DIR}",
             *[str(path.resolve()) for path in list(models) + list(design)],
             str(SIM_DIR / "bench_clocks.sv"), str(bench)]
    (out / "files.f").write_text("\n".join(files) + "\n")
    log_path = out / "sim.log"
    command = shlex.split(simulator) + ["-f", "files.f", "--top", top, "--seed", "1"]
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            returncode = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        log_path.write_text(f"the simulator did not start: {error}\n")
        returncode = 127
    seconds = time.monotonic() - start
    return log_path.read_text(errors="replace").splitlines(), returncode, seconds, log_path


def bench_arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--label", required=True, help="what is simulated, for the report")
    parser.add_argument("--design", required=True, nargs="+", type=Path, help="netlist, or RTL files in order")
    parser.add_argument("--models", required=True, nargs="+", type=Path, help="cell and SRAM models")
    parser.add_argument("--out", required=True, type=Path, help="build folder of this run")
    parser.add_argument("--simulator", default="", help="four-state simulator command")
    return parser.parse_args()


def fail(check, label, message):
    print(f"{check} {label}: {message}")
    print(f"{check.replace('-', ' ').upper()} FAIL: {label}, {message}")
    sys.exit(1)


def run_bench(args, bench, top, check):
    """Runs the bench, or prints CHECK's failure and exits when it cannot start."""
    problem = missing_inputs(args.simulator, bench, args.models, args.design)
    if problem:
        fail(check, args.label, problem)
    lines, returncode, seconds, log_path = simulate(args.simulator, bench, top, args.models, args.design, args.out)
    print(f"{check} {args.label}: {seconds:.1f} s, log in {log_path}")
    return lines, returncode
