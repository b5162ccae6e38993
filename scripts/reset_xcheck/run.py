#!/usr/bin/env python3
"""Four-state reset simulation: no control output may be unknown after reset."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "sim"))
import fourstate  # noqa: E402

BENCH = Path(__file__).resolve().parent / "reset_xcheck_tb.sv"


def main():
    args = fourstate.bench_arguments(__doc__)
    lines, returncode = fourstate.run_bench(args, BENCH, "reset_xcheck_tb", "reset-xcheck")

    # Verdict: the bench's table and its last line, and a clean exit
    table = [line for line in lines
             if line.startswith(("Resets released", "output ")) or re.match(r"^[a-z]\S*\s.*\s(pass|FAIL.*)$", line)]
    print("\n".join(table))
    failed = [line.split()[0] for line in table if re.search(r"\sFAIL", line)]
    passed = any(line.startswith("RESET XCHECK PASS") for line in lines)
    if returncode != 0 or not passed or failed:
        if not table:
            print("\n".join(lines[-10:]))
        if failed:
            reason = " ".join(failed)
        elif not passed:
            reason = "no verdict from the bench"
        else:
            reason = f"the simulator exited with {returncode}, an error or assertion in the log"
        print(f"RESET XCHECK FAIL: {args.label}, {reason}")
        sys.exit(1)
    print(f"RESET XCHECK PASS: {args.label}")


if __name__ == "__main__":
    main()
