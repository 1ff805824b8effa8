#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by unit, register and cell class
# ============================================================================
"""Break a sign-off power run down by unit, register group and cell class.

Usage: power_breakdown.py RUN [--top N] [--tsv]. RUN is a sign-off output
folder holding report.json and power/instances.tsv. The sum of the instances
must agree with the run's power_mw within 0.5%.
"""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_COLUMNS = COLUMNS[2:]
TOLERANCE = 0.005

FIGURES = (
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
)

# The tree builder names its buffers and inverters clkbuf_* and its dummy
# loads clkload*; their nets are clknet_*
CLOCK_TREE = re.compile(r"^(clkbuf|clkload)")
CLOCK_TREE_UNIT = "clock tree"
FLAT_UNIT = "logic and buffers (flat names)"
FILL_UNIT = "fill, tap and antenna"

CLASSES = (
    ("memories", re.compile(r"^RM_")),
    ("fill/tap/antenna", re.compile(r"_(fill|decap|tap|antenna)")),
    ("clock gates", re.compile(r"_(s?lgc|icg)")),
    ("flops", re.compile(r"_(s?df|dl[a-z]*q|dll|lat)")),
    ("buffers/inverters", re.compile(r"_(buf|inv|dlygate|clkbuf|clkinv)")),
)
OTHER_CLASS = "other logic"

SYNTHESIS_SUFFIX = re.compile(r"\$[^.]*$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


def fail(message):
    sys.exit(f"FAIL {message}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: not readable as JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    needed = ["power_mw", "leakage_power_mw"] + [key for _, key in FIGURES]
    values = {}
    for key in needed:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: figure {key} missing or not a number")
        values[key] = float(value)
    for key in ("internal_power_mw", "switching_power_mw"):
        value = figures.get(key)
        if isinstance(value, (int, float)) and math.isfinite(value):
            values[key] = float(value)
    return report.get("name", run), values


def parse_power(text, path, number, column):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{number}: {column} '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}:{number}: {column} '{text}' is not a finite number")
    return value


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: column {', '.join(missing)} missing from the header")
        position = [header.index(column) for column in COLUMNS]
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            instance, cell = fields[position[0]], fields[position[1]]
            power = [parse_power(fields[index], path, number, column)
                     for index, column in zip(position[2:], POWER_COLUMNS)]
            rows.append((instance, cell, power))
    if not rows:
        fail(f"{path}: no instances")
    return path, rows


# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------

def cell_class(cell):
    for name, pattern in CLASSES:
        if pattern.search(cell):
            return name
    return OTHER_CLASS


def unit_of(instance, kind):
    if "." in instance:
        return instance.split(".", 1)[0]
    if CLOCK_TREE.match(instance) or kind == "clock gates":
        return CLOCK_TREE_UNIT
    if kind == "fill/tap/antenna":
        return FILL_UNIT
    return FLAT_UNIT


def register_of(instance):
    return BIT_INDEX.sub("", SYNTHESIS_SUFFIX.sub("", instance))


class Sum:
    def __init__(self):
        self.cells = 0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, power):
        self.cells += 1
        for index, value in enumerate(power):
            self.power[index] += value

    @property
    def total(self):
        return self.power[3]


def group(rows):
    units = defaultdict(Sum)
    registers = defaultdict(Sum)
    classes = defaultdict(Sum)
    for instance, cell, power in rows:
        kind = cell_class(cell)
        classes[kind].add(power)
        units[unit_of(instance, kind)].add(power)
        if kind == "flops":
            registers[register_of(instance)].add(power)
    return units, registers, classes


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(title, heading, rows, tsv):
    if tsv:
        print("\t".join(["table"] + heading))
        for row in rows:
            print("\t".join([title] + [str(value) for value in row]))
        return
    print(title)
    widths = [max(len(str(value)) for value in column) for column in zip(heading, *rows)]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(name.ljust(width) if index == 0 else name.rjust(width)
                    for index, (name, width) in enumerate(zip(heading, widths))))
    print(line)
    for row in rows:
        print("  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))
    print(line)
    print()


# Fill cells can carry a tiny negative internal power
def milliwatts(watts):
    return f"{abs(watts) * 1e3:.3f}" if abs(watts) < 5e-7 else f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}"


def sum_rows(sums, total, order=None):
    names = order if order is not None else sorted(sums, key=lambda name: -sums[name].total)
    rows = []
    for name in names:
        entry = sums[name]
        rows.append([name, entry.cells] + [milliwatts(value) for value in entry.power] + [share(entry.total, total)])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off output folder with report.json and power/instances.tsv")
    parser.add_argument("--top", type=int, default=25, help="register groups listed (default 25)")
    parser.add_argument("--tsv", action="store_true", help="tab-separated rows, the table's title first")
    options = parser.parse_args()

    name, figures = read_report(options.run)
    path, rows = read_instances(options.run)

    total = sum(power[3] for _, _, power in rows)
    reported = figures["power_mw"]
    difference = (total * 1e3 - reported) / reported if reported else math.inf
    if abs(difference) > TOLERANCE:
        fail(f"{path}: instances add up to {total * 1e3:.3f} mW, report.json gives power_mw "
             f"{reported:.3f} mW ({100.0 * difference:+.2f}%, limit 0.5%)")

    units, registers, classes = group(rows)
    power_heading = ["cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"]

    if not options.tsv:
        print(f"Power of {name}: {len(rows)} instances add up to {total * 1e3:.3f} mW, "
              f"report.json gives {reported:.3f} mW ({100.0 * difference:+.3f}%)")
        print()

    check_rows = [[label, f"{figures[key]:.3f}", share(figures[key], reported)] for label, key in FIGURES]
    check_rows.append(["total", f"{reported:.3f}", "100.0"])
    check_rows.append(["of which leakage", f"{figures['leakage_power_mw']:.3f}",
                       share(figures["leakage_power_mw"], reported)])
    for label, key in (("of which internal", "internal_power_mw"), ("of which switching", "switching_power_mw")):
        if key in figures:
            check_rows.append([label, f"{figures[key]:.3f}", share(figures[key], reported)])
    table("Sign-off breakdown (report.json)", ["group", "mW", "%"], check_rows, options.tsv)

    table("Power by unit (instances.tsv)", ["unit"] + power_heading, sum_rows(units, total), options.tsv)

    top = sorted(registers, key=lambda register: -registers[register].total)[:options.top]
    register_rows = []
    for register in top:
        entry = registers[register]
        register_rows.append([register, entry.cells, milliwatts(entry.power[0]), milliwatts(entry.power[1]),
                              milliwatts(entry.total), share(entry.total, total),
                              f"{entry.total * 1e6 / entry.cells:.2f}"])
    table(f"Top {len(top)} register groups of {len(registers)}",
          ["register", "flops", "internal mW", "switching mW", "total mW", "%", "uW/flop"], register_rows,
          options.tsv)

    class_order = [kind for kind, _ in CLASSES if kind in classes]
    class_order += [OTHER_CLASS] if OTHER_CLASS in classes else []
    class_order.sort(key=lambda kind: -classes[kind].total)
    table("Cells by class", ["class"] + power_heading, sum_rows(classes, total, class_order), options.tsv)


if __name__ == "__main__":
    main()
