#!/usr/bin/env python3
"""ID change on the 90 MHz grade's netlist: read_data D drivers and the ID decode net."""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
from logic import Simulator, WORDS
from netlist import Netlist, read_liberty

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/grade90/flow/final.v")
parser.add_argument("--liberty", default=os.path.join(KIT, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib"))
parser.add_argument("--bits", default="0,1")
parser.add_argument("--seeds", default="1,2,3")
args = parser.parse_args()

cells = read_liberty(args.liberty)
netlist = Netlist(args.netlist, cells)
bits = [int(bit) for bit in args.bits.split(",")]

# D pins of read_data and their drivers
flops = {}
for name, (master, pins) in netlist.insts.items():
    if name.startswith("u_ahb_regs.read_data["):
        index = int(name.split("[")[1].split("]")[0])
        flops[index] = (name, master, pins)
for bit in bits:
    name, master, pins = flops[bit]
    net = pins["D"]
    driver = netlist.drivers.get(net)
    driver_master = netlist.insts[driver[0]][0] if driver and driver[0] else "port"
    print(f"read_data[{bit}] {master} D={net} driven by {driver[0]}/{driver[1]} {driver_master}")
    inputs = netlist.input_pins(driver[0])
    for pin, input_net in inputs:
        source = netlist.drivers.get(input_net)
        source_master = netlist.insts[source[0]][0] if source and source[0] else "port"
        print(f"    {pin} <- {input_net} ({source[0] if source else '?'}/{source[1] if source else '?'} {source_master})")

# Decode of an ID read: haddr[11:2] all zero. hit_counter is false there.
haddr = [f"ahb_haddr[{bit}]" for bit in range(2, 12)]
candidates = None
for seed in [int(seed) for seed in args.seeds.split(",")]:
    simulator = Simulator(seed)
    values = simulator.run(netlist)
    zero = numpy.zeros(WORDS, dtype=numpy.uint64)
    target = ~zero
    for port in haddr:
        target = target & ~values[port]
    hits = sum(bin(int(word)).count("1") for word in target)
    found = {net for net, words in values.items() if numpy.array_equal(words, target)}
    inverted = {net for net, words in values.items() if numpy.array_equal(words, ~target)}
    now = {("true", net) for net in found} | {("inverted", net) for net in inverted}
    candidates = now if candidates is None else candidates & now
    print(f"seed {seed}: {hits} of {WORDS * 64} patterns are ID reads, {len(found)} nets equal, {len(inverted)} inverted")

    # Old value of each changed bit on an ID read
    for bit in bits:
        net = flops[bit][2]["D"]
        on_id = values[net] & target
        ones = sum(bin(int(word)).count("1") for word in on_id)
        print(f"    read_data[{bit}]/D is 1 on {ones} of {hits} ID reads")

for polarity, net in sorted(candidates or []):
    driver = netlist.drivers.get(net)
    master = netlist.insts[driver[0]][0] if driver and driver[0] else "port"
    loads = netlist.loads.get(net, [])
    print(f"candidate {polarity} {net} driver {driver[0]}/{driver[1]} {master} fanout {len(loads)}")
    for name, pin in loads[:12]:
        print(f"    load {name}/{pin} {netlist.insts[name][0]}")

# Leaves of each candidate's cone, so that an exhaustive check over them is a proof
def cone_leaves(net, seen=None):
    seen = set() if seen is None else seen
    if net in seen:
        return set()
    seen.add(net)
    if netlist.is_leaf(net):
        return {netlist.leaf_key(net)}
    name, _ = netlist.drivers[net]
    found = set()
    for _, input_net in netlist.input_pins(name):
        found |= cone_leaves(input_net, seen)
    return found

for polarity, net in sorted(candidates or []):
    print(f"leaves of {net}: {sorted(cone_leaves(net))}")

# Exhaustive over haddr[11:2]: pattern p has haddr[2 + k] = bit k of p mod 1024
simulator = Simulator(7)
patterns = numpy.arange(WORDS * 64) % 1024
for k in range(10):
    bits_set = ((patterns >> k) & 1).astype(numpy.uint64).reshape(WORDS, 64)
    words = numpy.zeros(WORDS, dtype=numpy.uint64)
    for position in range(64):
        words |= bits_set[:, position] << numpy.uint64(position)
    simulator.leaves[f"port:ahb_haddr[{k + 2}]"] = words
values = simulator.run(netlist)
expected = numpy.zeros(WORDS, dtype=numpy.uint64)
for position in range(64):
    expected |= (patterns.reshape(WORDS, 64)[:, position] == 0).astype(numpy.uint64) << numpy.uint64(position)
for polarity, net in sorted(candidates or []):
    want = expected if polarity == "true" else ~expected
    print(f"exhaustive {net} ({polarity}): {'equal' if numpy.array_equal(values[net], want) else 'DIFFERENT'} over all 1024 haddr[11:2]")
