#!/usr/bin/env python3
# ==============================================================================
# cell_count.py : cells of a gate netlist by top-level unit
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

UNITS = ["u_ingest", "u_bufbank", "u_sched", "u_corr", "u_uw", "u_peak", "u_resamp", "u_regs"]

# Physical-only cells take no part in instance counts.
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
# Output pins of the kit's cells and SRAMs
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "wand", "wor"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return text


def tokens(text):
    for number, line in enumerate(text.split("\n"), 1):
        if line.lstrip().startswith("`"):
            continue
        for match in TOKEN.finditer(line):
            yield match.group(0), number


def plain(name):
    return name[1:] if name.startswith("\\") else name


def skip_group(stream, opener, closer):
    depth = 1
    for token, _ in stream:
        if token == opener:
            depth += 1
        elif token == closer:
            depth -= 1
            if depth == 0:
                return
    raise NetlistError(f"unbalanced '{opener}' at end of file")


def skip_statement(stream):
    for token, _ in stream:
        if token == ";":
            return
    raise NetlistError("statement without ';' at end of file")


def read_declaration(stream, ranges):
    """Note the bit range of each declared name; a plain name is one bit."""
    bounds = None
    for token, line in stream:
        if token == ";":
            return
        if token == "[":
            parts = []
            for inner, _ in stream:
                if inner == "]":
                    break
                parts.append(inner)
            if len(parts) == 3 and parts[1] == ":" and parts[0].isdigit() and parts[2].isdigit():
                bounds = (int(parts[0]), int(parts[2]))
        elif re.match(r"\\|[A-Za-z_]", token) and token not in ("signed", "wire", "reg"):
            ranges[plain(token)] = bounds
    raise NetlistError("declaration without ';' at end of file")


def bits_of(name, ranges):
    bounds = ranges.get(name)
    if not bounds:
        return [name]
    high, low = bounds
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


def read_connections(stream, ranges, line):
    """Read '.PIN(expression), ...' up to the closing parenthesis."""
    connections = {}
    pin = None
    depth = 1
    pending = None
    expect_pin = False
    for token, token_line in stream:
        if depth == 1 and token == ")":
            if pending:
                connections.setdefault(pin, []).extend(bits_of(pending, ranges))
            return connections
        if token == "(":
            depth += 1
            continue
        if token == ")":
            depth -= 1
            if pending:
                connections.setdefault(pin, []).extend(bits_of(pending, ranges))
                pending = None
            continue
        if depth == 1:
            if token in (".", ","):
                expect_pin = token == "."
                continue
            if not expect_pin:
                raise NetlistError(f"line {token_line}: connections by position are not read")
            pin = plain(token)
            connections.setdefault(pin, [])
            expect_pin = False
            continue
        if token == "[" and pending:
            parts = []
            for inner, _ in stream:
                if inner == "]":
                    break
                parts.append(inner)
            if len(parts) == 1:
                connections.setdefault(pin, []).append(f"{pending}[{parts[0]}]")
            elif len(parts) == 3 and parts[1] == ":":
                high, low = int(parts[0]), int(parts[2])
                step = 1 if high >= low else -1
                connections.setdefault(pin, []).extend(
                    f"{pending}[{index}]" for index in range(high, low - step, -step))
            else:
                raise NetlistError(f"line {token_line}: cannot read the index {''.join(parts)}")
            pending = None
            continue
        if pending:
            connections.setdefault(pin, []).extend(bits_of(pending, ranges))
            pending = None
        if re.match(r"\\|[A-Za-z_]", token):
            pending = plain(token)
        elif token in ("{", "}", ",") or re.match(r"\d", token):
            continue
        else:
            raise NetlistError(f"line {token_line}: unexpected '{token}' in a connection list")
    raise NetlistError(f"line {line}: unfinished connection list")


