#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan shift simulation through every chain
# ==============================================================================

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

CHAIN_COLUMNS = ["chain", "clock", "scan_in", "scan_out", "position", "instance"]
CHAIN_CLOCKS = {"core_clk": "core", "cfg_clk": "cfg"}
EXTRA_BITS = 128
TESTBENCH = "tb/btr_scan_tb.sv"
TESTBENCH_TOP = "btr_scan_tb"
CLOCK_GATE_MODEL = "tb/sg13g2_slgcp_1.sv"
STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"


class ScanError(Exception):
    pass


# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------
def read_chains(path):
    if not os.path.isfile(path):
        raise ScanError(f"chain file {path} is missing")
    chains = {}
    header_seen = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if not header_seen:
                if fields != CHAIN_COLUMNS:
                    raise ScanError(f"{path}:{number}: header {fields}, expected {CHAIN_COLUMNS}")
                header_seen = True
                continue
            if len(fields) != len(CHAIN_COLUMNS) or not fields[0].isdigit() or not fields[4].isdigit():
                raise ScanError(f"{path}:{number}: unparsed line: {line}")
            chain, clock, scan_in, scan_out, position, instance = fields
            chain = int(chain)
            if clock not in CHAIN_CLOCKS:
                raise ScanError(f"{path}:{number}: unknown clock {clock}")
            if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
                raise ScanError(f"{path}:{number}: chain {chain} on ports {scan_in} and {scan_out}")
            entry = chains.setdefault(chain, {"clock": clock, "flops": []})
            if entry["clock"] != clock:
                raise ScanError(f"{path}:{number}: chain {chain} changes clock to {clock}")
            if int(position) != len(entry["flops"]):
                raise ScanError(f"{path}:{number}: chain {chain} position {position}, "
                                f"{len(entry['flops'])} expected")
            entry["flops"].append(instance)
    if not header_seen:
        raise ScanError(f"{path} has no header line")
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise ScanError(f"{path}: chains {sorted(chains)} are not numbered from 0 without a gap")
    return chains


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def netlist_instances(path):
    if not os.path.isfile(path):
        raise ScanError(f"netlist {path} is missing")
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(2).lstrip("\\")] = match.group(1)
    if not masters:
        raise ScanError(f"netlist {path} has no cell instances")
    return masters


