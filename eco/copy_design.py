#!/usr/bin/env python3
"""Writes the ECO copy's design.json: every file of the copy is named from the project's root."""

import json
import sys
from pathlib import Path

# Keys whose files are in the copy. The specification and the flow stay
# where they are.
COPIED = ("rtl/", "tb/", "model/", "constraints/", "tests/")


def relocate(value, folder):
    if isinstance(value, str) and value.startswith(COPIED):
        return f"{folder}/{value}"
    if isinstance(value, list):
        return [relocate(item, folder) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, folder) for key, item in value.items()}
    return value


def main():
    design = json.loads(Path(sys.argv[1]).read_text())
    folder = sys.argv[2].rstrip("/")
    copy = relocate(design, folder)
    for path in copy["files"] + copy["bench"]["files"] + copy["bench"]["data"]:
        if not Path(path).is_file():
            sys.exit(f"copy_design: {path} is missing from the copy")
    print(json.dumps(copy, indent=2))


if __name__ == "__main__":
    main()
