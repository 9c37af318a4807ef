#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# fit_rc.py  Layer and via values for estimates, fitted to sign-off's extraction
# ------------------------------------------------------------------------------
"""Fit resistance and capacitance per micron of each routing layer, and the
resistance of each via layer, to sign-off's extraction of a routed layout.

For every routed net of the DEF the wire length on each layer and the number
of vias on each via layer are summed; from the SPEF of each corner the net's
total capacitance (ground and coupling, C_UNIT applied) and the sum of its
resistors are read. Least squares, weighted so that each net's relative error
counts alike, then give

    C_net = sum over layers of c_layer * length_layer
    R_net = sum over layers of r_layer * length_layer + sum over vias of r_via * count_via

for each corner. Values that the fit would make negative are held at zero and
the rest fitted again. The Tcl file that is written sets them with
set_layer_rc -corner for each corner and with set_wire_rc for signal and
clock wires (each the length-weighted mean over its nets' layers), in the
session's units (kilo-ohm and picofarad per micron).

    fit_rc.py --def final.def --spef slow=S.spef --spef typ=T.spef --spef fast=F.spef \
              --out flow/layer_rc.tcl --report fit.txt

The run stops with an error on a net, layer or corner that it cannot read.
"""

import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
MIN_LENGTH_UM = 20.0   # nets shorter than this are mostly pin metal
SCENE_OF = {"slow": ["slow", "shift_slow"], "typ": ["typ", "shift_typ"], "fast": ["fast", "shift_fast"]}


def fail(message):
    sys.stderr.write("fit_rc.py: error: " + message + "\n")
    sys.exit(1)


def via_layer(name, via_layers):
    """Cut layer of a via by its name in the DEF's VIAS section or the LEF's."""
    if name in via_layers:
        return via_layers[name]
    match = re.match(r"^[Vv]ia(\d)", name)
    if match:
        return "Via" + match.group(1)
    if re.match(r"^via5_6", name):
        return "TopVia1"
    fail("via %s has no known cut layer" % name)


def read_def(path):
    """Per net: {layer: length in um}, {via layer: count}, and whether a clock."""
    nets = {}
    units = None
    via_layers = {}
    section = None
    text_of_net = []

    def parse_net(tokens):
        name = tokens[1]
        net = {"name": name, "len": {}, "via": {}, "clock": False}
        for k in range(len(tokens) - 2):
            if tokens[k] == "+" and tokens[k + 1] == "USE":
                net["clock"] = tokens[k + 2] == "CLOCK"
        if "ROUTED" in tokens:
            routing = tokens[tokens.index("ROUTED") + 1:]
            for k in range(len(routing) - 1):
                if routing[k] == "+" and routing[k + 1] != "ROUTED":
                    routing = routing[:k]
                    break
            statement = []
            for tok in routing + ["NEW"]:
                if tok == "NEW":
                    if statement:
                        add_statement(net, statement)
                    statement = []
                else:
                    statement.append(tok)
        nets[name] = net

    def add_statement(net, tokens):
        # LAYER ( x y [e] ) ( x y [e] ) ... [VIA] or LAYER ( x y ) RECT ( ... )
        layer = tokens[0]
        points = []
        via = None
        i = 1
        while i < len(tokens):
            tok = tokens[i]
            if tok == "(":
                j = tokens.index(")", i)
                coords = tokens[i + 1:j]
                if len(coords) < 2:
                    fail("point without two coordinates in net %s" % net["name"])
                if ("*" in coords[:2]) and not points:
                    fail("'*' without a point before it in net %s" % net["name"])
                x = points[-1][0] if coords[0] == "*" else int(coords[0])
                y = points[-1][1] if coords[1] == "*" else int(coords[1])
                points.append((x, y))
                i = j + 1
            elif tok == "RECT":
                j = tokens.index(")", i)
                i = j + 1
            elif tok in ("TAPER", "VIRTUAL"):
                i += 1
            elif tok in ("TAPERRULE", "STYLE", "MASK"):
                i += 2
            else:
                if via is not None:
                    fail("two vias in one statement of net %s" % net["name"])
                via = tok
                i += 1
        length = sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:])) / units
        net["len"][layer] = net["len"].get(layer, 0.0) + length
        if via is not None:
            cut = via_layer(via, via_layers)
            net["via"][cut] = net["via"].get(cut, 0) + 1

    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("VIAS "):
                    section = "VIAS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue
            if section == "VIAS":
                if text.startswith("END VIAS"):
                    section = None
                    continue
                match = re.match(r"^- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", text)
                if match:
                    via_layers[match.group(1)] = match.group(3)
                continue
            if section == "NETS":
                if text.startswith("END NETS"):
                    break
                text_of_net.append(text)
                if text.endswith(";"):
                    joined = " ".join(text_of_net)[:-1]
                    tokens = joined.replace("(", " ( ").replace(")", " ) ").split()
                    text_of_net = []
                    if tokens and tokens[0] == "-":
                        parse_net(tokens)
                    else:
                        fail("net statement not read: %s" % joined[:80])
    if units is None:
        fail("%s has no UNITS DISTANCE MICRONS" % path)
    if not nets:
        fail("%s has no NETS section" % path)
    return nets


