# ------------------------------------------------------------------------------
# power_table.py  Sign-off power by group, unit, kind and pad
# ------------------------------------------------------------------------------
"""Adds up the power of each instance from a sign-off run by unit and by kind of
cell, beside the run's own power groups, and lists the power of each output pad.

    power_table.py --run LABEL RUN_DIR NETLIST [--run ...] [--out FILE]

RUN_DIR is a sign-off run folder (report.json, power/instances.tsv and
activity/activity.tcl); NETLIST is the routed netlist of the same layout, which
gives each cell without a unit name the unit of the cells that it drives; with
"-" for NETLIST such cells count as "other".
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


class TableError(Exception):
    pass


UNITS = ["u_port_a", "u_port_b", "u_port_c", "u_engine", "u_config", "u_clocks", "pad ring"]

# SRAM wrappers stand in the core beside the units and count with the unit
# that reads and writes them.
WRAPPER_UNIT = {
    "ring_a": "u_port_a",
    "ring_b": "u_port_b",
    "link_in": "u_port_c",
    "link_out": "u_port_c",
    "way0": "u_engine",
    "way1": "u_engine",
    "way2": "u_engine",
    "way3": "u_engine",
    "state": "u_engine",
}

KINDS = ["trunk clock buffers", "leaf clock buffers", "regional gates", "bank clock gates",
         "flops and latches", "SRAMs", "repair buffers", "hold cells", "other logic", "pads",
         "fill, taps and diodes"]

GROUPS = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
          ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
          ("pad", "pad_power_mw"), ("internal", "internal_power_mw"),
          ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw"),
          ("total", "power_mw")]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


# ==============================================================================
# Netlist
# ==============================================================================

def read_netlist(path):
    """Instance to (cell, driven nets, nets read)."""
    text = Path(path).read_text()
    body = text.split(";", 1)[1] if ";" in text else text
    cells = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        outputs, inputs = [], []
        for pin, net in CONNECTION.findall(pins):
            net = plain(net)
            if pin in OUTPUT_PINS or re.match(r"[AB]_DOUT", pin):
                outputs.append(net)
            else:
                inputs.append(net)
        cells[plain(name)] = (cell, outputs, inputs)
    if not cells:
        raise TableError(f"{path}: no instances read")
    return cells


def named_unit(name):
    if name.startswith("pad_") or name.startswith("IO_"):
        return "pad ring"
    if name.startswith("clock_trunk_") or name.startswith("clock_tree_free_") or name.startswith("clock_test_"):
        return "u_clocks"
    match = re.match(r"u_core\.(\w+)\.", name)
    if not match:
        return None
    unit = match.group(1)
    if unit in WRAPPER_UNIT:
        return WRAPPER_UNIT[unit]
    if unit in UNITS:
        return unit
    return None


def assign_units(cells):
    """Cells without a unit name take the unit that most of their loads have,
    through any chain of such cells, or else that of their driver."""
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, outputs, inputs) in cells.items():
        for net in inputs:
            loads[net].append(name)
        for net in outputs:
            drivers[net] = name
    unit = {name: named_unit(name) for name in cells}
    memo = {}

    def downstream(name, seen):
        if unit[name]:
            return {unit[name]: 1}
        if name in memo:
            return memo[name]
        if name in seen:
            return {}
        seen.add(name)
        votes = defaultdict(int)
        for net in cells[name][1]:
            for load in loads.get(net, []):
                for key, count in downstream(load, seen).items():
                    votes[key] += count
        memo[name] = dict(votes)
        return memo[name]

    for name in cells:
        if unit[name]:
            continue
        votes = downstream(name, set())
        if votes:
            unit[name] = max(sorted(votes), key=lambda key: votes[key])
            continue
        for net in cells[name][2]:
            driver = drivers.get(net)
            if driver and named_unit(driver):
                unit[name] = named_unit(driver)
                break
        else:
            unit[name] = "other"
    return unit


def kind_of(name, cell):
    if re.match(r"(FILLER|IO_FILL|IO_BOND|TAP|PHY|ANTENNA|sram_antenna)_", name):
        return "fill, taps and diodes"
    if cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad"):
        return "pads"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if name.startswith("clock_trunk_") or name.startswith("clock_tree_free_") or name.startswith("clock_test_"):
        return "trunk clock buffers"
    if name.startswith("clkbuf_"):
        return "leaf clock buffers"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "regional gates" if ".u_gate_" in name else "bank clock gates"
    if re.match(r"sg13g2_s?dfr|sg13g2_dll", cell):
        return "flops and latches"
    if name.startswith("hold"):
        return "hold cells"
    if re.match(r"(rebuffer|fanout|load_slew|max_cap|split|wire|input|output)\d", name):
        return "repair buffers"
    return "other logic"


# ==============================================================================
# Runs
# ==============================================================================

def read_run(folder, netlist):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    for _, key in GROUPS:
        if key not in figures:
            raise TableError(f"{folder}/report.json: no figure {key}")
    table = folder / "power" / "instances.tsv"
    lines = table.read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell\t"):
        raise TableError(f"{table}: no header")
    unit = assign_units(read_netlist(netlist)) if netlist != "-" else {}
    by_unit = defaultdict(float)
    by_kind = defaultdict(float)
    count_kind = defaultdict(int)
    pads = {}
    missing = 0
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise TableError(f"{table}: unparsed line {line!r}")
        name, cell, total = fields[0], fields[1], float(fields[5]) * 1e3
        kind = kind_of(name, cell)
        if name in unit:
            owner = unit[name]
        else:
            owner = named_unit(name) or "other"
            missing += total
        by_unit[owner] += total
        by_kind[kind] += total
        count_kind[kind] += 1
        if cell.startswith("sg13g2_IOPadOut"):
            pads[name] = total
    activity = folder / "activity" / "activity.tcl"
    annotated = None
    unannotated = folder / "power" / "unannotated.txt"
    pins_line = [l for l in (folder / "power" / "power.log").read_text().splitlines() if l.startswith("PINS ")]
    if pins_line and unannotated.exists():
        pins = int(pins_line[0].split()[1])
        left = len([l for l in unannotated.read_text().splitlines() if l.strip()])
        annotated = (pins - left, pins)
    port_toggles = {}
    if activity.exists():
        for match in re.finditer(r'activity\((\w+)(?:\\\[(\d+)\\\])?\)" \{(\S+) (\S+)\}', activity.read_text()):
            port = match.group(1) if match.group(2) is None else f"{match.group(1)}[{match.group(2)}]"
            port_toggles[port] = float(match.group(3))
    return {"figures": figures, "unit": by_unit, "kind": by_kind, "count": count_kind,
            "pads": pads, "annotated": annotated, "missing": missing, "toggles": port_toggles}


def port_of(pad):
    match = re.match(r"^pad_(\w+?)(\d+)$", pad)
    return f"{match.group(1)}[{match.group(2)}]" if match else pad[len("pad_"):]


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", metavar=("LABEL", "RUN_DIR", "NETLIST"), required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        runs = [(label, read_run(folder, netlist)) for label, folder, netlist in args.run]
    except (TableError, OSError, ValueError) as error:
        print(f"FAIL power_table: {error}")
        return 1
    labels = [label for label, _ in runs]
    out = ["Generated by scripts/power_table.py from sign-off's power of each instance; do not edit.",
           "Power in mW at the typical corner on the workload's activity.", ""]
    out += table("Power by group", ["group"] + labels,
                 [[group] + ["%.3f" % run["figures"][key] for _, run in runs] for group, key in GROUPS]
                 + [["without pads"] + ["%.3f" % (run["figures"]["power_mw"] - run["figures"]["pad_power_mw"])
                                        for _, run in runs]])
    units = UNITS + sorted({u for _, run in runs for u in run["unit"]} - set(UNITS))
    out += table("Power by unit", ["unit"] + labels,
                 [[unit] + ["%.3f" % run["unit"].get(unit, 0.0) for _, run in runs] for unit in units]
                 + [["sum"] + ["%.3f" % sum(run["unit"].values()) for _, run in runs]])
    out += table("Power by kind", ["kind"] + [f"{label} cells" for label in labels] + labels,
                 [[kind] + [run["count"].get(kind, 0) for _, run in runs]
                  + ["%.3f" % run["kind"].get(kind, 0.0) for _, run in runs] for kind in KINDS]
                 + [["sum"] + [sum(run["count"].values()) for _, run in runs]
                    + ["%.3f" % sum(run["kind"].values()) for _, run in runs]])
    pads = sorted({pad for _, run in runs for pad in run["pads"]})
    out += table("Output pads", ["pad"] + [f"{label} toggles/us" for label in labels] + labels,
                 [[pad] + ["%.2f" % (run["toggles"].get(port_of(pad), float("nan")) / 1e6)
                           for _, run in runs]
                  + ["%.3f" % run["pads"].get(pad, 0.0) for _, run in runs] for pad in pads])
    for label, run in runs:
        if run["annotated"]:
            done, pins = run["annotated"]
            out.append(f"{label}: {done} of {pins} pins ({100.0 * done / pins:.1f}%) take their activity from the workload.")
        else:
            out.append(f"{label}: the run gives no count of pins with workload activity.")
        out.append(f"{label}: instances that the netlist does not hold (fill, diodes, bond pads, or all"
                   f" where no netlist is given) count by their names alone: {run['missing']:.3f} mW.")
    text = "\n".join(out) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
