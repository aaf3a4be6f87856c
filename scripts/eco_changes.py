#!/usr/bin/env python3
# ==============================================================================
# eco_changes.py : ECO changes, banned cells and fixed objects
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count import UNITS, attribute_units, unit_of  # noqa: E402

LIMIT_PCT = 12.0
STDCELL_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEF_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# Fill, decap and tap cells take no part in the count
UNCOUNTED_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("ENDCAP",)}
KINDS = ["added", "removed", "resized", "moved"]

# Clock pins of the flops, clock gates and SRAMs, and the cells that make up
# the tree above them
CLOCK_PINS = {"CLK", "A_CLK"}
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")
CLOCK_TREE = "clock tree"
OTHER = "other"


class EcoError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(paths):
    classes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise EcoError(f"LEF {path} is missing")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    classes[name] = None
                elif name and words and words[0] == "CLASS":
                    classes[name] = tuple(word for word in words[1:] if word != ";")
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    if classes[name] is None:
                        raise EcoError(f"{path}: {name} has no CLASS")
                    name = None
    if not classes:
        raise EcoError("no MACRO in the LEF files")
    return classes


def read_lef_pins(paths):
    """{macro: {pin: direction}} of the signal pins"""
    pins = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pin = words[1], None
                    pins[name] = {}
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[name][pin] = None
                elif name and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[name][pin] = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del pins[name][pin]
                    pin = None
                elif name and pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    if pins[name][pin] is None:
                        raise EcoError(f"{path}: pin {pin} of {name} has no DIRECTION")
                    pin = None
    return pins


def uncounted(lef_class):
    return lef_class[:2] in UNCOUNTED_CLASSES or lef_class[:1] in UNCOUNTED_CLASSES


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise EcoError(f"{path} has no {name} section")
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise EcoError(f"{path}: {len(statements)} {name} read, {match.group(1)} declared")
    return statements


def read_def(path):
    if not os.path.isfile(path):
        raise EcoError(f"DEF {path} is missing")
    with open(path) as handle:
        text = handle.read()

    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise EcoError(f"{path} has no DIEAREA")
    rows = sorted(" ".join(line.split()) for line in re.findall(r"^ROW\s+.*?;", text, re.M))
    if not rows:
        raise EcoError(f"{path} has no ROW")

    cells = {}
    place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise EcoError(f"{path}: unparsed component: {statement[:120]}")
        found = place.search(statement)
        if not found:
            raise EcoError(f"{path}: component {words[1]} is not placed")
        status, x, y, orient = found.groups()
        cells[words[1].replace("\\", "")] = {"master": words[2], "place": (int(x), int(y), orient),
                                               "status": status}

    pins = {}
    for statement in section(text, "PINS", path):
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise EcoError(f"{path}: unparsed pin: {statement[:120]}")
        pins[words[1]] = " ".join(words[2:])

    return {"die": " ".join(die.group(1).split()), "rows": rows, "cells": cells, "pins": pins, "text": text,
            "path": path}


NET = re.compile(r"^[ \t]*- (\S+)([^;+]*)([;+])", re.M)
NET_PINS = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_HEAD = re.compile(r"(\s*\(\s*\S+\s+\S+\s*\))*\s*")


def read_nets(layout):
    """{instance: {pin: [net]}} and {net: [(instance, pin)]} of the NETS section, ports as PIN"""
    path = layout["path"]
    match = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", layout["text"], re.M | re.S)
    if not match:
        raise EcoError(f"{path} has no NETS section")
    connections = {}
    members = {}
    for net in NET.finditer(match.group(2)):
        name, head = net.group(1).replace("\\", ""), net.group(2)
        if not NET_HEAD.fullmatch(head):
            raise EcoError(f"{path}: unparsed net: {name} {' '.join(head.split())[:100]}")
        members[name] = []
        for instance, pin in NET_PINS.findall(head):
            instance = instance.replace("\\", "")
            members[name].append((instance, pin))
            if instance != "PIN":
                connections.setdefault(instance, {}).setdefault(pin, []).append(name)
    if len(members) != int(match.group(1)):
        raise EcoError(f"{path}: {len(members)} NETS read, {match.group(1)} declared")
    return connections, members