def read_spef(path):
    """Per net: total capacitance in pF (C_UNIT applied) and sum of resistors in ohm."""
    names = {}
    caps = {}
    res = {}
    c_unit = None
    r_unit = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("*C_UNIT"):
                value, unit = text.split()[1:3]
                scale = {"PF": 1.0, "FF": 1e-3}.get(unit.upper())
                if scale is None:
                    fail("%s: unknown C_UNIT %s" % (path, unit))
                c_unit = float(value) * scale
            elif text.startswith("*R_UNIT"):
                value, unit = text.split()[1:3]
                scale = {"OHM": 1.0, "KOHM": 1e3}.get(unit.upper())
                if scale is None:
                    fail("%s: unknown R_UNIT %s" % (path, unit))
                r_unit = float(value) * scale
            elif text.startswith("*NAME_MAP"):
                section = "MAP"
            elif text.startswith("*D_NET"):
                fields = text.split()
                net = names.get(fields[1], fields[1])
                caps[net] = float(fields[2]) * c_unit
                res[net] = 0.0
                section = "NET"
            elif text.startswith("*RES"):
                section = "RES"
            elif text.startswith("*CAP") or text.startswith("*CONN"):
                section = "NET"
            elif text.startswith("*END"):
                section = None
                net = None
            elif section == "MAP" and text.startswith("*") and not text.startswith("*PORTS"):
                key, name = text.split(None, 1)
                names[key] = name.replace("\\", "")
            elif section == "MAP":
                section = None
            elif section == "RES":
                fields = text.split()
                if len(fields) != 4:
                    fail("%s: resistor line '%s' not read" % (path, text))
                res[net] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None:
        fail("%s has no C_UNIT or R_UNIT" % path)
    if not caps:
        fail("%s has no D_NET" % path)
    return caps, res


def nnls(matrix, target):
    """Least squares with every value held at zero or more."""
    free = list(range(matrix.shape[1]))
    values = np.zeros(matrix.shape[1])
    while free:
        solution, *_ = np.linalg.lstsq(matrix[:, free], target, rcond=None)
        if (solution >= 0).all():
            values[:] = 0
            values[free] = solution
            return values
        free.pop(int(np.argmin(solution)))
    return values


