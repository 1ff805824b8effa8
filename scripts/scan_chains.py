#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths traced in a netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16
SCAN_FLOP = "sg13g2_sdfrbp_"
LOCKUP_LATCH = "sg13g2_dllrq_"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}


def identifiers(text):
    # Escaped names end at white space and keep no backslash here
    return re.sub(r"\\(\S+)\s", r"\1 ", text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = identifiers(text)

    cells = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        instance = re.match(r"(\w+)\s+(\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
            if net:
                pins[pin] = net
        cells[instance.group(2)] = (instance.group(1), pins)
    return cells, aliases


class Netlist:
    def __init__(self, path):
        self.cells, aliases = read_netlist(path)
        self.loads = defaultdict(list)
        for name, (_, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads[net].append((name, pin))

        # A port named by an assign is a load of the net that drives it
        self.port_of = defaultdict(list)
        for port, net in aliases.items():
            self.port_of[net].append(port)
        for _, pins in self.cells.values():
            for net in pins.values():
                if re.fullmatch(r"scan_out\[\d+\]", net):
                    self.port_of[net].append(net)

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def scan_loads(self, net):
        # Scan loads behind the net's buffer and inverter tree, with the
        # inversion parity of the way to each
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                found.append(("port", port, parity))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if re.match(r"sg13g2_(buf|dlygate4sd\d)_", master) and pin == "A":
                    pending.append((self.pin(name, "X"), parity))
                elif master.startswith("sg13g2_inv_") and pin == "A":
                    pending.append((self.pin(name, "Y"), parity ^ 1))
                elif master.startswith(SCAN_FLOP) and pin == "SCD":
                    found.append(("flop", name, parity))
                elif master.startswith(LOCKUP_LATCH) and pin == "D":
                    found.append(("latch", name, parity))
                elif master.startswith("sg13g2_and2_") and name.startswith("scan_out_gate_"):
                    found.append(("gate", name, parity))
        return found


def trace(netlist, chain):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    links = []
    latches = 0
    parity = 0
    net = start
    visited = set()
    while True:
        found = netlist.scan_loads(net)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            raise ValueError(f"chain {chain}: net {net} after {len(links)} flops reaches {names}")
        kind, name, link_parity = found[0]
        parity ^= link_parity
        if name in visited:
            raise ValueError(f"chain {chain}: loop at {name}")
        visited.add(name)
        if kind == "port":
            if name != end:
                raise ValueError(f"chain {chain}: ends at {name}, not {end}")
            return links, latches, parity
        if kind == "gate":
            net = netlist.pin(name, "X")
        elif kind == "latch":
            latches += 1
            net = netlist.pin(name, "Q")
        else:
            links.append(name)
            net = netlist.pin(name, "Q")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no output net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header", help="SystemVerilog include with the lengths")
    parser.add_argument("--list", help="flops of each chain, in shift order")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    scan_flops = {name for name, (master, _) in netlist.cells.items() if master.startswith(SCAN_FLOP)}
    sequential = defaultdict(int)
    for master, _ in netlist.cells.values():
        if re.match(r"sg13g2_(s?df|dl[lh])", master):
            sequential[master] += 1

    chains = []
    failed = False
    for chain in range(CHAIN_COUNT):
        try:
            chains.append(trace(netlist, chain))
        except ValueError as error:
            print(f"FAIL {error}")
            chains.append(([], 0, 0))
            failed = True

    print(f"{'chain':>5}  {'flops':>6}  {'lockup latches':>14}  {'inverted':>8}")
    for chain, (links, latches, parity) in enumerate(chains):
        print(f"{chain:>5}  {len(links):>6}  {latches:>14}  {parity:>8}")

    on_chains = set()
    for links, _, _ in chains:
        on_chains.update(links)
    lengths = [len(links) for links, _, _ in chains]
    print("sequential cells: " + ", ".join(f"{master} {count}" for master, count in sorted(sequential.items())))
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chains)}, longest chain {max(lengths)}, shortest {min(lengths)}")
    plain_flops = sum(count for master, count in sequential.items()
                      if master.startswith("sg13g2_") and "df" in master and not master.startswith(SCAN_FLOP))
    if plain_flops:
        print(f"FAIL {plain_flops} flops are not {SCAN_FLOP}* and shift on no chain")
        failed = True
    if min(lengths) < 0.9 * max(lengths):
        print(f"FAIL chains differ by more than 10%: {min(lengths)} to {max(lengths)} flops")
        failed = True
    for name in sorted(scan_flops - on_chains)[:20]:
        print(f"FAIL scan flop on no chain: {name}")
    if scan_flops - on_chains:
        failed = True

    if arguments.header:
        with open(arguments.header, "w") as handle:
            handle.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
            handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};\n")
            handle.write("localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{"
                         + ", ".join(f"1'b{parity}" for _, _, parity in chains) + "};\n")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for chain, (links, _, _) in enumerate(chains):
                for position, name in enumerate(links):
                    handle.write(f"{chain} {position} {name}\n")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
