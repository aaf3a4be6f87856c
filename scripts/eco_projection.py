#!/usr/bin/env python3
# ==============================================================================
# eco_projection.py : banned cells and projected kit-update ECO size
# ==============================================================================

import argparse
import os
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count import NetlistError, is_physical, leaf_cells  # noqa: E402

# Changes that replacing one instance of each banned cell costs
CHANGES = {
    "sg13g2_mux4_1":        4,
    "sg13g2_dlygate4sd1_1": 5,
    "sg13g2_dlygate4sd2_1": 5,
    "sg13g2_dlygate4sd3_1": 5,
    "sg13g2_buf_1":         1,
}
LIMIT_PCT = 6.0


def main():
    parser = argparse.ArgumentParser(description="Count banned cells and project the ECO size.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest ECO size in %% of instances")
    args = parser.parse_args()

    try:
        top, leaves = leaf_cells(args.netlist, args.top)
    except NetlistError as error:
        print(f"eco_projection: FAIL: {error}", file=sys.stderr)
        return 2

    instances = [(cell, unit) for cell, _, unit in leaves if not is_physical(cell)]
    if not instances:
        print("eco_projection: FAIL: no logic instances", file=sys.stderr)
        return 2
    banned = Counter(cell for cell, _ in instances if cell in CHANGES)
    by_unit = Counter((unit, cell) for cell, unit in instances if cell in CHANGES)
    changes = sum(CHANGES[cell] * count for cell, count in banned.items())
    share = 100.0 * changes / len(instances)

    print(f"Banned cells of {top} in {args.netlist}")
    print(f"{'cell':<24}{'count':>8}{'changes':>10}")
    for cell, weight in CHANGES.items():
        print(f"{cell:<24}{banned[cell]:>8}{weight * banned[cell]:>10}")
    print(f"{'total':<24}{sum(banned.values()):>8}{changes:>10}")
    if by_unit:
        print("by unit: " + ", ".join(f"{unit} {cell} {count}" for (unit, cell), count in sorted(by_unit.items())))
    print(f"instances {len(instances)}, projected ECO size {changes} = {share:.2f}% (limit {args.limit:.1f}%)")

    if share > args.limit:
        print(f"eco_projection: FAIL: projected ECO size {share:.2f}% is over {args.limit:.1f}%", file=sys.stderr)
        return 1
    print("eco_projection: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
