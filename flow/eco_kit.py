#!/usr/bin/env python3
# ==============================================================================
# eco_kit.py : kit after the late rule release
# ==============================================================================

import argparse
import os
import re
import sys

# ------------------------------------------------------------------------------
# Rule release
# ------------------------------------------------------------------------------
BANNED_CELLS = [
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_mux4_1",
    "sg13g2_buf_1",
]
CAP_SCALE = 1.10
CAP_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# Layer numbers of the extraction rules, counted from Metal1
RULE_LAYERS = {name: number for number, name in
               enumerate(["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"], 1)}

# Capacitance tables; RESOVER tables hold resistance only
CAP_TABLES = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}

# Sign-off spreads the kit's nominal rules by 12 % for its max and min RC
# corners, but takes a project's rules file as it stands. Each corner
# therefore gets a file of its own with that spread built in.
RC_CORNERS = {"max": 1.12, "nom": 1.00, "min": 0.88}

HEADER = "written by flow/eco_kit.py from {source}"


class KitError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise KitError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def scaled(value, factor=CAP_SCALE):
    return f"{float(value) * factor:.6g}"


# ------------------------------------------------------------------------------
# Cell set
# ------------------------------------------------------------------------------
def cell_set(lef_path, out_dir):
    cells = re.findall(r"^MACRO\s+(\S+)", read_text(lef_path), re.M)
    if not cells:
        raise KitError(f"{lef_path} names no cell")
    missing = [cell for cell in BANNED_CELLS if cell not in cells]
    if missing:
        raise KitError(f"banned cells not in the kit: {' '.join(missing)}")
    kept = [cell for cell in cells if cell not in BANNED_CELLS]

    header = "# " + HEADER.format(source=lef_path) + "\n"
    write_text(os.path.join(out_dir, "cells.txt"), header + "\n".join(kept) + "\n")
    write_text(os.path.join(out_dir, "dont_use.txt"), header + "\n".join(BANNED_CELLS) + "\n")
    return len(cells), len(kept)


# ------------------------------------------------------------------------------
# Wire values for the flow
# ------------------------------------------------------------------------------
# The wire values stand for routing on Metal2 to Metal5, so they take the
# same scale as those layers.
def flow_rc(rc_path, out_dir):
    lines = []
    changed = set()
    for line in read_text(rc_path).splitlines():
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)", line)
        wire = re.match(r"\s*set_wire_rc\s", line)
        capacitance = re.search(r"-capacitance\s+(\S+)", line)
        if capacitance and ((layer and layer.group(1) in CAP_LAYERS) or wire):
            line = line[:capacitance.start(1)] + scaled(capacitance.group(1)) + line[capacitance.end(1):]
            changed.add(layer.group(1) if layer else "wire " + line.split()[1])
        lines.append(line)
    missing = [layer for layer in CAP_LAYERS if layer not in changed]
    if missing:
        raise KitError(f"{rc_path} sets no capacitance for {' '.join(missing)}")
    header = f"# {HEADER.format(source=rc_path)}\n# capacitance x {CAP_SCALE} on {' '.join(sorted(changed))}\n"
    write_text(os.path.join(out_dir, "setRC.tcl"), header + "\n".join(lines) + "\n")
    return sorted(changed)


# ------------------------------------------------------------------------------
# Extraction rules for sign-off
# ------------------------------------------------------------------------------
# A table row is separation, coupling, fringe and resistance. Coupling and
# fringe take the corner's spread on every layer and the release's scale on
# the wires of Metal2 to Metal5.
def extraction_rules(rules_path, out_dir):
    numbers = {RULE_LAYERS[layer] for layer in CAP_LAYERS}
    lines = read_text(rules_path).splitlines()
    outputs = {corner: [] for corner in RC_CORNERS}
    table = None
    rows_left = 0
    kind = None
    layer = 0
    scaled_rows = 0
    layers_seen = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        row = None
        if table is None:
            if len(words) >= 3 and words[0] == "Metal":
                layer, kind = int(words[1]), words[2]
            elif words[:2] == ["DIST", "count"]:
                table = (layer, kind)
                rows_left = int(words[2])
        elif words == ["END", "DIST"]:
            if rows_left:
                raise KitError(f"{rules_path}:{number}: table ends {rows_left} rows short")
            table = None
        elif len(words) != 4:
            raise KitError(f"{rules_path}:{number}: unparsed row: {line.strip()}")
        else:
            rows_left -= 1
            if kind in CAP_TABLES:
                row = words
                if layer in numbers:
                    scaled_rows += 1
                    layers_seen.add(layer)
        for corner, spread in RC_CORNERS.items():
            if row is None:
                outputs[corner].append(line)
                continue
            factor = spread * (CAP_SCALE if layer in numbers else 1.0)
            outputs[corner].append(" ".join([row[0], scaled(row[1], factor), scaled(row[2], factor), row[3]]))
    if table is not None:
        raise KitError(f"{rules_path}: last table has no END DIST")
    if layers_seen != numbers:
        raise KitError(f"{rules_path}: capacitance rows found for rule layers {sorted(layers_seen)}, "
                       f"{sorted(numbers)} expected")
    for corner, out in outputs.items():
        write_text(os.path.join(out_dir, f"rcx_{corner}.rules"), "\n".join(out) + "\n")
    return scaled_rows


def main():
    platform_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Derive the updated kit from the installed one.")
    parser.add_argument("out_dir")
    parser.add_argument("--lef", default=os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--rc", default=os.path.join(platform_dir, "setRC.tcl"))
    parser.add_argument("--rules", default=os.path.join(platform_dir, "IHP_rcx_patterns.rules"))
    args = parser.parse_args()

    try:
        os.makedirs(args.out_dir, exist_ok=True)
        cells, kept = cell_set(args.lef, args.out_dir)
        layers = flow_rc(args.rc, args.out_dir)
        rows = extraction_rules(args.rules, args.out_dir)
    except (KitError, OSError, ValueError) as error:
        print(f"eco_kit: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"eco_kit: {kept} of {cells} cells kept, {len(BANNED_CELLS)} banned")
    print(f"eco_kit: flow capacitance x {CAP_SCALE} on {', '.join(layers)}")
    print(f"eco_kit: {rows} extraction rows scaled x {CAP_SCALE} on {', '.join(CAP_LAYERS)}, "
          + ", ".join(f"{corner} RC x {spread:.2f}" for corner, spread in RC_CORNERS.items()))
    print(f"eco_kit: wrote cells.txt dont_use.txt setRC.tcl "
          + " ".join(f"rcx_{corner}.rules" for corner in RC_CORNERS) + f" in {args.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
