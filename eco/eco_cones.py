#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones between two synthesized netlists
# ============================================================================
"""Compare the synthesized netlist of the released RTL with that of the
patched RTL, find the registers, memory inputs and outputs whose logic
differs, and write the edit that carries the new logic into the layout.

    eco_cones.py compare OLD.v NEW.v --lib A.lib [--lib B.lib] --layout FINAL.v
                 --tcl EDIT.tcl --report CONES.txt [--prefix eco1_]

Each net is simulated over random assignments of the cones' ends, which are
register, memory and port outputs, the same in both netlists. A register
input, memory input or output port whose values differ is a changed
endpoint. A net of the new netlist whose values over the random
assignments are those of a net of the old one, and whose driving gate or
register is still in the layout, is taken from the layout; every other gate
of a changed cone is added. The equivalence proof of the edited layout
against the new netlist settles what the simulation suggests.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

import numpy

# ----------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ----------------------------------------------------------------------------


def read_liberty(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    sequential = set()
    FUNCTIONS.clear()
    for path in paths:
        cell = None
        pin = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    if match.group(1) == "output":
                        outputs[cell].add(pin)
                    elif match.group(1) == "input":
                        inputs[cell].add(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    FUNCTIONS[(cell, pin)] = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
    if not outputs:
        raise SystemExit("no pins read from " + " ".join(paths))
    return outputs, inputs, sequential


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        body = text[1:-1]
        return [clean(part) for part in re.findall(NAME, body + " ")]
    return [clean(text)]


class Netlist:
    def __init__(self, path, outputs, inputs):
        text = open(path, encoding="utf-8").read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin, nets in PIN.findall(pins):
                nets = split_nets(nets)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    # concatenations list the most significant bit first
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{index}]"] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if base in outputs.get(master, ()) or pin in outputs.get(master, ()):
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise SystemExit(f"{path}: no cells read")


# ----------------------------------------------------------------------------
# Functions by random simulation
# ----------------------------------------------------------------------------

FUNCTIONS = {}
OUTPUTS = {}
WORDS = 256


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return compile(expression, text, "eval")


# Shares of ones in the random assignments; the skewed ones reach carries,
# comparisons and wide decodes that an even draw seldom sets
BIASES = (0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.75, 0.25)


def leaf_words(name):
    """Random words of a register output, port or memory output, the same in both netlists."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    share = WORDS // len(BIASES)
    parts = []
    for bias in BIASES:
        bits = generator.random((share, 64)) < bias
        parts.append(numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(share))
    return numpy.concatenate(parts)


class Simulation:
    """Values of every net over WORDS x 64 random assignments of the cone ends."""

    def __init__(self, netlist, boundary):
        self.netlist = netlist
        self.boundary = boundary
        self.values = {}
        self.compiled = {}
        zero = numpy.zeros(WORDS, dtype=numpy.uint64)
        self.constants = {"ZERO": zero, "ONE": ~zero}

    def output_value(self, cell, pin):
        master, _ = self.netlist.cells[cell]
        if master in self.boundary:
            # both outputs of a register come from one random state
            base = pin.split("[")[0]
            if base == "Q_N":
                return ~leaf_words(cell + "/Q")
            return leaf_words(cell + "/" + pin)
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                if self.netlist.ports.get(current) == "input":
                    self.values[current] = leaf_words("port/" + current)
                else:
                    self.values[current] = leaf_words("open/" + current)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[cell]
            if master in self.boundary:
                self.values[current] = self.output_value(cell, pin)
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if p.split("[")[0] not in OUTPUTS.get(master, ())}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in self.compiled:
                if key not in FUNCTIONS:
                    raise SystemExit(f"no Liberty function for {master}/{pin}")
                self.compiled[key] = compile_function(FUNCTIONS[key])
            scope = dict(self.constants)
            scope.update({p: self.values[n] for p, n in inputs.items()})
            self.values[current] = numpy.asarray(eval(self.compiled[key], {}, scope), dtype=numpy.uint64)
            stack.pop()
        return self.values[net]

    def key(self, net):
        return self.value(net).tobytes()


def degenerate(words):
    """A function that random inputs seldom move says too little to be matched by value."""
    ones = int(sum(bin(int(word)).count("1") for word in words))
    total = WORDS * 64
    return ones < total // 64 or ones > total - total // 64


def endpoints(netlist, boundary):
    """Inputs of registers and memories, and output ports, as (cell, pin, net)."""
    result = []
    for name, (master, connections) in netlist.cells.items():
        if master not in boundary:
            continue
        for pin, net in connections.items():
            if pin.split("[")[0] not in OUTPUTS.get(master, ()):
                result.append((name, pin, net))
    for port, direction in netlist.ports.items():
        if direction == "output":
            result.append(("", port, port))
    return result


# ----------------------------------------------------------------------------
# Layout netlist: which cells are still there
# ----------------------------------------------------------------------------


def layout_cells(path):
    names = set()
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match:
                names.add(clean(match.group(1)))
    if not names:
        raise SystemExit(f"{path}: no cells read")
    return names


# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------


def tcl_word(text):
    return "{" + text + "}"


