#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# fit_check.py  The flow's global-route estimate against sign-off's extraction
# ------------------------------------------------------------------------------
"""Judge the fitted wire values on a layout that they were not fitted on.

The flow writes, after its global-route repairs, each net's estimated wire and
total capacitance at the slow and the fast corner (5_1_grt_net_caps.tsv). For
each corner this compares them with sign-off's extraction of the routed
layout (the SPEF of that corner), on the targets of the RedBox Specification,
section 11.8:

- signal nets longer than 100 um (routed length, clock nets left out): the
  median of estimate over extraction within 5% of 1, and 90% of the nets
  within 20%;
- nets that sign-off loads to half their limit or more (extracted wire plus
  pin capacitance, against the driver's Liberty limit): the estimate's total
  load at 0.9 of sign-off's or more, on every one of them; a layout without
  such a net is said to have none.

Each net outside 20% is listed with its cause. The cause is read from the
fitted model on the routed wires (the fit's layer values times the routed
length on each layer): where that model is within 15% of the estimate, the
global and detailed routes agree and the extracted capacitance per micron is
off the layers' mean (crowded or lone wires, by coupling); otherwise the
global route differs from the detailed route in length or layers.

    fit_check.py --caps 5_1_grt_net_caps.tsv --def 6_final.def --rc flow/layer_rc.tcl \\
                 --spef slow=S.spef --spef fast=F.spef --out fit_check.txt

Exit 0 when every target is met, 1 when one is unmet or an input cannot be
read.
"""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fit_rc  # noqa: E402

LONG_UM = 100.0
MEDIAN_TOLERANCE = 0.05
BAND = 0.20
BAND_SHARE = 0.90
LOADED_SHARE = 0.5
LOAD_RATIO = 0.9
SAME_ROUTE = 0.15
CORNERS = ["slow", "fast"]
CAUSES = {
    "crowded": "crowded wire: more coupling than the layers' mean",
    "lone": "lone wire: less coupling than the layers' mean",
    "longer": "global route longer or on other layers than the detailed route",
    "shorter": "global route shorter or on other layers than the detailed route",
}


def fail(message):
    print("FAIL fit_check: " + message)
    sys.exit(1)


def read_caps(path):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    caps = {}
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# net\t"):
                header = [field.strip() for field in line[2:].rstrip("\n").split("\t")]
                continue
            if line.startswith("#"):
                continue
            if header is None:
                fail("%s:%d: data before the header line" % (path, number))
            if len(fields) != len(header):
                fail("%s:%d: unparsed line" % (path, number))
            row = dict(zip(header, fields))
            try:
                caps[row["net"]] = {corner: (float(row["wire_" + corner]), float(row["total_" + corner]),
                                             float(row["limit_" + corner])) for corner in CORNERS}
            except (KeyError, ValueError):
                fail("%s:%d: unparsed line" % (path, number))
    if not caps:
        fail("%s has no nets" % path)
    return caps


