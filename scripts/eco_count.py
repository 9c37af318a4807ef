#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_count.py  Logic cells that an ECO added, removed and moved
# ------------------------------------------------------------------------------
"""Usage: eco_count.py START.def ECO.def --diff DIFF [--report REPORT.json]

Logic cells are every cell of the layout but fill, decap and antenna cells
and the pad ring's fillers. The ECO's targets come from its diff: each of the
counts added and removed may be at most twice the diff's, and no logic cell of
the start may move or change its cell unless the diff removes it. Sign-off's
frozen figures are printed beside the counts when its report is given.
"""

import argparse
import json
import re
import sys

NOT_LOGIC = re.compile(r"^(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp|sg13g2_Filler\d+)$")


def components(path):
    cells = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            name = match.group(1).replace("\\", "")
            cells[name] = (match.group(2), place.groups()[1:] if place else None)
    if not cells:
        raise SystemExit("FAIL eco_count: no components read from %s" % path)
    return cells


def read_diff(path):
    added = []
    removed = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "add":
                added.append(words[1])
            elif words[0] == "remove":
                removed.append(words[1])
            elif words[0] != "connect":
                raise SystemExit("FAIL eco_count: unread line in %s: %s" % (path, line.strip()))
    return added, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--diff", required=True)
    parser.add_argument("--report", help="sign-off's report.json of the ECO's configuration")
    arguments = parser.parse_args()

    start = components(arguments.start)
    eco = components(arguments.eco)
    diff_added, diff_removed = read_diff(arguments.diff)
    target_added = 2 * len(diff_added)
    target_removed = 2 * len(diff_removed)

    logic = lambda cells, name: not NOT_LOGIC.match(cells[name][0])
    added = sorted(name for name in eco if name not in start and logic(eco, name))
    removed = sorted(name for name in start if name not in eco and logic(start, name))
    moved = sorted(name for name in start if name in eco and logic(start, name) and start[name] != eco[name])
    fill_added = sum(1 for name in eco if name not in start and not logic(eco, name))
    fill_removed = sum(1 for name in start if name not in eco and not logic(start, name))

    line = "%-26s %8s %8s"
    print(line % ("logic cells", "count", "target"))
    print(line % ("added", len(added), "<= %d" % target_added))
    print(line % ("removed", len(removed), "<= %d" % target_removed))
    print(line % ("moved or changed", len(moved), "0"))
    print(line % ("in the diff, added", len(diff_added), ""))
    print(line % ("in the diff, removed", len(diff_removed), ""))
    print(line % ("fill and antenna added", fill_added, ""))
    print(line % ("fill and antenna removed", fill_removed, ""))

    if arguments.report:
        with open(arguments.report) as stream:
            report = json.load(stream)
        figures = report.get("figures", {})
        for name in ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"):
            if name not in figures:
                print("FAIL eco_count: sign-off's report has no figure %s" % name)
                sys.exit(1)
            value = figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
            print(line % ("sign-off " + name, value, ""))

    failures = []
    if len(added) > target_added:
        failures.append("%d logic cells added, target %d" % (len(added), target_added))
    if len(removed) > target_removed:
        failures.append("%d logic cells removed, target %d" % (len(removed), target_removed))
    if moved:
        failures.append("%d start cells moved or changed, such as %s" % (len(moved), moved[0]))
    unplanned = sorted(set(removed) - set(diff_removed))
    if unplanned:
        failures.append("%d logic cells removed that the diff keeps, such as %s" % (len(unplanned), unplanned[0]))
    if failures:
        print("FAIL eco_count: " + "; ".join(failures))
        sys.exit(1)
    print("PASS eco_count")


if __name__ == "__main__":
    main()
