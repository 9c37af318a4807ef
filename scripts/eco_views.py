#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_views.py  Hand-off views of an ECO against those of its start
# ------------------------------------------------------------------------------
"""Usage: eco_views.py START_DIR ECO_DIR

The LEF, the pad order, the scan chains and the CORE_CLK arrivals at the
regional gates must equal the start's, since an ECO keeps the ports, the
flops and the clock tree. The Liberty arcs are compared one by one and their
largest change is reported. The check fails on any difference in the first
four.
"""

import argparse
import os
import sys

EQUAL = ["redbox.lef", "redbox_pads.txt", "redbox_scan_chains.txt", "gate_arrivals.txt"]


def table(path, key_columns, value_column):
    rows = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or line.startswith("#") or words[0] in ("mode", "corner"):
                continue
            rows[tuple(words[:key_columns])] = words[value_column]
    if not rows:
        raise SystemExit("FAIL eco_views: no rows read from %s" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start")
    parser.add_argument("eco")
    arguments = parser.parse_args()

    failures = []
    for name in EQUAL:
        paths = [os.path.join(folder, name) for folder in (arguments.start, arguments.eco)]
        for path in paths:
            if not os.path.exists(path):
                print("FAIL eco_views: no %s" % path)
                sys.exit(1)
        with open(paths[0], "rb") as first, open(paths[1], "rb") as second:
            same = first.read() == second.read()
        print("%-24s %s" % (name, "equal" if same else "differs"))
        if not same:
            failures.append(name)

    # Gate arrivals, one line a corner and gate
    start = table(os.path.join(arguments.start, "gate_arrivals.txt"), 2, 2)
    eco = table(os.path.join(arguments.eco, "gate_arrivals.txt"), 2, 2)
    if set(start) != set(eco):
        failures.append("gate arrival rows")
    for key in sorted(set(start) & set(eco)):
        if start[key] != eco[key]:
            delta = (float(eco[key]) - float(start[key])) * 1000.0
            print("  arrival %-6s %-44s %s -> %s ns (%+.0f ps)" % (key[0], key[1], start[key], eco[key], delta))

    # Liberty arcs: mode, corner, view, arc, port, related, edge, load
    start = table(os.path.join(arguments.start, "redbox_arcs.txt"), 8, 8)
    eco = table(os.path.join(arguments.eco, "redbox_arcs.txt"), 8, 8)
    if set(start) != set(eco):
        failures.append("Liberty arc list")
    changed = 0
    largest = (0.0, None)
    for key in sorted(set(start) & set(eco)):
        if start[key] != eco[key]:
            changed += 1
            delta = abs(float(eco[key]) - float(start[key])) * 1000.0
            if delta > largest[0]:
                largest = (delta, key)
    print("Liberty arcs             %d of %d changed, largest %.0f ps%s" % (
        changed, len(start), largest[0], " (%s)" % " ".join(largest[1]) if largest[1] else ""))

    if failures:
        print("FAIL eco_views: %s differ from the start's" % ", ".join(failures))
        sys.exit(1)
    print("PASS eco_views")


if __name__ == "__main__":
    main()
