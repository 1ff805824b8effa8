#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py : one known fault written into a netlist
# ============================================================================

import argparse
import re
import sys

# Faults
#   scan-enable  the middle flop of a chain has SCE tied low, so it takes
#                its functional input in shift while the chain still traces
#   reset-input  the first stage of the vout reset synchronizer takes X
#                in place of its tie-high input
#   unit-gate    the first two-input NAND of a module becomes a NOR, with
#                the same pins
#   gate-enable  the enable of the clock gate of write data FIFO entry 0
#                takes X
BROKEN_CHAIN = 5
RESET_STAGE = "u_vout_reset.stage_1"
ENTRY_GATE = "u_wdata_fifo.g_storage[0].u_gate_storage.u_gate"


def instance_span(text, name_prefix, cell=r"sg13g2_sdfrbp_\w+"):
    # Statement of the first instance of the cell whose (escaped) name starts with the prefix
    pattern = re.compile(r"^\s*" + cell + r"\s+\\?" + re.escape(name_prefix) + r"\S*\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"netlist_fault: no instance {name_prefix}*")
    end = text.index(";", match.end())
    return match.start(), end


def tie_pin(text, name_prefix, pin, value, cell=r"sg13g2_sdfrbp_\w+"):
    start, end = instance_span(text, name_prefix, cell)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        raise SystemExit(f"netlist_fault: {name_prefix}* has no pin {pin}")
    print(f"netlist_fault: {statement.split('(')[0].split()[1]} .{pin} tied to {value}")
    return text[:start] + changed + text[end:]


def swap_gate(text, module, cell, replacement):
    start = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"netlist_fault: no module {module}")
    end = text.index("endmodule", start.end())
    gate = re.compile(r"^(\s*)" + cell + r"(\s+\\?\S+\s*\()", re.M).search(text, start.end(), end)
    if not gate:
        raise SystemExit(f"netlist_fault: module {module} has no {cell}")
    name = gate.group(2).strip(" (")
    print(f"netlist_fault: {module} {name} {cell} made {replacement}")
    return text[:gate.start()] + gate.group(1) + replacement + gate.group(2) + text[gate.end():]


def middle_flop(chain_list):
    flops = []
    with open(chain_list) as handle:
        for line in handle:
            chain, _, name = line.split(maxsplit=2)
            if int(chain) == BROKEN_CHAIN:
                flops.append(name.strip())
    if not flops:
        raise SystemExit(f"netlist_fault: chain {BROKEN_CHAIN} is empty in {chain_list}")
    return flops[len(flops) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan-enable", "reset-input", "unit-gate", "gate-enable"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="chain list of scan_chains.py")
    parser.add_argument("--module", help="module of the unit-gate fault")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.fault == "scan-enable":
        if not arguments.chains:
            parser.error("scan-enable needs --chains")
        text = tie_pin(text, middle_flop(arguments.chains) + " ", "SCE", "1'b0")
    elif arguments.fault == "unit-gate":
        if not arguments.module:
            parser.error("unit-gate needs --module")
        text = swap_gate(text, arguments.module, "sg13g2_nand2_1", "sg13g2_nor2_1")
    elif arguments.fault == "gate-enable":
        text = tie_pin(text, ENTRY_GATE + " ", "GATE", "1'bx", r"sg13g2_slgcp_\w+")
    else:
        text = tie_pin(text, RESET_STAGE, "D", "1'bx")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