# ------------------------------------------------------------------------------
# Units and spare cells
# ------------------------------------------------------------------------------
def is_output(pins, master, pin):
    return pins.get(master, {}).get(pin) == "OUTPUT"


def layout_units(layout, classes, pins, connections, members):
    """Unit of every counted instance: by its name, else the clock tree or the unit that it feeds"""
    cells = {name: cell for name, cell in layout["cells"].items() if not uncounted(classes[cell["master"]])}
    masters = {name: cell["master"] for name, cell in cells.items()}
    driver = {}
    for net, entries in members.items():
        for instance, pin in entries:
            if instance in masters and is_output(pins, masters[instance], pin):
                driver[net] = instance

    # Cells named anew that buffer a clock pin's net, up to the port
    tree = set()
    nets = [net for name in cells for pin, names in connections.get(name, {}).items() if pin in CLOCK_PINS
            for net in names]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source and "." not in source and "/" not in source and TREE_CELL.match(masters[source]):
            tree.add(source)
            nets += [name for pin, names in connections.get(source, {}).items()
                     if not is_output(pins, masters[source], pin) for name in names]

    # Dummy loads of the tree drive nothing
    for name, master in masters.items():
        if name in tree or "." in name or "/" in name or not TREE_CELL.match(master):
            continue
        inputs = [net for pin, names in connections.get(name, {}).items()
                  if not is_output(pins, master, pin) for net in names]
        outputs = [net for pin, names in connections.get(name, {}).items()
                   if is_output(pins, master, pin) for net in names]
        loads = [entry for net in outputs for entry in members.get(net, []) if entry[0] != name]
        if inputs and all(net in seen for net in inputs) and not loads:
            tree.add(name)

    leaves = [[master, name, CLOCK_TREE if name in tree else unit_of(name),
               {pin: names for pin, names in connections.get(name, {}).items()
                if not (pin in CLOCK_PINS and not is_output(pins, master, pin))}]
              for name, master in masters.items()]
    outputs = {pin.split("[")[0] for names in pins.values() for pin, way in names.items() if way == "OUTPUT"}
    attribute_units(leaves, is_output=lambda pin: pin.split("[")[0] in outputs)
    return {name: OTHER if unit == "others" else unit for _, name, unit, _ in leaves}


def check_spares(layout, pattern, pins, connections, members):
    failures = []
    masters = {name: cell["master"] for name, cell in layout["cells"].items()}
    spares = sorted(name for name in masters if fnmatch.fnmatchcase(name, pattern))
    for name in spares:
        master = masters[name]
        if master not in pins:
            failures.append(f"spare cell {name} is a {master}, whose pins no LEF describes")
            continue
        for pin, direction in sorted(pins[master].items()):
            nets = connections.get(name, {}).get(pin, [])
            if direction == "OUTPUT":
                loads = [f"{instance}/{load}" for net in nets for instance, load in members[net]
                         if instance != name and not fnmatch.fnmatchcase(instance, pattern)]
                if loads:
                    failures.append(f"spare cell {name} drives {len(loads)} pin{'s' if len(loads) > 1 else ''} "
                                    f"from {pin}, {loads[0]} first")
            elif not nets:
                failures.append(f"spare cell {name} leaves its input {pin} open")
            else:
                drivers = [masters.get(instance, "a port") for instance, load in members[nets[0]]
                           if instance == "PIN" or is_output(pins, masters.get(instance), load)]
                if not drivers or not all(TIE_CELL.match(master) for master in drivers):
                    failures.append(f"spare cell {name} input {pin} is not tied: net {nets[0]} is driven by "
                                    f"{', '.join(drivers) or 'nothing'}")
    return spares, failures