def parse(path):
    """Return {module: [(cell, instance, {pin: [net bits]}), ...]} for every module of the file."""
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")

    stream = iter(tokens(strip_comments(text)))
    modules = {}
    ranges = {}
    current = None
    for token, line in stream:
        if current is None:
            if token in ("module", "macromodule"):
                name, _ = next(stream, (None, line))
                if name is None:
                    raise NetlistError(f"line {line}: module without a name")
                current = plain(name)
                modules[current] = []
                ranges[current] = {}
                skip_statement(stream)
                continue
            raise NetlistError(f"line {line}: unexpected '{token}' outside a module")

        if token == "endmodule":
            current = None
        elif token in DECLARATIONS:
            read_declaration(stream, ranges[current])
        elif re.match(r"\\|[A-Za-z_]", token):
            cell = plain(token)
            name, name_line = next(stream, (None, line))
            if name == "#":
                opener, _ = next(stream, (None, line))
                if opener != "(":
                    raise NetlistError(f"line {line}: parameters of {cell} not in parentheses")
                skip_group(stream, "(", ")")
                name, name_line = next(stream, (None, line))
            if name is None or not re.match(r"\\|[A-Za-z_]", name):
                raise NetlistError(f"line {name_line}: cannot read the instance of {cell}")
            following, _ = next(stream, (None, line))
            if following == "[":
                skip_group(stream, "[", "]")
                following, _ = next(stream, (None, line))
            if following != "(":
                raise NetlistError(f"line {name_line}: no connection list after {cell} {plain(name)}")
            connections = read_connections(stream, ranges[current], name_line)
            end, end_line = next(stream, (None, line))
            if end != ";":
                raise NetlistError(f"line {end_line}: expected ';' after instance {plain(name)}")
            modules[current].append((cell, plain(name), connections))
        else:
            raise NetlistError(f"line {line}: unexpected '{token}'")

    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def find_top(modules, top=None):
    if top:
        if top not in modules:
            raise NetlistError(f"top module {top} not found")
        return top
    used = {cell for body in modules.values() for cell, _, _ in body}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(roots)}; give --top")
    return roots[0]


def leaf_cells(path, top=None):
    """Return the top and [(cell, full instance name, unit)] of every leaf instance.

    A cell takes the unit that begins its name. Cells that synthesis or layout
    named anew (_123_, rebuffer45) take the unit of the cells that they feed.
    """
    modules = parse(path)
    top = find_top(modules, top)
    leaves = []

    def walk(module, prefix, depth):
        if depth > 64:
            raise NetlistError("module hierarchy deeper than 64 levels")
        for cell, name, connections in modules[module]:
            full = prefix + name
            if cell in modules:
                walk(cell, full + ".", depth + 1)
            else:
                leaves.append([cell, full, unit_of(full), connections if depth == 0 else {}])

    walk(top, "", 0)
    if not leaves:
        raise NetlistError(f"top module {top} holds no cell")
    attribute_units(leaves)
    return top, [(cell, name, unit) for cell, name, unit, _ in leaves]


def attribute_units(leaves, is_output=lambda pin: pin in OUTPUT_PINS):
    """Give each [cell, name, unit, {pin: [nets]}] named anew the unit of the cells that it feeds."""
    driver = {}
    for index, (_, _, _, connections) in enumerate(leaves):
        for pin, nets in connections.items():
            if is_output(pin):
                for net in nets:
                    driver[net] = index
    queue = deque(index for index, leaf in enumerate(leaves) if leaf[2] != "others")
    while queue:
        index = queue.popleft()
        for pin, nets in leaves[index][3].items():
            if is_output(pin):
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and leaves[source][2] == "others" and is_named_anew(leaves[source][1]):
                    leaves[source][2] = leaves[index][2]
                    queue.append(source)


def unit_of(instance):
    head = re.split(r"[./]", instance, maxsplit=1)[0]
    return head if head in UNITS else "others"


def is_named_anew(instance):
    return "." not in instance and "/" not in instance


def is_physical(cell):
    return bool(PHYSICAL.search(cell))


def read_areas(paths):
    areas = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                lines = handle.readlines()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        depth = 0
        cell, cell_depth = None, None
        found = 0
        for line in lines:
            line = re.sub(r'"[^"]*"', '""', line.split("//")[0])
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", line)
            if match and depth == 1:
                cell, cell_depth = match.group(1), depth + 1
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cell and depth == cell_depth:
                areas.setdefault(cell, float(match.group(1)))
                found += 1
            depth += line.count("{") - line.count("}")
            if cell and depth < cell_depth:
                cell = None
        if not found:
            raise NetlistError(f"{path} holds no cell area")
    return areas


