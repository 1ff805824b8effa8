#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views against the routed netlist
# ============================================================================
"""Check the block's hand-off views against its routed netlist.

The views are found in DIR by name (DESIGN.lef, DESIGN_MODE_CORNER.lib and so
on). Outputs tied to a constant and inputs that drive nothing need no timing.

    check_handoff.py DIR --design NAME --modes func shift --corners slow typ fast
                     --resets RESET ... [--macros CELL ...] [--views VIEW ...]
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

VIEWS = ("gds", "lef", "netlist", "liberty", "spef", "sdc")
CHECK_TYPES = ("setup", "hold", "recovery", "removal", "skew", "non_seq")
TIE_CELL = re.compile(r"tie", re.IGNORECASE)


class Report:
    def __init__(self):
        self.failures = 0

    @property
    def failed(self):
        return self.failures > 0

    def fail(self, where, text):
        self.failures += 1
        print(f"FAIL {where}: {text}")

    def summary(self, where, text, since):
        """A pass if nothing failed since the count given, else a note."""
        (self.ok if self.failures == since else self.note)(where, text)

    def ok(self, where, text):
        print(f"PASS {where}: {text}")

    def note(self, where, text):
        print(f"NOTE {where}: {text}")


def listed(names, limit=6):
    names = sorted(names)
    text = " ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) <= int(msb) else -1
    return [f"{name}[{index}]" for index in range(int(lsb), int(msb) + step, step)]


def read_netlist(path, design):
    """Ports by bit with their direction, and the cell pins on each net."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(encoding="utf-8"), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(design)}\b(.*?)\bendmodule", text, re.S)
    if not module:
        return None, None
    ports = {}
    connections = defaultdict(list)
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        declared = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
        if declared:
            direction, msb, lsb, names = declared.groups()
            for name in names.split(","):
                for bit in bits(name.strip(), msb, lsb):
                    ports[bit] = direction
            continue
        assigned = re.match(r"assign\s+(\S+)\s*=\s*(.+)", statement, re.S)
        if assigned:
            target, source = assigned.groups()
            constant = re.fullmatch(r"\d*'[bh][01xz]+|[01]", source.strip())
            connections[target].append(("constant" if constant else "assign", "Y"))
            connections[source.strip()].append(("assign", "A"))
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if instance and instance.group(1) not in ("module", "wire", "reg"):
            cell = instance.group(1)
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
                if net:
                    connections[net].append((cell, pin))
    return ports, connections


def exempt_ports(ports, connections):
    """Outputs tied to a constant, and inputs that drive nothing."""
    exempt = {}
    for port, direction in ports.items():
        cells = connections.get(port, [])
        if direction == "input" and not cells:
            exempt[port] = "drives nothing"
        elif direction == "output" and cells and all(
                TIE_CELL.search(cell) or cell == "constant" for cell, _ in cells):
            exempt[port] = "tied to a constant"
    return exempt


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------

def port_names(text):
    names = []
    for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        names += group.strip("{}").split()
    return names


def read_sdc(path):
    """Clocks by port, ports with a delay by direction, and every port named."""
    clocks, inputs, outputs, named = {}, set(), set(), set()
    text = path.read_text(encoding="utf-8").replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("#"):
            continue
        named.update(port_names(line))
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            for port in port_names(line):
                clocks[port] = name.group(1) if name else port
        elif line.startswith("set_input_delay"):
            inputs.update(port_names(line))
        elif line.startswith("set_output_delay"):
            outputs.update(port_names(line))
    return {"clocks": clocks, "inputs": inputs, "outputs": outputs, "named": named}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(path):
    """The cells of a Liberty file: pins with direction, clock flag and timing groups."""
    cells = {}
    stack = []
    for line in path.read_text(encoding="utf-8").splitlines():
        line = re.sub(r"/\*.*?\*/", "", line)
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            kind, name = opened.groups()
            group = {"kind": kind, "name": name, "attributes": {}, "timing": []}
            if kind == "cell":
                cells[name] = {}
            elif kind in ("pin", "bus") and stack and any(g["kind"] == "cell" for g in stack):
                cell = next(g["name"] for g in reversed(stack) if g["kind"] == "cell")
                bus = next((g for g in reversed(stack) if g["kind"] == "bus"), None)
                if kind == "pin":
                    if bus and "[" not in name:
                        name = f"{bus['name']}[{name}]"
                    group["bus"] = bus
                    cells[cell][name] = group
            elif kind == "timing":
                owner = next((g for g in reversed(stack) if g["kind"] in ("pin", "bus")), None)
                if owner is not None:
                    owner["timing"].append(group)
            stack.append(group)
        if stack:
            rest = line[opened.end():] if opened else line
            for name, value in re.findall(r"(\w+)\s*:\s*([^;]+);", rest):
                stack[-1]["attributes"][name] = value.strip().strip('"')
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    model = {}
    for cell, pins in cells.items():
        model[cell] = {}
        for name, group in pins.items():
            bus = group.get("bus")
            attributes = dict(bus["attributes"]) if bus else {}
            attributes.update(group["attributes"])
            timing = (bus["timing"] if bus else []) + group["timing"]
            model[cell][name] = {
                "direction": attributes.get("direction", ""),
                "clock": attributes.get("clock", "false") == "true",
                "timing": [(t["attributes"].get("related_pin", ""), t["attributes"].get("timing_type", "combinational"))
                           for t in timing],
            }
    return model