def read_rc(path):
    """Capacitance per micron of each layer at each corner, in fF, from layer_rc.tcl."""
    if not os.path.isfile(path):
        fail("missing %s" % path)
    values = {}
    corner = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^  (\w+) \{$", line)
            if match:
                corner = match.group(1)
                values[corner] = {}
                continue
            match = re.match(r"^    (Metal\d)\s+\{(\S+) (\S+)\}$", line)
            if match and corner:
                values[corner][match.group(1)] = float(match.group(3)) * 1e3
    for corner in CORNERS:
        if corner not in values or len(values[corner]) != len(fit_rc.LAYERS):
            fail("%s has no layer values for corner %s" % (path, corner))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--caps", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    caps = read_caps(args.caps)
    if not os.path.isfile(args.def_file):
        fail("missing %s" % args.def_file)
    nets = fit_rc.read_def(args.def_file)
    rc = read_rc(args.rc)
    spefs = {}
    for item in args.spef:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not os.path.isfile(path):
            fail("--spef %s: unknown corner or missing file" % item)
        spefs[corner] = fit_rc.read_spef(path)[0]
    if set(spefs) != set(CORNERS):
        fail("a SPEF for each of %s is needed" % ", ".join(CORNERS))

    lines = ["# Generated by scripts/fit_check.py (make fit-check); do not edit",
             "# estimate %s" % args.caps,
             "# routed   %s" % args.def_file,
             "# values   %s" % args.rc]
    for corner in CORNERS:
        lines.append("# sign-off %s %s" % (corner, dict(item.split("=", 1) for item in args.spef)[corner]))
    lines.append("")

    unmet = []
    outside = []
    for corner in CORNERS:
        spef = spefs[corner]
        ratios = []
        loads = []
        for name, net in nets.items():
            if name not in caps or name not in spef or spef[name] <= 0:
                continue
            wire, total, limit = caps[name][corner]
            extracted = spef[name] * 1e3
            pins = total - wire
            signoff_total = extracted + pins
            if limit > 0 and signoff_total >= LOADED_SHARE * limit:
                loads.append((total / signoff_total, name, total, signoff_total, limit))
            length = sum(net["len"].values())
            if net["clock"] or length <= LONG_UM:
                continue
            ratio = wire / extracted
            ratios.append(ratio)
            if abs(ratio - 1) > BAND:
                model = sum(rc[corner][layer] * net["len"].get(layer, 0.0) for layer in fit_rc.LAYERS)
                if model > 0 and abs(wire / model - 1) <= SAME_ROUTE:
                    cause = "crowded" if ratio < 1 else "lone"
                else:
                    cause = "shorter" if wire < model else "longer"
                outside.append((corner, name, length, wire, extracted, model, ratio, cause))
        if not ratios:
            fail("corner %s: no signal net over %g um matched" % (corner, LONG_UM))
        ratios = np.array(ratios)
        median = float(np.median(ratios))
        within = float(np.mean(np.abs(ratios - 1) <= BAND))
        verdicts = [
            ("median of estimate over extraction", "%.3f" % median, abs(median - 1) <= MEDIAN_TOLERANCE,
             "within %.0f%% of 1" % (100 * MEDIAN_TOLERANCE)),
            ("nets within %.0f%%" % (100 * BAND), "%.1f%%" % (100 * within), within >= BAND_SHARE,
             "%.0f%% or more" % (100 * BAND_SHARE)),
        ]
        # With the slew rule a layout may have no net that sign-off loads to
        # half its limit; the load target then has nothing to judge, and the
        # table says so.
        if loads:
            worst = min(loads)
            low = sum(1 for load in loads if load[0] < LOAD_RATIO)
            verdicts.append(("lowest load ratio", "%.3f" % worst[0], worst[0] >= LOAD_RATIO,
                             "%.1f or more on %d loaded nets; %d below it" % (LOAD_RATIO, len(loads), low)))
        lines.append("corner %s: %d signal nets over %g um, 10%% / 90%% of the ratio %.3f / %.3f" % (
            corner, len(ratios), LONG_UM, np.percentile(ratios, 10), np.percentile(ratios, 90)))
        for title, value, met, target in verdicts:
            lines.append("  %-36s %8s  %-5s (target %s)" % (title, value, "met" if met else "UNMET", target))
            if not met:
                unmet.append("%s %s" % (corner, title))
        if loads:
            lines.append("  worst loaded net: %s (estimate %.1f fF, sign-off %.1f fF, limit %.0f fF)" % worst[1:])
        else:
            lines.append("  lowest load ratio: no net is loaded to %.0f%% of its limit at sign-off, "
                         "so the target has nothing to judge" % (100 * LOADED_SHARE))
        lines.append("")

    lines.append("Nets outside %.0f%%, by cause and corner" % (100 * BAND))
    counts = {}
    for corner, _, _, _, _, _, _, cause in outside:
        counts[corner, cause] = counts.get((corner, cause), 0) + 1
    for (corner, cause), count in sorted(counts.items()):
        lines.append("  %-5s %5d  %-8s %s" % (corner, count, cause, CAUSES[cause]))
    lines.append("")
    lines.append("Nets outside %.0f%% at the slow corner, with their fast corner figures where the net is" % (100 * BAND))
    lines.append("outside there too for the same cause (else listed again under fast)")
    lines.append("%-5s %-60s %8s %9s %9s %9s %6s  %s" % ("corner", "net", "um", "est. fF", "sign-off",
                                                       "model fF", "ratio", "cause"))
    fast_rows = {row[1]: row for row in outside if row[0] == "fast"}
    for row in sorted((row for row in outside if row[0] == "slow"), key=lambda row: row[6]):
        lines.append("%-5s %-60s %8.1f %9.2f %9.2f %9.2f %6.3f  %s" % row)
        twin = fast_rows.get(row[1])
        if twin is not None and twin[7] == row[7]:
            lines.append("%-5s %-60s %8s %9.2f %9.2f %9.2f %6.3f" % ("fast", "", "", twin[3], twin[4], twin[5], twin[6]))
            del fast_rows[row[1]]
    for row in sorted(fast_rows.values(), key=lambda row: row[6]):
        lines.append("%-5s %-60s %8.1f %9.2f %9.2f %9.2f %6.3f  %s" % row)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    summary = [line for line in lines[:lines.index("Nets outside %.0f%%, by cause and corner" % (100 * BAND))]
               if not line.startswith("#")]
    print("\n".join(summary))
    print("\n".join(lines[lines.index("Nets outside %.0f%%, by cause and corner" % (100 * BAND)):][:6]))
    if unmet:
        print("FAIL fit_check: unmet: " + "; ".join(unmet))
        sys.exit(1)
    print("PASS fit_check: every target met at %s" % ", ".join(CORNERS))


if __name__ == "__main__":
    main()
