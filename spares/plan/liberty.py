"""NLDM tables of a few cells from a Liberty file, with bilinear lookup."""

import re

import numpy


def cell_text(path, names):
    found = {}
    wanted = {f'cell ("{name}")': name for name in names}
    with open(path) as handle:
        text = handle.read()
    for header, name in wanted.items():
        start = text.index(header)
        depth = 0
        for index in range(text.index("{", start), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found[name] = text[start:index + 1]
                    break
    return found


def groups(text):
    """Top-level groups of a block: (kind, argument, body) and simple attributes"""
    items = []
    attributes = {}
    index = text.index("{") + 1
    end = len(text) - 1
    pattern = re.compile(r'\s*(\w+)\s*(\(([^)]*)\))?\s*([{;:])')
    while index < end:
        match = pattern.match(text, index)
        if not match:
            index += 1
            continue
        kind, argument, sign = match[1], (match[3] or "").strip().strip('"'), match[4]
        if sign == "{":
            depth = 0
            for position in range(match.end() - 1, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            items.append((kind, argument, text[match.start():position + 1]))
            index = position + 1
        elif sign == ":":
            stop = text.index(";", match.end())
            attributes[kind] = text[match.end():stop].strip().strip('"')
            index = stop + 1
        else:
            index = match.end()
    return items, attributes


def numbers(body, key):
    match = re.search(key + r'\s*\(\s*(.*?)\)\s*;', body, re.S)
    text = match[1].replace("\\", " ").replace('"', " ")
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, body):
        self.slews = numpy.array(numbers(body, "index_1"))
        self.loads = numpy.array(numbers(body, "index_2"))
        self.values = numpy.array(numbers(body, "values")).reshape(len(self.slews), len(self.loads))

    def __call__(self, slew, load):
        # Bilinear, extrapolating at the edges as timers do
        def bracket(axis, value):
            index = min(max(numpy.searchsorted(axis, value) - 1, 0), len(axis) - 2)
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        i, u = bracket(self.slews, slew)
        j, v = bracket(self.loads, load)
        table = self.values
        return ((1 - u) * (1 - v) * table[i, j] + u * (1 - v) * table[i + 1, j]
                + (1 - u) * v * table[i, j + 1] + u * v * table[i + 1, j + 1])


class Cell:
    def __init__(self, name, text):
        self.name = name
        items, self.attributes = groups(text)
        self.pins = {}
        self.arcs = []
        for kind, argument, body in items:
            if kind != "pin":
                continue
            pin_items, pin_attributes = groups(body)
            self.pins[argument] = pin_attributes
            for sub_kind, _, sub_body in pin_items:
                if sub_kind != "timing":
                    continue
                timing_items, timing_attributes = groups(sub_body)
                arc = {"to": argument, "from": timing_attributes.get("related_pin"),
                       "type": timing_attributes.get("timing_type", "combinational"),
                       "sense": timing_attributes.get("timing_sense", "")}
                for table_kind, _, table_body in timing_items:
                    if table_kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                      "rise_constraint", "fall_constraint"):
                        arc[table_kind] = Table(table_body) if "index_2" in table_body else table_body
                self.arcs.append(arc)

    def capacitance(self, pin):
        return float(self.pins[pin]["capacitance"])

    def arc(self, source, target, kind="combinational"):
        for arc in self.arcs:
            if arc["from"] == source and arc["to"] == target and arc["type"] == kind:
                return arc
        raise KeyError((self.name, source, target, kind))

    def worst(self, source, target, slew, load):
        """Worse of rise and fall: delay and output slew"""
        arc = self.arc(source, target)
        rise = (arc["cell_rise"](slew, load), arc["rise_transition"](slew, load))
        fall = (arc["cell_fall"](slew, load), arc["fall_transition"](slew, load))
        return max(rise, fall)


def load(path, names):
    return {name: Cell(name, text) for name, text in cell_text(path, names).items()}
