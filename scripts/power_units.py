#!/usr/bin/env python3
# ==============================================================================
# power_units.py : sign-off power by unit and class, gate duty
# ==============================================================================

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count import OUTPUT_PINS, NetlistError, find_top, is_physical, parse  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["sequential", "clock", "combinational", "macro", "pad"]
FIGURES = {
    "power_mw":               "total",
    "sequential_power_mw":    "sequential",
    "clock_power_mw":         "clock",
    "combinational_power_mw": "combinational",
    "macro_power_mw":         "macro",
    "pad_power_mw":           "pad",
    "internal_power_mw":      "internal",
    "switching_power_mw":     "switching",
    "leakage_power_mw":       "leakage",
}
REQUIRED = ["power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE_PCT = 0.1

TRUNK = "clock trunk"
SHARED = "shared"
PORTS = "ports"
FILL = "fill"
SPECIAL = [TRUNK, SHARED, PORTS, FILL]

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# The activity file ends with the loop that sets the activity in the timer.
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


class PowerError(Exception):
    pass


def listed(names, count=4):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


# ------------------------------------------------------------------------------
# Sign-off outputs
# ------------------------------------------------------------------------------
def read_table(path, faults):
    """{instance: (cell, internal, switching, leakage, total)} in W."""
    if not os.path.isfile(path):
        raise PowerError(f"{path} is missing")
    rows = {}
    bad = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise PowerError(f"{path}: header is not {' '.join(HEADER)}")
        for number_, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [number(field) for field in fields[2:]]
            except ValueError:
                bad.append(f"line {number_} '{line.strip()[:60]}'")
                continue
            # A garbled figure shows as a total that is not the sum of its parts.
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(value) for value in values) + 1e-18:
                bad.append(f"line {number_} ({fields[0]}): total is not the sum of its parts")
                continue
            if fields[0] in rows:
                bad.append(f"line {number_}: {fields[0]} listed twice")
                continue
            rows[fields[0]] = (fields[1], *values)
    if bad:
        faults.append(f"{path}: {len(bad)} lines not read: {'; '.join(bad[:4])}")
    if not rows:
        raise PowerError(f"{path} lists no instance")
    return rows


