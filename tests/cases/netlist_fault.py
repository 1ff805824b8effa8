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
BROKEN_CHAIN = 5
RESET_STAGE = "u_vout_reset.stage_1"


def instance_span(text, name_prefix):
    # Statement of the first scan flop whose (escaped) name starts with the prefix
    pattern = re.compile(r"^\s*sg13g2_sdfrbp_\w+\s+\\?" + re.escape(name_prefix) + r"\S*\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"netlist_fault: no instance {name_prefix}*")
    end = text.index(";", match.end())
    return match.start(), end


def tie_pin(text, name_prefix, pin, value):
    start, end = instance_span(text, name_prefix)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        raise SystemExit(f"netlist_fault: {name_prefix}* has no pin {pin}")
    print(f"netlist_fault: {statement.split('(')[0].split()[1]} .{pin} tied to {value}")
    return text[:start] + changed + text[end:]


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
    parser.add_argument("fault", choices=["scan-enable", "reset-input"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="chain list of scan_chains.py")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.fault == "scan-enable":
        if not arguments.chains:
            parser.error("scan-enable needs --chains")
        text = tie_pin(text, middle_flop(arguments.chains) + " ", "SCE", "1'b0")
    else:
        text = tie_pin(text, RESET_STAGE, "D", "1'bx")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
