#!/usr/bin/env python3
"""Functional patch of the routed kayagum_sar from its two synthesized netlists."""

import argparse
import collections
import re
import sys

from logic import Simulator, Supports, signature
from netlist import Netlist, read_liberty, register_base

FLOP_DATA_PINS = ("D", "DE", "RESET_B", "SET_B")
GATE_PINS = ("GATE", "SCE")
WHOLE_PINS = ("D", "DE")
SCAN_OUTPUT = "scan_out"


def cell_type(master):
    """Master without its drive strength"""
    return re.sub(r"_\d+$", "", master)


def is_buffer(master):
    return re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", master) is not None


def is_inverter(master):
    return re.match(r"sky130_fd_sc_hd__(clk)?inv_\d+$", master) is not None


def db_name(netlist, name):
    """Name as the database holds it: brackets escaped but in port bits"""
    if name in netlist.ports:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def clock_key(netlist, net):
    """Source of a clock net through buffers and inverters: a port, a clock
    gate or a clock mux, with the count of inversions"""
    inversions = 0
    for _ in range(100):
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"open:{net}"
        name, pin = driver
        if name == "":
            return f"port:{pin}:{inversions % 2}"
        master, pins = netlist.insts[name]
        if is_buffer(master) or is_inverter(master):
            inversions += is_inverter(master)
            net = pins["A"]
            continue
        return f"{register_base(name)}/{pin}:{inversions % 2}"
    raise RuntimeError(f"clock net {net} has no source")


