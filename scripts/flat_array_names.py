#!/usr/bin/env python3
# ============================================================================
# flat_array_names.py : two-index register names made one-index
# ============================================================================

import argparse
import re
import sys

# storage[entry][bit] in an unpacked array's netlist stands for
# storage[entry * width + bit] in a packed array's, the width being the
# largest bit index plus one within each module
NAME = re.compile(r"\b(storage)\[(\d+)\]\[(\d+)\]")
MODULE = re.compile(r"^module\s", re.M)


def flatten(text):
    widths = {}
    for match in NAME.finditer(text):
        widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(3)) + 1)
    return NAME.sub(lambda m: f"{m.group(1)}[{int(m.group(2)) * widths[m.group(1)] + int(m.group(3))}]", text), len(widths)


def main():
    parser = argparse.ArgumentParser(description="rename storage[entry][bit] to storage[entry * width + bit]")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    starts = [match.start() for match in MODULE.finditer(text)] + [len(text)]
    if len(starts) < 2:
        print(f"flat_array_names: no module in {arguments.netlist}", file=sys.stderr)
        return 1
    pieces = [text[:starts[0]]]
    arrays = 0
    for begin, end in zip(starts, starts[1:]):
        piece, count = flatten(text[begin:end])
        pieces.append(piece)
        arrays += count
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"flat_array_names: {arrays} arrays renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
