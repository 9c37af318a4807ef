#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# repair_trace.py  The step that inserted each repair buffer and hold cell
# ------------------------------------------------------------------------------
"""Traces every repair buffer and hold cell of a routed layout by instance
through the DEFs that the flow writes beside its stage databases, to the step
that inserted it, and counts them by step and kind with their area, the
sign-off slack of the worst path through each and the slew and load of the
net that each drives (RedBox Specification, section 11.9). Cells that a step
sized are counted too, by step.

A cell is taken as inserted by the first stage from which the same instance
name drives the same net name in every later stage. Removal and insertion in
one step can give a new cell a freed name; the net name on its output tells
the two apart unless both names were freed. At global placement the placer
removes every buffer before it starts when it is timing-driven; its log line
RSZ-0026 is read and, when its count equals the buffers of the stage before,
every buffer standing after the step is counted as the placer's own.

Usage: repair_trace.py --results DIR --logs DIR --signoff-parasitics DIR
                       --work DIR --out TABLE [--cells CELLS.tsv] [--jobs N]
"""

import argparse
import concurrent.futures
import os
import re
import statistics
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)

# Stage DEFs in flow order, with the step that each stands after.
STAGES = [
    ("1_synth", "synthesis"),
    ("2_1_floorplan", "floorplan"),
    ("2_2_floorplan_macro", "macro placement"),
    ("2_3_floorplan_tapcell", "tap cells"),
    ("2_4_floorplan_pdn", "scan and grid"),
    ("3_1_place_gp_skip_io", "global placement (pads free)"),
    ("3_2_place_iop", "pin placement"),
    ("3_3_place_gp", "global placement"),
    ("3_4_place_resized", "placement repair"),
    ("3_5_place_dp", "detailed placement"),
    ("4_1_cts", "clock tree and its repair"),
    ("5_1_grt", "global-route repair"),
    ("5_2_route", "routed repair"),
    ("5_3_fillcell", "fill"),
    ("6_final", "final"),
]

# Kinds by the name that the repair gives a new cell, as make repair-cells
# counts them.
KINDS = [
    ("rebuffer", r"^rebuffer[0-9]"),
    ("split", r"^split[0-9]"),
    ("wire", r"^wire[0-9]"),
    ("max_cap", r"^max_cap[0-9]"),
    ("max_slew", r"^(load_slew|max_slew)[0-9]"),
    ("max_length", r"^max_length[0-9]"),
    ("fanout", r"^fanout[0-9]"),
    ("input", r"^input[0-9]"),
    ("output", r"^output[0-9]"),
    ("hold", r"^hold[0-9]"),
    ("delay", r"^dly[0-9]"),
]
HOLD_KINDS = {"hold", "delay"}


def kind_of(name):
    for kind, pattern in KINDS:
        if re.match(pattern, name):
            return kind
    return None


def is_buffer(master):
    return re.match(r"^sg13g2_buf_[0-9]+$", master) is not None


