#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation through every chain
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = f"{PDK_ROOT}/ihp-sg13g2/libs.ref"
CELL_LIB = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = [f"{KIT}/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"
             for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
CHAIN_COUNT = 4
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
PATH_CELL = re.compile(r"^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[123]_1)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def instances(text):
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: re.sub(r"\s+", "", net) for pin, net in PIN.findall(body)}
        yield cell, name.strip(), pins


# ==============================================================================
# Chain lengths
# ==============================================================================

def lengths_from_report(path):
    lengths, members = {}, {}
    current = None
    with open(path) as stream:
        for line in stream:
            header = re.match(r"^chain (\d+) scan_in\[\d+\] scan_out\[\d+\] (\d+)\s*$", line)
            if header:
                current = int(header.group(1))
                lengths[current] = int(header.group(2))
                members[current] = 0
            elif line.strip() and current is not None and line.startswith("  "):
                members[current] += 1
            elif line.strip():
                raise CheckError(f"{path}: line cannot be read: {line.strip()}")
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAIN_COUNT - 1}")
    for chain, length in lengths.items():
        if members[chain] != length:
            raise CheckError(f"{path}: chain {chain} lists {members[chain]} flops for a length of {length}")
    return [lengths[chain] for chain in range(CHAIN_COUNT)]


def scan_steps(loads, net, visited):
    """Scan elements reached from a net, through buffers, inverters and delay
    cells; functional loads on the way are left aside."""
    found = []
    for cell, name, pin, pins in loads.get(net, []):
        if (SCAN_FLOP.match(cell) and pin == "SCD") or (cell == "sg13g2_dllrq_1" and pin == "D") \
                or (cell.startswith("sg13g2_IOPadOut") and pin == "c2p"):
            found.append((cell, name, pin, pins))
        elif (PATH_CELL.match(cell) or name.startswith("scan_out_gate")) and pin == "A" and name not in visited:
            visited.add(name)
            found += scan_steps(loads, pins.get("X") or pins.get("Y"), visited)
    return found


def lengths_from_netlist(text):
    """Follows each chain from its scan_in pad through scan flops, lockup
    latches and buffers to its scan_out pad."""
    loads = {}
    for cell, name, pins in instances(text):
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y", "p2c"):
                loads.setdefault(net, []).append((cell, name, pin, pins))
    lengths = []
    for chain in range(CHAIN_COUNT):
        net = next((pins.get("p2c") for cell, name, pins in instances(text)
                    if cell == "sg13g2_IOPadIn" and pins.get("pad") == f"scan_in[{chain}]"), None)
        if net is None:
            raise CheckError(f"no pad drives scan_in[{chain}] into the core")
        length, seen = 0, set()
        while True:
            steps = scan_steps(loads, net, set())
            if len(steps) != 1:
                raise CheckError(f"chain {chain} forks or breaks at net {net} after {length} flops")
            cell, name, pin, pins = steps[0]
            if cell.startswith("sg13g2_IOPadOut"):
                if pins.get("pad") != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends on {pins.get('pad')}")
                break
            if name in seen:
                raise CheckError(f"chain {chain} loops at {name}")
            seen.add(name)
            if SCAN_FLOP.match(cell):
                length += 1
            net = pins.get("Q")
        lengths.append(length)
    return lengths


# ==============================================================================
# Models
# ==============================================================================

def write_models(work, text):
    cells = f"{work}/cells.v"
    srams = f"{work}/srams.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}"],
        f"{work}/cells.log", 300)
    run(["yosys", "-q", "-p", "; ".join([f"read_liberty -lib {lib}" for lib in SRAM_LIBS]
                                       + [f"write_verilog -noattr -blackboxes {srams}"])], f"{work}/srams.log", 300)

    defined = set()
    for path in (cells, srams, f"{SCRIPTS}/scan_cells.v"):
        with open(path) as stream:
            defined.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))

    # Physical cells (fillers, corners, supply pads) have no signal pins.
    physical, missing = set(), set()
    for cell, name, pins in instances(text):
        if cell in defined or cell == "redbox":
            continue
        if pins:
            missing.add(cell)
        else:
            physical.add(cell)
    if missing:
        raise CheckError(f"no model for {sorted(missing)}")
    empty = f"{work}/physical.v"
    with open(empty, "w") as stream:
        for cell in sorted(physical):
            stream.write(f"module {cell} ();\nendmodule\n")
    return [cells, srams, empty, f"{SCRIPTS}/scan_cells.v"]


# ==============================================================================
# Simulation
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist, Verilog or DEF")
    parser.add_argument("--chains", help="scan chain report of the layout")
    parser.add_argument("--work", default="build/checks/scan_shift")
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator") + (("openroad",) if arguments.netlist.endswith(".def") else ()):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    if not os.path.isfile(arguments.netlist):
        raise CheckError(f"{arguments.netlist} does not exist")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    netlist = os.path.abspath(arguments.netlist)
    if netlist.endswith(".def"):
        verilog = f"{work}/netlist.v"
        script = f"{work}/write_netlist.tcl"
        with open(script, "w") as stream:
            stream.write(f"source {SCRIPTS}/read_design.tcl\nwrite_verilog {verilog}\n")
        environment = dict(os.environ, DEF=netlist)
        with open(f"{work}/write_netlist.log", "w") as stream:
            result = subprocess.run(["openroad", "-exit", "-no_init", script], stdout=stream, stderr=subprocess.STDOUT,
                                    env=environment, timeout=600)
        if result.returncode != 0 or not os.path.isfile(verilog):
            raise CheckError(f"the DEF could not be written as Verilog, see {work}/write_netlist.log")
        netlist = verilog
    with open(netlist) as stream:
        text = stream.read()

    if arguments.chains:
        if not os.path.isfile(arguments.chains):
            raise CheckError(f"{arguments.chains} does not exist")
        lengths = lengths_from_report(arguments.chains)
        source = arguments.chains
    else:
        lengths = lengths_from_netlist(text)
        source = "the netlist"
    print(f"chain lengths {lengths} from {source}")

    models = write_models(work, text)
    build = f"{work}/obj"
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", build,
         "-o", "scan_shift", f"{SCRIPTS}/scan_shift_tb.sv", netlist] + models, f"{work}/build.log", 1800)

    plusargs = [f"+chains={len(lengths)}"] + [f"+length{k}={length}" for k, length in enumerate(lengths)]
    run([f"{build}/scan_shift", "+verilator+rand+reset+2"] + plusargs, f"{work}/run.log", 1800)

    with open(f"{work}/run.log") as stream:
        output = stream.read()
    if "SHIFT DONE" not in output:
        raise CheckError(f"the simulation did not finish, see {work}/run.log")
    failures = []
    for chain, length in enumerate(lengths):
        found = re.search(rf"^CHAIN {chain} length (\d+) compared (\d+) matched (\d+) inverted (\d+)$", output, re.M)
        if not found:
            raise CheckError(f"no result for chain {chain} in {work}/run.log")
        compared, matched, inverted = (int(value) for value in found.group(2, 3, 4))
        print(f"chain {chain}  length {length:5d}  bits compared {compared}  matched {matched}  inverted {inverted}")
        if compared == 0 or matched != compared:
            failures.append(f"chain {chain} of length {length} gave {compared - matched} of {compared} bits wrong")
    return failures


if __name__ == "__main__":
    try:
        failures = main()
    except Exception as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)
    if failures:
        print(f"FAIL scan_shift: {'; '.join(failures)}")
        sys.exit(1)
    print("PASS scan_shift")
    sys.exit(0)