def read_groups(path, faults):
    """Sign-off's class of each instance and the clocks it found."""
    if not os.path.isfile(path):
        raise PowerError(f"{path} is missing")
    group_of = {}
    clocks = []
    bad = []
    finished = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number_, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in CLASSES:
                # A clock gate is listed as a register first; its later clock line wins, as in sign-off.
                group_of[words[2]] = words[1]
            elif len(words) == 4 and words[0] == "CLOCK":
                try:
                    clocks.append((words[1], number(words[2]) * 1e9, int(words[3])))
                except ValueError:
                    bad.append(f"line {number_} '{line.strip()[:60]}'")
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                bad.append(f"line {number_} '{line.strip()[:60]}'")
    if bad:
        faults.append(f"{path}: {len(bad)} lines not read: {'; '.join(bad[:4])}")
    if not finished:
        faults.append(f"{path}: the class session did not finish")
    return group_of, clocks


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise PowerError(f"cannot read the figures of {path}: {error}")
    missing = [name for name in REQUIRED if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise PowerError(f"{path} has no {', '.join(missing)}")
    return figures


def is_macro(cell):
    return not cell.startswith("sg13g2_")


def is_pad(cell):
    return cell.startswith("sg13g2_IOPad")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Design:
    def __init__(self, path, top):
        modules = parse(path)
        top = find_top(modules, top)
        if any(cell in modules for cell, _, _ in modules[top]):
            raise NetlistError(f"{path} is not flat: {top} instantiates modules of the file")
        self.top = top
        self.cells = [cell for cell, _, _ in modules[top]]
        self.names = [name for _, name, _ in modules[top]]
        self.index = {name: at for at, name in enumerate(self.names)}
        if len(self.index) != len(self.names):
            raise NetlistError(f"{path} names an instance twice")
        self.inputs = []
        self.outputs = []
        self.pins = []
        self.connections = [connections for _, _, connections in modules[top]]
        self.driver = {}
        self.loads = defaultdict(list)
        for at, (_, _, connections) in enumerate(modules[top]):
            inputs, outputs = [], []
            for pin, nets in connections.items():
                (outputs if pin in OUTPUT_PINS else inputs).extend(nets)
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = at
                    else:
                        self.loads[net].append((at, pin))
            self.inputs.append(inputs)
            self.outputs.append(outputs)
            self.pins.append(set(connections))


def compare(design, table, faults):
    """Instances of the table that the netlist may lack: physical cells without power."""
    physical = []
    lost = []
    for name, (cell, *values) in table.items():
        if name in design.index:
            continue
        if is_physical(cell) and not any(values):
            physical.append(name)
        else:
            lost.append(name)
    extra = [name for name in design.names if name not in table]
    renamed = [name for at, name in enumerate(design.names) if name in table and table[name][0] != design.cells[at]]
    if lost:
        faults.append(f"{len(lost)} instances of the power table are missing from the netlist: {listed(lost)}")
    if extra:
        faults.append(f"{len(extra)} instances of the netlist are missing from the power table: {listed(extra)}")
    if renamed:
        faults.append(f"{len(renamed)} instances have another cell in the netlist: {listed(renamed)}")
    return physical


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
def prefix_unit(name):
    return name.split(".", 1)[0] if "." in name else "top"


def assign_units(design, class_of):
    """Unit of every netlist instance, and the clock domain of every register and SRAM.

    Registers, clock gates and SRAMs take the unit that begins their name. A
    clock buffer takes the unit of the registers, gates and SRAMs that its
    subtree reaches, the clock trunk when they are of several units. A logic
    or repair cell takes the unit of the registers that its output cone
    reaches through logic, failing that of those whose outputs reach it, and
    is shared when they are of several units. Cells that reach no register
    either way sit between ports.
    """
    count = len(design.names)
    kind = []
    for at, cell in enumerate(design.cells):
        group = class_of(design.names[at], cell)
        if is_physical(cell):
            kind.append("physical")
        elif group in ("sequential", "macro") or (group == "clock" and "GCLK" in design.pins[at]):
            kind.append("state")
        elif group == "clock":
            kind.append("clock")
        else:
            kind.append("logic")
    unit = [prefix_unit(design.names[at]) if kind[at] == "state" else None for at in range(count)]
    units = sorted({value for value in unit if value})
    bit = {name: 1 << at for at, name in enumerate(units)}

    # Clock buffers, from their subtree
    reach = {}

    def subtree(at):
        if at in reach:
            return reach[at]
        reach[at] = 0
        mask = 0
        stack = [at]
        seen = {at}
        while stack:
            current = stack.pop()
            for net in design.outputs[current]:
                for load, _ in design.loads.get(net, ()):
                    if kind[load] == "state":
                        mask |= bit[unit[load]]
                    elif kind[load] == "clock" and load not in seen:
                        seen.add(load)
                        stack.append(load)
        reach[at] = mask
        return mask

    for at in range(count):
        if kind[at] == "clock":
            unit[at] = name_of(subtree(at), units, TRUNK)

    # Logic cells, from their cones
    def terminal_mask(at):
        if kind[at] == "state" or (kind[at] == "clock" and unit[at] in bit):
            return bit[unit[at]]
        return 0

    logic = [at for at in range(count) if kind[at] == "logic"]
    successors = {at: set() for at in logic}
    predecessors = {at: set() for at in logic}
    forward = {at: 0 for at in logic}
    backward = {at: 0 for at in logic}
    for at in logic:
        for net in design.outputs[at]:
            for load, _ in design.loads.get(net, ()):
                if kind[load] == "logic":
                    successors[at].add(load)
                    predecessors[load].add(at)
                else:
                    forward[at] |= terminal_mask(load)
        for net in design.inputs[at]:
            source = design.driver.get(net)
            if source is not None and kind[source] != "logic":
                backward[at] |= terminal_mask(source)

    order = topological(logic, successors, predecessors)
    for at in reversed(order):
        for load in successors[at]:
            forward[at] |= forward[load]
    for at in order:
        for source in predecessors[at]:
            backward[at] |= backward[source]
    for at in logic:
        if forward[at]:
            unit[at] = name_of(forward[at], units, SHARED)
        elif backward[at]:
            unit[at] = name_of(backward[at], units, SHARED)
        else:
            unit[at] = PORTS
    for at in range(count):
        if kind[at] == "physical":
            unit[at] = FILL

    # Clock domain: the gate or clock port behind each register, SRAM, gate and clock buffer
    domain = {}
    for at in range(count):
        if kind[at] == "clock":
            domain[at] = root_of(design, design.inputs[at][0], kind) if design.inputs[at] else "none"
        elif kind[at] == "state":
            clock_nets = [net for pin, net in pin_nets(design, at) if pin in ("CLK", "A_CLK")]
            domain[at] = root_of(design, clock_nets[0], kind) if clock_nets else "none"
    return units, unit, kind, domain


def name_of(mask, units, several):
    found = [name for at, name in enumerate(units) if mask >> at & 1]
    return found[0] if len(found) == 1 else several


def topological(nodes, successors, predecessors):
    waiting = {at: len(predecessors[at]) for at in nodes}
    ready = [at for at in nodes if not waiting[at]]
    order = []
    while ready:
        at = ready.pop()
        order.append(at)
        for load in successors[at]:
            waiting[load] -= 1
            if not waiting[load]:
                ready.append(load)
    if len(order) != len(nodes):
        raise NetlistError(f"{len(nodes) - len(order)} logic cells lie on combinational loops")
    return order


def pin_nets(design, at):
    for net in design.inputs[at]:
        for load, pin in design.loads[net]:
            if load == at:
                yield pin, net


def root_of(design, net, kind):
    for _ in range(64):
        source = design.driver.get(net)
        if source is None:
            return net
        if "GCLK" in design.pins[source]:
            return design.names[source]
        if kind[source] not in ("clock", "logic") or not design.inputs[source]:
            return design.names[source]
        net = design.inputs[source][0]
    return "none"


# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------
def register_group(name):
    """Register array of a flop: bit index dropped, loop and entry indices as [*]."""
    base = name.split("$", 1)[0]
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def group_domain(entry):
    found = {re.sub(r"\[\d+\]", "[*]", name) for name in entry[7]}
    return found.pop() if len(found) == 1 else "several"


def load_enabled(name):
    return "$_DFFE_" in name


# Feedback multiplexer of a load-enabled flop: the pin that carries Q gives
# the select, whose high share is the share of cycles that hold the value.
HOLD_SELECT = {
    "a22oi": {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"},
    "a22o":  {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"},
    "a21oi": {"A1": "A2", "A2": "A1"},
    "a21o":  {"A1": "A2", "A2": "A1"},
    "mux2":  {"A0": "!S", "A1": "S"},
}


def load_duty(design, at, activity):
    """Share of cycles in which a load-enabled flop takes a new value, and the select pin behind it.

    None where the feedback multiplexer is not found.
    """
    q_nets = design.connections[at].get("Q", [])
    net = (design.connections[at].get("D") or [None])[0]
    inversions = 0
    for _ in range(4):
        source = design.driver.get(net)
        if source is None:
            return None
        family = re.sub(r"^sg13g2_|_\d+$", "", design.cells[source])
        connections = design.connections[source]
        feedback = [pin for pin, nets in connections.items() if pin not in OUTPUT_PINS and set(nets) & set(q_nets)]
        if feedback:
            select = HOLD_SELECT.get(family, {}).get(feedback[0])
            if len(feedback) != 1 or not select or (inversions + family.endswith("oi")) % 2:
                return None
            value = activity.get(f"{design.names[source]}.{select.lstrip('!')}")
            if value is None:
                return None
            hold = 1 - value[1] if select.startswith("!") else value[1]
            return 1 - hold, connections[select.lstrip("!")][0]
        if family not in ("inv", "buf"):
            return None
        inversions += family == "inv"
        net = next((nets[0] for pin, nets in connections.items() if pin not in OUTPUT_PINS and nets), None)
    return None


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def report(args):
    faults = []
    table = read_table(os.path.join(args.signoff, "power", "instances.tsv"), faults)
    group_of, clocks = read_groups(os.path.join(args.signoff, "power", "clocks.log"), faults)
    figures = read_figures(os.path.join(args.signoff, "report.json"))
    design = Design(args.netlist, args.top)
    physical = compare(design, table, faults)

    strangers = [name for name in group_of if name not in table]
    if strangers:
        faults.append(f"{len(strangers)} instances of the class log are missing from the power table: "
                      f"{listed(strangers)}")

    def class_of(name, cell):
        if is_macro(cell):
            return "pad" if is_pad(cell) else "macro"
        return group_of.get(name, "combinational")

    # Totals as sign-off adds them
    totals = Counter()
    for name, (cell, internal, switching, leakage, total) in table.items():
        totals["internal"] += internal
        totals["switching"] += switching
        totals["leakage"] += leakage
        totals["total"] += total
        totals[class_of(name, cell)] += total
    checks = []
    for figure, part in FIGURES.items():
        if figure not in figures:
            continue
        ours, theirs = totals[part] * 1e3, figures[figure]
        error = abs(ours - theirs) / abs(theirs) * 100 if theirs else (0.0 if abs(ours) < 1e-9 else math.inf)
        checks.append((figure, ours, theirs, error))
        if error > args.tolerance_pct:
            faults.append(f"{figure}: {ours:.4f} mW from the table, {theirs:.4f} mW in the report "
                          f"({error:.3f}% apart, over {args.tolerance_pct}%)")

    units, unit, kind, domain = assign_units(design, class_of)
    by_unit = defaultdict(Counter)
    cells = Counter()
    records = []
    for at, name in enumerate(design.names):
        cell, *_, total = table.get(name, (design.cells[at], 0, 0, 0, 0.0))
        group = class_of(name, cell)
        by_unit[unit[at]][group] += total
        cells[unit[at]] += 1
        records.append((name, cell, group, unit[at], total))
    for name in physical:
        by_unit[FILL]["combinational"] += table[name][4]
        cells[FILL] += 1
        records.append((name, table[name][0], "combinational", FILL, table[name][4]))

    activity = read_activity(args.activity, faults) if args.activity else {}
    groups = defaultdict(lambda: [0, 0, 0.0, "", 0, 0.0, set(), set()])
    for at, name in enumerate(design.names):
        if kind[at] == "state" and class_of(name, design.cells[at]) == "sequential":
            entry = groups[register_group(name)]
            entry[0] += 1
            entry[1] += load_enabled(name)
            entry[2] += table.get(name, (None, 0, 0, 0, 0.0))[4]
            entry[3] = unit[at]
            entry[7].add(domain.get(at, "none"))
            found = load_duty(design, at, activity) if activity and load_enabled(name) else None
            if found:
                entry[4] += 1
                entry[5] += found[0]
                entry[6].add(found[1])

    domains = defaultdict(lambda: [0, 0.0, 0.0])
    for at, root in domain.items():
        group = class_of(design.names[at], design.cells[at])
        watts = table.get(design.names[at], (None, 0, 0, 0, 0.0))[4]
        entry = domains[root, unit[at]]
        if group == "sequential":
            entry[0] += 1
            entry[1] += watts
        elif group == "clock":
            entry[2] += watts

    lines = write_report(args, design, figures, checks, units, by_unit, cells, groups, domains, physical, clocks)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "units.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_tsv(os.path.join(args.out, "units.tsv"), ["unit", *[f"{group}_mw" for group in CLASSES], "total_mw", "cells"],
              [[name, *[f"{by_unit[name][group] * 1e3:.6f}" for group in CLASSES],
                f"{sum(by_unit[name].values()) * 1e3:.6f}", cells[name]] for name in ordered(units, by_unit)])
    write_tsv(os.path.join(args.out, "groups.tsv"), ["group", "unit", "domain", "flops", "load_enabled", "total_mw",
                                                          "load_known", "load_duty", "selects"],
              [[name, entry[3], group_domain(entry), entry[0], entry[1], f"{entry[2] * 1e3:.6f}",
                entry[4], f"{entry[5] / entry[4]:.6f}" if entry[4] else "", len(entry[6])]
               for name, entry in sorted(groups.items(), key=lambda item: -item[1][2])])
    write_tsv(os.path.join(args.out, "domains.tsv"), ["domain", "unit", "flops", "flop_mw", "clock_mw"],
              [[*key, entry[0], f"{entry[1] * 1e3:.6f}", f"{entry[2] * 1e3:.6f}"]
               for key, entry in sorted(domains.items(), key=lambda item: -item[1][1])])
    write_tsv(os.path.join(args.out, "instances.tsv"), ["instance", "cell", "class", "unit", "total_w"],
              [[*record[:4], repr(record[4])] for record in sorted(records)])
    print("\n".join(lines))

    for fault in faults:
        print(f"power_units: FAIL: {fault}")
    if faults:
        return 1
    print(f"power_units: PASS: every class within {args.tolerance_pct}% of sign-off, "
          f"{len(design.names)} netlist instances and {len(physical)} fill cells match the power table")
    return 0


def ordered(units, by_unit):
    real = sorted((name for name in by_unit if name not in SPECIAL), key=lambda name: -sum(by_unit[name].values()))
    return real + [name for name in SPECIAL if name in by_unit]


def write_report(args, design, figures, checks, units, by_unit, cells, groups, domains, physical, clocks):
    total = sum(sum(parts.values()) for parts in by_unit.values()) * 1e3
    shown = [group for group in CLASSES if any(by_unit[name][group] for name in by_unit) or group != "pad"]
    lines = [f"Power of {design.top} by unit and class",
             f"sign-off folder {args.signoff}, netlist {args.netlist}",
             ""]
    head = f"{'unit':<14}" + "".join(f"{group:>15}" for group in shown) + f"{'total':>11}{'share':>8}{'cells':>8}"
    lines += [head, "-" * len(head)]
    for name in ordered(units, by_unit):
        row = sum(by_unit[name].values()) * 1e3
        lines.append(f"{name:<14}" + "".join(f"{by_unit[name][group] * 1e3:>15.3f}" for group in shown)
                     + f"{row:>11.3f}{100 * row / total:>7.1f}%{cells[name]:>8}")
    lines.append("-" * len(head))
    lines.append(f"{'total':<14}" + "".join(f"{sum(by_unit[name][group] for name in by_unit) * 1e3:>15.3f}"
                                            for group in shown) + f"{total:>11.3f}{100.0:>7.1f}%"
                 + f"{sum(cells.values()):>8}")
    lines += ["", "Totals against sign-off's report (mW)",
              f"{'figure':<26}{'table':>12}{'report':>12}{'apart':>10}"]
    for figure, ours, theirs, error in checks:
        lines.append(f"{figure:<26}{ours:>12.4f}{theirs:>12.4f}{error:>9.4f}%")
    if physical:
        lines.append(f"{len(physical)} fill cells of the table are absent from the netlist and draw no power")
    for source, period, registers in clocks:
        lines.append(f"clock {source}: {period:.3f} ns, {registers} registers")

    flops = sum(entry[0] for entry in groups.values())
    power = sum(entry[2] for entry in groups.values()) * 1e3
    lines += ["", f"Top {args.groups} register groups of {len(groups)} ({flops} flops, {power:.3f} mW)",
              f"{'group':<52}{'clock':<34}{'flops':>7}{'enabled':>9}{'mW':>9}{'uW/flop':>9}{'load':>10}"]
    for name, entry in sorted(groups.items(), key=lambda item: -item[1][2])[:args.groups]:
        count, enabled, watts, _, known, loads = entry[:6]
        lines.append(f"{name:<52}{group_domain(entry):<34}{count:>7}{enabled:>9}{watts * 1e3:>9.3f}"
                     f"{watts * 1e6 / count:>9.2f}" + (f"{loads / known:>10.4f}" if known else f"{'':>10}"))
    enabled = sum(entry[1] for entry in groups.values())
    known = sum(entry[4] for entry in groups.values())
    if known:
        lines.append(f"load duty read from the feedback multiplexer of {known} of {enabled} load-enabled flops")

    lines += ["", "Flops and clock cells by clock domain (the gate or clock port behind them) and unit",
              f"{'domain':<40}{'unit':<16}{'flops':>7}{'flop mW':>10}{'clock mW':>10}"]
    for (name, owner), (count, watts, clock) in sorted(domains.items(), key=lambda item: -item[1][1] - item[1][2]):
        lines.append(f"{name:<40}{owner:<16}{count:>7}{watts * 1e3:>10.3f}{clock * 1e3:>10.3f}")
    return lines


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


# ------------------------------------------------------------------------------
# Gate duty
# ------------------------------------------------------------------------------
def read_activity(path, faults):
    """{pin or port: (toggles a second, high share)}; every line but a comment must read."""
    if not os.path.isfile(path):
        raise PowerError(f"{path} is missing")
    activity = {}
    bad = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    trailer = [line.strip() for line in lines[-len(ACTIVITY_TRAILER):]]
    if trailer == ACTIVITY_TRAILER:
        lines = lines[:-len(ACTIVITY_TRAILER)]
    else:
        bad.append("no closing loop that applies the activity")
    for number_, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            rate, high = number(match.group(2)), number(match.group(3))
            if rate < 0 or not 0 <= high <= 1:
                raise ValueError
        except ValueError:
            bad.append(f"line {number_} '{line.strip()[:60]}'")
            continue
        activity[match.group(1).replace("\\", "")] = (rate, high)
    if bad:
        faults.append(f"{path}: {len(bad)} lines not read: {'; '.join(bad[:4])}")
    if not activity:
        raise PowerError(f"{path} holds no activity")
    return activity


def duty(args):
    faults = []
    activity = read_activity(args.activity, faults)
    table = read_table(args.power, faults) if args.power else {}

    pins = defaultdict(dict)
    for name, value in activity.items():
        if "." in name:
            instance, pin = name.rsplit(".", 1)
            pins[instance][pin] = value
    gates = sorted(instance for instance, found in pins.items() if "GCLK" in found)
    rows = []
    for gate in gates:
        found = pins[gate]
        if "CLK" not in found or "GATE" not in found:
            faults.append(f"{gate} has no activity on {'CLK' if 'CLK' not in found else 'GATE'}")
            continue
        clock_rate, clock_high = found["CLK"]
        gclk_rate, gclk_high = found["GCLK"]
        if clock_rate <= 0 or clock_high <= 0:
            faults.append(f"{gate}: its clock does not run in the workload")
            continue
        share = gclk_high / clock_high
        edges = gclk_rate / clock_rate
        # Both readings count the same pulses; far apart, the clock or the run is not what is assumed.
        if abs(share - edges) > 0.01:
            faults.append(f"{gate}: duty {share:.4f} from the high share, {edges:.4f} from the toggles")
        watts = table[gate][4] if gate in table else None
        rows.append((gate, found["GATE"][1], share, edges, clock_rate / 2e6, watts))
    if not gates:
        faults.append(f"{args.activity} holds no clock gate (no GCLK pin)")

    lines = [f"Enable duty of the clock gates in {args.activity}",
             f"{'gate':<40}{'GATE high':>11}{'duty':>9}{'by edges':>10}{'clock MHz':>11}"
             + (f"{'gate uW':>10}" if args.power else "")]
    for gate, gate_high, share, edges, megahertz, watts in rows:
        lines.append(f"{gate:<40}{gate_high:>11.4f}{share:>9.4f}{edges:>10.4f}{megahertz:>11.2f}"
                     + (f"{watts * 1e6:>10.2f}" if watts is not None else ""))
    if rows:
        lines.append(f"{len(rows)} gates, mean duty {sum(row[2] for row in rows) / len(rows):.4f}")
    print("\n".join(lines))
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        write_tsv(args.out, ["gate", "gate_high", "duty", "duty_edges", "clock_mhz", "gate_w"],
                  [[gate, f"{high:.6f}", f"{share:.6f}", f"{edges:.6f}", f"{mhz:.4f}",
                    "" if watts is None else repr(watts)] for gate, high, share, edges, mhz, watts in rows])
    for fault in faults:
        print(f"power_units: FAIL: {fault}")
    if faults:
        return 1
    print(f"power_units: PASS: duty of {len(rows)} gates")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit and class, and clock-gate duty.")
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("report", help="power by unit and class from a sign-off folder and its netlist")
    units.add_argument("--signoff", required=True, help="sign-off output folder (power/, report.json)")
    units.add_argument("--netlist", required=True, help="the layout's Verilog netlist")
    units.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    units.add_argument("--activity", help="sign-off's activity/activity.tcl, for the load duty of register groups")
    units.add_argument("--out", required=True, help="folder for units.txt and the TSV files")
    units.add_argument("--groups", type=int, default=20, help="register groups listed")
    units.add_argument("--tolerance-pct", type=float, default=TOLERANCE_PCT)
    gates = commands.add_parser("duty", help="enable duty of every clock gate on the workload")
    gates.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    gates.add_argument("--power", help="sign-off's power/instances.tsv, for each gate's own power")
    gates.add_argument("--out", help="TSV of the duties")
    args = parser.parse_args()

    try:
        return report(args) if args.command == "report" else duty(args)
    except (PowerError, NetlistError, OSError) as error:
        print(f"power_units: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
