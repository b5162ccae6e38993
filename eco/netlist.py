"""Flat gate-level netlists of kayagum_sar and the cell facts that the ECO needs."""

import re

MACRO_OUTPUTS = ("dout0", "dout1")


def read_liberty(path):
    """Cells of a Liberty file: pin directions, output functions and kind."""
    cells = {}
    cell = None
    pin = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            match = re.match(r'cell \("?([\w]+)"?\)', text)
            if match:
                cell = {"pins": {}, "functions": {}, "kind": "comb"}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'pin \("?(\w+)"?\)', text)
            if match:
                pin = match.group(1)
                continue
            if text.startswith(("ff (", "ff(", "latch (", "latch(")) and cell["kind"] == "comb":
                cell["kind"] = "seq"
            elif text.startswith("clock_gating_integrated_cell"):
                cell["kind"] = "gate"
            match = re.match(r'direction : "?(\w+)"?', text)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
            match = re.match(r'function : "(.*)"', text)
            if match and pin is not None:
                cell["functions"][pin] = match.group(1)
    return cells


def register_base(name):
    """A register's name without the suffix that synthesis gives its type."""
    match = re.match(r"^(.*)\$_[A-Z0-9_]+_$", name)
    return match.group(1) if match else name


def _tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#]|\S")
    for match in pattern.finditer(text):
        yield match.group(0)


class Netlist:
    """One flat module. Nets and pins are named bit by bit, without escapes."""

    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.insts = {}
        self.drivers = {}
        self.loads = {}
        self._read(path)
        self._index()

    def _read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = list(_tokens(text))
        ranges = {}
        index = 0
        count = len(tokens)

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        while index < count:
            token = tokens[index]
            if token in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                names = []
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        names.append(name_of(tokens[index]))
                    index += 1
                for name in names:
                    if width:
                        ranges[name] = width
                    if token != "wire":
                        bits = [name] if width is None else [
                            f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        for bit in bits:
                            self.ports[bit] = token
                index += 1
            elif token in ("module", "assign"):
                if token == "assign":
                    raise ValueError("assign statements are not handled")
                while tokens[index] != ";":
                    index += 1
                index += 1
            elif token == "endmodule":
                index += 1
            else:
                master = token
                name = name_of(tokens[index + 1])
                index += 2
                assert tokens[index] == "(", (master, name, tokens[index])
                index += 1
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    assert tokens[index] == ".", (name, tokens[index])
                    pin = tokens[index + 1]
                    index += 3
                    items = []
                    depth = 0
                    while True:
                        item = tokens[index]
                        if item == "(":
                            depth += 1
                        elif item == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        elif item not in ("{", "}", ","):
                            items.append(name_of(item))
                        index += 1
                    index += 1
                    nets = []
                    for item in items:
                        if item in ranges:
                            high, low = ranges[item]
                            step = -1 if high >= low else 1
                            nets.extend(f"{item}[{bit}]" for bit in range(high, low + step, step))
                        else:
                            nets.append(item)
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for position, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                index += 1
                assert tokens[index] == ";", (name, tokens[index])
                index += 1
                self.insts[name] = (master, pins)

    def pin_direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return "output" if pin.split("[")[0] in MACRO_OUTPUTS else "input"
        return cell["pins"].get(pin, "input")

    def kind(self, master):
        cell = self.cells.get(master)
        return "macro" if cell is None else cell["kind"]

    def _index(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.pin_direction(master, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self):
        """Sequential cells and clock gates by base name"""
        found = {}
        for name, (master, _) in self.insts.items():
            if self.kind(master) in ("seq", "gate"):
                found[register_base(name)] = name
        return found

    def is_leaf(self, net):
        """Nets whose cones stop here: ports, flop, gate and macro outputs"""
        driver = self.drivers.get(net)
        if driver is None:
            return True
        name, pin = driver
        if name == "":
            return True
        return self.kind(self.insts[name][0]) != "comb"

    def leaf_key(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return "open:" + net
        name, pin = driver
        if name == "":
            return "port:" + pin
        master = self.insts[name][0]
        if self.kind(master) == "macro":
            return f"macro:{name}/{pin}"
        return f"reg:{register_base(name)}/{pin}"

    def input_pins(self, name):
        master, pins = self.insts[name]
        return sorted((pin, net) for pin, net in pins.items() if self.pin_direction(master, pin) != "output")
