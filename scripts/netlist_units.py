#!/usr/bin/env python3
# ============================================================================
# netlist_units.py : units of a hierarchical netlist, for unit equivalence
# ============================================================================

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\($")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*[(;#]")
BOX_COMMENT = re.compile(r"^//\s*(\S+):\s*(\S+)\s*(?:#\((.*)\))?\s*$")
PARAMETER = re.compile(r"\.(\w+)\((.*?)\)(?:,\s*|$)")
DIRECTION = re.compile(r"^\s*(input|output|inout)\b\s*(\[[^\]]*\])?\s*(\\\S+|\w+)\s*;")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.end = start
        self.instances = []
        self.inputs = []


def read_modules(path):
    with open(path) as handle:
        lines = handle.readlines()
    modules = {}
    current = None
    for number, line in enumerate(lines):
        match = MODULE.match(line)
        if match:
            current = Module(plain(match.group(1)), number)
            modules[current.name] = current
            continue
        if current is None:
            continue
        if line.strip() == "endmodule":
            current.end = number
            current = None
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            current.instances.append((plain(match.group(1)), plain(match.group(2)), number))
            continue
        match = DIRECTION.match(line)
        if match and match.group(1) == "input":
            current.inputs.append(plain(match.group(3)))
    return modules, lines


def read_boxes(path):
    # Comments name the module and parameters behind each box with a hash
    boxes = {}
    with open(path) as handle:
        for line in handle:
            match = BOX_COMMENT.match(line.strip())
            if match:
                values = PARAMETER.findall(match.group(3) or "")
                boxes[match.group(1)] = (match.group(2), values)
    return boxes


def children(modules, top, with_lines=False):
    if top not in modules:
        raise SystemExit(f"netlist_units: no module {top}")
    found = [entry for entry in modules[top].instances if entry[0] in modules]
    return found if with_lines else [(kind, name) for kind, name, _ in found]


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def unit_modules(arguments):
    # Module names of the top's own instances, parameter hashes removed
    modules, _ = read_modules(arguments.design)
    names = sorted({re.sub(r"__[0-9a-f]{8,}$", "", kind) for kind, _ in children(modules, arguments.top)})
    print(" ".join(names))
    return 0


def unit_table(arguments):
    netlist, _ = read_modules(arguments.netlist)
    reference, _ = read_modules(arguments.reference)
    box_modules, _ = read_modules(arguments.boxes)
    boxes = read_boxes(arguments.boxes)

    in_reference = dict((name, kind) for kind, name, _ in reference[arguments.top].instances
                        if kind in box_modules)
    in_netlist = dict((name, kind) for kind, name in children(netlist, arguments.top))

    errors = []
    for name in sorted(set(in_reference) ^ set(in_netlist)):
        side = "reference" if name in in_reference else "netlist"
        errors.append(f"instance {name} only in the {side}")

    rows = {}
    for name in sorted(set(in_reference) & set(in_netlist)):
        key = (in_netlist[name], in_reference[name])
        rows.setdefault(key, []).append(name)
    for module in sorted({kind for kind, _ in rows}):
        shown = [box for kind, box in rows if kind == module]
        if len(shown) > 1:
            errors.append(f"netlist module {module} stands for boxes {' '.join(shown)}")
    if errors:
        for error in errors:
            print(f"netlist_units: {error}", file=sys.stderr)
        return 1

    print("netlist_module\tbox\trtl_module\tparameters\tclocks\tinstances")
    for (module, box), names in sorted(rows.items()):
        rtl_module, values = boxes.get(box, (box, []))
        parameters = " ".join(f"{key}={value}" for key, value in values) or "-"
        clocks = " ".join(port for port in box_modules[box].inputs if "clk" in port) or "-"
        print(f"{module}\t{box}\t{rtl_module}\t{parameters}\t{clocks}\t{' '.join(names)}")
    return 0


def top_netlist(arguments):
    # The top module alone, its unit instances renamed to the reference's boxes
    netlist, lines = read_modules(arguments.netlist)
    box_of = {}
    with open(arguments.table) as handle:
        next(handle)
        for row in handle:
            fields = row.rstrip("\n").split("\t")
            box_of[fields[0]] = fields[1]
    top = netlist[arguments.top]
    text = lines[top.start:top.end + 1]
    for kind, name, number in children(netlist, arguments.top, with_lines=True):
        line = lines[number]
        text[number - top.start] = line.replace(kind, box_of[kind], 1) if kind in box_of else line
    with open(arguments.output, "w") as handle:
        handle.writelines(text)
    return 0


def clocks(arguments):
    # Clock inputs carry clk in their names
    modules, _ = read_modules(arguments.design)
    print(" ".join(port for port in modules[arguments.top].inputs if "clk" in port))
    return 0


def below(modules, top):
    wanted = set()
    pending = [top]
    while pending:
        name = pending.pop()
        if name not in wanted:
            wanted.add(name)
            pending.extend(kind for kind, _ in children(modules, name))
    return wanted


