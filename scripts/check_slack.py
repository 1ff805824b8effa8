#!/usr/bin/env python3
# ============================================================================
# check_slack.py : placed slack against the pending list
# ============================================================================
"""Fail on negative slack that signoff/pending does not list.

Usage: check_slack.py FIGURES PENDING [PREFIX]. A miss is listed by a row
whose key is PREFIX_setup_slack or PREFIX_hold_slack (PREFIX defaults to
flow). Every line of FIGURES must be a name and a number.
"""

import sys


def read_figures(path):
    figures = {}
    for line in open(path, encoding="utf-8"):
        words = line.split()
        try:
            name, value = words
            figures[name] = float(value)
        except ValueError:
            sys.exit(f"FAIL unparsed line in {path}: {line.rstrip()}")
    return figures


def read_pending(path):
    keys = set()
    for line in open(path, encoding="utf-8"):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    figures = read_figures(sys.argv[1])
    pending = read_pending(sys.argv[2])
    prefix = sys.argv[3] if len(sys.argv) > 3 else "flow"
    failed = False
    for kind in ("setup", "hold"):
        name = f"{kind}_slack_ns"
        if name not in figures:
            print(f"FAIL {name}: not reported")
            failed = True
            continue
        slack = figures[name]
        key = f"{prefix}_{kind}_slack"
        if slack >= 0:
            print(f"PASS {name} {slack:.3f}")
        elif key in pending:
            print(f"OPEN {name} {slack:.3f} (listed as {key})")
        else:
            print(f"FAIL {name} {slack:.3f}, not listed in {sys.argv[2]}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
