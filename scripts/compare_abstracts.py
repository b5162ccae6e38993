#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: size, outline, pins, their layers and shapes."""

import argparse
import re
import sys


def read_abstract(path):
    """The macro's size, class, its OVERLAP outline and every pin's direction, use and shapes."""
    abstract = {"size": None, "class": None, "outline": [], "pins": {}}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words or words[0] == "#":
                continue
            key = words[0]
            if pin is not None:
                if key == "END" and len(words) == 2 and words[1] == pin["name"]:
                    abstract["pins"][pin["name"]] = pin
                    pin = None
                elif key == "PORT":
                    in_port = True
                elif key == "END" and in_port:
                    in_port = False
                    layer = None
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER" and in_port:
                    layer = words[1]
                elif key == "RECT" and in_port:
                    if layer is None:
                        sys.exit(f"{path}:{number}: RECT outside a LAYER")
                    pin["shapes"].add((layer, tuple(round(float(value), 3) for value in words[1:5])))
                elif key.startswith("ANTENNA"):
                    pass
                elif in_port:
                    sys.exit(f"{path}:{number}: unexpected line in a port: {line}")
                elif key not in ("SHAPE",):
                    sys.exit(f"{path}:{number}: unexpected line in pin {pin['name']}: {line}")
                continue
            if key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": set()}
            elif key == "SIZE":
                abstract["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS":
                abstract["class"] = " ".join(words[1:])
            elif key == "OBS":
                in_obs = True
            elif in_obs and key == "LAYER":
                layer = words[1]
            elif in_obs and key == "END":
                in_obs = False
            elif in_obs and layer == "OVERLAP" and key in ("RECT", "POLYGON"):
                abstract["outline"].append(tuple(round(float(value), 3) for value in words[1:]))
    if pin is not None:
        sys.exit(f"{path}: pin {pin['name']} has no END")
    if abstract["size"] is None or not abstract["pins"]:
        sys.exit(f"{path}: no SIZE or no pins")
    return abstract


def compare(reference, candidate):
    faults = []
    for key in ("size", "class"):
        if reference[key] != candidate[key]:
            faults.append(f"{key}: {reference[key]} in the reference, {candidate[key]} here")
    if sorted(reference["outline"]) != sorted(candidate["outline"]):
        faults.append("outline: the OVERLAP shapes differ")
    names = set(reference["pins"]) | set(candidate["pins"])
    for name in sorted(names):
        if name not in candidate["pins"]:
            faults.append(f"pin {name}: missing")
            continue
        if name not in reference["pins"]:
            faults.append(f"pin {name}: not in the reference")
            continue
        old = reference["pins"][name]
        new = candidate["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"pin {name}: {key} {old[key]} in the reference, {new[key]} here")
        if old["shapes"] != new["shapes"]:
            moved = sorted(new["shapes"] - old["shapes"])
            faults.append(f"pin {name}: shapes differ, {moved[:2]} not in the reference")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the abstract that the chip is built around")
    parser.add_argument("candidate", help="the abstract that must drop into its place")
    options = parser.parse_args()
    reference = read_abstract(options.reference)
    candidate = read_abstract(options.candidate)
    faults = compare(reference, candidate)
    shapes = sum(len(pin["shapes"]) for pin in candidate["pins"].values())
    print(f"abstracts: {len(candidate['pins'])} pins, {shapes} pin shapes, size {candidate['size'][0]:g} x "
          f"{candidate['size'][1]:g} um, {len(candidate['outline'])} outline shapes")
    for fault in faults:
        print(f"Mismatch: {fault}")
    if faults:
        print(f"ABSTRACT COMPARE FAIL: {len(faults)} differences")
        return 1
    print("ABSTRACT COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
