#!/usr/bin/env python3
# ==============================================================================
# clock_report.py : clock skew, insertion delay and SRAM advance
# ==============================================================================

import argparse
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = ["slow", "typ", "fast"]
CLOCKS = ["core_clk", "cfg_clk"]
WORKER = "scripts/clock_report.tcl"

# The SRAMs see core_clk about 1.2 ns ahead of the registers at the slow
# corner, 1.5 ns in the speed grade (--advance). The window is the
# tolerance that the clock stage works to.
ADVANCE_NS = 1.20
ADVANCE_TOLERANCE_NS = 0.15

# A derivative that the chip takes in place of another level keeps that
# level's core_clk insertion delay, skew and SRAM advance (--against).
AGAINST_CORNERS = ["slow", "fast"]
AGAINST_TOLERANCE_NS = 0.10


class ClockError(Exception):
    pass


# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
def run_corner(args, corner):
    out_file = os.path.join(args.work, f"{corner}.tsv")
    log_file = os.path.join(args.work, f"{corner}.log")
    if os.path.exists(out_file):
        os.remove(out_file)
    env = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DB=args.db, CLOCK_SDC=args.sdc,
               CLOCK_OUT=out_file, CLOCK_SPEF=args.spef.get(corner, ""))
    command = shlex.split(args.router) + [WORKER]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ClockError(f"{corner}: no result within {args.timeout} s")
    except FileNotFoundError:
        raise ClockError(f"router command '{command[0]}' not found")
    with open(log_file, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        raise ClockError(f"{corner}: exit status {result.returncode}: {' | '.join(lines[-3:])} (log {log_file})")
    return read_corner(corner, out_file)


def read_corner(corner, path):
    if not os.path.isfile(path):
        raise ClockError(f"{corner}: no arrivals written to {path}")
    data = {"pins": {clock: {"register": {}, "sram": {}} for clock in CLOCKS}, "tree": {}, "branch": {}, "end": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "pin" and len(fields) == 5 and fields[1] in CLOCKS and fields[2] in ("register", "sram"):
                try:
                    data["pins"][fields[1]][fields[2]][fields[3]] = float(fields[4])
                except ValueError:
                    raise ClockError(f"{corner}: {fields[3]} has no arrival of {fields[1]} ({fields[4] or 'empty'})")
            elif kind == "tree" and len(fields) == 4 and fields[1] in CLOCKS and fields[2].isdigit():
                data["tree"][fields[1]] = (int(fields[2]), fields[3])
            elif kind == "branch" and len(fields) == 3:
                data["branch"][fields[1]] = fields[2]
            elif kind in ("corner", "parasitics") and len(fields) == 2:
                data[kind] = fields[1]
            elif kind == "srams" and len(fields) == 2 and fields[1].isdigit():
                data["srams"] = int(fields[1])
            elif kind == "end" and len(fields) == 1:
                data["end"] = True
            else:
                raise ClockError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if not data["end"] or data.get("corner") != corner or "srams" not in data:
        raise ClockError(f"{corner}: {path} is incomplete")
    return data


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def figures(corner, data):
    problems = []
    rows = []
    for clock in CLOCKS:
        direct, example = data["tree"].get(clock, (None, ""))
        if direct is None:
            problems.append(f"{corner}: no tree line for {clock}")
        elif direct:
            problems.append(f"{corner}: no clock tree on {clock}: its port drives {direct} "
                            f"register, gate or SRAM pins directly ({example} first)")
        arrivals = list(data["pins"][clock]["register"].values())
        if not arrivals:
            problems.append(f"{corner}: no register on {clock}")
            continue
        mean = sum(arrivals) / len(arrivals)
        rows.append((clock, corner, len(arrivals), min(arrivals), mean, max(arrivals), max(arrivals) - min(arrivals)))

    sram_pins = {**data["pins"]["core_clk"]["sram"], **data["pins"]["cfg_clk"]["sram"]}
    if len(data["pins"]["core_clk"]["sram"]) != data["srams"] or len(sram_pins) != data["srams"]:
        problems.append(f"{corner}: {len(data['pins']['core_clk']['sram'])} of {data['srams']} SRAM clock pins "
                        "on core_clk alone")
    for pin, cell in sorted(data["branch"].items()):
        if cell != "-":
            problems.append(f"{corner}: the clock of {pin} passes {cell}, not buffers alone")
    if len(data["branch"]) != data["srams"]:
        problems.append(f"{corner}: {len(data['branch'])} of {data['srams']} SRAM clock paths traced")

    advances = {}
    core_row = [row for row in rows if row[0] == "core_clk"]
    if core_row:
        advances = {pin: core_row[0][4] - arrival for pin, arrival in data["pins"]["core_clk"]["sram"].items()}
    return rows, advances, problems


# ------------------------------------------------------------------------------
# Reference level
# ------------------------------------------------------------------------------
def read_reference(path):
    """core_clk mean and skew, and the mean SRAM advance, by corner, from a clock report"""
    if not os.path.isfile(path):
        raise ClockError(f"--against {path} is missing")
    reference = {"mean": {}, "skew": {}, "advance": {}}
    section = ""
    columns = []
    advances = {corner: [] for corner in CORNERS}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("Insertion delay and skew"):
                section = "insertion"
            elif line.startswith("SRAM clock advance"):
                section = "advance"
            elif section == "advance" and words[:2] == ["clock", "pin"]:
                columns = words[2:]
            elif section == "insertion" and len(words) == 7 and words[0] == "core_clk" and words[1] in CORNERS:
                reference["mean"][words[1]] = float(words[4])
                reference["skew"][words[1]] = float(words[6])
            elif section == "advance" and columns and len(words) == len(columns) + 1 and "/" in words[0]:
                for corner, value in zip(columns, words[1:]):
                    if corner in advances and value != "-":
                        advances[corner].append(float(value))
    for corner in AGAINST_CORNERS:
        if corner not in reference["mean"] or not advances.get(corner):
            raise ClockError(f"--against {path}: no core_clk insertion delay or SRAM advance at {corner}")
        reference["advance"][corner] = sum(advances[corner]) / len(advances[corner])
    return reference


def compare(rows, advances, reference, name, tolerance):
    lines = ["", f"core_clk against {name} (ns)",
             f"{'figure':<28}{'corner':<7}{'here':>8}{name[:10]:>11}{'change':>9}"]
    problems = []
    for corner in AGAINST_CORNERS:
        row = [row for row in rows if row[0] == "core_clk" and row[1] == corner]
        values = advances.get(corner, {}).values()
        if not row or not values:
            problems.append(f"{corner}: no core_clk figures to compare with {name}")
            continue
        figures = [("mean insertion delay", row[0][4], reference["mean"][corner]),
                   ("skew", row[0][6], reference["skew"][corner]),
                   ("mean SRAM advance", sum(values) / len(values), reference["advance"][corner])]
        for label, here, there in figures:
            lines.append(f"{label:<28}{corner:<7}{here:>8.3f}{there:>11.3f}{here - there:>+9.3f}")
            if abs(here - there) > tolerance:
                problems.append(f"{corner}: core_clk {label} {here:.3f} ns, {here - there:+.3f} ns off {name}'s "
                                f"{there:.3f} ns, over {tolerance:.2f} ns")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Clock skew, insertion delay and SRAM clock advance by corner.")
    parser.add_argument("db", help="clock-tree or routed database (.odb) or DEF")
    parser.add_argument("--router", default="", help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--sdc", default="constraints/btr_func.sdc")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of a corner (default: placement estimate)")
    parser.add_argument("--work", required=True, help="folder for arrivals and logs")
    parser.add_argument("--report", help="file for the report as well as the screen")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each corner")
    parser.add_argument("--advance", type=float, default=ADVANCE_NS,
                        help="planned SRAM clock advance at the slow corner in ns")
    parser.add_argument("--against", metavar="REPORT",
                        help="clock report of the level whose core_clk figures must be kept")
    parser.add_argument("--against-name", default="reference", help="name of that level in the report")
    parser.add_argument("--against-tolerance", type=float, default=AGAINST_TOLERANCE_NS,
                        help="largest change in ns of each compared figure")
    args = parser.parse_args()

    try:
        if not args.router.strip():
            raise ClockError("--router is empty (tools/tools.mk)")
        for path in (args.db, args.sdc, WORKER):
            if not os.path.isfile(path):
                raise ClockError(f"{path} is missing")
        spef = {}
        for entry in args.spef:
            corner, _, path = entry.partition("=")
            if corner not in CORNERS or not os.path.isfile(path):
                raise ClockError(f"--spef {entry}: corner must be one of {CORNERS} and the file must exist")
            spef[corner] = path
        args.spef = spef
        reference = read_reference(args.against) if args.against else None
        os.makedirs(args.work, exist_ok=True)

        # The corners run in sessions of their own, because a pin's arrival
        # property is the worst over every corner that a session has loaded.
        with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            results = dict(zip(CORNERS, pool.map(lambda corner: run_corner(args, corner), CORNERS)))
    except ClockError as error:
        print(f"clock_report: FAIL: {error}", file=sys.stderr)
        return 1

    rows = []
    advances = {}
    problems = []
    for corner in CORNERS:
        corner_rows, corner_advances, corner_problems = figures(corner, results[corner])
        rows += corner_rows
        advances[corner] = corner_advances
        problems += corner_problems

    lines = [f"Clock arrivals of {args.db}, without derates",
             "parasitics: " + ", ".join(f"{corner} {results[corner]['parasitics']}" for corner in CORNERS), "",
             "Insertion delay and skew at the registers (ns)",
             f"{'clock':<10}{'corner':<7}{'registers':>10}{'min':>8}{'mean':>8}{'max':>8}{'skew':>8}"]
    for clock in CLOCKS:
        for row in (row for row in rows if row[0] == clock):
            lines.append(f"{row[0]:<10}{row[1]:<7}{row[2]:>10}{row[3]:>8.3f}{row[4]:>8.3f}{row[5]:>8.3f}{row[6]:>8.3f}")

    low = args.advance - ADVANCE_TOLERANCE_NS
    high = args.advance + ADVANCE_TOLERANCE_NS
    pins = sorted(set().union(*(advances[corner].keys() for corner in CORNERS)))
    lines += ["", "SRAM clock advance on the mean register arrival of core_clk (ns)",
              f"{'clock pin':<40}" + "".join(f"{corner:>8}" for corner in CORNERS)]
    for pin in pins:
        values = [advances[corner].get(pin) for corner in CORNERS]
        lines.append(f"{pin:<40}" + "".join(f"{value:>8.3f}" if value is not None else f"{'-':>8}" for value in values))
        slow = advances["slow"].get(pin)
        if slow is None:
            problems.append(f"slow: no advance for {pin}")
        elif not low <= slow <= high:
            problems.append(f"slow: {pin} is {slow:.3f} ns ahead of the registers, outside {low:.2f} to {high:.2f} ns")
    lines.append(f"slow-corner window {low:.2f} to {high:.2f} ns")

    if reference:
        compared, compare_problems = compare(rows, advances, reference, args.against_name, args.against_tolerance)
        lines += compared
        problems += compare_problems

    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if problems:
        for problem in problems:
            print(f"clock_report: FAIL: {problem}", file=sys.stderr)
        return 1
    print("clock_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
