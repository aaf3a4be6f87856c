# ============================================================================
# handoff.py : parasitics, abstract, views and manifest of the hand-off
# ============================================================================
import argparse
import hashlib
import json
import os
import re
import shutil
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = BLOCK_LAYERS[:5]
SUPPLY_LAYER = "TopMetal1"
SIDES = [("core_clk", "west"), ("core_rst_n", "west"), ("chn_", "west"), ("sfc_", "west"),
         ("dmd_", "east"), ("cfg_", "south"), ("reg_", "south"), ("scan_", "south")]
SIGNAL_PINS = 201
CHANGE_KINDS = ["added", "removed", "resized", "moved"]

# Liberty figures of two builds may differ by 1 %, or by 0.5 ps in a table
LIBERTY_SHARE = 0.01
LIBERTY_FLOOR_NS = 0.0005

# Areas below this many um2 are taken as rounding of the coordinates
AREA_EPSILON = 1e-6

RULE = "=" * 74


def fail(message):
    print("handoff: " + message)
    sys.exit(1)


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def banner(name, description, comment):
    """Ruled banner of a generated file, in the file's own comment style."""
    if comment == "#":
        return "# %s\n# %s : %s\n# %s\n" % (RULE, name, description, RULE)
    return "/* %s\n * %s : %s\n * %s */\n" % (RULE, name, description, RULE)


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's extraction is taken when its last run read this very layout.
# Otherwise the hand-off's own extraction with the same rules stands in,
# unless sign-off's is required.
def signoff_read(report, layout):
    if not os.path.exists(report):
        return False
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})
    current = file_sum(layout)
    if inputs.get(layout) == current:
        return True
    name = os.path.basename(layout)
    return any(os.path.basename(path) == name and value == current for path, value in inputs.items())


def parasitics(args):
    report = os.path.join(args.signoff_dir, "report.json")
    signed = {corner: os.path.join(args.signoff_dir, "parasitics", corner + ".spef") for corner in CORNERS}
    chosen = None
    if not os.path.exists(report):
        note = "no sign-off run in %s" % args.signoff_dir
    elif not signoff_read(report, args.layout):
        note = "the sign-off run in %s read another layout than %s" % (args.signoff_dir, args.layout)
    elif not all(os.path.exists(path) for path in signed.values()):
        note = "the sign-off run in %s left no parasitics for every corner" % args.signoff_dir
    else:
        chosen = signed
        note = "sign-off's extraction of %s" % args.layout
    if chosen is None:
        if args.require_signoff:
            fail(note)
        chosen = {corner: os.path.join(args.own_dir, "btr_%s.spef" % corner) for corner in CORNERS}
        note = "the hand-off's own extraction with sign-off's rules (%s)" % note
    os.makedirs(os.path.join(args.out, "spef"), exist_ok=True)
    for corner, path in chosen.items():
        if not os.path.exists(path):
            fail("%s is missing" % path)
        shutil.copyfile(path, os.path.join(args.out, "spef", "btr_%s.spef" % corner))
    with open(os.path.join(args.out, "spef", "source.txt"), "w") as stream:
        stream.write("Parasitics from %s.\n" % note)
    print("handoff: parasitics from %s" % note)


# ----------------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------------
def merged(spans):
    result = []
    for low, high in sorted(spans):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def span_length(spans):
    return sum(high - low for low, high in spans)


def span_overlap(first, second):
    total = 0.0
    for low, high in first:
        for other_low, other_high in second:
            total += max(0.0, min(high, other_high) - max(low, other_low))
    return total