def read_cell_list(path):
    if not os.path.isfile(path):
        raise EcoError(f"cell list {path} is missing")
    with open(path) as handle:
        cells = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not cells:
        raise EcoError(f"cell list {path} is empty")
    return cells


# Each instance stands once, with every kind of change it had joined by
# commas (resized,moved). The summary gives the instances changed and the
# count of each kind.
SUMMARY = re.compile(r"^#\s*(\d+) of (\d+) instances changed, [\d.]+ %; (.*)$")


def read_change_list(path):
    if not os.path.isfile(path):
        raise EcoError(f"change list {path} is missing")
    changes = {}
    summary = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            found = SUMMARY.match(line.strip())
            if found:
                counts = dict(re.findall(r"(\w+) (\d+)", found.group(3)))
                if sorted(counts) != sorted(KINDS):
                    raise EcoError(f"{path}:{number}: summary does not count every kind: {line.strip()}")
                summary = {"instances": int(found.group(1)), "frozen": int(found.group(2)),
                           **{kind: int(count) for kind, count in counts.items()}}
                spares = re.search(r"(\d+) spare cells apart", found.group(3))
                if spares:
                    summary["spares"] = int(spares.group(1))
                continue
            if not words or words[0].startswith("#") or words[0] == "change":
                continue
            kinds = tuple(words[0].split(","))
            if len(words) != 4 or any(kind not in KINDS for kind in kinds) or len(set(kinds)) != len(kinds):
                raise EcoError(f"{path}:{number}: unparsed line: {line.strip()}")
            name = words[3].replace("\\", "")
            if name in changes:
                raise EcoError(f"{path}:{number}: {name} is listed twice")
            changes[name] = set(kinds)
    if summary is None:
        raise EcoError(f"change list {path} has no summary line")
    return changes, summary


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(frozen, eco, classes):
    for layout in (frozen, eco):
        unknown = sorted({cell["master"] for cell in layout["cells"].values()} - set(classes))
        if unknown:
            raise EcoError(f"cells that no LEF describes: {' '.join(unknown[:10])}")

    def counted(cells):
        return {name: cell for name, cell in cells.items() if not uncounted(classes[cell["master"]])}

    before = counted(frozen["cells"])
    after = counted(eco["cells"])
    changes = {}
    for name in before.keys() - after.keys():
        changes[name] = (("removed",), before[name]["master"], "-")
    for name in after.keys() - before.keys():
        changes[name] = (("added",), "-", after[name]["master"])
    for name in before.keys() & after.keys():
        old, new = before[name], after[name]
        kinds = tuple(kind for kind, changed in (("resized", old["master"] != new["master"]),
                                                  ("moved", old["place"] != new["place"])) if changed)
        if kinds:
            changes[name] = (kinds, old["master"], new["master"])
    return before, changes


