# ============================================================================
# handoff.py : parasitics, abstract and manifest of the hand-off views
# ============================================================================
import argparse
import hashlib
import json
import os
import re
import shutil
import sys

CORNERS = {
    "slow_1p08V_125C": "final_slow.spef",
    "typ_1p20V_25C": "final.spef",
    "fast_1p32V_m40C": "final_fast.spef",
}

BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = BLOCK_LAYERS[:5]
SUPPLY_LAYER = "TopMetal1"
SIDES = [("core_clk", "west"), ("core_rst_n", "west"), ("chn_", "west"), ("sfc_", "west"),
         ("dmd_", "east"), ("cfg_", "south"), ("reg_", "south"), ("scan_", "south")]
SIGNAL_PINS = 201


def fail(message):
    print("handoff: " + message)
    sys.exit(1)


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's extraction is taken when its last run read this very layout,
# the flow's own by corner otherwise.
def parasitics(args):
    layout = os.path.join(args.flow_dir, "final.def")
    report = os.path.join(args.signoff_dir, "report.json")
    chosen = None
    note = "no sign-off run in %s" % args.signoff_dir
    if os.path.exists(report):
        with open(report) as stream:
            inputs = json.load(stream).get("inputs", {})
        signed = {corner: os.path.join(args.signoff_dir, "parasitics", corner + ".spef") for corner in CORNERS}
        if inputs.get(layout) != file_sum(layout):
            note = "the sign-off run in %s read another layout than %s" % (args.signoff_dir, layout)
        elif not all(os.path.exists(path) for path in signed.values()):
            note = "the sign-off run in %s left no parasitics for every corner" % args.signoff_dir
        else:
            chosen = signed
            note = "sign-off's extraction of %s" % layout
    if chosen is None:
        chosen = {corner: os.path.join(args.flow_dir, name) for corner, name in CORNERS.items()}
        note = "the flow's extraction by corner (%s)" % note
    os.makedirs(os.path.join(args.out, "spef"), exist_ok=True)
    for corner, path in chosen.items():
        if not os.path.exists(path):
            fail("%s is missing" % path)
        shutil.copyfile(path, os.path.join(args.out, "spef", "btr_%s.spef" % corner))
    with open(os.path.join(args.out, "spef", "source.txt"), "w") as stream:
        stream.write("Parasitics from %s.\n" % note)
    print("handoff: parasitics from %s" % note)


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def layer_spacing(tech_lef, name):
    with open(tech_lef) as stream:
        text = stream.read()
    match = re.search(r"^LAYER %s\b(.*?)^END %s" % (name, name), text, re.S | re.M)
    spacing = match and re.search(r"^\s*SPACING\s+([\d.]+)\s*;", match.group(1), re.M)
    if not spacing:
        fail("no spacing of %s in %s" % (name, tech_lef))
    return float(spacing.group(1))


def read_lef(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": None, "rects": []}
            pins[words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.setdefault(layer, [])
        elif words[0] == "RECT":
            if len(words) != 6 or words[5] != ";":
                fail("%s:%d: unread rectangle" % (path, number))
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions[layer].append(box)
            elif pin is not None:
                pin["rects"].append((layer, box))
            else:
                fail("%s:%d: rectangle outside a pin or obstruction" % (path, number))
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if size is None:
        fail("%s has no SIZE" % path)
    return lines, size, pins, obstructions


def complement(die, holes):
    """Rectangles covering the die outside the holes, by vertical slabs."""
    edges = sorted({die[0], die[2]} | {value for hole in holes for value in (hole[0], hole[2])
                                       if die[0] < value < die[2]})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] < middle < hole[2])
        bottom = die[1]
        for low, high in spans:
            if low > bottom:
                pieces.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < die[3]:
            pieces.append((left, bottom, right, die[3]))
    return pieces


def abstract(args):
    lines, size, pins, obstructions = read_lef(args.raw)
    die = (0.0, 0.0, size[0], size[1])
    spacing = layer_spacing(args.tech_lef, SUPPLY_LAYER)

    # The raw abstract covers TopMetal1 whole, over the supply pins too. It
    # is cut back to one spacing around each pin, so that the chip's vias
    # from TopMetal2 find their landing free.
    holes = [(box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing)
             for pin in pins.values() if pin["use"] in ("POWER", "GROUND")
             for layer, box in pin["rects"] if layer == SUPPLY_LAYER]
    pieces = complement(die, holes)
    output = []
    in_obs = False
    replacing = False
    for line in lines:
        words = line.split()
        if replacing and words and words[0] == "RECT":
            continue
        replacing = False
        output.append(line)
        if words == ["OBS"]:
            in_obs = True
        elif words == ["END"]:
            in_obs = False
        elif in_obs and words[:2] == ["LAYER", SUPPLY_LAYER]:
            output.extend("     RECT  %.3f %.3f %.3f %.3f ;" % piece for piece in pieces)
            replacing = True
    with open(args.out, "w") as stream:
        stream.write("\n".join(output))
    check_abstract(args.out)