def area_outside(region, cut):
    """Area of the union of region less the union of cut, by vertical slabs."""
    edges = sorted({value for box in list(region) + list(cut) for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        kept = merged((box[1], box[3]) for box in region if box[0] < middle < box[2])
        if not kept:
            continue
        removed = merged((box[1], box[3]) for box in cut if box[0] < middle < box[2])
        total += (right - left) * (span_length(kept) - span_overlap(kept, removed))
    return total


def area_inside(region, window):
    """Area of the union of region within the union of window."""
    return area_outside(window, []) - area_outside(window, region)


def complement(die, holes):
    """Rectangles covering the die outside the holes, by vertical slabs."""
    edges = sorted({die[0], die[2]} | {value for hole in holes for value in (hole[0], hole[2])
                                       if die[0] < value < die[2]})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        spans = merged((hole[1], hole[3]) for hole in holes if hole[0] < middle < hole[2])
        bottom = die[1]
        for low, high in spans:
            if low > bottom:
                pieces.append((left, bottom, right, min(low, die[3])))
            bottom = max(bottom, high)
        if bottom < die[3]:
            pieces.append((left, bottom, right, die[3]))
    return pieces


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
    if not os.path.exists(path):
        fail("%s is missing" % path)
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
        if not words or words[0].startswith("#"):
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


# The keep-out is what the layout's routing obstructions hold on every
# block layer, out to the die edge.
def read_obstructions(path):
    if not os.path.exists(path):
        fail("%s is missing" % path)
    die = None
    by_layer = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "die" and len(words) == 5:
                die = tuple(float(value) for value in words[1:])
            elif words[0] == "obstruction" and len(words) == 6:
                by_layer.setdefault(words[1], set()).add(tuple(float(value) for value in words[2:]))
            else:
                fail("%s:%d: unread line" % (path, number))
    if die is None:
        fail("%s gives no die" % path)
    keepouts = sorted(set.intersection(*[by_layer.get(layer, set()) for layer in BLOCK_LAYERS]))
    if not keepouts:
        fail("%s holds no obstruction on every block layer, so no keep-out" % path)
    return die, keepouts


def supply_holes(pins, spacing):
    return [(box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing)
            for pin in pins.values() if pin["use"] in ("POWER", "GROUND")
            for layer, box in pin["rects"] if layer == SUPPLY_LAYER]


def abstract(args):
    lines, size, pins, obstructions = read_lef(args.raw)
    die, keepouts = read_obstructions(args.obstructions)
    spacing = layer_spacing(args.tech_lef, SUPPLY_LAYER)

    # Each block layer is obstructed over the die less the keep-out. The
    # raw abstract covers TopMetal1 over the supply pins too, so there it is
    # also cut back to one spacing around each pin, so that the chip's vias
    # from TopMetal2 find their landing free.
    holes = supply_holes(pins, spacing)
    pieces = {layer: complement(die, keepouts + (holes if layer == SUPPLY_LAYER else []))
              for layer in obstructions}
    output = [line for line in lines if not line.startswith("#")]
    replaced = []
    in_obs = False
    replacing = False
    for line in output:
        words = line.split()
        if replacing and words and words[0] == "RECT":
            continue
        replacing = False
        replaced.append(line)
        if words == ["OBS"]:
            in_obs = True
        elif words == ["END"]:
            in_obs = False
        elif in_obs and len(words) >= 2 and words[0] == "LAYER" and words[1] in pieces:
            replaced.extend("     RECT  %.3f %.3f %.3f %.3f ;" % piece for piece in pieces[words[1]])
            replacing = True
    with open(args.out, "w") as stream:
        stream.write(banner(os.path.basename(args.out), "abstract of btr, generated by " + args.generator, "#"))
        stream.write("\n".join(replaced))
    check_abstract(args.out, args.obstructions, args.tech_lef)


def side_of(name):
    for prefix, side in SIDES:
        if name.startswith(prefix):
            return side
    return None


def check_abstract(path, obstructions_path, tech_lef):
    lines, size, pins, obstructions = read_lef(path)
    die, keepouts = read_obstructions(obstructions_path)
    spacing = layer_spacing(tech_lef, SUPPLY_LAYER)
    width, height = size
    faults = []
    if die[:2] != (0.0, 0.0) or abs(die[2] - width) > 1e-3 or abs(die[3] - height) > 1e-3:
        faults.append("SIZE %g BY %g is not the die %s" % (width, height, " ".join("%g" % value for value in die)))
    if any("TopMetal2" in line for line in lines):
        faults.append("TopMetal2 appears in the abstract")

    # Pins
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
    for pin in pins.values():
        if area_inside([box for layer, box in pin["rects"]], keepouts) > AREA_EPSILON:
            faults.append("pin %s lies in the keep-out" % pin["name"])
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use or not pin["rects"]:
            faults.append("no %s pin %s" % (use.lower(), net))
        elif any(layer != SUPPLY_LAYER for layer, box in pin["rects"]):
            faults.append("supply pin %s has shapes off %s" % (net, SUPPLY_LAYER))

    # Obstructions: none in the keep-out, every other part of the block
    # covered, with only the landings round the supply pins left open
    missing = [layer for layer in BLOCK_LAYERS if not obstructions.get(layer)]
    extra = [layer for layer in obstructions if layer not in BLOCK_LAYERS]
    if missing:
        faults.append("no obstruction on " + ", ".join(missing))
    if extra:
        faults.append("obstructions on " + ", ".join(extra))
    holes = supply_holes(pins, spacing)
    supply_shapes = [box for pin in pins.values() if pin["use"] in ("POWER", "GROUND")
                     for layer, box in pin["rects"] if layer == SUPPLY_LAYER]
    for layer, boxes in sorted(obstructions.items()):
        inside = area_inside(boxes, keepouts)
        if inside > AREA_EPSILON:
            faults.append("%s obstructs %.1f um2 of the keep-out" % (layer, inside))
        if layer not in BLOCK_LAYERS:
            continue
        allowed = keepouts + (holes if layer == SUPPLY_LAYER else [])
        open_area = area_outside([die], boxes + allowed)
        if open_area > AREA_EPSILON:
            faults.append("%s leaves %.1f um2 of the block open outside the keep-out" % (layer, open_area))
        if layer == SUPPLY_LAYER and area_inside(boxes, supply_shapes) > AREA_EPSILON:
            faults.append("%s obstructs the supply pins" % layer)

    for fault in faults[:20]:
        print("FAIL  " + fault)
    if faults:
        fail("%d findings in %s" % (len(faults), path))
    keepout_text = ", ".join("%.2f %.2f %.2f %.2f" % box for box in keepouts)
    print("handoff: %s holds %d signal pins on their edges, supply pins on %s, obstructions on %s outside "
          "the keep-out (%s)" % (path, len(signal), SUPPLY_LAYER, ", ".join(BLOCK_LAYERS), keepout_text))


# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The model's own comments are replaced by the banner.
def liberty(args):
    if not os.path.exists(args.raw) or os.path.getsize(args.raw) == 0:
        fail("%s is missing or empty" % args.raw)
    with open(args.raw) as stream:
        text = stream.read()
    text = re.sub(r"^[ \t]*/\*.*?\*/[ \t]*\n", "", text, flags=re.M | re.S)
    if not re.search(r"^library\s*\(", text, re.M):
        fail("%s holds no library" % args.raw)
    with open(args.out, "w") as stream:
        mode = "" if args.mode == "func" else args.mode + " "
        stream.write(banner(os.path.basename(args.out), "%stiming view of btr, generated by %s" % (mode, args.generator),
                            "/*"))
        stream.write(text)
    print("handoff: %s written" % args.out)


# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------
# An instance stands once, with every kind of change it had joined by
# commas (resized,moved), and counts under each of them.
def read_changes(path):
    if not os.path.exists(path):
        fail("%s is missing" % path)
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "change":
                continue
            kinds = words[0].split(",")
            if len(words) != 4 or any(kind not in CHANGE_KINDS for kind in kinds) or len(set(kinds)) != len(kinds):
                fail("%s:%d: unread line: %s" % (path, number, line.strip()))
            kind, before, after, instance = words
            rows.append((instance, before, after, kind))
    if not rows:
        fail("%s lists no change" % path)
    instances = [row[0] for row in rows]
    if len(set(instances)) != len(instances):
        fail("%s lists an instance twice" % path)
    return sorted(rows)


def changes(args):
    rows = read_changes(args.list)
    counts = {kind: sum(kind in row[3].split(",") for row in rows) for kind in CHANGE_KINDS}
    header = ("instance", "before", "after", "change")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    layout = "%%-%ds  %%-%ds  %%-%ds  %%s\n" % tuple(widths)
    with open(args.out, "w") as stream:
        stream.write(banner(os.path.basename(args.out), "cells changed by the ECO, generated by " + args.generator,
                            "#"))
        stream.write("# %d instances changed: %s\n" % (len(rows), ", ".join("%s %d" % item for item in counts.items())))
        stream.write(layout % header)
        for row in rows:
            stream.write(layout % row)
    print("handoff: %d changed cells in %s" % (len(rows), args.out))


# ----------------------------------------------------------------------------
# Repeat builds
# ----------------------------------------------------------------------------
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def liberty_tokens(path):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
    return re.findall(r'[^\s,;:(){}"\\]+|[(){}:;]', text)


def liberty_differences(first, second):
    one, other = liberty_tokens(first), liberty_tokens(second)
    if len(one) != len(other):
        return ["%d tokens against %d" % (len(one), len(other))]
    found = []
    for index, (a, b) in enumerate(zip(one, other)):
        if a == b:
            continue
        if NUMBER.match(a) and NUMBER.match(b):
            x, y = float(a), float(b)
            if abs(x - y) <= max(LIBERTY_SHARE * max(abs(x), abs(y)), LIBERTY_FLOOR_NS):
                continue
        found.append("token %d: %s against %s" % (index, a, b))
    return found


def compare(args):
    faults = []
    compared = 0
    for name in args.files:
        first, second = os.path.join(args.first, name), os.path.join(args.second, name)
        missing = [path for path in (first, second) if not os.path.exists(path)]
        if missing:
            faults.append("%s is missing" % " and ".join(missing))
            continue
        compared += 1
        if name.endswith(".lib"):
            found = liberty_differences(first, second)
            if found:
                faults.append("%s: %d figures differ beyond 1 %% or 0.5 ps, first %s"
                              % (name, len(found), found[0]))
        elif open(first, "rb").read() != open(second, "rb").read():
            faults.append("%s differs" % name)
    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        fail("%d of %d views differ between %s and %s" % (len(faults), len(args.files), args.first, args.second))
    print("handoff: %d views of %s and %s agree (LEF and lists byte for byte, Liberty within 1 %% or 0.5 ps)"
          % (compared, args.first, args.second))


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
CONTENTS = [
    ("btr.gds", "layout, the kit's cell and SRAM layouts merged"),
    ("btr.v", "final netlist with the scan chains, fill cells left out"),
    ("scan_chains.tsv", "scan chains in shift order"),
    ("btr.lef", "abstract: pins on their edges, block layers obstructed outside the keep-out"),
    ("spef/btr_slow_1p08V_125C.spef", "parasitics, slow corner"),
    ("spef/btr_typ_1p20V_25C.spef", "parasitics, typical corner"),
    ("spef/btr_fast_1p32V_m40C.spef", "parasitics, fast corner"),
    ("spef/source.txt", "where the parasitics come from"),
    ("sdc/btr_func.sdc", "constraints of the functional mode"),
    ("sdc/btr_shift.sdc", "constraints of the scan shift mode"),
    ("lib/btr_view.sdc", "functional constraints without driving cells, read for the timing views"),
    ("lib/btr_slow_1p08V_125C.lib", "timing view, slow corner"),
    ("lib/btr_typ_1p20V_25C.lib", "timing view, typical corner"),
    ("lib/btr_fast_1p32V_m40C.lib", "timing view, fast corner"),
]
SHIFT_CONTENTS = [
    ("lib/btr_shift_view.sdc", "shift constraints without driving cells, read for the shift timing views"),
    ("lib/btr_shift_slow_1p08V_125C.lib", "timing view in shift mode, slow corner"),
    ("lib/btr_shift_typ_1p20V_25C.lib", "timing view in shift mode, typical corner"),
    ("lib/btr_shift_fast_1p32V_m40C.lib", "timing view in shift mode, fast corner"),
]
ECO_CONTENTS = [("eco_changes.txt", "cells changed by the ECO: instance, cell before, cell after, kinds of change")]


def manifest(args):
    rows = []
    contents = CONTENTS + (SHIFT_CONTENTS if "shift" in args.modes else []) + (ECO_CONTENTS if args.eco else [])
    for item in args.extra:
        name, _, description = item.partition("=")
        if not description:
            fail("--extra %s needs NAME=DESCRIPTION" % item)
        contents.append((name, description))
    for name, description in contents:
        path = os.path.join(args.out, name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            fail("%s is missing or empty" % path)
        rows.append((name, os.path.getsize(path), file_sum(path), description))
    with open(os.path.join(args.out, "spef", "source.txt")) as stream:
        source = stream.read().strip()
    with open(os.path.join(args.out, "manifest.txt"), "w") as stream:
        stream.write("Hand-off views of btr from %s, written by 'make %s'.\n" % (args.database, args.generator))
        stream.write(source + "\n\n")
        stream.write("%-32s %12s  %-64s  %s\n" % ("file", "bytes", "sha256", "content"))
        for row in rows:
            stream.write("%-32s %12d  %s  %s\n" % row)
    print("handoff: %d views in %s, listed in manifest.txt" % (len(rows), args.out))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("parasitics")
    step.add_argument("--layout", required=True)
    step.add_argument("--signoff-dir", required=True)
    step.add_argument("--own-dir", required=True)
    step.add_argument("--require-signoff", action="store_true")
    step.add_argument("--out", required=True)
    step = steps.add_parser("abstract")
    step.add_argument("--raw", required=True)
    step.add_argument("--obstructions", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--generator", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("check-abstract")
    step.add_argument("lef")
    step.add_argument("--obstructions", required=True)
    step.add_argument("--tech-lef", required=True)
    step = steps.add_parser("liberty")
    step.add_argument("--raw", required=True)
    step.add_argument("--mode", default="func")
    step.add_argument("--generator", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("changes")
    step.add_argument("--list", required=True)
    step.add_argument("--generator", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("compare")
    step.add_argument("first")
    step.add_argument("second")
    step.add_argument("files", nargs="+")
    step = steps.add_parser("manifest")
    step.add_argument("--database", required=True)
    step.add_argument("--generator", required=True)
    step.add_argument("--eco", action="store_true")
    step.add_argument("--modes", nargs="+", default=["func"], help="modes of the timing views")
    step.add_argument("--extra", action="append", default=[], help="NAME=DESCRIPTION of a further view")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "check-abstract":
        check_abstract(args.lef, args.obstructions, args.tech_lef)
    else:
        {"parasitics": parasitics, "abstract": abstract, "liberty": liberty, "changes": changes,
         "compare": compare, "manifest": manifest}[args.step](args)


if __name__ == "__main__":
    main()
