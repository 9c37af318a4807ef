#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_arcs.py  Every arc of the Liberty views against flat timing
# ------------------------------------------------------------------------------
#
# Usage: compare_arcs.py --views DIR --timed DIR --out FILE ARCS.tsv...
#
# Each ARCS.tsv is written by port_arcs.tcl for one mode at one corner. The
# views of that mode and corner are DIR/redbox_MODE_CORNER.lib, whose
# clock-to-output tables hold the latest delays, and DIR/redbox_MODE_CORNER_min.lib,
# which holds the earliest. Every timing group of both is read back and set
# against its flat figure: setup and hold constraints and the clock tree's
# arrivals as they stand, clock-to-output delays interpolated in the view's
# table at the output load of the constraints. A view figure is optimistic
# where it would let a check pass that flat timing fails: a smaller setup,
# hold or latest delay, a larger earliest delay. Each arc must stay within
# 10 ps on the optimistic side and within 3% of its flat figure on the
# pessimistic side. Each arc but the clock tree's is also set against its
# figure as OpenSTA times the two views of the mode and corner
# (time_views.tcl, DIR/timed_MODE_CORNER.tsv), within the same bounds. A view
# arc without a flat figure, a flat figure without its arc, a timed figure
# missing, or an arc outside those bounds fails the comparison.

import argparse
import os
import re
import sys

OPTIMISTIC_PS = 10.0
PESSIMISTIC_PCT = 3.0


class ViewError(Exception):
    pass