def fixed_objects(frozen, eco, classes, base_name="frozen"):
    failures = []
    if frozen["die"] != eco["die"]:
        failures.append(f"die area changed from {frozen['die']} to {eco['die']}")
    if frozen["rows"] != eco["rows"]:
        failures.append(f"rows changed: the core outline is not the {base_name} one")

    def macros(layout):
        return {name: cell for name, cell in layout["cells"].items() if classes[cell["master"]][0] == "BLOCK"}

    frozen_macros, eco_macros = macros(frozen), macros(eco)
    if not frozen_macros:
        failures.append(f"the {base_name} layout has no macro")
    for name in sorted(frozen_macros.keys() | eco_macros.keys()):
        old, new = frozen_macros.get(name), eco_macros.get(name)
        if old is None or new is None:
            failures.append(f"macro {name} {'added' if old is None else 'removed'}")
        elif (old["master"], old["place"]) != (new["master"], new["place"]):
            failures.append(f"macro {name} moved from {old['place']} to {new['place']}")

    for name in sorted(frozen["pins"].keys() | eco["pins"].keys()):
        old, new = frozen["pins"].get(name), eco["pins"].get(name)
        if old is None or new is None:
            failures.append(f"pin {name} {'added' if old is None else 'removed'}")
        elif old != new:
            failures.append(f"pin {name} changed: {new[:100]}")
    return failures


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", ""), SRAM_LEF_DIR)
    parser = argparse.ArgumentParser(description="Count ECO changes against the frozen layout and check what stays.")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--cells", required=True, help="cells of the updated kit, one a line")
    parser.add_argument("--list", help="the flow's list of changed cells, which must agree")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the platform's and the SRAMs')")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share of changed instances in %%")
    parser.add_argument("--base-name", default="frozen", help="name of the level that --frozen holds")
    parser.add_argument("--spares", metavar="PATTERN",
                        help="instance names of spare cells, which are counted apart and must be tied off")
    parser.add_argument("--by-unit", action="store_true", help="count the changes by unit as well")
    args = parser.parse_args()

    try:
        lefs = args.lef
        if not lefs:
            if not os.path.isdir(sram_dir):
                raise EcoError(f"SRAM LEF folder {sram_dir} is missing")
            lefs = [os.path.join(flow_home, STDCELL_LEF)]
            lefs += sorted(os.path.join(sram_dir, name) for name in os.listdir(sram_dir) if name.endswith(".lef"))
        classes = read_lef(lefs)
        allowed = read_cell_list(args.cells)
        frozen = read_def(args.frozen)
        eco = read_def(args.eco)
        listed, summary = read_change_list(args.list) if args.list else (None, None)
        before, changes = compare(frozen, eco, classes)
        if not before:
            raise EcoError(f"no instance in {args.frozen}")

        spares, spare_failures, spare_changes = [], [], {}
        if args.spares or args.by_unit:
            pins = read_lef_pins(lefs)
            eco_nets = read_nets(eco)
        if args.spares:
            spares, spare_failures = check_spares(eco, args.spares, pins, *eco_nets)
            spare_changes = {name: change for name, change in changes.items()
                             if fnmatch.fnmatchcase(name, args.spares)}
            changes = {name: change for name, change in changes.items() if name not in spare_changes}
            before = {name: cell for name, cell in before.items() if not fnmatch.fnmatchcase(name, args.spares)}
        if args.by_unit:
            units = layout_units(eco, classes, pins, *eco_nets)
            base_units = layout_units(frozen, classes, pins, *read_nets(frozen))
    except (EcoError, OSError, ValueError) as error:
        print(f"eco_changes: FAIL: {error}", file=sys.stderr)
        return 1

    failures = fixed_objects(frozen, eco, classes, args.base_name)

    banned = Counter()
    for name, cell in eco["cells"].items():
        lef_class = classes[cell["master"]]
        if lef_class[0] == "CORE" and cell["master"] not in allowed:
            banned[cell["master"]] += 1
    for master, count in sorted(banned.items()):
        failures.append(f"banned cell {master} in the layout, {count} instance{'s' if count > 1 else ''}")

    failures += spare_failures[:10]
    if len(spare_failures) > 10:
        failures.append(f"{len(spare_failures) - 10} more faults of spare cells")

    by_kind = Counter(kind for change in changes.values() for kind in change[0])
    by_cells = Counter((",".join(kinds), old, new) for kinds, old, new in changes.values())
    share = 100.0 * len(changes) / len(before)

    # Spare cells stay out of the change list, whose summary gives their count.
    if listed is not None:
        unlisted = []
        for name in sorted(listed):
            if args.spares and fnmatch.fnmatchcase(name, args.spares):
                unlisted.append(f"spare cell {name} stands in the change list")
        for name in sorted(changes.keys() | listed.keys()):
            if args.spares and fnmatch.fnmatchcase(name, args.spares):
                continue
            shown = set(changes[name][0]) if name in changes else set()
            given = listed.get(name, set())
            unlisted += [f"{name} {kind} in the layouts but not in the change list" for kind in KINDS
                         if kind in shown - given]
            unlisted += [f"{name} listed {kind} but not {kind} in the layouts" for kind in KINDS
                         if kind in given - shown]
        failures += unlisted[:10]
        if len(unlisted) > 10:
            failures.append(f"the change list disagrees with the layouts on {len(unlisted) - 10} more changes")
        counted = {"instances": len(changes), "frozen": len(before), **{kind: by_kind[kind] for kind in KINDS}}
        wrong = [f"{key} {summary[key]} against {counted[key]}" for key in counted if summary[key] != counted[key]]
        if wrong:
            failures.append("the change list's summary disagrees with the layouts: " + ", ".join(wrong))
        if args.spares and "spares" not in summary:
            failures.append("the change list's summary gives no count of spare cells")
        elif args.spares and summary["spares"] != len(spares):
            failures.append(f"the change list's summary gives {summary['spares']} spare cells "
                            f"against {len(spares)} in the layout")

    if share > args.limit:
        failures.append(f"{len(changes)} of {len(before)} instances changed, {share:.2f}%, over {args.limit:.1f}%")

    if args.base_name == "frozen":
        print(f"ECO changes of {args.eco} against {args.frozen}")
    else:
        print(f"ECO changes of {args.eco} against {args.base_name} ({args.frozen})")
    print(f"{'change':<16}{'before':<34}{'after':<34}{'count':>8}")
    for (kind, old, new), count in sorted(by_cells.items()):
        print(f"{kind:<16}{old:<34}{new:<34}{count:>8}")
    print(", ".join(f"{kind} {by_kind[kind]}" for kind in KINDS)
          + f"; {len(changes)} of {len(before)} instances, {share:.2f}% (limit {args.limit:.1f}%)")

    if args.by_unit:
        print()
        print(f"Changes by unit{', spare cells apart' if args.spares else ''}")
        print(f"{'unit':<14}" + "".join(f"{kind:>10}" for kind in KINDS) + f"{'instances':>11}")
        table = {unit: Counter() for unit in UNITS + [CLOCK_TREE, OTHER]}
        for name, (kinds, _, _) in changes.items():
            unit = base_units[name] if kinds == ("removed",) else units[name]
            table[unit].update(kinds)
            table[unit]["instances"] += 1
        table["total"] = sum(table.values(), Counter())
        for unit, counts in table.items():
            print(f"{unit:<14}" + "".join(f"{counts[kind]:>10}" for kind in KINDS) + f"{counts['instances']:>11}")

    if args.spares:
        print()
        spare_share = 100.0 * len(spares) / len(before)
        spare_kinds = Counter(kind for change in spare_changes.values() for kind in change[0])
        print(f"Spare cells {args.spares}: {len(spares)} in the layout, {spare_share:.2f}% of {len(before)} "
              f"instances, outside the limit; " + ", ".join(f"{kind} {spare_kinds[kind]}" for kind in KINDS))
        spare_masters = Counter(eco["cells"][name]["master"] for name in spares)
        print(f"{'cell':<34}{'count':>8}")
        for master, count in sorted(spare_masters.items()):
            print(f"{master:<34}{count:>8}")

    print(f"banned cells {sum(banned.values())}, macros {sum(classes[c['master']][0] == 'BLOCK' for c in eco['cells'].values())}, "
          f"pins {len(eco['pins'])}" + ("" if listed is None else f", change list {len(listed)} entries"))

    if failures:
        for failure in failures[:20]:
            print(f"eco_changes: FAIL: {failure}", file=sys.stderr)
        if len(failures) > 20:
            print(f"eco_changes: FAIL: {len(failures) - 20} more", file=sys.stderr)
        return 1
    print("eco_changes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
