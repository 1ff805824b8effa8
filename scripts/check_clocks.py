#!/usr/bin/env python3
# ============================================================================
# check_clocks.py : clock tables of both modes against their limits
# ============================================================================
"""Usage: check_clocks.py PENDING TABLE...

A miss is OPEN, not FAIL, where PENDING has a row with its key, such as
clock_skew_core_clk (func) or clock_skew_core_clk_shift. A missing file,
mode or domain, or a line that cannot be read, always fails.
"""

import sys

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# ladyfish_dnc specification, section 2 (Clocks and modes). core_clk is held
# 0.4 ns under its 3.0 ns limit, because in shift cfg_clk reaches the core flops
# through that tree and must stay within 2.7 ns there.
INSERTION_LIMIT_NS = {
    "core_clk": 2.6,
    "vin_clk":  2.7,
    "vout_clk": 2.7,
    "mem_clk":  2.7,
    "cfg_clk":  2.7,
}
SHIFT_INSERTION_LIMIT_NS = 2.7
SKEW_LIMIT_NS = 0.6
SRAM_EARLY_LIMIT_NS = 0.3
SRAM_LATE_LIMIT_NS = 0.0

# default_max_fanout of the kit's standard-cell Liberty, clock nets included
FANOUT_LIMIT = 8

# ----------------------------------------------------------------------------
# Table format
# ----------------------------------------------------------------------------

DOMAINS = ("core_clk", "vin_clk", "vout_clk", "mem_clk", "cfg_clk")
MODE_DOMAINS = {"func": DOMAINS, "shift": DOMAINS + ("all",)}

DOMAIN_COLUMNS = ("name", "clock", "flops", "latches", "srams", "unclocked",
                  "min_ns", "mean_ns", "max_ns", "skew_ns", "sram_min_ns",
                  "sram_max_ns", "fanout", "slew_ns")
SRAM_COLUMNS = ("instance", "domain", "arrival_ns", "registers",
                "register_mean_ns", "offset_ns")
COUNTS = {"flops", "latches", "srams", "unclocked", "fanout", "registers"}
TEXT = {"name", "clock", "instance", "domain"}
# Columns that hold "-" where a domain has no such sink
OPTIONAL = {"min_ns", "mean_ns", "max_ns", "skew_ns", "sram_min_ns", "sram_max_ns",
            "register_mean_ns", "offset_ns"}


class TableError(Exception):
    pass


def shown(value):
    return "-" if value is None else f"{value:.3f}"


def read_value(column, word):
    if column in TEXT:
        return word
    if word == "-" and column in OPTIONAL:
        return None
    return int(word) if column in COUNTS else float(word)


def read_table(path):
    mode = None
    domains = {}
    srams = []
    with open(path, encoding="utf-8") as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind, fields = words[0], words[1:]
            columns = {"domain": DOMAIN_COLUMNS, "sram": SRAM_COLUMNS}.get(kind)
            if kind == "mode" and len(fields) == 1 and mode is None and fields[0] in MODE_DOMAINS:
                mode = fields[0]
                continue
            if columns is None or len(fields) != len(columns):
                raise TableError(f"line {number} not understood: {line.strip()}")
            try:
                row = {column: read_value(column, word) for column, word in zip(columns, fields)}
            except ValueError:
                raise TableError(f"line {number} has a value that is not a number: {line.strip()}")
            if kind == "sram":
                srams.append(row)
            elif row["name"] in domains:
                raise TableError(f"line {number} repeats domain {row['name']}")
            else:
                domains[row["name"]] = row
    if mode is None:
        raise TableError("no mode line")
    return mode, domains, srams


def read_pending(path):
    keys = set()
    with open(path, encoding="utf-8") as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Verdict:
    def __init__(self, pending):
        self.pending = pending
        self.failed = False

    def fail(self, text):
        print(f"FAIL {text}")
        self.failed = True

    def judge(self, key, met, text):
        if met:
            print(f"PASS {key} {text}")
        elif key in self.pending:
            print(f"OPEN {key} {text} (listed as pending)")
        else:
            self.fail(f"{key} {text}")


def check_domain(verdict, mode, row, srams):
    name = row["name"]
    suffix = "_shift" if mode == "shift" else ""

    sinks = row["flops"] + row["latches"] + row["srams"]
    verdict.judge(f"clock_sinks_{name}{suffix}", row["flops"] > 0 and row["unclocked"] == 0,
                  f"{sinks} sinks, {row['unclocked']} without {row['clock']}")

    limit = SHIFT_INSERTION_LIMIT_NS if mode == "shift" else INSERTION_LIMIT_NS[name]
    insertion = row["max_ns"]
    verdict.judge(f"clock_insertion_{name}{suffix}", insertion is not None and insertion <= limit,
                  f"{shown(insertion)} ns, limit {limit}")

    # In shift every tree hangs from cfg_clk, and the row "all" holds the
    # spread over every flop of the block
    skew = row["skew_ns"]
    verdict.judge(f"clock_skew_{name}{suffix}", skew is not None and skew <= SKEW_LIMIT_NS,
                  f"{shown(skew)} ns, limit {SKEW_LIMIT_NS}")

    verdict.judge(f"clock_fanout_{name}{suffix}", row["fanout"] <= FANOUT_LIMIT,
                  f"{row['fanout']}, limit {FANOUT_LIMIT}")

    # Memories are disabled in shift
    if mode == "func" and row["srams"]:
        own = [sram for sram in srams if sram["domain"] == name]
        offsets = [sram["offset_ns"] for sram in own if sram["offset_ns"] is not None]
        if len(offsets) != row["srams"]:
            verdict.fail(f"clock_sram_{name} {len(offsets)} of {row['srams']} memories have an offset "
                         "from their registers")
            return
        met = min(offsets) >= -SRAM_EARLY_LIMIT_NS and max(offsets) <= SRAM_LATE_LIMIT_NS
        verdict.judge(f"clock_sram_{name}", met,
                      f"{min(offsets):.3f} to {max(offsets):.3f} ns from the registers, "
                      f"limits -{SRAM_EARLY_LIMIT_NS} and {SRAM_LATE_LIMIT_NS}")


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    try:
        verdict = Verdict(read_pending(sys.argv[1]))
    except OSError as error:
        print(f"FAIL pending list: {error}")
        sys.exit(1)
    seen = set()

    for path in sys.argv[2:]:
        try:
            mode, domains, srams = read_table(path)
        except (OSError, TableError) as error:
            verdict.fail(f"{path}: {error}")
            continue
        if mode in seen:
            verdict.fail(f"{path}: mode {mode} given twice")
            continue
        seen.add(mode)
        for name in MODE_DOMAINS[mode]:
            if name in domains:
                check_domain(verdict, mode, domains[name], srams)
            else:
                verdict.fail(f"{name}: no row in {path} ({mode})")
        for name in sorted(set(domains) - set(MODE_DOMAINS[mode])):
            verdict.fail(f"{name}: unknown domain in {path}")
        slews = [(row["slew_ns"], name) for name, row in domains.items()]
        if slews:
            print(f"NOTE largest clock slew at a sink in {mode}: {shown(max(slews)[0])} ns ({max(slews)[1]})")

    for mode in MODE_DOMAINS:
        if mode not in seen:
            verdict.fail(f"mode {mode}: no readable table")
    sys.exit(1 if verdict.failed else 0)


if __name__ == "__main__":
    main()