def fit(rows, columns, target, weighting):
    matrix = np.array(rows, dtype=float)
    goal = np.array(target, dtype=float)
    weight = 1.0 / goal if weighting == "relative" else np.ones_like(goal)
    values = nnls(matrix * weight[:, None], goal * weight)
    ratio = (matrix @ values) / goal
    return dict(zip(columns, values)), ratio


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--source", default=None, help="what the layout was, for the file's header")
    parser.add_argument("--min-length", type=float, default=MIN_LENGTH_UM, help="shortest net fitted, um")
    parser.add_argument("--weighting", choices=["relative", "absolute"], default="relative",
                        help="relative: each net's relative error counts alike; absolute: each fF alike")
    args = parser.parse_args()

    nets = read_def(args.def_file)
    spefs = {}
    for item in args.spef:
        if "=" not in item:
            fail("--spef takes CORNER=FILE, not %s" % item)
        corner, path = item.split("=", 1)
        if corner not in SCENE_OF:
            fail("unknown corner %s (slow, typ or fast)" % corner)
        spefs[corner] = read_spef(path)

    report = []
    values = {}
    wire_rc = {}
    for corner in sorted(spefs, key=["slow", "typ", "fast"].index):
        caps, res = spefs[corner]
        use = []
        for name, net in nets.items():
            length = sum(net["len"].get(layer, 0.0) for layer in LAYERS)
            other = [layer for layer in net["len"] if layer not in LAYERS and net["len"][layer] > 0]
            if length < args.min_length or other or name not in caps or caps[name] <= 0 or res[name] <= 0:
                continue
            use.append(name)
        if len(use) < 1000:
            fail("only %d nets of %s can be fitted at corner %s" % (len(use), args.def_file, corner))
        c_rows = [[nets[n]["len"].get(layer, 0.0) for layer in LAYERS] for n in use]
        r_rows = [[nets[n]["len"].get(layer, 0.0) for layer in LAYERS] +
                  [nets[n]["via"].get(via, 0) for via in VIAS] for n in use]
        c_fit, c_ratio = fit(c_rows, LAYERS, [caps[n] for n in use], args.weighting)
        r_fit, r_ratio = fit(r_rows, LAYERS + VIAS, [res[n] for n in use], args.weighting)
        values[corner] = (c_fit, r_fit)

        # Length-weighted means for set_wire_rc, signal and clock nets apart
        for kind, is_clock in (("signal", False), ("clock", True)):
            lengths = {layer: sum(nets[n]["len"].get(layer, 0.0) for n in use if nets[n]["clock"] == is_clock)
                       for layer in LAYERS}
            total = sum(lengths.values())
            if total <= 0:
                fail("no %s nets to weigh at corner %s" % (kind, corner))
            wire_rc[(corner, kind)] = (
                sum(r_fit[layer] * lengths[layer] for layer in LAYERS) / total,
                sum(c_fit[layer] * lengths[layer] for layer in LAYERS) / total)

        report.append("corner %s: %d nets of %g um or more, %s weighting" % (corner, len(use), args.min_length,
                                                                         args.weighting))
        for name, ratio in (("capacitance", c_ratio), ("resistance", r_ratio)):
            report.append("  %-11s fit/extracted: median %.3f, 10%% %.3f, 90%% %.3f, within 20%% %.1f%%" % (
                name, np.median(ratio), np.percentile(ratio, 10), np.percentile(ratio, 90),
                100.0 * np.mean(np.abs(ratio - 1) <= 0.2)))
        for layer in LAYERS:
            total = sum(nets[n]["len"].get(layer, 0.0) for n in use)
            report.append("  %-7s %9.1f um of wire  r %.4f ohm/um  c %.4f fF/um" % (
                layer, total, r_fit[layer], c_fit[layer] * 1e3))
        for via in VIAS:
            count = sum(nets[n]["via"].get(via, 0) for n in use)
            report.append("  %-7s %9d vias        r %.3f ohm" % (via, count, r_fit[via]))

    source = args.source or args.def_file
    lines = [
        "# " + "-" * 78,
        "# layer_rc.tcl  Layer and via values for estimates, fitted to sign-off's extraction",
        "# " + "-" * 78,
        "",
        "# Generated by scripts/fit_rc.py; do not edit. Fitted on %s" % source,
        "# against sign-off's extraction of that layout at each corner (RedBox",
        "# Specification, section 11.8). Units: kilo-ohm and",
        "# picofarad per micron, kilo-ohm per via. Metal1 carries no routing and",
        "# takes Metal2's values.",
        "",
        "# Each corner's values go to the scenes of that corner in both modes. A",
        "# session with a single scene of its own name reads the corner that",
        "# ::layer_rc_corner or the environment's CORNER names.",
        "set ::layer_rc_values {",
    ]
    for corner, (c_fit, r_fit) in values.items():
        lines.append("  %s {" % corner)
        # The router starts at Metal2, so the fit has no Metal1 wire. Metal1
        # takes Metal2's values, so that no estimate counts it as free.
        if sum(nets[n]["len"].get("Metal1", 0.0) for n in nets) == 0:
            c_fit["Metal1"] = c_fit["Metal2"]
            r_fit["Metal1"] = r_fit["Metal2"]
        for layer in LAYERS:
            lines.append("    %-7s {%.6e %.6e}" % (layer, r_fit[layer] * 1e-3, c_fit[layer]))
        for via in VIAS:
            lines.append("    %-7s {%.6e 0}" % (via, r_fit[via] * 1e-3))
        for kind in ("signal", "clock"):
            r_value, c_value = wire_rc[(corner, kind)]
            lines.append("    %-7s {%.6e %.6e}" % (kind, r_value * 1e-3, c_value))
        lines.append("  }")
    lines.append("}")
    lines.append("")
    lines.append("# Scenes of each corner in the flow's sessions")
    lines.append("set ::layer_rc_scenes {")
    for corner in values:
        lines.append("  %s {%s}" % (corner, " ".join(SCENE_OF[corner])))
    lines.append("}")
    lines.append("")
    lines.append("source [file join [file dirname [info script]] layer_rc_apply.tcl]")
    lines.append("apply_layer_rc")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("fit_rc.py: %s\n" % source)
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