def tally(netlist, top, areas):
    top, leaves = leaf_cells(netlist, top)
    counts = Counter()
    registers = Counter()
    unit_area = defaultdict(float)
    missing = set()
    for cell, name, unit in leaves:
        if is_physical(cell):
            continue
        counts[unit] += 1
        if re.match(r"sg13g2_(s?df|dl[hl])", cell):
            registers[unit] += 1
        if areas:
            if cell in areas:
                unit_area[unit] += areas[cell]
            else:
                missing.add(cell)
    if missing:
        raise NetlistError(f"no area for {', '.join(sorted(missing))}")
    return top, counts, registers, unit_area


def read_floorplan(path):
    """Start utilization and cell area of a floorplan stage's figures."""
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    figures[words[0]] = words[1]
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    try:
        return float(figures["plan_utilization_pct"]), float(figures["cell_area_um2"])
    except (KeyError, ValueError):
        raise NetlistError(f"{path} gives no plan_utilization_pct and cell_area_um2")


def growth(args, areas):
    top, counts, _, unit_area = tally(args.netlist, args.top, areas)
    _, before_counts, _, before_area = tally(args.against, args.top, areas)
    utilization = read_floorplan(args.floorplan) if args.floorplan else None
    before_utilization = read_floorplan(args.against_floorplan) if args.against_floorplan else None

    print(f"Cell area of {top} by unit, {args.netlist} against {args.against}")
    print(f"{'unit':<12}{'cells':>10}{'against':>10}{'area um2':>14}{'against um2':>14}{'growth um2':>14}{'growth':>10}")
    rows = [(unit, counts[unit], before_counts[unit], unit_area[unit], before_area[unit]) for unit in UNITS + ["others"]]
    rows.append(("total", sum(counts.values()), sum(before_counts.values()),
                 sum(unit_area.values()), sum(before_area.values())))
    for unit, cells, before_cells, area, before in rows:
        share = f"{100.0 * (area - before) / before:+9.1f}%" if before else f"{'-':>10}"
        print(f"{unit:<12}{cells:>10}{before_cells:>10}{area:>14.0f}{before:>14.0f}{area - before:>+14.0f}{share}")
    if utilization:
        line = f"start utilization {utilization[0]:.2f} % with {utilization[1]:,.0f} um2 of cells at the floorplan"
        if before_utilization:
            line += f", against {before_utilization[0]:.2f} % with {before_utilization[1]:,.0f} um2"
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for areas (repeatable)")
    parser.add_argument("--against", help="netlist to compare the area by unit with (needs --lib)")
    parser.add_argument("--floorplan", help="floorplan figures of the netlist's layout, for the start utilization")
    parser.add_argument("--against-floorplan", help="floorplan figures of the other netlist's layout")
    args = parser.parse_args()

    try:
        areas = read_areas(args.lib) if args.lib else {}
        if args.against:
            if not areas:
                raise NetlistError("--against needs the cell areas of --lib")
            growth(args, areas)
            return 0
        top, counts, registers, unit_area = tally(args.netlist, args.top, areas)
    except NetlistError as error:
        print(f"cell_count: FAIL: {error}", file=sys.stderr)
        return 2

    print(f"Cells of {top} in {args.netlist}")
    header = f"{'unit':<12}{'cells':>10}{'flops':>10}"
    header += f"{'area um2':>14}" if areas else ""
    print(header)
    for unit in UNITS + ["others"]:
        row = f"{unit:<12}{counts[unit]:>10}{registers[unit]:>10}"
        row += f"{unit_area[unit]:>14.0f}" if areas else ""
        print(row)
    total = f"{'total':<12}{sum(counts.values()):>10}{sum(registers.values()):>10}"
    total += f"{sum(unit_area.values()):>14.0f}" if areas else ""
    print(total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