def compare(args):
    global OUTPUTS
    outputs, inputs, sequential = read_liberty(args.lib)
    OUTPUTS = outputs
    old = Netlist(args.old, outputs, inputs)
    new = Netlist(args.new, outputs, inputs)
    macros = {master for master, _ in list(old.cells.values()) + list(new.cells.values())
              if not master.startswith("sg13g2_")}
    boundary = sequential | macros
    old_keys = Simulation(old, boundary)
    new_keys = Simulation(new, boundary)

    # Every net of the old netlist by function, keeping one whose driver is
    # still in the layout; registers and ports are matched by name
    placed = layout_cells(args.layout)
    old_by_key = {}
    for net in old.driver:
        cell, pin = old.driver[net]
        if cell not in placed:
            continue
        words = old_keys.value(net)
        if old.cells[cell][0] not in boundary and degenerate(words):
            continue
        old_by_key.setdefault(words.tobytes(), (cell, pin, net))
    for port, direction in old.ports.items():
        if direction == "input":
            old_by_key.setdefault(old_keys.key(port), ("", port, port))

    # A gate's output is never taken for a register's: a function that only
    # a rare assignment tells from the register's output would pass as equal
    def gate_for_register(net, match):
        cell, _, _ = match
        driver = new.driver.get(net)
        return (driver is not None and new.cells[driver[0]][0] not in boundary
                and cell != "" and old.cells[cell][0] in boundary)

    # Changed endpoints
    new_ends = endpoints(new, boundary)
    old_ends = {(cell, pin): net for cell, pin, net in endpoints(old, boundary)}
    changed = []
    for cell, pin, net in new_ends:
        if (cell, pin) not in old_ends:
            raise SystemExit(f"endpoint {cell}/{pin} of the new netlist is not in the old one")
        if new_keys.key(net) != old_keys.key(old_ends[(cell, pin)]):
            changed.append((cell, pin, net))
    if len(new_ends) != len(old_ends):
        raise SystemExit(f"the netlists have {len(old_ends)} and {len(new_ends)} endpoints")

    # Gates to add, from each changed endpoint back to nets that exist
    added = {}
    taken = {}
    order = []
    stack = [net for _, _, net in changed]
    while stack:
        net = stack.pop()
        if net in taken or net in added:
            continue
        key = new_keys.key(net)
        if key in old_by_key and not gate_for_register(net, old_by_key[key]):
            taken[net] = old_by_key[key]
            continue
        if net in new.ports and new.ports[net] == "input":
            raise SystemExit(f"input port {net} has other values in the old netlist")
        if net not in new.driver:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        cell, pin = new.driver[net]
        master, connections = new.cells[cell]
        if master in boundary:
            # a register or memory output that the old netlist left open
            if cell not in placed:
                raise SystemExit(f"{master} {cell} drives changed logic but is not in the layout")
            taken[net] = (cell, pin, net)
            continue
        added[net] = cell
        order.append(cell)
        for input_pin, input_net in sorted(connections.items()):
            if input_pin.split("[")[0] not in outputs.get(master, ()):
                stack.append(input_net)

    # Report
    with open(args.report, "w", encoding="utf-8") as report:
        report.write(f"changed endpoints {len(changed)}\n")
        for cell, pin, net in sorted(changed):
            report.write(f"endpoint {cell}/{pin}\n")
        cells = sorted(set(added.values()))
        report.write(f"added cells {len(cells)}\n")
        for cell in cells:
            report.write(f"add {new.cells[cell][0]} {cell}\n")
        report.write(f"layout nets used {len(taken)}\n")
        for net, (cell, pin, old_net) in sorted(taken.items()):
            report.write(f"use {cell}/{pin} for {net}\n")

    # Edit script, read by eco/eco_layout.tcl
    prefix = args.prefix
    with open(args.tcl, "w", encoding="utf-8") as tcl:
        tcl.write("# Generated by eco/eco_cones.py from the two synthesized netlists; do not edit\n")
        for cell in sorted(set(added.values())):
            master = new.cells[cell][0]
            tcl.write(f"eco_add_cell {master} {tcl_word(prefix + cell.lstrip('_'))}\n")
        for net in sorted(added):
            tcl.write(f"eco_add_net {tcl_word(prefix + 'net' + net.strip('_'))}\n")

        def net_of(net):
            if net in added:
                return "new", prefix + "net" + net.strip("_")
            cell, pin, _ = taken[net]
            if cell == "":
                return "port", pin
            return "pin", f"{cell}/{pin}"

        for cell in sorted(set(added.values())):
            master, connections = new.cells[cell]
            for pin, net in sorted(connections.items()):
                kind, name = net_of(net)
                tcl.write(f"eco_connect {tcl_word(prefix + cell.lstrip('_'))} {pin} {kind} {tcl_word(name)}\n")
        for cell, pin, net in sorted(changed):
            if cell == "":
                raise SystemExit(f"output port {pin} changed; the edit does not rewire ports")
            kind, name = net_of(net)
            tcl.write(f"eco_reconnect {tcl_word(cell)} {pin} {kind} {tcl_word(name)}\n")
    print(f"changed endpoints {len(changed)}, added cells {len(set(added.values()))}, "
          f"layout nets used {len(taken)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("old")
    command.add_argument("new")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--tcl", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)
    compare(args)


if __name__ == "__main__":
    main()
