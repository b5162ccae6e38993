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