def side_of(name):
    for prefix, side in SIDES:
        if name.startswith(prefix):
            return side
    return None


def check_abstract(path):
    lines, size, pins, obstructions = read_lef(path)
    width, height = size
    faults = []
    if any("TopMetal2" in line for line in lines):
        faults.append("TopMetal2 appears in the abstract")
    signal = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
    if len(signal) != SIGNAL_PINS:
        faults.append("%d signal pins, %d planned" % (len(signal), SIGNAL_PINS))
    for pin in signal:
        planned = side_of(pin["name"].split("[")[0])
        if not pin["rects"]:
            faults.append("%s has no shape" % pin["name"])
            continue
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            edge = ("west" if x1 <= 0 else "east" if x2 >= width else
                    "south" if y1 <= 0 else "north" if y2 >= height else "inside")
            if layer not in SIGNAL_LAYERS:
                faults.append("%s on %s" % (pin["name"], layer))
            if edge != planned:
                faults.append("%s on the %s edge, planned %s" % (pin["name"], edge, planned))
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use or not pin["rects"]:
            faults.append("no %s pin %s" % (use.lower(), net))
        elif any(layer != SUPPLY_LAYER for layer, box in pin["rects"]):
            faults.append("supply pin %s has shapes off %s" % (net, SUPPLY_LAYER))
    missing = [layer for layer in BLOCK_LAYERS if not obstructions.get(layer)]
    extra = [layer for layer in obstructions if layer not in BLOCK_LAYERS]
    if missing:
        faults.append("no obstruction on " + ", ".join(missing))
    if extra:
        faults.append("obstructions on " + ", ".join(extra))
    for fault in faults[:20]:
        print("FAIL  " + fault)
    if faults:
        fail("%d findings in %s" % (len(faults), path))
    print("handoff: %s holds %d signal pins on their edges, supply pins on %s, obstructions on %s"
          % (path, len(signal), SUPPLY_LAYER, ", ".join(BLOCK_LAYERS)))


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
CONTENTS = [
    ("btr.gds", "layout, the kit's cell and SRAM layouts merged"),
    ("btr.v", "final netlist with the scan chains, fill cells left out"),
    ("scan_chains.tsv", "scan chains in shift order"),
    ("btr.lef", "abstract: pins on their edges, obstructions on the block layers, supplies on TopMetal1"),
    ("spef/btr_slow_1p08V_125C.spef", "parasitics, slow corner with max RC"),
    ("spef/btr_typ_1p20V_25C.spef", "parasitics, typical corner"),
    ("spef/btr_fast_1p32V_m40C.spef", "parasitics, fast corner with min RC"),
    ("spef/source.txt", "where the parasitics come from"),
    ("sdc/btr_func.sdc", "constraints of the functional mode"),
    ("sdc/btr_shift.sdc", "constraints of the scan shift mode"),
    ("lib/btr_view.sdc", "functional constraints without driving cells, read for the timing views"),
    ("lib/btr_slow_1p08V_125C.lib", "timing view, slow corner"),
    ("lib/btr_typ_1p20V_25C.lib", "timing view, typical corner"),
    ("lib/btr_fast_1p32V_m40C.lib", "timing view, fast corner"),
]


def manifest(args):
    rows = []
    for name, description in CONTENTS:
        path = os.path.join(args.out, name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            fail("%s is missing or empty" % path)
        rows.append((name, os.path.getsize(path), file_sum(path), description))
    with open(os.path.join(args.out, "spef", "source.txt")) as stream:
        source = stream.read().strip()
    with open(os.path.join(args.out, "manifest.txt"), "w") as stream:
        stream.write("Hand-off views of btr from %s, written by 'make handoff'.\n" % args.flow_dir)
        stream.write(source + "\n\n")
        stream.write("%-32s %12s  %-64s  %s\n" % ("file", "bytes", "sha256", "content"))
        for row in rows:
            stream.write("%-32s %12d  %s  %s\n" % row)
    print("handoff: %d views in %s, listed in manifest.txt" % (len(rows), args.out))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("parasitics")
    step.add_argument("--flow-dir", required=True)
    step.add_argument("--signoff-dir", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("abstract")
    step.add_argument("--raw", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("check-abstract")
    step.add_argument("lef")
    step = steps.add_parser("manifest")
    step.add_argument("--flow-dir", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "parasitics":
        parasitics(args)
    elif args.step == "abstract":
        abstract(args)
    elif args.step == "check-abstract":
        check_abstract(args.lef)
    else:
        manifest(args)


if __name__ == "__main__":
    main()
