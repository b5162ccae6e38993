#!/usr/bin/env python3
"""Wire resistance and capacitance per um at ss, fitted from sign-off's SPEF and the DEF."""

import argparse

import numpy

import defread

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/grade90/flow/final.def")
parser.add_argument("--spef", default="build/signoff/kayagum_sar_90/parasitics/ss_100C_1v60.spef")
parser.add_argument("--cache", default="build/spares/plan/g90.pkl")
args = parser.parse_args()

design = defread.read(args.def_file, args.cache)
units = design["units"]
total = {layer: 0 for layer in defread.LAYERS}
for net in design["nets"].values():
    for layer, length in net["lengths"].items():
        total[layer] += length
print("routed length by layer (um):", {layer: round(length / units) for layer, length in total.items()},
      "total", round(sum(total.values()) / units))

names = {}
caps = {}
resistance = {}
section = None
current = None
with open(args.spef) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            if line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value.replace("\\", "")
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
        if line.startswith("*D_NET"):
            _, key, cap = line.split()
            current = names.get(key, key)
            caps[current] = float(cap)
            resistance[current] = 0.0
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
            section = None
        elif section == "res":
            words = line.split()
            if len(words) == 4:
                resistance[current] += float(words[3])

print(f"SPEF nets {len(caps)}, total wire cap {sum(caps.values()):.3f} pF")

layers = ["met1", "met2", "met3", "met4"]
rows, cap_values, res_values = [], [], []
for name, net in design["nets"].items():
    length = sum(net["lengths"].values())
    if name not in caps or length < 20 * units or net["lengths"]["met5"] or net["lengths"]["li1"]:
        continue
    rows.append([net["lengths"][layer] / units for layer in layers] + [net["vias"]])
    cap_values.append(caps[name] * 1000.0)
    res_values.append(resistance[name])
matrix = numpy.array(rows)
cap_fit = numpy.linalg.lstsq(matrix, numpy.array(cap_values), rcond=None)[0]
res_fit = numpy.linalg.lstsq(matrix, numpy.array(res_values), rcond=None)[0]
print(f"fitted over {len(rows)} nets of 20 um or more")
for index, layer in enumerate(layers):
    print(f"  {layer}: {cap_fit[index]:.4f} fF/um, {res_fit[index]:.3f} ohm/um")
print(f"  per via: {cap_fit[-1]:.4f} fF, {res_fit[-1]:.2f} ohm")

# Nets routed mostly on met2
share = matrix[:, 1] / matrix[:, :4].sum(axis=1)
mostly = share > 0.9
print(f"nets with over 90% on met2: {mostly.sum()}, median {numpy.median(numpy.array(cap_values)[mostly] / matrix[mostly, :4].sum(axis=1)):.4f} fF/um, "
      f"{numpy.median(numpy.array(res_values)[mostly] / matrix[mostly, :4].sum(axis=1)):.3f} ohm/um (vias included)")
allcap = sum(caps.values()) * 1000.0
print(f"design average: {allcap / (sum(total.values()) / units):.4f} fF/um of routed wire")
