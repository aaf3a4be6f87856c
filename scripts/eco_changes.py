#!/usr/bin/env python3
# ==============================================================================
# eco_changes.py : ECO changes, banned cells and fixed objects
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter

LIMIT_PCT = 12.0
STDCELL_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEF_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# Fill, decap and tap cells take no part in the count
UNCOUNTED_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("ENDCAP",)}
KINDS = ["added", "removed", "resized", "moved"]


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
        cells[words[1]] = {"master": words[2], "place": (int(x), int(y), orient), "status": status}

    pins = {}
    for statement in section(text, "PINS", path):
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise EcoError(f"{path}: unparsed pin: {statement[:120]}")
        pins[words[1]] = " ".join(words[2:])

    return {"die": " ".join(die.group(1).split()), "rows": rows, "cells": cells, "pins": pins}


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
                continue
            if not words or words[0].startswith("#") or words[0] == "change":
                continue
            kinds = tuple(words[0].split(","))
            if len(words) != 4 or any(kind not in KINDS for kind in kinds) or len(set(kinds)) != len(kinds):
                raise EcoError(f"{path}:{number}: unparsed line: {line.strip()}")
            if words[3] in changes:
                raise EcoError(f"{path}:{number}: {words[3]} is listed twice")
            changes[words[3]] = set(kinds)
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


def fixed_objects(frozen, eco, classes):
    failures = []
    if frozen["die"] != eco["die"]:
        failures.append(f"die area changed from {frozen['die']} to {eco['die']}")
    if frozen["rows"] != eco["rows"]:
        failures.append("rows changed: the core outline is not the frozen one")

    def macros(layout):
        return {name: cell for name, cell in layout["cells"].items() if classes[cell["master"]][0] == "BLOCK"}

    frozen_macros, eco_macros = macros(frozen), macros(eco)
    if not frozen_macros:
        failures.append("the frozen layout has no macro")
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
    except (EcoError, OSError, ValueError) as error:
        print(f"eco_changes: FAIL: {error}", file=sys.stderr)
        return 1

    failures = fixed_objects(frozen, eco, classes)

    banned = Counter()
    for name, cell in eco["cells"].items():
        lef_class = classes[cell["master"]]
        if lef_class[0] == "CORE" and cell["master"] not in allowed:
            banned[cell["master"]] += 1
    for master, count in sorted(banned.items()):
        failures.append(f"banned cell {master} in the layout, {count} instance{'s' if count > 1 else ''}")

    by_kind = Counter(kind for change in changes.values() for kind in change[0])
    by_cells = Counter((",".join(kinds), old, new) for kinds, old, new in changes.values())
    share = 100.0 * len(changes) / len(before)

    if listed is not None:
        unlisted = []
        for name in sorted(changes.keys() | listed.keys()):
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

    if share > args.limit:
        failures.append(f"{len(changes)} of {len(before)} instances changed, {share:.2f}%, over {args.limit:.1f}%")

    print(f"ECO changes of {args.eco} against {args.frozen}")
    print(f"{'change':<16}{'before':<34}{'after':<34}{'count':>8}")
    for (kind, old, new), count in sorted(by_cells.items()):
        print(f"{kind:<16}{old:<34}{new:<34}{count:>8}")
    print(", ".join(f"{kind} {by_kind[kind]}" for kind in KINDS)
          + f"; {len(changes)} of {len(before)} instances, {share:.2f}% (limit {args.limit:.1f}%)")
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
