#!/usr/bin/env python3
# ==============================================================================
# xprop.py : four-state reset simulation of RTL or netlist
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

TESTBENCH = "tb/btr_xprop_tb.sv"
TESTBENCH_TOP = "btr_xprop_tb"
KIT = "ihp-sg13g2/libs.ref"
CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_CORE_MODEL = "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
SUMMARY = re.compile(r"^xprop: (\d+) core_clk samples, (\d+) cfg_clk samples, (\d+) unknown$")


class XpropError(Exception):
    pass


def design_files(design_json):
    if not os.path.isfile(design_json):
        raise XpropError(f"{design_json} is missing")
    with open(design_json) as handle:
        design = json.load(handle)
    files = design.get("files") or []
    macros = design.get("macros") or []
    if not files or not macros:
        raise XpropError(f"{design_json} lists no files or no macros")
    return files, macros


def kit_models(macros):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), KIT)
    models = [os.path.join(kit, path) for path in CELL_MODELS]
    models += [os.path.join(kit, f"sg13g2_sram/verilog/{macro}.v") for macro in macros]
    models.append(os.path.join(kit, SRAM_CORE_MODEL))
    for model in models:
        if not os.path.isfile(model):
            raise XpropError(f"model {model} is missing")
    return models


def run(args):
    files, macros = design_files(args.design)
    sources = [args.netlist] if args.netlist else files
    for source in sources + [TESTBENCH] + ([args.fault] if args.fault else []):
        if not os.path.isfile(source):
            raise XpropError(f"{source} is missing")

    command = shlex.split(args.sim) + [args.sim_top, TESTBENCH_TOP]
    if args.fault:
        command += [args.sim_top, os.path.splitext(os.path.basename(args.fault))[0]]
    if args.netlist:
        command += shlex.split(args.sim_gates)
    command += [TESTBENCH] + ([args.fault] if args.fault else []) + sources
    for model in kit_models(macros):
        command += [args.sim_lib, model]

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "xprop.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise XpropError(f"simulation did not end within {args.timeout} s")
    except FileNotFoundError:
        raise XpropError(f"simulator command '{command[0]}' not found")
    log_path = os.path.join(args.work, "xprop.log")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    return result, log_path


def judge(result, log_path):
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines()]
    for line in lines:
        if line.startswith("xprop:") or line.startswith("ERROR"):
            print(line)
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    problems = []
    if len(summaries) != 1:
        problems.append("no sample summary")
    else:
        core, cfg, unknown = (int(value) for value in summaries[0].groups())
        if core == 0 or cfg == 0:
            problems.append("a clock domain was never sampled")
        if unknown:
            problems.append(f"{unknown} samples with an unknown control output")
    if result.returncode != 0:
        problems.append(f"simulator exit status {result.returncode}")
    if "XPROP PASS" not in lines:
        problems.append("no XPROP PASS line")
    if problems:
        raise XpropError("; ".join(problems) + f" (log {log_path})")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after both resets.")
    parser.add_argument("--netlist", help="gate-level netlist; the RTL of design.json when left out")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--fault", help="extra top module that plants a fault (a file of tests/cases)")
    parser.add_argument("--work", required=True, help="folder for command and log")
    parser.add_argument("--sim", default="", help="simulator command that compiles and runs")
    parser.add_argument("--sim-top", default="", help="simulator flag that names a top module")
    parser.add_argument("--sim-lib", default="", help="simulator flag for a library file")
    parser.add_argument("--sim-gates", default="", help="simulator flags for a gate-level netlist")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    subject = args.netlist or "RTL"
    try:
        for name in ("sim", "sim_top", "sim_lib"):
            if not getattr(args, name).strip():
                raise XpropError(f"--{name.replace('_', '-')} is empty (tools/tools.mk)")
        result, log_path = run(args)
        judge(result, log_path)
    except XpropError as error:
        print(f"xprop: FAIL on {subject}: {error}", file=sys.stderr)
        return 1
    print(f"xprop: PASS on {subject}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
