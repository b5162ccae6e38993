"""Runs a netlist bench in the four-state simulator, on a netlist or on RTL."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SIM_DIR = Path(__file__).resolve().parent

# A bench runs in seconds. One that hangs is stopped and fails.
TIMEOUT_SECONDS = 600

# The kit's flops get 1 ns from clock to Q and every other cell stays at
# zero delay, so the zero-delay clock paths of a netlist can never race its
# data. The RTL instantiates no kit flop, so the setting does not touch it.
MODEL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]


def missing_inputs(simulator, bench, models, design, inputs=()):
    """What stops the run before it starts, or None."""
    if not simulator.strip():
        return "no four-state simulator given (SIM_FOURSTATE)"
    for path in [bench, SIM_DIR / "bench_clocks.sv", SIM_DIR / "block_pins.svh", *models, *design, *inputs]:
        if not path.is_file():
            return f"{path} is missing"
    return None


def write_top(path, bench_top, parameters, sdf):
    """A top module that gives the bench its parameters and, for a timing run, puts the SDF's delays on the block."""
    overrides = ", ".join(f".{name}({value})" for name, value in parameters.items())
    lines = ["`timescale 1ns / 1ps", "", f"module {bench_top}_run;", "", f"  {bench_top} #({overrides}) bench ();"]
    if sdf:
        lines += ["", "  initial begin", f'    $sdf_annotate("{Path(sdf).resolve()}", bench.dut, , "sdf.log", "MAXIMUM");',
                  "  end"]
    path.write_text("\n".join(lines + ["", "endmodule", ""]))


def simulate(simulator, bench, top, models, design, out, parameters, options=(), defines=MODEL_DEFINES, sdf=None):
    """Runs the bench in OUT and returns the log's lines, the exit code, the seconds and the log's path."""
    out.mkdir(parents=True, exist_ok=True)
    write_top(out / "top.sv", top, parameters, sdf)
    files = [*defines, f"+incdir+{SIM_DIR}",
             *[str(path.resolve()) for path in list(models) + list(design)],
             str(SIM_DIR / "bench_clocks.sv"), str(bench), str((out / "top.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    log_path = out / "sim.log"
    command = shlex.split(simulator) + ["-f", "files.f", "--top", f"{top}_run", "--seed", "1", *options]
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            returncode = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=TIMEOUT_SECONDS).returncode
    except OSError as error:
        log_path.write_text(f"the simulator did not start: {error}\n")
        returncode = 127
    except subprocess.TimeoutExpired:
        with open(log_path, "a") as log:
            log.write(f"\nthe simulator was stopped after {TIMEOUT_SECONDS} s\n")
        returncode = 124
    seconds = time.monotonic() - start
    return log_path.read_text(errors="replace").splitlines(), returncode, seconds, log_path


def id_value(text):
    if not re.fullmatch(r"[0-9A-Fa-f]{8}", text):
        raise argparse.ArgumentTypeError(f"{text} is not 8 hex digits")
    return text.upper()


def bench_parser(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--label", required=True, help="what is simulated, for the report")
    parser.add_argument("--design", required=True, nargs="+", type=Path, help="netlist, or RTL files in order")
    parser.add_argument("--models", required=True, nargs="+", type=Path, help="cell and SRAM models")
    parser.add_argument("--out", required=True, type=Path, help="build folder of this run")
    parser.add_argument("--simulator", default="", help="four-state simulator command")
    parser.add_argument("--id-value", required=True, type=id_value,
                        help="value that a read of ID must return on this level, 8 hex digits")
    return parser


def bench_arguments(description):
    return bench_parser(description).parse_args()


def fail(check, label, message):
    print(f"{check} {label}: {message}")
    print(f"{check.replace('-', ' ').upper()} FAIL: {label}, {message}")
    sys.exit(1)


def run_bench(args, bench, top, check, parameters=None, options=(), defines=MODEL_DEFINES, sdf=None):
    """Runs the bench, or prints CHECK's failure and exits when it cannot start."""
    problem = missing_inputs(args.simulator, bench, args.models, args.design, [sdf] if sdf else [])
    if problem:
        fail(check, args.label, problem)
    parameters = {"ID_VALUE": f"32'h{args.id_value}", **(parameters or {})}
    lines, returncode, seconds, log_path = simulate(args.simulator, bench, top, args.models, args.design, args.out,
                                                    parameters, options, defines, sdf)
    print(f"{check} {args.label}: {seconds:.1f} s, log in {log_path}")
    return lines, returncode
