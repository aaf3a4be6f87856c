#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py : hand-off views read as the chip reads them
# ==============================================================================

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
TOP = "btr"
SRAM_MASTERS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
                "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# The kit's SRAMs have no -40 C view, so the fast corner takes their -55 C one.
SRAM_CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C",
                "fast_1p32V_m40C": "fast_1p32V_m55C"}
CHANGE_KINDS = ["added", "removed", "resized", "moved"]
DBU = 1000


class Findings:
    def __init__(self):
        self.faults = []

    def add(self, text):
        self.faults.append(text)
        print("FAIL  " + text)


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def to_dbu(box):
    return tuple(int(round(value * DBU)) for value in box)


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
def read_lef(path):
    lef = {"macro": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                lef["macro"] = words[1]
            elif words[0] == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                lef["pins"][words[1]] = pin
                name = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and words[1:2] == [name]:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if len(words) != 6 or words[5] != ";":
                    raise ValueError("%s:%d: unread rectangle" % (path, number))
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    lef["obs"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["rects"].append((layer, box))
                else:
                    raise ValueError("%s:%d: rectangle outside a pin or obstruction" % (path, number))
            elif words == ["END"] and in_obs:
                in_obs = False
    if lef["macro"] is None or lef["size"] is None:
        raise ValueError("%s has no MACRO or SIZE" % path)
    return lef


def open_area(lef, layers):
    """Rectangles of the outline that no listed layer obstructs, in dbu."""
    import klayout.db as db
    width, height = lef["size"]
    region = db.Region(db.Box(0, 0, int(round(width * DBU)), int(round(height * DBU))))
    for layer in layers:
        for box in lef["obs"].get(layer, []):
            region -= db.Region(db.Box(*to_dbu(box)))
    return region


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The kit's map gives each LEF layer its drawing, pin and label datatypes.
def read_layer_map(path):
    layers = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or line.startswith("#"):
                continue
            name, kinds, number, datatype = words[0], words[1], int(words[2]), int(words[3])
            entry = layers.setdefault(name if name != "NAME" else kinds.split("/")[0], {})
            if name == "NAME" and kinds.endswith("/PIN"):
                entry["label"] = (number, datatype)
            elif name == "DIEAREA":
                entry["die"] = (number, datatype)
            elif kinds.split(",")[0] == "NET":
                entry["drawing"] = (number, datatype)
            elif kinds == "PIN,LEFPIN":
                entry["pin"] = (number, datatype)
    return layers


def check_layout(gds, lef, layer_map, findings):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if top is None or top.name != lef["macro"]:
        findings.add("GDS top cell %s, LEF macro %s" % (top and top.name, lef["macro"]))
        return
    width, height = lef["size"]
    outline = db.Box(0, 0, int(round(width * DBU)), int(round(height * DBU)))
    die_layer = layer_map.get("DIEAREA", {}).get("die")
    die_index = die_layer and layout.find_layer(*die_layer)
    boxes = [shape.box for shape in top.shapes(die_index).each()] if die_index is not None else []
    if boxes != [outline]:
        findings.add("GDS outline %s, LEF SIZE %g BY %g" % (" ".join(str(box) for box in boxes) or "missing",
                                                           width, height))

    # Pin shapes and labels, layer by layer
    lef_shapes = {}
    for name, pin in lef["pins"].items():
        for layer, box in pin["rects"]:
            lef_shapes.setdefault(layer, {})[to_dbu(box)] = name
    labelled = set()
    for layer in sorted(set(lef_shapes) | {name for name in layer_map if "pin" in layer_map[name]}):
        datatypes = layer_map.get(layer, {})
        if layer in lef_shapes and ("pin" not in datatypes or "label" not in datatypes):
            findings.add("the kit's layer map has no pin or label datatype for %s" % layer)
            continue
        pin_index = layout.find_layer(*datatypes["pin"])
        label_index = layout.find_layer(*datatypes["label"]) if "label" in datatypes else None
        drawn = set()
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                box = shape.bbox()
                drawn.add((box.left, box.bottom, box.right, box.top))
        expected = lef_shapes.get(layer, {})
        for box, name in sorted(expected.items(), key=lambda item: item[1]):
            if box not in drawn:
                findings.add("pin %s: LEF shape on %s at %s has no pin shape in the GDS"
                             % (name, layer, " ".join("%.3f" % (value / DBU) for value in box)))
        for box in sorted(drawn - set(expected)):
            findings.add("GDS pin shape on %s at %s belongs to no LEF pin"
                         % (layer, " ".join("%.3f" % (value / DBU) for value in box)))
        if label_index is None:
            continue
        for shape in top.shapes(label_index).each():
            if not shape.is_text():
                continue
            name = shape.text.string
            point = shape.text.trans.disp
            inside = [box for box, owner in expected.items() if owner == name
                      and box[0] <= point.x <= box[2] and box[1] <= point.y <= box[3]]
            if name not in lef["pins"]:
                findings.add("GDS label %s on %s names no LEF pin" % (name, layer))
            elif not inside:
                findings.add("GDS label %s on %s at %.3f %.3f lies outside its LEF shapes on that layer"
                             % (name, layer, point.x / DBU, point.y / DBU))
            else:
                labelled.add(name)
    for name in sorted(set(lef["pins"]) - labelled):
        findings.add("pin %s has no GDS label on its LEF shapes" % name)

    # Whatever the abstract leaves open on every layer must be empty in the layout.
    free = open_area(lef, [name for name in layer_map if "drawing" in layer_map[name]])
    shapes = 0
    layers = set()
    for index in layout.layer_indexes():
        if die_index is not None and index == die_index:
            continue
        found = db.RecursiveShapeIterator(layout, top, index, free, True)
        while not found.at_end():
            shapes += 1
            layers.add(str(layout.get_info(index)))
            found.next()
    if shapes:
        findings.add("%d layout shapes on %s in the area that the abstract leaves open"
                     % (shapes, ", ".join(sorted(layers))))
    return len(labelled), free.area() / DBU / DBU


# ------------------------------------------------------------------------------
# Netlist and Liberty
# ------------------------------------------------------------------------------
def expand(name, bus):
    if not bus:
        return [name]
    high, low = (int(value) for value in bus.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, index) for index in range(low, high + step, step)]


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    header = re.search(r"^module\s+%s\b(.*?)^\s*(wire|sg13g2_|RM_|endmodule)" % TOP, text, re.M | re.S)
    if not header:
        raise ValueError("%s has no module %s" % (path, TOP))
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                            header.group(1), re.M):
        for name in names.split(","):
            for bit in expand(name.strip(), bus):
                ports[bit] = direction
    cells = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(\.", text, re.M):
        cells[name.lstrip("\\")] = master
    return ports, cells


def read_liberty_pins(path):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    pins = {}
    for name, direction in re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text):
        pins[name] = direction
    supplies = re.findall(r"\bpg_pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    return (cell.group(1) if cell else None), pins, supplies


def read_changes(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "instance":
                continue
            if len(words) != 4 or any(kind not in CHANGE_KINDS for kind in words[3].split(",")):
                raise ValueError("%s:%d: unread line: %s" % (path, number, line.strip()))
            rows.append(words)
    if not rows:
        raise ValueError("%s lists no change" % path)
    return rows


# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------
def cell_libraries(corner):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    return [os.path.join(platform, "sg13g2_stdcell_%s.lib" % corner)] + \
        [os.path.join(sram, "%s_%s.lib" % (master, SRAM_CORNERS[corner])) for master in SRAM_MASTERS]


def session(args, name, libraries, verilog, top, sdc, spef="", figures=True):
    log = os.path.join(args.work, name + ".log")
    environment = dict(os.environ, CHECK_LIBS=" ".join(libraries), CHECK_VERILOG=verilog, CHECK_TOP=top,
                       CHECK_SDC=sdc, CHECK_SPEF=spef, CHECK_FIGURES="1" if figures else "0")
    with open(log, "w") as stream:
        done = subprocess.run(args.sta.split() + [os.path.join(os.path.dirname(__file__), "check_handoff.tcl")],
                              env=environment, stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        lines = stream.read().split("\n")
    return {"name": name, "status": done.returncode, "lines": lines, "log": log}


def complaints(result, section):
    """Warnings and errors printed between a section's begin and end."""
    inside = False
    found = []
    for line in result["lines"]:
        if line.startswith(section + ": begin"):
            inside = True
        elif line.startswith(section + ": end"):
            inside = False
        elif inside and re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line):
            found.append(line.strip())
    return found


def figures_of(result):
    figures = {}
    for line in result["lines"]:
        words = line.split()
        if words[:1] == ["figure:"] and len(words) == 5:
            figures[words[1]] = (words[2], words[3], words[4])
    return figures


def slack(text):
    return None if text in ("INF", "-INF", "") else float(text)


def ports_of(sdc, commands):
    """Ports that the given SDC commands name."""
    with open(sdc) as stream:
        text = stream.read().replace("\\\n", " ")
    names = set()
    for line in text.split("\n"):
        if re.match(r"\s*(%s)\b" % "|".join(commands), line):
            for group in re.findall(r"get_ports\s+\{([^}]*)\}", line):
                names.update(group.split())
    return names


def wrapper(ports, path):
    names = []
    for port in ports:
        base = port.split("[")[0]
        if base not in names:
            names.append(base)
    widths = {}
    for port, direction in ports.items():
        base, _, index = port.partition("[")
        entry = widths.setdefault(base, [direction, None, None])
        if index:
            bit = int(index.rstrip("]"))
            entry[1] = bit if entry[1] is None else max(entry[1], bit)
            entry[2] = bit if entry[2] is None else min(entry[2], bit)
    lines = ["module %s_chip (%s);" % (TOP, ", ".join(names))]
    for base in names:
        direction, high, low = widths[base]
        lines.append("  %s %s%s;" % (direction, "" if high is None else "[%d:%d] " % (high, low), base))
    lines.append("  %s u_%s (%s);" % (TOP, TOP, ", ".join(".%s(%s)" % (base, base) for base in names)))
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views as the chip would and hold them together.")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff-dir", help="sign-off run whose parasitics the SPEF must be")
    parser.add_argument("--eco", action="store_true", help="the folder holds the ECO's list of changed cells")
    parser.add_argument("--layer-map", required=True, help="the kit's LEF and DEF layer map")
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--tolerance-ps", type=float, default=50.0)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--report", help="figures table")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    findings = Findings()
    view = lambda name: os.path.join(args.views, name)

    # Files
    needed = ["btr.gds", "btr.lef", "btr.v"] + ["spef/btr_%s.spef" % corner for corner in CORNERS] + \
        ["sdc/btr_%s.sdc" % mode for mode in MODES] + ["lib/btr_%s.lib" % corner for corner in CORNERS] + \
        (["eco_changes.txt"] if args.eco else [])
    missing = [name for name in needed if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
    for name in missing:
        findings.add("%s is missing or empty" % view(name))
    if missing:
        print("check_handoff: FAIL, %d views missing in %s" % (len(missing), args.views))
        return 1

    try:
        lef = read_lef(view("btr.lef"))
        ports, cells = read_netlist(view("btr.v"))
        libraries = {corner: read_liberty_pins(view("lib/btr_%s.lib" % corner)) for corner in CORNERS}
        layer_map = read_layer_map(args.layer_map)
        changes = read_changes(view("eco_changes.txt")) if args.eco else []
    except (OSError, ValueError) as error:
        findings.add(str(error))
        print("check_handoff: FAIL, views unread")
        return 1

    # LEF against GDS
    labelled, free_area = check_layout(view("btr.gds"), lef, layer_map, findings) or (0, 0.0)
    print("check_handoff: GDS and LEF, %d pins labelled, %.0f um2 left open by the abstract and empty in the GDS"
          % (labelled, free_area))

    # Ports of netlist, LEF and Liberty
    signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    for name in sorted(set(ports) ^ set(signal)):
        findings.add("port %s is in the %s only" % (name, "netlist" if name in ports else "LEF"))
    for name in sorted(set(ports) & set(signal)):
        if ports[name] != signal[name]:
            findings.add("port %s is %s in the netlist and %s in the LEF" % (name, ports[name], signal[name]))
    for corner, (cell, pins, supplies) in libraries.items():
        if cell != TOP:
            findings.add("lib/btr_%s.lib describes cell %s" % (corner, cell))
        for name in sorted(set(ports) ^ set(pins)):
            findings.add("port %s is in the %s only (%s)" % (name, "netlist" if name in ports else "Liberty", corner))
        for name in sorted(set(ports) & set(pins)):
            if ports[name] != pins[name]:
                findings.add("port %s is %s in the netlist and %s at %s" % (name, ports[name], pins[name], corner))
        if sorted(supplies) != supply:
            findings.add("supply pins %s at %s, %s in the LEF" % (" ".join(sorted(supplies)), corner, " ".join(supply)))
    print("check_handoff: %d ports in netlist, LEF and Liberty; supplies %s" % (len(ports), " ".join(supply)))

    # Changed cells against the netlist
    if args.eco:
        wrong = []
        for instance, before, after, kind in changes:
            present = cells.get(instance)
            if kind == "removed" and present is not None:
                wrong.append("%s is listed removed but stands in the netlist" % instance)
            elif kind != "removed" and present != after:
                wrong.append("%s is listed as %s but is %s in the netlist" % (instance, after, present or "missing"))
        for text in wrong[:10]:
            findings.add(text)
        print("check_handoff: %d changed cells listed, %d disagree with the netlist" % (len(changes), len(wrong)))

    # SPEF from sign-off
    if args.signoff_dir:
        for corner in CORNERS:
            signed = os.path.join(args.signoff_dir, "parasitics", corner + ".spef")
            if not os.path.isfile(signed) or file_sum(signed) != file_sum(view("spef/btr_%s.spef" % corner)):
                findings.add("spef/btr_%s.spef is not sign-off's extraction %s" % (corner, signed))

    # Timing sessions
    sdc_view = os.path.join(args.work, "btr_func_view.sdc")
    with open(view("sdc/btr_func.sdc")) as stream, open(sdc_view, "w") as out:
        out.write("".join(line for line in stream if not line.startswith("current_design")))
    chip = os.path.join(args.work, "btr_chip.v")
    wrapper(ports, chip)
    jobs = [("mode_shift", cell_libraries(CORNERS[0]), view("btr.v"), TOP, view("sdc/btr_shift.sdc"), "", False)]
    for corner in CORNERS:
        jobs.append(("flat_" + corner, cell_libraries(corner), view("btr.v"), TOP, view("sdc/btr_func.sdc"),
                     view("spef/btr_%s.spef" % corner), True))
        jobs.append(("view_" + corner, cell_libraries(corner)[:1] + [view("lib/btr_%s.lib" % corner)], chip,
                     TOP + "_chip", sdc_view, "", True))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = {job[0]: result for job, result in
                   zip(jobs, pool.map(lambda job: session(args, *job), jobs))}

    for name, result in results.items():
        if result["status"] != 0 or not any(line.startswith("constraints: end") for line in result["lines"]):
            findings.add("%s: the session failed, see %s" % (name, result["log"]))
        for line in complaints(result, "constraints")[:5]:
            findings.add("%s: the constraints do not read cleanly: %s" % (name, line))
        for line in complaints(result, "parasitics")[:5]:
            findings.add("%s: the SPEF does not read cleanly: %s" % (name, line))
        for line in [line for line in result["lines"] if line.startswith("unannotated:")][:5]:
            findings.add("%s: the SPEF leaves a net unannotated: %s" % (name, line.split(None, 1)[1]))
        if name.startswith("flat_") and not any(line.startswith("annotation:") for line in result["lines"]):
            findings.add("%s: no annotation report" % name)
    print("check_handoff: constraints of %s read against the netlist" % ", ".join(MODES))

    # View against flat timing
    tolerance = args.tolerance_ps / 1000.0
    clocks = ports_of(view("sdc/btr_func.sdc"), ["create_clock"])
    constant = ports_of(view("sdc/btr_func.sdc"), ["set_case_analysis"])
    excepted = ports_of(view("sdc/btr_func.sdc"), ["set_max_delay", "set_min_delay", "set_false_path",
                                                   "set_multicycle_path"])
    table = []
    worst_difference = 0.0
    for corner in CORNERS:
        flat = figures_of(results["flat_" + corner])
        model = figures_of(results["view_" + corner])
        if not flat or not model:
            findings.add("no port figures at %s" % corner)
            continue
        groups = {}
        for port, direction in sorted(ports.items()):
            if port in clocks or port in constant:
                continue
            if port not in flat or port not in model:
                findings.add("%s: port %s has no figure in the %s timing" % (corner, port, "flat" if port not in flat else "view"))
                continue
            for column, check in ((1, "setup"), (2, "hold")):
                one, other = slack(flat[port][column]), slack(model[port][column])
                key = ("%s to register" % port if direction == "input" else "register to %s" % port)
                if port in excepted:
                    continue
                group = groups.setdefault(("input" if direction == "input" else "output", check),
                                          [0, None, None, 0.0, 0])
                if one is None and other is None:
                    group[4] += 1
                    continue
                if one is None or other is None:
                    findings.add("%s %s: %s is timed %s only" % (corner, check, key, "flat" if other is None else "in the view"))
                    continue
                difference = other - one
                group[0] += 1
                group[1] = one if group[1] is None else min(group[1], one)
                group[2] = other if group[2] is None else min(group[2], other)
                group[3] = max(group[3], abs(difference))
                worst_difference = max(worst_difference, abs(difference))
                if abs(difference) > tolerance:
                    findings.add("%s %s: %s slack %.3f ns flat, %.3f ns in the view, %+.1f ps over %.0f ps"
                                 % (corner, check, key, one, other, difference * 1000, args.tolerance_ps))
        for (side, check), (count, flat_worst, view_worst, largest, untimed) in sorted(groups.items()):
            table.append((corner, "%s %s" % (side, check), count, untimed, flat_worst, view_worst, largest * 1000))
    for corner in CORNERS:
        for port in sorted(excepted):
            if port in ports and "flat_" + corner in results:
                flat = figures_of(results["flat_" + corner]).get(port, ("", "", ""))
                model = figures_of(results["view_" + corner]).get(port, ("", "", ""))
                table.append((corner, "%s, not compared" % port, 0, 0, slack(flat[1]), slack(model[1]), None))

    lines = ["%-16s %-26s %6s %8s %11s %11s %10s" % ("corner", "ports", "timed", "untimed", "flat ns",
                                                    "view ns", "|diff| ps")]
    for corner, group, count, untimed, flat_worst, view_worst, largest in table:
        show = lambda value: "-" if value is None else "%.3f" % value
        lines.append("%-16s %-26s %6d %8d %11s %11s %10s" % (corner, group, count, untimed, show(flat_worst),
                                                            show(view_worst), "-" if largest is None else "%.1f" % largest))
    lines.append("Ports held constant by the SDC: %s" % (" ".join(sorted(constant)) or "none"))
    lines.append("Ports not compared, since a path exception of the SDC starts at them and a view carries none: %s"
                 % (" ".join(sorted(excepted)) or "none"))
    lines.append("Tolerance %.0f ps; largest difference %.1f ps." % (args.tolerance_ps, worst_difference * 1000))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    if findings.faults:
        print("check_handoff: FAIL, %d findings in %s" % (len(findings.faults), args.views))
        return 1
    print("check_handoff: PASS, %s agrees with itself" % args.views)
    return 0


if __name__ == "__main__":
    sys.exit(main())