def run(command, env, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=handle,
                                stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0 or "PASS repair_trace" not in text:
        tail = "\n".join(text.splitlines()[-5:])
        raise RuntimeError(f"{' '.join(command)} failed ({log}):\n{tail}")


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise RuntimeError(f"{path}: unparsed line {line!r}")
            cells[fields[0]] = (fields[1], fields[2], float(fields[3]))
    return cells


def number(text):
    try:
        value = float(text)
    except ValueError as error:
        raise RuntimeError(f"unparsed figure {text!r}") from error
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--signoff-parasitics", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="per-cell table to write")
    parser.add_argument("--label", default="")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    tcl = os.path.join(HERE, "repair_trace.tcl")

    # ==========================================================================
    # Cells of each stage
    # ==========================================================================
    def dump(stage):
        definition = os.path.join(args.results, stage + ".def")
        if not os.path.isfile(definition):
            raise RuntimeError(f"missing stage DEF {definition}")
        out = os.path.join(args.work, stage + ".tsv")
        run([args.openroad, "-no_init", "-exit", "-threads", "1", tcl],
            {"STAGE_DEF": definition, "OUT": out}, os.path.join(args.work, stage + ".log"))
        return stage, read_cells(out)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        stage_cells = dict(pool.map(dump, [stage for stage, _ in STAGES]))

    # The placer's removal of every buffer
    gp_log = os.path.join(args.logs, "3_3_place_gp.log")
    text = open(gp_log).read()
    removed = [int(count) for count in re.findall(r"RSZ-0026\] Removed (\d+) buffers", text)]
    before = sum(1 for master, _, _ in stage_cells["3_2_place_iop"].values() if is_buffer(master))
    if len(removed) > 1:
        raise RuntimeError(f"{gp_log}: {len(removed)} lines RSZ-0026")
    placer_cleared = bool(removed) and removed[0] == before
    if removed and removed[0] not in (0, before):
        raise RuntimeError(f"global placement removed {removed[0]} of {before} buffers: "
                           "which ones is not in its log")

    # ==========================================================================
    # Step of each final cell
    # ==========================================================================
    final = stage_cells["6_final"]
    names = [stage for stage, _ in STAGES]
    step_of = dict(STAGES)
    traced = {}
    for name, (master, net, area) in final.items():
        kind = kind_of(name)
        if kind is None:
            continue
        first = len(names) - 1
        for index in range(len(names) - 2, -1, -1):
            entry = stage_cells[names[index]].get(name)
            if entry is None or entry[1] != net:
                break
            if placer_cleared and names[index] == "3_2_place_iop" and is_buffer(entry[0]):
                break
            first = index
        traced[name] = (kind, names[first], master, area)

    # Sizing by step: a cell that keeps its name and output net but changes
    # its master between two stages
    sized = {}

    def split_master(master):
        match = re.match(r"^(.*)_([0-9]+)$", master)
        return (match.group(1), int(match.group(2))) if match else (master, 0)

    for index in range(1, len(names)):
        old, new = stage_cells[names[index - 1]], stage_cells[names[index]]
        for name, (master, net, _) in new.items():
            entry = old.get(name)
            if entry is None or entry[1] != net or entry[0] == master:
                continue
            (old_base, old_size), (new_base, new_size) = split_master(entry[0]), split_master(master)
            if old_base != new_base:
                direction = f"{old_base} to {new_base}"
            else:
                direction = "up" if new_size > old_size else "down"
            key = (names[index], direction)
            sized[key] = sized.get(key, 0) + 1

    # ==========================================================================
    # Sign-off figures of the traced cells
    # ==========================================================================
    cell_list = os.path.join(args.work, "cells.txt")
    with open(cell_list, "w") as handle:
        handle.write("\n".join(sorted(traced)) + "\n")
    spef = {"slow": "slow_1p08V_125C.spef", "fast": "fast_1p32V_m40C.spef"}
    sessions = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]

    def figures(session):
        mode, corner = session
        path = os.path.join(args.signoff_parasitics, spef[corner])
        if not os.path.isfile(path):
            raise RuntimeError(f"missing sign-off extraction {path}")
        out = os.path.join(args.work, f"signoff_{mode}_{corner}.tsv")
        run([args.openroad, "-no_init", "-exit", "-threads", "1", tcl],
            {"DEF": os.path.join(args.results, "6_final.def"),
             "SDC": os.path.join(PROJECT, "constraints", mode + ".sdc"),
             "CORNER": corner, "SPEF": path, "CELLS": cell_list, "OUT": out},
            os.path.join(args.work, f"signoff_{mode}_{corner}.log"))
        values = {}
        with open(out) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise RuntimeError(f"{out}: unparsed line {line!r}")
                values[fields[0]] = tuple(number(field) for field in fields[1:])
        return session, values

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        timed = dict(pool.map(figures, sessions))
    for session, values in timed.items():
        if set(values) != set(traced):
            raise RuntimeError(f"sign-off figures of {session} miss cells")

    def setup(name):
        return min(timed[("func", "slow")][name][0], timed[("shift", "slow")][name][0])

    def hold(name):
        return min(timed[("func", "fast")][name][0], timed[("shift", "fast")][name][0])

    def slew(name):
        return max(timed[("func", "slow")][name][1], timed[("shift", "slow")][name][1])

    def load(name):
        return timed[("func", "slow")][name][2]

    # ==========================================================================
    # Table
    # ==========================================================================
    rows = {}
    for name, (kind, stage, master, area) in traced.items():
        rows.setdefault((names.index(stage), kind), []).append(name)

    lines = []
    lines.append(f"Repair buffers and hold cells by the step that inserted them{args.label}")
    lines.append("(scripts/repair_trace.py; slack: OpenSTA on sign-off's extraction with the")
    lines.append(" project's constraints, worst of func and shift; setup at slow, hold at fast;")
    lines.append(" slew: largest on the driven net at slow; load: driven net at slow)")
    lines.append("")
    header = (f"{'step':<28} {'kind':<9} {'cells':>6} {'area um2':>9} {'setup min':>9} "
              f"{'median':>7} {'>=1ns':>6} {'hold min':>8} {'slew max':>8} {'median':>7} "
              f"{'load med':>8} {'max fF':>7}")
    lines.append(header)
    lines.append("-" * len(header))
    totals = {}
    for (index, kind) in sorted(rows):
        members = rows[(index, kind)]
        area = sum(traced[name][3] for name in members)
        setups = [setup(name) for name in members]
        holds = [hold(name) for name in members]
        slews = [slew(name) for name in members]
        loads = [load(name) for name in members]
        group = "hold cells" if kind in HOLD_KINDS else "buffers"
        count, total_area = totals.get((index, group), (0, 0.0))
        totals[(index, group)] = (count + len(members), total_area + area)
        lines.append(
            f"{step_of[names[index]]:<28} {kind:<9} {len(members):>6} {area:>9.1f} "
            f"{min(setups):>9.3f} {statistics.median(setups):>7.3f} "
            f"{sum(1 for value in setups if value >= 1.0):>6} {min(holds):>8.3f} "
            f"{max(slews):>8.3f} {statistics.median(slews):>7.3f} "
            f"{statistics.median(loads):>8.2f} {max(loads):>7.2f}")
    lines.append("")
    lines.append(f"{'step':<28} {'group':<10} {'cells':>6} {'area um2':>9}")
    all_buffers = [0, 0.0]
    all_hold = [0, 0.0]
    for (index, group) in sorted(totals):
        count, area = totals[(index, group)]
        lines.append(f"{step_of[names[index]]:<28} {group:<10} {count:>6} {area:>9.1f}")
        target = all_hold if group == "hold cells" else all_buffers
        target[0] += count
        target[1] += area
    lines.append(f"{'all steps':<28} {'buffers':<10} {all_buffers[0]:>6} {all_buffers[1]:>9.1f}")
    lines.append(f"{'all steps':<28} {'hold cells':<10} {all_hold[0]:>6} {all_hold[1]:>9.1f}")
    lines.append("")
    lines.append("Cells sized by each step (same name and output net, new master):")
    for index in range(1, len(names)):
        directions = sorted({direction for stage, direction in sized if stage == names[index]})
        for direction in directions:
            count = sized[(names[index], direction)]
            lines.append(f"  {step_of[names[index]]:<28} {direction:<32} {count:>6}")
    lines.append("")
    lines.append(f"Global placement: RSZ-0026 removed {removed[0] if removed else 'no'} buffers "
                 f"of {before} standing before it; "
                 + ("every buffer after it counted as its own." if placer_cleared and before
                    else "no buffer standing before it was removed." if not before or not removed or removed[0] == 0
                    else ""))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("# Generated by scripts/repair_trace.py: cell, kind, step, master, area um2,\n")
            handle.write("# setup slack ns, hold slack ns, slew ns, load fF (sign-off extraction)\n")
            for name in sorted(traced, key=lambda item: (names.index(traced[item][1]), traced[item][0], item)):
                kind, stage, master, area = traced[name]
                handle.write(f"{name}\t{kind}\t{step_of[stage]}\t{master}\t{area:.2f}\t"
                             f"{setup(name):.3f}\t{hold(name):.3f}\t{slew(name):.3f}\t{load(name):.2f}\n")


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        print(f"FAIL repair_trace: {error}")
        sys.exit(1)