def group_body(text, start):
    """Text between the brace that follows start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ViewError("unbalanced braces")


def groups(text, name):
    """Bodies of every group called name at any depth."""
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % re.escape(name), text):
        found.append((match.group(1).strip().strip('"'), group_body(text, match.start())))
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        raise ViewError("table of %d loads and %d values" % (len(index), len(values)))
    if load < index[0] or load > index[-1]:
        raise ViewError("load %.3f pF outside the table's %.3f to %.3f" % (load, index[0], index[-1]))
    for low in range(len(index) - 1):
        if load <= index[low + 1]:
            break
    slope = (values[low + 1] - values[low]) / (index[low + 1] - index[low])
    return values[low] + slope * (load - index[low])


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def view_arcs(path):
    """(port, related, type, edge) -> value or (index, values) of a view."""
    with open(path) as stream:
        text = strip_comments(stream.read())
    arcs = {}
    for port, body in groups(text, "pin"):
        for _, timing in groups(body, "timing"):
            type_match = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            if not type_match:
                raise ViewError("%s: a timing group of %s has no timing_type" % (path, port))
            related_match = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            related = related_match.group(1) if related_match else "-"
            kind = type_match.group(1)
            if kind.startswith(("setup_", "hold_")):
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            else:
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            for edge, table in tables.items():
                found = groups(timing, table)
                if len(found) > 1:
                    raise ViewError("%s: %s of %s has %d %s tables" % (path, kind, port, len(found), table))
                if not found:
                    continue
                body_text = found[0][1]
                values = numbers(re.search(r"values\s*\(([^)]*)\)", body_text).group(1))
                index_match = re.search(r"index_1\s*\(([^)]*)\)", body_text)
                key = (port, related, kind, edge)
                if key in arcs:
                    raise ViewError("%s: %s appears twice" % (path, key))
                if index_match:
                    arcs[key] = (numbers(index_match.group(1)), values)
                elif len(values) == 1:
                    arcs[key] = values[0]
                else:
                    raise ViewError("%s: %s of %s has %d values and no index" % (path, kind, port, len(values)))
    if not arcs:
        raise ViewError("%s: no timing arcs" % path)
    return arcs


def flat_arcs(path):
    """Flat figures of one mode and corner: key -> {min_max: (value, load)}."""
    figures = {}
    mode = corner = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if number == 1:
                match = re.search(r"mode (\S+), (\S+) corner", line)
                if not match:
                    raise ViewError("%s: no mode and corner in the first line" % path)
                mode, corner = match.groups()
                continue
            if line.startswith("#") or line.startswith("record\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("port", "bounded"):
                continue
            if fields[0] != "arc" or len(fields) != 10:
                raise ViewError("%s:%d: cannot read %r" % (path, number, line.rstrip()))
            port, related, kind, edge, min_max, load, value, _, table = fields[1:]
            if table == "table":
                continue
            key = (port, related, kind, edge)
            if min_max in figures.setdefault(key, {}):
                raise ViewError("%s: %s %s appears twice" % (path, key, min_max))
            figures[key][min_max] = (float(value), None if load == "-" else float(load))
    if not figures:
        raise ViewError("%s: no flat figures" % path)
    return mode, corner, figures


def timed_arcs(path):
    """Figures of the views as timed: (port, related, type, edge, min_max) -> value."""
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or line.startswith("port\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ViewError("%s:%d: cannot read %r" % (path, number, line.rstrip()))
            figures[tuple(fields[:5])] = float(fields[5])
    if not figures:
        raise ViewError("%s: no timed figures" % path)
    return figures


def verdict(value, flat, later_is_safe):
    difference = value - flat
    optimistic_ps = -difference * 1000.0 if later_is_safe else difference * 1000.0
    if optimistic_ps > OPTIMISTIC_PS:
        return "OPTIMISTIC"
    if -optimistic_ps > PESSIMISTIC_PCT / 100.0 * abs(flat) * 1000.0 and -optimistic_ps > 0.5:
        return "PESSIMISTIC"
    return "ok"


def compare(view_file, delays, figures, timed):
    rows = []
    view = view_arcs(view_file)
    for key in sorted(set(view) | set(figures)):
        port, related, kind, edge = key
        if key not in view:
            raise ViewError("%s: no arc for the flat figure %s" % (view_file, key))
        if key not in figures:
            raise ViewError("%s: arc %s has no flat figure" % (view_file, key))
        if kind in ("rising_edge", "falling_edge"):
            min_max = delays
        elif kind == "min_clock_tree_path" or kind.startswith("hold_"):
            min_max = "min"
        else:
            min_max = "max"
        if min_max not in figures[key]:
            raise ViewError("%s: arc %s has no %s flat figure" % (view_file, key, min_max))
        flat, load = figures[key][min_max]
        if isinstance(view[key], tuple):
            if load is None:
                raise ViewError("%s: arc %s has a table but no load" % (view_file, key))
            value = interpolate(view[key][0], view[key][1], load)
        else:
            value = view[key]
        # Larger is safe for setup, hold and the latest delays, smaller for
        # the earliest delays and the earliest clock arrival.
        later_is_safe = not (kind in ("rising_edge", "falling_edge") and delays == "min") \
            and kind != "min_clock_tree_path"
        result = verdict(value, flat, later_is_safe)
        if kind.endswith("_clock_tree_path"):
            timed_value = None
        else:
            timed_key = (port, related, kind, edge, min_max)
            if timed_key not in timed:
                raise ViewError("%s: arc %s was not timed" % (view_file, timed_key))
            timed_value = timed[timed_key]
            timed_result = verdict(timed_value, flat, later_is_safe)
            if result == "ok":
                result = timed_result
        worst = value - flat
        if timed_value is not None and abs(timed_value - flat) > abs(worst):
            worst = timed_value - flat
        rows.append((delays, kind, port, related, edge, "-" if load is None else "%.3f" % load,
                     value, "-" if timed_value is None else "%.3f" % timed_value, flat, worst * 1000.0, result))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of redbox_MODE_CORNER[_min].lib")
    parser.add_argument("--timed", required=True, help="folder of timed_MODE_CORNER.tsv from time_views.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("flat", nargs="+", help="tables written by port_arcs.tcl")
    arguments = parser.parse_args()

    rows = []
    for flat_file in arguments.flat:
        mode, corner, figures = flat_arcs(flat_file)
        timed = timed_arcs(os.path.join(arguments.timed, "timed_%s_%s.tsv" % (mode, corner)))
        for delays, suffix in (("max", ""), ("min", "_min")):
            view_file = os.path.join(arguments.views, "redbox_%s_%s%s.lib" % (mode, corner, suffix))
            rows.extend((mode, corner) + row for row in compare(view_file, delays, figures, timed))

    misses = [row for row in rows if row[-1] != "ok"]
    with open(arguments.out, "w") as stream:
        stream.write("# Generated by make views (compare_arcs.py) from the Liberty views and flat timing of the layout; do not edit\n")
        stream.write("# Flat figures run from pin to pin with the extracted parasitics and the OCV derates, "
                     "without clock uncertainty.\n")
        stream.write("# view max is redbox_MODE_CORNER.lib (latest clock-to-output), min is redbox_MODE_CORNER_min.lib; "
                     "clock-to-output at the constraints' load.\n")
        stream.write("# view_ns is read from the view, timed_ns as OpenSTA times the views (read_liberty -max and -min,\n"
                     "# propagated clocks); diff_ps is the larger difference of the two from flat_ns;\n"
                     "# bounds: %.0f ps optimistic, %.0f%% pessimistic.\n" % (OPTIMISTIC_PS, PESSIMISTIC_PCT))
        header = "%-5s %-5s %-4s %-19s %-14s %-14s %-4s %7s %9s %9s %9s %8s %s\n"
        row_format = "%-5s %-5s %-4s %-19s %-14s %-14s %-4s %7s %9.3f %9s %9.3f %8.1f %s\n"
        stream.write(header % ("mode", "corner", "view", "arc", "port", "related", "edge", "load_pf",
                               "view_ns", "timed_ns", "flat_ns", "diff_ps", "verdict"))
        for row in rows:
            stream.write(row_format % row)
        stream.write("# %d arcs, %d outside the bounds\n" % (len(rows), len(misses)))
    worst = {}
    for row in rows:
        name = "redbox_%s_%s%s.lib" % (row[0], row[1], "" if row[2] == "max" else "_min")
        if name not in worst or abs(row[11]) > abs(worst[name][11]):
            worst[name] = row
    for name in sorted(worst):
        row = worst[name]
        print("%s: largest difference %.1f ps (%s %s %s)" % (name, row[11], row[3], row[4], row[6]))
    if misses:
        for row in misses[:10]:
            print("MISS %s" % " ".join(str(field) for field in row))
        print("FAIL compare_arcs: %d of %d arcs outside the bounds" % (len(misses), len(rows)))
        sys.exit(1)
    print("wrote %s: %d arcs, all within the bounds" % (arguments.out, len(rows)))


if __name__ == "__main__":
    try:
        main()
    except (ViewError, OSError, ValueError, AttributeError) as error:
        print("FAIL compare_arcs: %s" % error)
        sys.exit(1)