def is_check(timing_type):
    return timing_type.startswith(CHECK_TYPES)


def check_liberty(report, path, design, ports, exempt, sdc, resets):
    failures = report.failures
    cells = read_liberty(path)
    if design not in cells:
        report.fail(path, f"no cell {design} (cells: {listed(cells)})")
        return
    pins = cells[design]

    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    if missing or extra:
        report.fail(path, f"pins differ from the netlist's ports: missing {listed(missing) or 'none'}, "
                          f"extra {listed(extra) or 'none'}")
    turned = [port for port in set(ports) & set(pins) if not pins[port]["direction"].startswith(ports[port][:2])]
    if turned:
        report.fail(path, f"pins whose direction differs from the netlist: {listed(turned)}")

    # Arcs that end at each pin, and the pins they start from
    related = defaultdict(set)
    for name, pin in pins.items():
        for start, timing_type in pin["timing"]:
            for source in start.split():
                related[source].add((name, timing_type))

    for port, clock in sorted(sdc["clocks"].items()):
        if port not in pins:
            continue
        if not pins[port]["clock"]:
            report.fail(path, f"clock pin {port} is not marked as a clock")
        if not related[port]:
            report.fail(path, f"no arc or check is related to clock {clock} ({port})")

    clock_ports = set(sdc["clocks"])
    for reset in resets:
        if reset not in pins:
            continue
        checks = [(start, kind) for start, kind in pins[reset]["timing"]
                  if is_check(kind) and set(start.split()) & clock_ports]
        if not checks:
            report.fail(path, f"reset {reset} has no check against a clock")

    untimed = []
    for port in sorted(sdc["inputs"] & set(pins)):
        if port in exempt or port in resets:
            continue
        kinds = {kind for _, kind in pins[port]["timing"]}
        drives = any(kind == "combinational" or not is_check(kind) for _, kind in related[port])
        if not drives and not (any(k.startswith("setup") for k in kinds) and any(k.startswith("hold") for k in kinds)):
            untimed.append(port)
    for port in sorted(sdc["outputs"] & set(pins)):
        if port in exempt:
            continue
        if not any(start for start, kind in pins[port]["timing"] if not is_check(kind)):
            untimed.append(port)
    if untimed:
        report.fail(path, f"ports with a delay in the SDC but no setup and hold, or no arc: {listed(untimed)}")

    without = [name for name, pin in pins.items() if not pin["timing"] and not related[name]]
    others = [name for name in without if name not in exempt]
    text = f"{len(pins)} pins, {len(pins) - len(without)} with timing"
    if len(without) > len(others):
        text += f"; none on {len(without) - len(others)} exempt ports"
    if others:
        text += f"; none on {listed(others, 8)}"
    report.summary(path, text, failures)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, design):
    text = re.sub(r"#[^\n]*", "", path.read_text(encoding="utf-8"))
    macro = re.search(rf"\bMACRO\s+{re.escape(design)}\b(.*?)\bEND\s+{re.escape(design)}\b", text, re.S)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    pins = {}
    for name, pin_body in re.findall(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1(?=\s)", body, re.S):
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "",
                      "shapes": shapes(pin_body)}
    obstruction = re.search(r"\bOBS\b(.*?)\bEND\b", body[body.rfind("OBS"):] if "OBS" in body else "", re.S)
    return {"size": tuple(map(float, size.groups())) if size else None, "pins": pins,
            "obstructions": shapes(obstruction.group(1)) if obstruction else []}


def shapes(text):
    found = []
    layer = None
    words = text.replace(";", " ; ").split()
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
        elif word == "RECT":
            values = [value for value in words[index + 1:index + 7] if value not in ("MASK", ";")]
            if values and words[index + 1] == "MASK":
                values = values[1:]
            found.append((layer, tuple(map(float, values[:4]))))
    return found


