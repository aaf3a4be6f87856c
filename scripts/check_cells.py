#!/usr/bin/env python3
# ==============================================================================
# check_cells.py : layout cells held to a kit's cell list
# ==============================================================================

import argparse
import os
import sys
from collections import Counter

KIT_PREFIX = "sg13g2_"
SRAM_MASTERS = {"RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
                "RM_IHPSG13_1P_64x64_c2_bm_bist"}


class CellError(Exception):
    pass


def read_cell_list(path):
    if not os.path.isfile(path):
        raise CellError(f"cell list {path} is missing")
    with open(path) as handle:
        cells = {line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")}
    if not cells:
        raise CellError(f"cell list {path} is empty")
    return cells


def read_masters(path):
    if not os.path.isfile(path):
        raise CellError(f"DEF {path} is missing")
    declared = None
    lines = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CellError(f"{path}: unparsed line {line.strip()}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not line.lstrip().startswith("#"):
                lines.append(line)
        else:
            raise CellError(f"{path} has no COMPONENTS section" if declared is None
                            else f"{path}: COMPONENTS has no END")

    masters = Counter()
    statements = [statement.split() for statement in "".join(lines).split(";")]
    statements = [words for words in statements if words]
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise CellError(f"{path}: unparsed component: {' '.join(words)[:120]}")
        masters[words[2]] += 1
    if len(statements) != declared:
        raise CellError(f"{path}: {len(statements)} COMPONENTS read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Hold the cells of a layout to the updated kit's cell list.")
    parser.add_argument("def_file")
    parser.add_argument("--cells", required=True, help="cells of the kit, one a line")
    args = parser.parse_args()

    try:
        allowed = read_cell_list(args.cells)
        masters = read_masters(args.def_file)
    except (CellError, OSError) as error:
        print(f"check_cells: FAIL: {error}")
        return 1

    failures = []
    for master, count in sorted(masters.items()):
        if master.startswith(KIT_PREFIX) and master not in allowed:
            failures.append(f"banned cell {master} in the layout, {count} instance{'s' if count > 1 else ''}")
        elif not master.startswith(KIT_PREFIX) and master not in SRAM_MASTERS:
            failures.append(f"{master} is neither a kit cell nor an SRAM, {count} instances")

    kit_cells = sum(count for master, count in masters.items() if master.startswith(KIT_PREFIX))
    srams = sum(count for master, count in masters.items() if master in SRAM_MASTERS)
    print(f"Cells of {args.def_file} against {args.cells}")
    print(f"{kit_cells} kit cells of {sum(1 for master in masters if master.startswith(KIT_PREFIX))} masters, "
          f"{srams} SRAMs, {len(allowed)} cells allowed")
    for failure in failures:
        print(f"check_cells: FAIL: {failure}")
    if failures:
        return 1
    print("check_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