class Patch:
    def __init__(self, args):
        cells = read_liberty(args.liberty)
        self.n0 = Netlist(args.old, cells)
        self.n1 = Netlist(args.new, cells)
        self.d0 = Netlist(args.routed, cells)
        self.prefix = args.prefix
        self.whole = [re.compile(pattern) for pattern in args.whole]
        # The routed netlist is simulated itself, so that the patch reuses
        # only what it really computes. The scan ports stay free: with
        # scan_mode held low a synchronizer's stage looks like the reset
        # that bypasses it in test mode, and the chains break.
        simulator = Simulator(args.seed)
        self.values1 = simulator.run(self.n1)
        self.valuesd = simulator.run(self.d0)
        supports = Supports()
        support1 = supports.run(self.n1)
        supports.run(self.d0)
        only_new = supports.only_in(self.n1, self.d0)
        self.new_leaves = {net for net, found in support1.items() if found & only_new}
        self.r0 = self.n0.registers()
        self.r1 = self.n1.registers()
        self.rd = self.d0.registers()

        # Nets of D0 by value. Nets that N0 named come first, and clock
        # nets never serve.
        self.existing = {}
        for ranked in (True, False):
            for net, words in self.valuesd.items():
                driver = self.d0.drivers.get(net)
                if driver is None or (net in self.n0.drivers) != ranked:
                    continue
                if driver[0] and re.match(r"sky130_fd_sc_hd__clk", self.d0.insts[driver[0]][0]):
                    continue
                self.existing.setdefault(signature(words), net)

        self.cells = []
        self.nets = []
        self.connections = []
        self.copied = {}
        self.mapped = {}
        self.endpoints = []
        self.cones = collections.OrderedDict()

    def d0_register(self, base):
        """Instance in D0 for a register's base name"""
        return self.rd.get(base)

    def d0_pin_net(self, inst, pin):
        return self.d0.insts[inst][1].get(pin)

    def leaf_net(self, net):
        """Reference in D0 to a leaf of N1: a net name, or the pin whose net it is"""
        key = self.n1.leaf_key(net)
        kind, _, rest = key.partition(":")
        if kind == "port":
            loads = self.d0.loads.get(rest, [])
            # Inputs reach their logic through the port buffer
            if len(loads) == 1 and loads[0][0] and is_buffer(self.d0.insts[loads[0][0]][0]):
                return ("net", db_name(self.d0, self.d0.insts[loads[0][0]][1]["X"]))
            return ("net", db_name(self.d0, rest))
        if kind == "macro":
            inst, pin = rest.rsplit("/", 1)
            found = self.d0_pin_net(inst, pin)
            if found:
                return ("net", db_name(self.d0, found))
            return ("pin", db_name(self.d0, inst), pin)
        if kind == "reg":
            base, pin = rest.rsplit("/", 1)
            if base in self.r0 and base in self.rd:
                inst = self.rd[base]
                found = self.d0_pin_net(inst, pin)
                if found:
                    return ("net", db_name(self.d0, found))
                return ("pin", db_name(self.d0, inst), pin)
            # A new register drives a new net
            return ("net", self.new_net(net))
        raise RuntimeError(f"leaf {key} has no counterpart in the routed netlist")

    def new_net(self, net):
        if net not in self.mapped:
            name = db_name(self.n1, self.prefix + net.lstrip("_").rstrip("_"))
            self.nets.append(name)
            self.mapped[net] = ("net", name)
        return self.mapped[net][1]

    def is_whole(self, base, pin):
        """Data pins of the registers whose cones are copied whole. Their
        resets stay on the release's reset nets."""
        return pin in WHOLE_PINS and any(pattern.search(base) for pattern in self.whole)

    def copy(self, net, cone, whole=False):
        """Reference in D0 to the function of N1's net, copying cells as needed.
        A whole cone reuses no net of D0 but the leaves."""
        if net in self.mapped:
            return self.mapped[net]
        if self.n1.is_leaf(net):
            reference = self.leaf_net(net)
            self.mapped[net] = reference
            return reference
        # Constants come from a tie cell of their own beside the patch,
        # rather than from a tie net that may lie anywhere
        found = None
        if net not in self.new_leaves and not whole:
            found = self.existing.get(signature(self.values1[net]))
        constant = not self.values1[net].any() or not (~self.values1[net]).any()
        name, pin = self.n1.drivers[net]
        master, pins = self.n1.insts[name]
        if found is not None and not constant:
            reference = ("net", db_name(self.d0, found))
            self.mapped[net] = reference
            return reference
        output = self.new_net(net)
        cell = db_name(self.n1, self.prefix + name.lstrip("_").rstrip("_"))
        if name not in self.copied:
            self.copied[name] = cell
            self.cells.append((cell, master))
            cone.add(cell)
            for input_pin, input_net in self.n1.input_pins(name):
                self.connections.append((cell, input_pin, self.copy(input_net, cone, whole)))
        self.connections.append((cell, pin, ("net", output)))
        return ("net", output)

    def compare(self):
        """Changed endpoints as (group, D0 instance or port, pin, N1 net)"""
        changed = []
        clock_moves = []
        retyped = []
        renamed = []
        for base in sorted(set(self.r0) & set(self.r1)):
            old = self.r0[base]
            new = self.r1[base]
            master0, pins0 = self.n0.insts[old]
            master1, pins1 = self.n1.insts[new]
            inst = self.rd.get(base)
            if inst is None:
                raise RuntimeError(f"register {old} is missing from the routed netlist")
            if old != new:
                renamed.append((inst, new))
            kind = self.n1.kind(master1)
            if cell_type(master0) != cell_type(master1):
                retyped.append((inst, new, master1))
            pins = GATE_PINS if kind == "gate" else FLOP_DATA_PINS
            pinsd = self.d0.insts[inst][1]
            for pin in pins:
                if pin not in pins1:
                    continue
                same = (cell_type(master0) == cell_type(master1) and pin in pinsd
                        and signature(self.valuesd[pinsd[pin]]) == signature(self.values1[pins1[pin]])
                        and pins1[pin] not in self.new_leaves and not self.is_whole(base, pin))
                if not same:
                    changed.append((base, db_name(self.d0, inst), pin, pins1[pin]))
            if clock_key(self.n0, pins0["CLK"]) != clock_key(self.n1, pins1["CLK"]):
                clock_moves.append((inst, clock_key(self.n1, pins1["CLK"])))

        for port, direction in sorted(self.n1.ports.items()):
            if direction != "output" or port.startswith(SCAN_OUTPUT + "["):
                continue
            if signature(self.valuesd[port]) == signature(self.values1[port]) and port not in self.new_leaves:
                continue
            name, pin = self.d0.drivers[port]
            if not is_buffer(self.d0.insts[name][0]):
                raise RuntimeError(f"output {port} has no port buffer in the routed netlist")
            changed.append(("port " + port, db_name(self.d0, name), "A", port))

        for name, (master, pins) in sorted(self.n1.insts.items()):
            if self.n1.kind(master) != "macro":
                continue
            pinsd = self.d0.insts[name][1]
            for pin, net in sorted(pins.items()):
                if self.n1.pin_direction(master, pin) == "output" or pin.startswith("clk"):
                    continue
                if signature(self.valuesd[pinsd[pin]]) != signature(self.values1[net]) or net in self.new_leaves:
                    changed.append((name, db_name(self.d0, name), pin, net))
        return changed, clock_moves, retyped, renamed

    def build(self):
        changed, clock_moves, retyped, renamed = self.compare()
        added = sorted(set(self.r1) - set(self.r0))
        removed = sorted(set(self.r0) - set(self.r1))
        flops = []
        for base in added:
            name = self.r1[base]
            master, pins = self.n1.insts[name]
            key = clock_key(self.n1, pins["CLK"])
            # A flop behind a new clock gate hangs on the gate's own output
            if key.split("/")[0] in added:
                self.connections.append((db_name(self.n1, name), "CLK", ("net", self.new_net(pins["CLK"]))))
                key = ""
            flops.append((db_name(self.n1, name), master, key))
            for output in ("Q", "Q_N", "GCLK"):
                if output in pins:
                    self.connections.append((db_name(self.n1, name), output, ("net", self.new_net(pins[output]))))
            for pin in FLOP_DATA_PINS + GATE_PINS:
                if pin in pins:
                    changed.append((base, db_name(self.n1, name), pin, pins[pin]))

        # Whole cones first, so that no other cone maps their nets to D0's
        changed.sort(key=lambda item: not self.is_whole(item[0], item[2]))
        for group, inst, pin, net in changed:
            cone = set()
            reference = self.copy(net, cone, self.is_whole(group, pin))
            self.endpoints.append((inst, pin, reference))
            self.cones.setdefault(group.split("/")[0], set()).update(cone)

        # Existing registers on each clock source, for the new flops' leaves
        sources = {key for _, _, key in flops if key} | {key for _, key in clock_moves}
        groups = collections.defaultdict(list)
        for base, name in self.r0.items():
            master, pins = self.n0.insts[name]
            if self.n0.kind(master) != "seq" or base not in self.r1:
                continue
            key = clock_key(self.n0, pins["CLK"])
            if key in sources:
                groups[key].append(db_name(self.d0, self.rd[base]))
        for key in sources:
            if not groups.get(key):
                raise RuntimeError(f"no register of the routed layout is clocked from {key}")

        return {
            "changed": changed, "clock_moves": clock_moves, "retyped": retyped, "renamed": renamed,
            "added": added, "removed": removed, "flops": flops, "groups": groups,
        }

    def write_tcl(self, result, path):
        def reference(item):
            return " ".join(tcl_word(part) for part in item)

        with open(path, "w") as out:
            out.write("# Functional patch from the synthesized netlists\n")
            out.write("set eco_cells {\n")
            for name, master in self.cells:
                out.write(f"  {{{tcl_word(name)} {master}}}\n")
            out.write("}\nset eco_flops {\n")
            for name, master, key in result["flops"]:
                out.write(f"  {{{tcl_word(name)} {master} {tcl_word(key)}}}\n")
            out.write("}\nset eco_nets {\n")
            for name in self.nets:
                out.write(f"  {tcl_word(name)}\n")
            out.write("}\nset eco_connections {\n")
            for cell, pin, item in self.connections:
                out.write(f"  {{{tcl_word(cell)} {tcl_word(pin)} {{{reference(item)}}}}}\n")
            out.write("}\nset eco_endpoints {\n")
            for inst, pin, item in self.endpoints:
                out.write(f"  {{{tcl_word(inst)} {tcl_word(pin)} {{{reference(item)}}}}}\n")
            out.write("}\nset eco_removed_flops {\n")
            for base in result["removed"]:
                out.write(f"  {tcl_word(db_name(self.d0, self.rd[base]))}\n")
            out.write("}\nset eco_renamed {\n")
            for inst, new in result["renamed"]:
                out.write(f"  {{{tcl_word(db_name(self.d0, inst))} {tcl_word(db_name(self.n1, new))}}}\n")
            out.write("}\nset eco_retyped {\n")
            for inst, new, master in result["retyped"]:
                out.write(f"  {{{tcl_word(db_name(self.n1, new))} {master}}}\n")
            out.write("}\nset eco_clock_moves {\n")
            for inst, key in result["clock_moves"]:
                out.write(f"  {{{tcl_word(db_name(self.d0, inst))} {tcl_word(key)}}}\n")
            out.write("}\narray set eco_clock_groups {\n")
            for key, names in sorted(result["groups"].items()):
                out.write(f"  {tcl_word(key)} {{\n")
                for name in names:
                    out.write(f"    {tcl_word(name)}\n")
                out.write("  }\n")
            out.write("}\n")

    def write_report(self, result, path):
        lines = []
        lines.append(f"Registers: {len(self.r0)} in the old netlist, {len(self.r1)} in the new, "
                     f"{len(result['added'])} added, {len(result['removed'])} removed, "
                     f"{len(result['renamed'])} renamed, {len(result['retyped'])} of another type")
        for title, items in (("Added", result["added"]), ("Removed", result["removed"])):
            for base in items:
                lines.append(f"{title}: {base}")
        for inst, new in result["renamed"]:
            lines.append(f"Renamed: {inst} -> {new}")
        for inst, key in result["clock_moves"]:
            lines.append(f"Clock moved: {inst} to {key}")
        lines.append("")
        lines.append(f"{'endpoint':60s} {'pin':8s} cells")
        by_group = collections.defaultdict(list)
        for group, inst, pin, net in result["changed"]:
            by_group[group].append(pin)
        for group, pins in sorted(by_group.items()):
            lines.append(f"{group:60s} {','.join(sorted(set(pins))):8s} {len(self.cones.get(group, ()))}")
        lines.append("")
        lines.append(f"Changed endpoint pins: {len(result['changed'])}")
        lines.append(f"Cells copied from the new netlist: {len(self.cells)}")
        lines.append(f"New nets: {len(self.nets)}")
        types = collections.Counter(master for _, master in self.cells)
        for master, count in types.most_common():
            lines.append(f"  {master:40s} {count}")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        print("\n".join(lines[:60]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="release netlist from synthesis (N0)")
    parser.add_argument("--new", required=True, help="patched netlist from synthesis (N1)")
    parser.add_argument("--routed", required=True, help="routed netlist of the release (D0)")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--whole", action="append", default=[],
                        help="regular expression of registers whose input cones are copied whole, "
                             "where random values cannot reach the change")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    patch = Patch(args)
    result = patch.build()
    patch.write_tcl(result, args.tcl)
    patch.write_report(result, args.report)


if __name__ == "__main__":
    sys.exit(main())
