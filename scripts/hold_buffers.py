#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py : hold-repair buffer area against standard-cell area
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter

LIMIT_PCT = 8.0
STDCELL_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEF_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# Hold repair names its buffers hold1, hold2 and so on. Other repairs use
# other prefixes, and RTL registers such as hold_wdata keep their names.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
UNCOUNTED_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP")}


class HoldError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise HoldError(f"LEF {path} is missing")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = tuple(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    try:
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise HoldError(f"{path}: unparsed SIZE of {name}: {line.strip()}")
                elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    if masters[name]["class"] is None or masters[name]["size"] is None:
                        raise HoldError(f"{path}: {name} has no CLASS or SIZE")
                    name = None
    if not masters:
        raise HoldError("no MACRO in the LEF files")
    return masters


def read_components(path):
    if not os.path.isfile(path):
        raise HoldError(f"DEF {path} is missing")
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise HoldError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise HoldError(f"{path}: unparsed component: {' '.join(words)[:120]}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != declared:
        raise HoldError(f"{path}: {len(components)} components read, {declared} declared")
    return components


# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------
def measure(components, masters):
    cell_area = 0.0
    cells = 0
    hold_area = 0.0
    hold_masters = Counter()
    for name, master in components:
        if master not in masters:
            raise HoldError(f"{name} is a {master}, which no LEF describes")
        lef = masters[master]
        if lef["class"][0] == "BLOCK" or lef["class"][:2] in UNCOUNTED_CLASSES:
            continue
        if lef["class"][0] != "CORE":
            raise HoldError(f"{name} is a {master} of class {' '.join(lef['class'])}")
        width, height = lef["size"]
        cell_area += width * height
        cells += 1
        if HOLD_NAME.match(name):
            if not HOLD_MASTER.match(master):
                raise HoldError(f"{name} is named like a hold buffer but is a {master}")
            hold_area += width * height
            hold_masters[master] += 1
    return cells, cell_area, hold_masters, hold_area


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    sram_dir = os.path.join(pdk_root, SRAM_LEF_DIR)
    parser = argparse.ArgumentParser(description="Hold-repair buffer area as a share of standard-cell area.")
    parser.add_argument("def_file", help="routed or clock-tree DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the platform's and the SRAMs')")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in %%")
    args = parser.parse_args()

    try:
        lefs = args.lef
        if not lefs:
            if not os.path.isdir(sram_dir):
                raise HoldError(f"SRAM LEF folder {sram_dir} is missing")
            lefs = [os.path.join(flow_home, STDCELL_LEF)]
            lefs += sorted(os.path.join(sram_dir, name) for name in os.listdir(sram_dir) if name.endswith(".lef"))
        masters = read_lef(lefs)
        components = read_components(args.def_file)
        cells, cell_area, hold_masters, hold_area = measure(components, masters)
        if cells == 0 or cell_area <= 0.0:
            raise HoldError(f"no standard cells in {args.def_file}")
        if not hold_masters:
            raise HoldError(f"no hold buffer in {args.def_file}: the layout precedes hold repair, "
                            "or the repair names its buffers differently")
    except HoldError as error:
        print(f"hold_buffers: FAIL: {error}", file=sys.stderr)
        return 1

    share = 100.0 * hold_area / cell_area
    print(f"Hold buffers of {args.def_file}")
    print(f"{'cell':<24}{'count':>8}")
    for master, count in sorted(hold_masters.items()):
        print(f"{master:<24}{count:>8}")
    print(f"{'total':<24}{sum(hold_masters.values()):>8}")
    print(f"hold buffer area {hold_area:.1f} um2, standard-cell area {cell_area:.1f} um2 in {cells} cells")
    print(f"share {share:.3f}% (limit {args.limit:.1f}%)")
    if share > args.limit:
        print(f"hold_buffers: FAIL: hold buffers take {share:.3f}% of the cell area, over {args.limit:.1f}%",
              file=sys.stderr)
        return 1
    print("hold_buffers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
