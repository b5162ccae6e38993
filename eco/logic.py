"""Bit-parallel simulation of a netlist's combinational logic"""

import re

import numpy

WORDS = 64


def compile_function(text, pins):
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZERO", text)).replace("!", "~")
    return eval(f"lambda {''.join(pin + ', ' for pin in pins)}ONES, ZERO: {expression}")


class Simulator:
    """Random values on the leaves, shared by key between netlists, and the
    value of every net that the leaves drive"""

    def __init__(self, seed=1):
        self.random = numpy.random.default_rng(seed)
        self.leaves = {}
        self.functions = {}
        self.ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        self.zero = numpy.zeros(WORDS, dtype=numpy.uint64)

    def leaf(self, key):
        if key not in self.leaves:
            # Uniform words first, then words biased to 0 and to 1, so that
            # wide comparisons against constants are hit too
            words = self.random.integers(0, 2**64, size=WORDS, dtype=numpy.uint64)
            quarter = WORDS // 4
            low = self.random.integers(0, 2**64, size=(3, quarter), dtype=numpy.uint64)
            words[quarter:2 * quarter] = low[0] & low[1] & low[2]
            high = self.random.integers(0, 2**64, size=(3, quarter), dtype=numpy.uint64)
            words[2 * quarter:3 * quarter] = high[0] | high[1] | high[2]
            self.leaves[key] = words
        return self.leaves[key]

    def function(self, cells, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = cells[master]
            inputs = sorted(name for name, direction in cell["pins"].items() if direction == "input")
            self.functions[key] = (inputs, compile_function(cell["functions"][pin], inputs))
        return self.functions[key]

    def run(self, netlist):
        values = {}
        for start in list(netlist.drivers) + list(netlist.loads):
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if netlist.is_leaf(net):
                    values[net] = self.leaf(netlist.leaf_key(net))
                    stack.pop()
                    continue
                name, pin = netlist.drivers[net]
                master, pins = netlist.insts[name]
                inputs, function = self.function(netlist.cells, master, pin)
                missing = [pins[item] for item in inputs if item in pins and pins[item] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                arguments = [values[pins[item]] if item in pins else self.zero for item in inputs]
                values[net] = function(*arguments, self.ones, self.zero)
                stack.pop()
        return values


def signature(words):
    return words.tobytes()


class Supports:
    """The leaves that each net depends on, as a bit set over leaf keys
    shared between netlists. A net that depends on a leaf that the other
    netlist lacks, such as a new register, is never taken for one of its
    nets, even with the same random values: a condition that random values
    rarely meet, such as a wide AND with new registers, would otherwise hide
    the change."""

    def __init__(self):
        self.bits = {}
        self.seen = {}

    def bit(self, key):
        if key not in self.bits:
            self.bits[key] = 1 << len(self.bits)
        return self.bits[key]

    def only_in(self, netlist, other):
        """Bits of the leaves that netlist has and other lacks"""
        mask = 0
        for key in self.seen[id(netlist)] - self.seen[id(other)]:
            mask |= self.bits[key]
        return mask

    def run(self, netlist):
        sets = {}
        seen = self.seen.setdefault(id(netlist), set())
        for start in list(netlist.drivers) + list(netlist.loads):
            if start in sets:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in sets:
                    stack.pop()
                    continue
                if netlist.is_leaf(net):
                    key = netlist.leaf_key(net)
                    seen.add(key)
                    sets[net] = self.bit(key)
                    stack.pop()
                    continue
                name, _ = netlist.drivers[net]
                inputs = [input_net for _, input_net in netlist.input_pins(name)]
                missing = [item for item in inputs if item not in sets]
                if missing:
                    stack.extend(missing)
                    continue
                found = 0
                for item in inputs:
                    found |= sets[item]
                sets[net] = found
                stack.pop()
        return sets