def check_against_netlist(chains, masters, spares=None):
    listed = set()
    for chain, entry in chains.items():
        for flop in entry["flops"]:
            if flop in listed:
                raise ScanError(f"{flop} stands in more than one chain position")
            listed.add(flop)
            if flop not in masters:
                raise ScanError(f"chain {chain}: {flop} is not an instance of the netlist")
    scan_flops = {name for name, master in masters.items() if re.match(r"sg13g2_sdf", master)}
    if spares:
        chained = sorted(name for name in listed if fnmatch.fnmatchcase(name, spares))
        if chained:
            raise ScanError(f"spare flop {chained[0]} stands in a chain")
        scan_flops = {name for name in scan_flops if not fnmatch.fnmatchcase(name, spares)}
    missing = sorted(scan_flops - listed)
    if missing:
        raise ScanError(f"{len(missing)} scan flops of the netlist are in no chain, {missing[0]} first")


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Cells are modelled from Liberty, with flops that update in the
# nonblocking region, so that no flop behind a deeper branch of a
# zero-delay clock tree can take its neighbour's new value.
def cell_models(work, yosys, liberty):
    if not os.path.isfile(liberty):
        raise ScanError(f"Liberty file {liberty} is missing")
    models = os.path.join(work, "cells.v")
    command = shlex.split(yosys) + ["-q", "-p",
                                    f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(models):
        raise ScanError(f"cell models from {liberty} failed: {result.stderr.strip()[-400:]}")
    return models


def simulate(args, chains, masters):
    os.makedirs(args.work, exist_ok=True)
    models = cell_models(args.work, args.yosys, args.liberty)
    if not os.path.isfile(CLOCK_GATE_MODEL):
        raise ScanError(f"clock gate model {CLOCK_GATE_MODEL} is missing")

    # Macros from the kit's models, each netlist master by name
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", ""), SRAM_MODELS)
    libraries = []
    for master in sorted({m for m in masters.values() if m.startswith("RM_IHPSG13_")}):
        libraries.append(os.path.join(sram_dir, f"{master}.v"))
    if libraries:
        libraries.append(os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for library in libraries:
        if not os.path.isfile(library):
            raise ScanError(f"macro model {library} is missing")

    plusargs = []
    for chain, entry in sorted(chains.items()):
        plusargs.append(f"+chain_length{chain}={len(entry['flops'])}")
        plusargs.append(f"+chain_clock{chain}={CHAIN_CLOCKS[entry['clock']]}")

    command = shlex.split(args.sim) + [args.sim_top, TESTBENCH_TOP] + shlex.split(args.sim_gates)
    command += [TESTBENCH, args.netlist, models, CLOCK_GATE_MODEL]
    for library in libraries:
        command += [args.sim_lib, library]
    command += plusargs

    log_path = os.path.join(args.work, "scan_shift.log")
    with open(os.path.join(args.work, "scan_shift.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"simulation did not end within {args.timeout} s")
    except FileNotFoundError:
        raise ScanError(f"simulator command '{command[0]}' not found")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    return result, log_path


# Every chain must report its full length and the whole comparison window.
CHAIN_LINE = re.compile(r"^scan: chain (\d+) on (\w+), (\d+) flops, (\d+) bits compared, (\d+) wrong$")


def judge(chains, result, log_path):
    lines = (result.stdout + result.stderr).splitlines()
    seen = {}
    for line in lines:
        match = CHAIN_LINE.match(line.strip())
        if match:
            seen[int(match.group(1))] = [match.group(2)] + [int(value) for value in match.group(3, 4, 5)]
    for line in lines:
        if line.startswith("scan: ") and not CHAIN_LINE.match(line.strip()):
            print(line)

    problems = []
    print(f"{'chain':>5}  {'clock':<9}{'flops':>7}{'compared':>10}{'wrong':>7}")
    for chain, entry in sorted(chains.items()):
        if chain not in seen:
            problems.append(f"chain {chain} has no result line")
            continue
        clock, flops, compared, wrong = seen[chain]
        print(f"{chain:>5}  {clock:<9}{flops:>7}{compared:>10}{wrong:>7}")
        if clock != entry["clock"] or flops != len(entry["flops"]):
            problems.append(f"chain {chain} simulated as {flops} flops on {clock}")
        if compared != EXTRA_BITS:
            problems.append(f"chain {chain}: {compared} of {EXTRA_BITS} bits compared")
        if wrong:
            problems.append(f"chain {chain}: {wrong} of {compared} bits wrong at scan_out[{chain}]")
    if result.returncode != 0:
        problems.append(f"simulator exit status {result.returncode}")
    if "SCAN PASS" not in lines:
        problems.append("no SCAN PASS line")
    if problems:
        raise ScanError("; ".join(problems) + f" (log {log_path})")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="stitched netlist (Verilog)")
    parser.add_argument("--chains", required=True, help="chain order file of the flow")
    parser.add_argument("--work", required=True, help="folder for models, command and log")
    parser.add_argument("--sim", default="", help="simulator command that compiles and runs")
    parser.add_argument("--sim-top", default="", help="simulator flag that names the top module")
    parser.add_argument("--sim-lib", default="", help="simulator flag for a library file")
    parser.add_argument("--sim-gates", default="", help="simulator flags for a gate-level netlist")
    parser.add_argument("--yosys", default="yosys", help="Yosys command, for cell models from Liberty")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""), STDCELL_LIB))
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--spares", metavar="PATTERN", help="instance names of spare flops, which stay out of chains")
    args = parser.parse_args()

    try:
        for name in ("sim", "sim_top", "sim_lib"):
            if not getattr(args, name).strip():
                raise ScanError(f"--{name.replace('_', '-')} is empty (tools/tools.mk)")
        chains = read_chains(args.chains)
        masters = netlist_instances(args.netlist)
        check_against_netlist(chains, masters, args.spares)
        flops = sum(len(entry["flops"]) for entry in chains.values())
        print(f"scan_shift: {len(chains)} chains, {flops} flops, netlist {args.netlist}")
        result, log_path = simulate(args, chains, masters)
        judge(chains, result, log_path)
    except ScanError as error:
        print(f"scan_shift: FAIL: {error}", file=sys.stderr)
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
