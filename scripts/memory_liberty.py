#!/usr/bin/env python3
# ============================================================================
# memory_liberty.py : run-time copy of the memory's Liberty with the read data
#                     capacitance limit in the file's own unit
# ============================================================================
#
# The memory's Liberty gives the A_DOUT bus a max_capacitance of "6.4e-14" in a
# file whose capacitive_load_unit is 1 pF: the 64 fF of the limit written in
# farads. Timing repair on the routed database counts those 64 pins (x 10
# memories, x both edges) as broken limits that no wire can meet, and a round
# that mends a real limit then weighs no gain on limits. The copy written here,
# into the build folder and never committed, gives the same limit as 0.064 pF.
#
# Usage: memory_liberty.py KIT_LIBERTY OUTPUT
# Fails unless the kit file holds exactly one such limit and states pF.

import re
import sys


def main() -> int:
    if len(sys.argv) != 3:
        print("usage: memory_liberty.py KIT_LIBERTY OUTPUT", file=sys.stderr)
        return 2
    source, output = sys.argv[1], sys.argv[2]
    with open(source, encoding="utf-8") as handle:
        text = handle.read()

    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        print(f"{source}: capacitive_load_unit is not (1,pf)", file=sys.stderr)
        return 1
    pattern = re.compile(r'(max_capacitance\s*:\s*)"6\.4e-14"')
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"{source}: {len(found)} limits of 6.4e-14, expected exactly 1", file=sys.stderr)
        return 1
    buses = re.findall(r"\bbus\s*\(\s*(\w+)\s*\)", text[:pattern.search(text).start()])
    if not buses or buses[-1] != "A_DOUT":
        print(f"{source}: the 6.4e-14 limit is not on the A_DOUT bus", file=sys.stderr)
        return 1

    with open(output, "w", encoding="utf-8") as handle:
        handle.write(pattern.sub(r"\g<1>0.064", text))
    print(f"{output}: A_DOUT max_capacitance 6.4e-14 -> 0.064 pF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
