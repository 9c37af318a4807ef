#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# repair_compare.py  Repair estimates of each stage against sign-off
# ------------------------------------------------------------------------------

import argparse
import os
import statistics
import sys

STEPS = ["place", "cts", "grt", "route"]
MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
REFERENCE = "signoff"
WORST_COUNT = 100

# Endpoints with this much sign-off slack or more at their mode and corner
# are left out of the setup margin, since a margin below it never acts on
# them (RedBox Specification, section 11.6).
SETUP_SLACK_KEPT = 1.0

# Loads at or above this share of their limit count as near it
LOADED_SHARE = 0.5

# Steps whose repair takes each margin. Loads repaired at placement are
# repaired again on global routes, so the last step sets the load margin.
SETUP_STEPS = ["cts", "grt"]
CAP_STEPS = ["grt"]


class Failure(Exception):
    pass


# ==============================================================================
# Inputs
# ==============================================================================

def read_session(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    ends = {"max": {}, "min": {}}
    nets = {}
    done = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("#"):
                continue
            if fields[0] == "end" and len(fields) == 5:
                side, slack, pin = fields[1], float(fields[3]), fields[4]
                ends[side][pin] = min(slack, ends[side].get(pin, slack))
            elif fields[0] == "net" and len(fields) == 7:
                nets[fields[1]] = (fields[2], fields[6], float(fields[4]), float(fields[5]))
            elif fields[0] == "done" and len(fields) == 3:
                done = (int(fields[1]), int(fields[2]))
            else:
                raise Failure(f"{path}:{number}: unparsed line")
    if done is None:
        raise Failure(f"{path} has no closing line, so its session did not finish")
    if not ends["max"] or not ends["min"] or not nets:
        raise Failure(f"{path} has no setup or hold endpoints or no nets")
    return ends, nets


# Worst slacks of sign-off's own timing of the same run
def read_signoff_worst(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    worst = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = float(fields[2])
    if set(worst) != {"max", "min"}:
        raise Failure(f"{path} has no worst setup and hold lines")
    return worst


# ==============================================================================
# Differences
# ==============================================================================

def slack_rows(estimate, reference):
    matched = [pin for pin in reference if pin in estimate]
    if not matched:
        raise Failure("no endpoint matched by name")
    ordered = sorted(matched, key=lambda pin: reference[pin])
    worst = ordered[0]
    differences = [estimate[pin] - reference[pin] for pin in ordered[:WORST_COUNT]]
    near = [estimate[pin] - reference[pin] for pin in ordered[:WORST_COUNT] if reference[pin] < SETUP_SLACK_KEPT]
    near_pin = max((pin for pin in ordered[:WORST_COUNT] if reference[pin] < SETUP_SLACK_KEPT),
                   key=lambda pin: estimate[pin] - reference[pin], default=None)
    return {
        "matched": len(matched),
        "total": len(reference),
        "estimate_worst": min(estimate.values()),
        "reference_worst": min(reference.values()),
        "worst_pin": worst,
        "worst_difference": estimate[worst] - reference[worst],
        "top_max": max(differences),
        "top_mean": statistics.mean(differences),
        "near_count": len(near),
        "near_max": max(near) if near else None,
        "near_pin": near_pin,
    }


def cap_rows(estimate, reference):
    ratios = []
    for name, (driver, loads, load, limit) in reference.items():
        if name not in estimate or load <= 0.0 or limit <= 0.0:
            continue
        estimate_driver, estimate_loads, estimate_load, _ = estimate[name]
        if estimate_driver != driver or estimate_loads != loads:
            continue
        ratios.append((estimate_load / load, load / limit, name, estimate_load, load, limit))
    if not ratios:
        raise Failure("no net matched by name, driver and loads")
    loaded = [ratio for ratio in ratios if ratio[1] >= LOADED_SHARE]
    estimated = [ratio for ratio in ratios if ratio[3] >= LOADED_SHARE * ratio[5]]
    # With the slew rule few nets come near their capacitance limit, so a
    # step may have none; its figure is then left empty, not zero.
    return {
        "matched": len(ratios),
        "total": len(reference),
        "worst": min(ratios),
        "loaded": len(loaded),
        "loaded_worst": min(loaded) if loaded else None,
        "estimated": len(estimated),
        "estimated_worst": min(estimated) if estimated else None,
    }


# ==============================================================================
# Table
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the stage_timing.tcl tables")
    parser.add_argument("--signoff-timing", required=True, help="timing folder of the extraction run")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    results = {}
    reference_notes = []
    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            reference_ends, reference_nets = read_session(
                os.path.join(arguments.work, f"{REFERENCE}_{mode}_{corner}.tsv"))
            signoff = read_signoff_worst(
                os.path.join(arguments.signoff_timing, mode, corner_name, "sta.tsv"))
            for side in ("max", "min"):
                own = min(reference_ends[side].values())
                if abs(own - signoff[side]) > 0.001:
                    raise Failure(f"reference {mode} {corner} {side} worst slack {own:.4f} ns "
                                  f"differs from sign-off's {signoff[side]:.4f} ns")
            reference_notes.append(f"{mode} {corner}: worst setup {signoff['max']:+.3f} ns, "
                                   f"hold {signoff['min']:+.3f} ns")
            for step in STEPS:
                ends, nets = read_session(os.path.join(arguments.work, f"{step}_{mode}_{corner}.tsv"))
                try:
                    results[step, mode, corner] = {
                        "setup": slack_rows(ends["max"], reference_ends["max"]),
                        "hold": slack_rows(ends["min"], reference_ends["min"]),
                        "cap": cap_rows(nets, reference_nets),
                    }
                except Failure as error:
                    raise Failure(f"{step} {mode} {corner}: {error}")

    lines = []
    lines.append("# Generated by scripts/repair_compare.py (make repair-compare); do not edit")
    lines.append(f"# layout   {arguments.layout}")
    lines.append(f"# sign-off {arguments.signoff_timing}")
    lines.append("# Slack differences in ns, estimate minus sign-off, so that a positive one is optimistic.")
    lines.append(f"# Endpoints and nets are matched by name; the worst endpoint and the {WORST_COUNT} worst are")
    lines.append("# sign-off's. Setup takes every late check (setup, recovery, gating, outputs), hold every")
    lines.append("# early one. Load ratios are estimate over sign-off on nets with the same driver and loads;")
    lines.append(f"# loaded nets have {LOADED_SHARE:.0%} of their limit or more at sign-off or in the estimate.")
    lines.append("# Reference timing equals sign-off's: " + "; ".join(reference_notes))
    lines.append("")

    for side, title in (("setup", "Setup"), ("hold", "Hold")):
        lines.append(f"{title} slack")
        if side == "setup":
            lines.append(f"(near: of the {WORST_COUNT} worst, those under {SETUP_SLACK_KEPT:.1f} ns at sign-off, "
                         "and their largest difference)")
        lines.append(f"{'step':6} {'mode':5} {'corner':6} {'matched':>13} {'estimate':>9} {'sign-off':>9} "
                     f"{'worst end':>10} {'100 worst':>10} {'100 mean':>9}  worst endpoint")
        for (step, mode, corner), result in results.items():
            row = result[side]
            lines.append(f"{step:6} {mode:5} {corner:6} {row['matched']:>6}/{row['total']:<6} "
                         f"{row['estimate_worst']:>+9.3f} {row['reference_worst']:>+9.3f} "
                         f"{row['worst_difference']:>+10.3f} {row['top_max']:>+10.3f} {row['top_mean']:>+9.3f}  "
                         f"{row['worst_pin']}")
            if side == "setup":
                near = "none" if row["near_max"] is None else f"{row['near_max']:+.3f} ns at {row['near_pin']}"
                lines.append(f"{'':20} near {row['near_count']:>3}: {near}")
        lines.append("")

    lines.append("Load ratio, estimate over sign-off, on all matched nets, on nets loaded at sign-off and on")
    lines.append("nets loaded in the estimate")
    lines.append(f"{'step':6} {'mode':5} {'corner':6} {'matched':>13} {'worst':>6} {'loaded':>6} {'worst':>6} "
                 f"{'estim.':>6} {'worst':>6}  worst net loaded in the estimate (estimate, sign-off, limit in fF)")
    for (step, mode, corner), result in results.items():
        row = result["cap"]
        loaded_worst = "  none" if row["loaded_worst"] is None else f"{row['loaded_worst'][0]:>6.3f}"
        if row["estimated_worst"] is None:
            estimated_worst = "  none  no net loaded in the estimate"
        else:
            ratio, share, name, estimate_load, load, limit = row["estimated_worst"]
            estimated_worst = f"{ratio:>6.3f}  {name} ({estimate_load:.1f}, {load:.1f}, {limit:.0f})"
        lines.append(f"{step:6} {mode:5} {corner:6} {row['matched']:>6}/{row['total']:<6} "
                     f"{row['worst'][0]:>6.3f} {row['loaded']:>6} {loaded_worst} "
                     f"{row['estimated']:>6} {estimated_worst}")
    lines.append("")

    # Largest optimism that each margin must cover
    setup_all = max((results[step, mode, corner]["setup"]["top_max"], step, mode, corner)
                    for step in SETUP_STEPS for mode in MODES for corner in CORNERS)
    setup_rows = [(results[step, mode, corner]["setup"]["near_max"], step, mode, corner)
                  for step in SETUP_STEPS for mode in MODES for corner in CORNERS
                  if results[step, mode, corner]["setup"]["near_max"] is not None]
    if not setup_rows:
        raise Failure(f"no endpoint under {SETUP_SLACK_KEPT} ns of sign-off slack among the {WORST_COUNT} worst")
    setup_worst = max(setup_rows)
    hold_worst = max((results[step, mode, corner]["hold"]["top_max"], step, mode, corner)
                     for step in SETUP_STEPS for mode in MODES for corner in CORNERS)
    cap_estimated = min(((results[step, mode, corner]["cap"]["estimated_worst"][0], step, mode, corner)
                         for step in CAP_STEPS for mode in MODES for corner in CORNERS
                         if results[step, mode, corner]["cap"]["estimated_worst"] is not None), default=None)
    cap_worst = min(((results[step, mode, corner]["cap"]["loaded_worst"][0], step, mode, corner)
                     for step in CAP_STEPS for mode in MODES for corner in CORNERS
                     if results[step, mode, corner]["cap"]["loaded_worst"] is not None), default=None)
    lines.append("Largest optimism of the repair steps")
    lines.append(f"setup  {setup_worst[0]:+.3f} ns   {' '.join(setup_worst[1:])}   (steps {', '.join(SETUP_STEPS)}, "
                 f"endpoints under {SETUP_SLACK_KEPT:.1f} ns at sign-off; {setup_all[0]:+.3f} ns over all "
                 f"{WORST_COUNT} worst, {' '.join(setup_all[1:])})")
    lines.append(f"hold   {hold_worst[0]:+.3f} ns   {' '.join(hold_worst[1:])}   (steps {', '.join(SETUP_STEPS)})")
    if cap_worst is None:
        lines.append(f"load   none       (steps {', '.join(CAP_STEPS)}: no net that sign-off loads to "
                     f"{LOADED_SHARE:.0%} of its limit was matched)")
    else:
        lines.append(f"load   {cap_worst[0]:.3f}      {' '.join(cap_worst[1:])}   (steps {', '.join(CAP_STEPS)}, "
                     f"nets loaded at sign-off), {100 * (1 - cap_worst[0]):.1f}% of the limit")
    if cap_estimated is not None:
        lines.append(f"       {cap_estimated[0]:.3f} on nets loaded in the estimate, {' '.join(cap_estimated[1:])}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS repair_compare: {len(results)} stage tables against sign-off")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL repair_compare: {error}")
        sys.exit(1)