def write_modules(path, modules, lines, wanted):
    # In the netlist's order, so that every module stands below its users
    with open(path, "w") as handle:
        for module in sorted(modules.values(), key=lambda entry: entry.start):
            if module.name in wanted:
                handle.writelines(lines[module.start:module.end + 1])


def extract(arguments):
    # One module and every module below it
    modules, lines = read_modules(arguments.netlist)
    write_modules(arguments.output, modules, lines, below(modules, arguments.module))
    return 0


def split(arguments):
    # Each unit of the table as DIR/MODULE/net/net.v
    modules, lines = read_modules(arguments.netlist)
    with open(arguments.table) as handle:
        next(handle)
        for row in handle:
            module = row.split("\t")[0]
            folder = os.path.join(arguments.folder, module, "net")
            os.makedirs(folder, exist_ok=True)
            write_modules(os.path.join(folder, "net.v"), modules, lines, below(modules, module))
    return 0


def report(arguments):
    # Every unit and the two whole-design proofs must have a row of status 0
    with open(arguments.table) as handle:
        expected = len(handle.readlines()) - 1 + 2
    rows = []
    with open(arguments.results) as handle:
        for line in handle:
            unit, module, instances, x_rule, status, seconds = line.rstrip("\n").split("\t")
            result = "proved" if status == "0" else f"not proved, status {status}"
            rows.append((unit, module, x_rule, result, seconds, instances))

    heading = ("unit", "module", "x of the RTL", "result", "seconds", "instances")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    for row in [heading] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())

    # A unit whose proof is listed as pending (equivalence_unit_UNIT) stays
    # open, and is neither passed nor failed
    listed = set()
    if arguments.pending:
        with open(arguments.pending) as handle:
            for line in handle:
                words = line.split()
                if words and words[0].startswith("equivalence_unit_"):
                    listed.add(words[0][len("equivalence_unit_"):])
    opened = [row[0] for row in rows if row[3] != "proved" and row[0] in listed]
    for unit in opened:
        print(f"OPEN {unit}: not proved, listed as pending (equivalence_unit_{unit})")
    passed = sum(1 for row in rows if row[3] == "proved")
    failed = expected - passed - len(opened)
    total = sum(float(row[4]) for row in rows)
    print(f"proofs: {len(rows)} of {expected} run, {total:.1f} s in all")
    print(f"equivalence: {passed} passed, {len(opened)} open, {failed} failed")
    return 1 if failed else 0


def release(arguments):
    # Both netlists must hold the same units, and every unit but the changed
    # ones must match the release's, by its text or by a proof
    units = {"ECO": {}, "release": {}}
    for side, path in (("ECO", arguments.table), ("release", arguments.release_table)):
        with open(path) as handle:
            next(handle)
            for row in handle:
                fields = row.split("\t")
                units[side][fields[0]] = fields[2]
    apart = sorted(set(units["ECO"]) ^ set(units["release"]))
    for unit in apart:
        side = "ECO" if unit in units["ECO"] else "release"
        print(f"netlist_units: unit {unit} only in the {side} netlist", file=sys.stderr)
    expected = [unit for unit, module in units["ECO"].items() if module not in arguments.changed]
    rows = []
    with open(arguments.results) as handle:
        for line in handle:
            rows.append(tuple(line.rstrip("\n").split("\t")))

    heading = ("unit", "module", "against the release", "seconds")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    for row in [heading] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())

    matched = {row[0] for row in rows if row[2] in ("same text", "proved")}
    same = sum(1 for row in rows if row[2] == "same text")
    proved = sum(1 for row in rows if row[2] == "proved")
    failed = sum(1 for unit in expected if unit not in matched)
    print(f"release units: {same} same text, {proved} proved, {failed} failed, "
          f"{len(rows)} of {len(expected)} compared")
    return 1 if failed or apart or len(rows) != len(expected) else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("modules")
    command.add_argument("design")
    command.add_argument("top")
    command.set_defaults(run=unit_modules)

    command = commands.add_parser("table")
    command.add_argument("netlist")
    command.add_argument("reference")
    command.add_argument("boxes")
    command.add_argument("top")
    command.set_defaults(run=unit_table)

    command = commands.add_parser("top")
    command.add_argument("netlist")
    command.add_argument("table")
    command.add_argument("top")
    command.add_argument("output")
    command.set_defaults(run=top_netlist)

    command = commands.add_parser("clocks")
    command.add_argument("design")
    command.add_argument("top")
    command.set_defaults(run=clocks)

    command = commands.add_parser("extract")
    command.add_argument("netlist")
    command.add_argument("module")
    command.add_argument("output")
    command.set_defaults(run=extract)

    command = commands.add_parser("split")
    command.add_argument("netlist")
    command.add_argument("table")
    command.add_argument("folder")
    command.set_defaults(run=split)

    command = commands.add_parser("report")
    command.add_argument("table")
    command.add_argument("results")
    command.add_argument("--pending", help="pending list whose equivalence_unit_UNIT rows stay open")
    command.set_defaults(run=report)

    command = commands.add_parser("release")
    command.add_argument("table")
    command.add_argument("release_table")
    command.add_argument("results")
    command.add_argument("--changed", nargs="+", default=[])
    command.set_defaults(run=release)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