def check_lef(report, path, design, ports, outline, blocked_layers, supply_layer, edge_distance):
    import klayout.db as kdb

    lef = read_lef(path, design)
    if lef is None:
        report.fail(path, f"no MACRO {design}")
        return
    if lef["size"] is None:
        report.fail(path, "no SIZE")
        return
    width, height = lef["size"]

    signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    missing = set(ports) - signals
    extra = signals - set(ports)
    if missing or extra:
        report.fail(path, f"{len(signals)} signal pins for {len(ports)} ports: missing {listed(missing) or 'none'}, "
                          f"extra {listed(extra) or 'none'}")
    else:
        report.ok(path, f"{len(signals)} signal pins, the netlist's {len(ports)} ports")
    turned = [name for name in signals & set(ports)
              if lef["pins"][name]["direction"].lower()[:2] != ports[name][:2]]
    if turned:
        report.fail(path, f"pins whose direction differs from the netlist: {listed(turned)}")

    uses = {pin["use"] for pin in supplies.values()}
    off_layer = [name for name, pin in supplies.items()
                 if not pin["shapes"] or any(layer != supply_layer for layer, _ in pin["shapes"])]
    if uses != {"POWER", "GROUND"} or off_layer:
        report.fail(path, f"supply pins {listed(supplies) or 'none'} must give power and ground "
                          f"on {supply_layer} alone (off it: {listed(off_layer) or 'none'})")
    else:
        report.ok(path, f"supply pins {listed(supplies)} on {supply_layer}")

    # Outline
    failures = report.failures
    scale = 1000
    box = kdb.Box(0, 0, round(width * scale), round(height * scale))
    notch = kdb.Region(kdb.Box(box.right // 2, box.top // 2, box.right, box.top))
    shape = kdb.Region(box) - notch if outline == "L" else kdb.Region(box)
    blocked = defaultdict(kdb.Region)
    for layer, rect in lef["obstructions"]:
        blocked[layer].insert(kdb.Box(*(round(value * scale) for value in rect)))
    for region in blocked.values():
        region.merge()

    for layer in blocked_layers:
        gaps = (shape - blocked[layer]).sized(-round(edge_distance * scale / 2))
        if not gaps.is_empty():
            report.fail(path, f"{layer} obstructions leave {gaps.area() / scale ** 2:.1f} um2 of the {outline} "
                              f"open in gaps over {edge_distance} um wide")
    if outline == "L":
        into = [layer for layer, region in blocked.items() if not (region & notch).is_empty()]
        if into:
            report.fail(path, f"obstructions on {listed(into)} enter the notch, so the abstract shows "
                              "the bounding box, not the L")
    outside = [layer for layer, region in blocked.items() if not (region - shape).is_empty()]
    if outside:
        report.fail(path, f"obstructions on {listed(outside)} reach outside the {outline}")
    open_layers = [layer for layer in blocked if layer not in blocked_layers]
    report.summary(path, f"outline {outline} in a {width:g} x {height:g} um box; obstructions cover it on "
                         f"{listed(blocked_layers, 8)}" + (f", partly on {listed(open_layers)}" if open_layers else ""),
                   failures)

    # Pins on the outline, with no obstruction between them and it
    edges = list(next(shape.merged().each()).each_edge())
    limit = round(edge_distance * scale)
    astray, walled = [], []
    for name in signals & set(ports):
        near = reached = False
        for layer, rect in lef["pins"][name]["shapes"]:
            pin = kdb.Box(*(round(value * scale) for value in rect))
            for edge in edges:
                gap = approach(pin, edge, limit)
                if gap is not None:
                    near = True
                    reached |= ((kdb.Region(gap) - kdb.Region(pin)) & blocked[layer]).is_empty()
        if not near:
            astray.append(name)
        elif not reached:
            walled.append(name)
    if astray:
        report.fail(path, f"pins farther than {edge_distance} um from the {outline}'s edge: {listed(astray)}")
    if walled:
        report.fail(path, f"pins cut off from the edge by obstructions: {listed(walled)}")
    if not astray and not walled:
        report.ok(path, f"every signal pin within {edge_distance} um of the {outline}'s edge, none obstructed")


def approach(pin, edge, limit):
    """The box between a pin and an axis-parallel edge within limit of it, else None."""
    import klayout.db as kdb

    p1, p2 = edge.p1, edge.p2
    if p1.x == p2.x:
        low, high = sorted((p1.y, p2.y))
        distance = max(pin.left - p1.x, p1.x - pin.right, 0)
        if pin.top < low or pin.bottom > high or distance > limit:
            return None
        return kdb.Box(min(pin.right, p1.x), pin.bottom, max(pin.left, p1.x), pin.top)
    low, high = sorted((p1.x, p2.x))
    distance = max(pin.bottom - p1.y, p1.y - pin.top, 0)
    if pin.right < low or pin.left > high or distance > limit:
        return None
    return kdb.Box(pin.left, min(pin.top, p1.y), pin.right, max(pin.bottom, p1.y))


# ----------------------------------------------------------------------------
# GDS and SPEF
# ----------------------------------------------------------------------------

def check_gds(report, path, design, macros):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.cell(design)
    if top is None:
        report.fail(path, f"no cell {design}")
        return
    empty = []
    for name in macros:
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty() or not any(
                not cell.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
            empty.append(name)
    if empty:
        report.fail(path, f"no layout in the macro cells {listed(empty)}")
    else:
        report.ok(path, f"top cell {design} with the layout of {listed(macros) or 'no macro'}")


def check_spef(report, path, design):
    with open(path, encoding="utf-8", errors="replace") as spef:
        head = [spef.readline() for _ in range(12)]
    named = re.search(r'^\*DESIGN\s+"?([^"\s]+)', "".join(head), re.M)
    if not head[0].startswith("*SPEF") or not named or named.group(1) != design:
        report.fail(path, f"no SPEF header for {design}")
    else:
        report.ok(path, f"SPEF of {design}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", default=[])
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--views", nargs="+", choices=VIEWS, default=list(VIEWS))
    parser.add_argument("--outline", choices=("L", "box"), default="L")
    parser.add_argument("--blocked-layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"])
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--edge-distance", type=float, default=0.5)
    args = parser.parse_args()
    report = Report()
    stem = args.folder / args.design

    files = {
        "gds": [stem.with_name(f"{args.design}.gds")],
        "lef": [stem.with_name(f"{args.design}.lef")],
        "netlist": [stem.with_name(f"{args.design}.v")],
        "sdc": [stem.with_name(f"{args.design}_{mode}.sdc") for mode in args.modes],
        "liberty": [stem.with_name(f"{args.design}_{mode}_{corner}.lib")
                    for mode in args.modes for corner in args.corners],
        "spef": [stem.with_name(f"{args.design}_{corner}.spef") for corner in args.corners],
    }

    # Presence
    present = set()
    for view in args.views:
        for path in files[view]:
            size = path.stat().st_size if path.exists() else 0
            if size < 64:
                report.fail(path, "missing" if not path.exists() else f"only {size} bytes")
            else:
                present.add(path)
                print(f"VIEW {view:8s} {path.name:36s} {size:>12,d} bytes")

    netlist = files["netlist"][0]
    if netlist not in present:
        report.fail(netlist, "the netlist is needed for every other check")
        sys.exit(1)
    ports, connections = read_netlist(netlist, args.design)
    if not ports:
        report.fail(netlist, f"no module {args.design} with ports")
        sys.exit(1)
    exempt = exempt_ports(ports, connections)
    reasons = defaultdict(list)
    for port, reason in exempt.items():
        reasons[reason].append(port)
    report.ok(netlist, f"{len(ports)} ports; exempt from timing: "
                       + ("; ".join(f"{len(names)} {reason} ({listed(names, 3)})" for reason, names in reasons.items())
                          or "none"))
    lost = [reset for reset in args.resets if reset not in ports]
    if lost:
        report.fail(netlist, f"reset pins not among the ports: {listed(lost)}")

    # Timing views by mode
    if "liberty" in args.views or "sdc" in args.views:
        for mode in args.modes:
            sdc_path = files["sdc"][args.modes.index(mode)]
            if sdc_path not in present:
                report.fail(sdc_path, f"the models of {mode} are checked against it")
                continue
            sdc = read_sdc(sdc_path)
            unknown = sdc["named"] - set(ports)
            if not sdc["clocks"] or unknown:
                report.fail(sdc_path, f"clocks {listed(sdc['clocks']) or 'none'}, ports not in the netlist: "
                                      f"{listed(unknown) or 'none'}")
            else:
                report.ok(sdc_path, f"clocks {listed(sdc['clocks'].values())}; {len(sdc['inputs'])} inputs and "
                                    f"{len(sdc['outputs'])} outputs with a delay, all ports of the netlist")
            if "liberty" not in args.views:
                continue
            for corner in args.corners:
                path = stem.with_name(f"{args.design}_{mode}_{corner}.lib")
                if path in present:
                    check_liberty(report, path, args.design, ports, exempt, sdc, args.resets)

    if "lef" in args.views and files["lef"][0] in present:
        check_lef(report, files["lef"][0], args.design, ports, args.outline, args.blocked_layers,
                  args.supply_layer, args.edge_distance)
    if "gds" in args.views and files["gds"][0] in present:
        check_gds(report, files["gds"][0], args.design, args.macros)
    if "spef" in args.views:
        for path in files["spef"]:
            if path in present:
                check_spef(report, path, args.design)

    print("FAIL hand-off views" if report.failed else "PASS hand-off views")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
