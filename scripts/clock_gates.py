#!/usr/bin/env python3
# ============================================================================
# clock_gates.py : enable pins of a netlist's clock gates
# ============================================================================

import argparse
import re
import sys

GATE_CELL = re.compile(r"^\s*(sg13g2_s?lgcp_\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="SystemVerilog header with every clock gate's enable pin")
    parser.add_argument("netlist")
    parser.add_argument("--header", required=True)
    parser.add_argument("--instance", default="u_dut", help="the netlist's instance in the testbench")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    names = [match.group(2).strip() for match in GATE_CELL.finditer(text)]
    if not names:
        print(f"clock_gates: no clock gate in {arguments.netlist}", file=sys.stderr)
        return 1

    # Escaped names keep their trailing space in a hierarchical reference
    pins = [f"{arguments.instance}.{name}{' ' if name.startswith(chr(92)) else ''}.GATE" for name in names]
    with open(arguments.header, "w") as header:
        header.write(f"// Written by scripts/clock_gates.py from {arguments.netlist}\n")
        header.write(f"localparam int GATE_COUNT = {len(pins)};\n")
        header.write("wire [GATE_COUNT-1:0] gate_enables = {\n")
        header.write(",\n".join(f"  {pin}" for pin in pins))
        header.write("\n};\n")
    print(f"clock_gates: {len(pins)} clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
