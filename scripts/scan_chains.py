#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chain file traced from a netlist
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count import OUTPUT_PINS, NetlistError, find_top, parse, plain, strip_comments  # noqa: E402

CHAIN_COLUMNS = ["chain", "clock", "scan_in", "scan_out", "position", "instance"]
CLOCKS = ["core_clk", "cfg_clk"]
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
DATA_BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")
MAX_DEPTH = 64

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\s*\d+\s*\])?"
ASSIGN = re.compile(rf"\bassign\s+({IDENTIFIER})\s*=\s*([^;]*?)\s*;")


class ChainError(Exception):
    pass


def bit_name(text):
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*\])?", text.strip())
    if not match:
        return None
    return plain(match.group(1)) + (f"[{match.group(2)}]" if match.group(2) else "")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def read_netlist(path, top):
    if not os.path.isfile(path):
        raise ChainError(f"netlist {path} is missing")
    try:
        modules = parse(path)
        top = find_top(modules, top)
    except NetlistError as error:
        raise ChainError(f"{path}: {error}")
    cells = modules[top]
    nested = sorted({cell for cell, _, _ in cells if cell in modules})
    if nested:
        raise ChainError(f"{path}: {top} instantiates the modules {', '.join(nested[:5])}; "
                         "the tracer reads a flat netlist")

    with open(path, encoding="utf-8", errors="replace") as handle:
        text = strip_comments(handle.read())
    widths = {}
    for name in ("scan_in", "scan_out"):
        match = re.search(rf"\b(input|output)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                          rf"(?:[\w$\\\[\]]+\s*,\s*)*{name}\b[^;]*;", text)
        if not match:
            raise ChainError(f"{path}: no port {name}")
        high, low = match.group(2), match.group(3)
        if high is None or int(low) != 0:
            raise ChainError(f"{path}: port {name} is not a bus from bit 0")
        widths[name] = int(high) + 1
    if widths["scan_in"] != widths["scan_out"]:
        raise ChainError(f"{path}: {widths['scan_in']} scan_in bits against {widths['scan_out']} scan_out bits")

    # Continuous assignments of one net to another act as buffers.
    aliases = {}
    for target, source in ASSIGN.findall(text):
        target, source = bit_name(target), source.strip()
        if target is None:
            continue
        named = bit_name(source)
        aliases[target] = named if named else f"assignment of {' '.join(source.split())[:40]}"
    return top, cells, widths["scan_in"], aliases


def drivers(cells, aliases):
    driven = {}
    for cell, name, connections in cells:
        for pin, nets in connections.items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if net in driven:
                    raise ChainError(f"net {net} has two drivers, {driven[net][1]} and {name}")
                driven[net] = (cell, name, pin, connections)
    for target, source in aliases.items():
        if target in driven:
            raise ChainError(f"net {target} has two drivers, {driven[target][1]} and an assignment")
        driven[target] = ("assign", source, None, None)
    return driven


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------
def trace_data(net, driven, ports):
    """Source of a scan data net through buffers: ('port', index), ('flop', name) or ('open', reason)"""
    inverted = False
    for _ in range(MAX_DEPTH):
        if net is None:
            return ("open", "is tied to a constant or left open"), inverted
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match and net in ports:
            return ("port", int(match.group(1))), inverted
        if net not in driven:
            return ("open", f"comes from net {net}, which nothing drives"), inverted
        cell, name, pin, connections = driven[net]
        if cell == "assign":
            if name.startswith("assignment of"):
                return ("open", f"comes from net {net}, an {name}"), inverted
            net = name
            continue
        if TIE_CELL.match(cell):
            return ("open", f"is tied off by {name}"), inverted
        if SCAN_FLOP.match(cell):
            if pin == "Q_N":
                inverted = not inverted
            return ("flop", name), inverted
        if DATA_BUFFER.match(cell) or INVERTER.match(cell):
            inverted ^= bool(INVERTER.match(cell))
            inputs = connections.get("A", [])
            net = inputs[0] if len(inputs) == 1 else None
            continue
        return ("open", f"comes from {cell} {name}, which is neither a buffer nor a scan flop"), inverted
    return ("open", f"passes more than {MAX_DEPTH} buffers"), inverted


def trace_clock(net, driven, memo):
    """Clock port that reaches a net through buffers, inverters and clock gates"""
    path = []
    result = None
    for _ in range(MAX_DEPTH):
        if net in memo:
            result = memo[net]
            break
        path.append(net)
        if net in CLOCKS:
            result = net
            break
        if net is None or net not in driven:
            result = f"undriven net {net}"
            break
        cell, name, _, connections = driven[net]
        if cell == "assign":
            net = None if name.startswith("assignment of") else name
            continue
        pin = "CLK" if CLOCK_GATE.match(cell) else "A" if DATA_BUFFER.match(cell) or INVERTER.match(cell) else None
        if pin is None:
            result = f"{cell} {name}"
            break
        inputs = connections.get(pin, [])
        net = inputs[0] if len(inputs) == 1 else None
    else:
        result = f"more than {MAX_DEPTH} tree levels"
    for step in path:
        memo[step] = result
    return result


def chains_of(cells, count, aliases, spares):
    driven = drivers(cells, aliases)
    ports = {f"scan_in[{index}]" for index in range(count)}
    flops = {name: connections for cell, name, connections in cells if SCAN_FLOP.match(cell)}
    spare_flops = {name for name in flops if spares and fnmatch.fnmatchcase(name, spares)}
    problems = []

    # Each scan data input and scan_out bit back to its source
    sinks = {}
    broken = {}
    for name, connections in sorted(flops.items()):
        nets = connections.get("SCD", [])
        source, inverted = trace_data(nets[0] if len(nets) == 1 else None, driven, ports)
        if source[0] == "open":
            if name not in spare_flops:
                broken[name] = source[1]
            continue
        if inverted:
            problems.append(f"the scan data of {name} is inverted on its way from {source[1]}")
        sinks.setdefault(source, []).append(("flop", name))
    for index in range(count):
        source, inverted = trace_data(f"scan_out[{index}]", driven, ports)
        if source[0] == "open":
            problems.append(f"chain {index}: scan_out[{index}] {source[1]}")
            continue
        if inverted:
            problems.append(f"chain {index}: scan_out[{index}] is inverted on its way from {source[1]}")
        sinks.setdefault(source, []).append(("out", index))

    # Each chain from scan_in to scan_out
    clock_memo = {}
    reached = {}
    chains = []
    for index in range(count):
        members = []
        node = ("port", index)
        while True:
            following = sinks.get(node, [])
            where = f"scan_in[{index}]" if node[0] == "port" else node[1]
            if len(following) > 1:
                names = ", ".join(f"scan_out[{item[1]}]" if item[0] == "out" else item[1] for item in following[:3])
                problems.append(f"chain {index}: {where} feeds {len(following)} scan inputs ({names}), "
                                "so the flops after it are reached twice")
                break
            if not following:
                problems.append(f"chain {index} is broken after {where}: it reaches no scan data input "
                                f"and not scan_out[{index}]")
                break
            kind, item = following[0]
            if kind == "out":
                if item != index:
                    problems.append(f"chain {index} leaves at scan_out[{item}]")
                break
            if item in reached:
                problems.append(f"chain {index}: {item} reached twice, first in chain {reached[item]}")
                break
            reached[item] = index
            members.append(item)
            node = ("flop", item)

        clocks = {}
        for flop in members:
            nets = flops[flop].get("CLK", [])
            clock = trace_clock(nets[0] if len(nets) == 1 else None, driven, clock_memo)
            clocks.setdefault(clock, []).append(flop)
        unknown = [clock for clock in clocks if clock not in CLOCKS]
        for clock in unknown:
            problems.append(f"chain {index}: the clock of {clocks[clock][0]} comes from {clock}, "
                            "not from core_clk or cfg_clk")
        if len(clocks) > 1 and not unknown:
            problems.append(f"chain {index} crosses clocks: " +
                            ", ".join(f"{clock} for {len(names)} of its flops ({names[0]} first)"
                                      for clock, names in sorted(clocks.items())))
        if not members:
            problems.append(f"chain {index} holds no scan flop")
        chains.append((index, next(iter(clocks)) if len(clocks) == 1 else "-", members))

    for name, reason in sorted(broken.items()):
        problems.append(f"scan flop {name} is in no chain: its scan data input {reason}")
    loose = sorted(set(flops) - set(reached) - spare_flops - set(broken))
    if loose:
        problems.append(f"{len(loose)} scan flops are in no chain that starts at a scan_in bit, "
                        f"{loose[0]} first")
    in_chains = sorted(spare_flops & set(reached))
    if in_chains:
        problems.append(f"spare flop {in_chains[0]} stands in chain {reached[in_chains[0]]}")
    return chains, len(spare_flops), problems


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and write the chain file.")
    parser.add_argument("netlist", help="stitched flat netlist (Verilog)")
    parser.add_argument("--out", required=True, help="chain file to write")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--spares", metavar="PATTERN", help="instance names of spare flops, which stay out of chains")
    args = parser.parse_args()

    try:
        top, cells, count, aliases = read_netlist(args.netlist, args.top)
        chains, spare_count, problems = chains_of(cells, count, aliases, args.spares)
    except ChainError as error:
        print(f"scan_chains: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"Scan chains of {top} in {args.netlist}")
    print(f"{'chain':>5}  {'clock':<10}{'flops':>7}")
    for index, clock, members in chains:
        print(f"{index:>5}  {clock:<10}{len(members):>7}")
    by_clock = Counter()
    for _, clock, members in chains:
        by_clock[clock] += len(members)
    print(", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items()))
          + f"; {sum(by_clock.values())} flops in {len(chains)} chains, {spare_count} spare flops apart")

    if problems:
        for problem in problems[:20]:
            print(f"scan_chains: FAIL: {problem}", file=sys.stderr)
        if len(problems) > 20:
            print(f"scan_chains: FAIL: {len(problems) - 20} more", file=sys.stderr)
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1

    partial = args.out + ".part"
    with open(partial, "w") as handle:
        handle.write(f"# Scan chains in shift order, traced from {args.netlist} by scripts/scan_chains.py\n")
        handle.write("\t".join(CHAIN_COLUMNS) + "\n")
        for index, clock, members in chains:
            for position, flop in enumerate(members):
                handle.write(f"{index}\t{clock}\tscan_in[{index}]\tscan_out[{index}]\t{position}\t{flop}\n")
    os.replace(partial, args.out)
    print(f"scan_chains: PASS, {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
