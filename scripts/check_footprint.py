#!/usr/bin/env python3
# ==============================================================================
# check_footprint.py : layout held to release 1.0's footprint
# ==============================================================================

import argparse
import os
import re
import sys

ABSTRACT = "views/btr/btr.lef"
OUTLINE = "flow/outline.tcl"

KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}

BUFFER_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
UNIQUE_WORD_MASTER = "RM_IHPSG13_1P_256x16_c2_bm_bist"
COEFFICIENT_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_PREFIX = "RM_IHPSG13_"

# Orientations of the outline file (database names) in DEF terms
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

SECTIONS = ["COMPONENTS", "PINS", "BLOCKAGES"]


class FootprintError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise FootprintError(f"{what} {path} is missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise FootprintError(f"{where}: '{token}' is not a number")


def integer(token, where):
    if not re.fullmatch(r"-?\d+", token):
        raise FootprintError(f"{where}: '{token}' is not a whole number of database units")
    return int(token)


# ------------------------------------------------------------------------------
# Release 1.0
# ------------------------------------------------------------------------------
def read_outline(path):
    text = read_text(path, "outline file")
    outline = {}
    for name in ("die", "core", "keepout"):
        match = re.search(rf"^set frozen_{name}\s+\{{([^}}]*)\}}", text, re.M)
        if not match or len(match.group(1).split()) != 4:
            raise FootprintError(f"{path}: no box frozen_{name} of four values")
        outline[name] = [number(value, f"{path}: frozen_{name}") for value in match.group(1).split()]

    match = re.search(r"^set frozen_macros\s+\{\s*\n(.*?)^\}", text, re.M | re.S)
    if not match:
        raise FootprintError(f"{path}: no list frozen_macros")
    macros = {}
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        entry = re.fullmatch(r"\s*(\w+)\s+\{(\S+)\s+(\S+)\s+(\S+)\}\s*", line)
        if not entry or entry.group(4) not in ORIENTS:
            raise FootprintError(f"{path}: unparsed SRAM place: {line.strip()}")
        role, x, y, orient = entry.groups()
        macros[role] = (number(x, path), number(y, path), orient)
    if not macros:
        raise FootprintError(f"{path}: frozen_macros lists no SRAM")
    outline["macros"] = macros
    return outline


def read_abstract(path):
    """Return the size in um and {pin: {direction, use, shapes}} of the released abstract."""
    text = read_text(path, "abstract")
    size = None
    pins = {}
    pin = port = None
    layer = None
    in_obs = False
    for line_number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{line_number}"
        keyword = words[0]
        if keyword in ("PIN", "LAYER", "DIRECTION", "USE") and len(words) < 2 + (keyword != "PIN"):
            raise FootprintError(f"{where}: unparsed {keyword}")
        if in_obs:
            in_obs = keyword != "END"
            continue
        if pin is None:
            if keyword == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise FootprintError(f"{where}: unparsed SIZE")
                size = (number(words[1], where), number(words[3], where))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif keyword == "OBS":
                in_obs = True
            continue
        if port:
            if keyword == "END":
                port = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer and len(words) >= 5:
                pins[pin]["shapes"].append((layer, tuple(number(value, where) for value in words[1:5])))
            else:
                raise FootprintError(f"{where}: unparsed line in the port of {pin}: {line.strip()}")
        elif keyword == "PORT":
            port = True
            layer = None
        elif keyword == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif keyword == "USE":
            pins[pin]["use"] = words[1]
        elif keyword == "END":
            if words[1:2] != [pin]:
                raise FootprintError(f"{where}: PIN {pin} closed by '{line.strip()}'")
            pin = None

    if size is None:
        raise FootprintError(f"{path} has no SIZE")
    if pin is not None:
        raise FootprintError(f"{path}: PIN {pin} has no END")
    if not pins:
        raise FootprintError(f"{path} has no PIN")
    for name, pin in pins.items():
        if not pin["shapes"] or pin["direction"] is None or pin["use"] is None:
            raise FootprintError(f"{path}: PIN {name} lacks a shape, DIRECTION or USE")
    for name, use in SUPPLY_USES.items():
        if pins.get(name, {}).get("use") != use:
            raise FootprintError(f"{path}: no supply pin {name} of USE {use}")
    return size, pins


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def read_def(path):
    if not os.path.isfile(path):
        raise FootprintError(f"DEF {path} is missing")
    layout = {"units": None, "die": None, "rows": []}
    sections = {}
    current = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            if current:
                if line.split()[:2] == ["END", current]:
                    current = None
                elif current in SECTIONS:
                    sections[current][1].append(line)
                continue
            words = line.split()
            if not words:
                continue
            where = f"{path}:{line_number}"
            if words[0] == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or words[-1] != ";":
                    raise FootprintError(f"{where}: unparsed UNITS")
                layout["units"] = integer(words[3], where)
            elif words[0] == "DIEAREA":
                values = re.fullmatch(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*;", line.strip())
                if not values:
                    raise FootprintError(f"{where}: DIEAREA is not one rectangle")
                layout["die"] = tuple(integer(value, where) for value in values.groups())
            elif words[0] == "ROW":
                layout["rows"].append(read_row(words, where))
            elif len(words) >= 3 and words[2] == ";" and re.fullmatch(r"[A-Z]+", words[0]) and words[1].isdigit():
                current = words[0]
                if current in SECTIONS:
                    sections[current] = (int(words[1]), [])
    if current:
        raise FootprintError(f"{path}: section {current} has no END")

    for name, value in (("UNITS", layout["units"]), ("DIEAREA", layout["die"])):
        if value is None:
            raise FootprintError(f"{path} has no {name}")
    if not layout["rows"]:
        raise FootprintError(f"{path} has no ROW")
    for name in SECTIONS:
        if name not in sections:
            raise FootprintError(f"{path} has no {name} section")
        declared, lines = sections[name]
        statements = [" ".join(part.split()) for part in "".join(lines).split(";")]
        statements = [statement for statement in statements if statement]
        if len(statements) != declared:
            raise FootprintError(f"{path}: {len(statements)} {name} read, {declared} declared")
        layout[name] = statements
    return layout


def read_row(words, where):
    if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP" or words[-1] != ";":
        raise FootprintError(f"{where}: unparsed ROW")
    x, y = integer(words[3], where), integer(words[4], where)
    across, up = integer(words[7], where), integer(words[9], where)
    step_x, step_y = integer(words[11], where), integer(words[12], where)
    if up != 1 or step_y != 0:
        raise FootprintError(f"{where}: row {words[1]} is not one horizontal row of sites")
    return (x, y, x + across * step_x)


def rectangle(tokens, index, where):
    """Read '( x y ) ( x y )' at tokens[index]; return the box and the next index."""
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 5] != [")", "("] \
            or tokens[index + 7:index + 8] != [")"]:
        raise FootprintError(f"{where}: no rectangle at '{' '.join(tokens[index:index + 8])}'")
    x1, y1, x2, y2 = (integer(tokens[index + offset], where) for offset in (1, 2, 5, 6))
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), index + 8


def read_components(statements, path):
    macros = {}
    place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in statements:
        words = statement.split(" ", 3)
        if words[0] != "-" or len(words) < 3:
            raise FootprintError(f"{path}: unparsed component: {statement[:120]}")
        if not words[2].startswith(SRAM_PREFIX):
            continue
        name = words[1].replace("\\", "")
        found = place.search(statement)
        macros[name] = {"master": words[2],
                        "place": (int(found.group(2)), int(found.group(3)), found.group(4)) if found else None}
    return macros


def read_pins(statements, path):
    pins = {}
    for statement in statements:
        tokens = statement.split()
        if tokens[0] != "-" or len(tokens) < 2:
            raise FootprintError(f"{path}: unparsed pin: {statement[:120]}")
        name = tokens[1]
        where = f"{path}: pin {name}"
        pin = {"direction": None, "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise FootprintError(f"{where}: unparsed at '{' '.join(tokens[index:index + 6])}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = token(tokens, index, where)
                index += 1
            elif keyword == "SPECIAL":
                continue
            elif keyword == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                layer = token(tokens, index, where)
                box, index = rectangle(tokens, index + 1, where)
                port["shapes"].append((layer, box))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    raise FootprintError(f"{where}: placed before any shape")
                point, index = point_at(tokens, index, where)
                orient = token(tokens, index, where)
                index += 1
                if orient != "N":
                    raise FootprintError(f"{where}: orientation {orient}, only N is read")
                port["place"] = point
            else:
                raise FootprintError(f"{where}: unparsed keyword {keyword}")
        shapes = []
        for port in pin["ports"]:
            if port["place"] is None:
                raise FootprintError(f"{where}: a port is not placed")
            x, y = port["place"]
            shapes += [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)) for layer, box in port["shapes"]]
        if not shapes:
            raise FootprintError(f"{where}: no shape")
        pins[name] = {"direction": pin["direction"], "use": pin["use"], "shapes": sorted(shapes)}
    return pins


def token(tokens, index, where):
    if index >= len(tokens):
        raise FootprintError(f"{where}: statement ends early")
    return tokens[index]


def point_at(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise FootprintError(f"{where}: no point at '{' '.join(tokens[index:index + 4])}'")
    return (integer(tokens[index + 1], where), integer(tokens[index + 2], where)), index + 4


def read_blockages(statements, path):
    """Return [(kind, hard, box)] with kind PLACEMENT or the layer name."""
    blockages = []
    for statement in statements:
        tokens = statement.split()
        where = f"{path}: blockage '{statement[:80]}'"
        if tokens[0] != "-" or len(tokens) < 2:
            raise FootprintError(f"{where}: unparsed")
        if tokens[1] == "LAYER":
            kind, index = token(tokens, 2, where), 3
        elif tokens[1] == "PLACEMENT":
            kind, index = "PLACEMENT", 2
        else:
            raise FootprintError(f"{where}: unparsed kind {tokens[1]}")
        hard = True
        while index < len(tokens) and tokens[index] == "+":
            option = token(tokens, index + 1, where)
            index += 2
            if option in ("SOFT", "PARTIAL"):
                hard = False
                index += option == "PARTIAL"
            elif option in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                index += 1
            elif option not in ("PUSHDOWN", "SLOTS", "FILLS", "EXCEPTPGNET"):
                raise FootprintError(f"{where}: unparsed option {option}")
        if index >= len(tokens):
            raise FootprintError(f"{where}: no rectangle")
        while index < len(tokens):
            if tokens[index] != "RECT":
                raise FootprintError(f"{where}: unparsed at {tokens[index]}")
            box, index = rectangle(tokens, index + 1, where)
            blockages.append((kind, hard, box))
    return blockages


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(layout, outline, size, abstract):
    dbu = layout["units"]
    failures = []
    summary = []

    def to_dbu(values):
        return tuple(int(round(value * dbu)) for value in values)

    def um(box):
        return "(" + " ".join(f"{value / dbu:.3f}" for value in box) + ")"

    def shapes_text(shapes):
        return " + ".join(f"{layer} {um(box)}" for layer, box in shapes)

    die = to_dbu(outline["die"])
    if to_dbu((0, 0) + size) != die:
        failures.append(f"release 1.0 disagrees with itself: the abstract is {size[0]} x {size[1]} um, "
                        f"the outline file gives the die {um(die)}")

    # Die and rows
    if layout["die"] != die:
        failures.append(f"die {um(layout['die'])}, released {um(die)}")
    summary.append(("die", um(layout["die"])))
    core = to_dbu(outline["core"])
    rows = layout["rows"]
    extent = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows))
    heights = sorted({row[1] for row in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    if pitch <= 0:
        failures.append("rows: fewer than two row heights, so the core height cannot be told")
    else:
        extent += (heights[-1] + pitch,)
        if extent != core:
            failures.append(f"core rows span {um(extent)}, released core {um(core)}")
        off_grid = [row for row in rows if (row[1] - core[1]) % pitch]
        if off_grid:
            failures.append(f"{len(off_grid)} rows off the {pitch / dbu:.2f} um row grid of the released core")
    summary.append(("core rows", f"{um(extent)}, {len(rows)} rows"))

    # Keep-out
    keepout = to_dbu(outline["keepout"])
    obstruction = (keepout[0], keepout[1], die[2], die[3])
    blockages = layout["BLOCKAGES"]
    placement = [box for kind, hard, box in blockages if kind == "PLACEMENT" and hard]
    if keepout not in placement:
        near = [um(box) for kind, _, box in blockages if kind == "PLACEMENT" and overlaps(box, keepout)]
        failures.append(f"keep-out: no placement blockage at {um(keepout)}, released keep-out, "
                        f"found {', '.join(near) or 'none over it'}")
    blocked = 0
    for layer in KEEPOUT_LAYERS:
        boxes = [box for kind, _, box in blockages if kind == layer]
        blocked += obstruction in boxes
        if obstruction not in boxes:
            failures.append(f"keep-out: no {layer} blockage at {um(obstruction)}, released keep-out to the die edge, "
                            f"found {', '.join(um(box) for box in boxes) or 'none'}")
    for kind, _, box in blockages:
        if kind != "PLACEMENT" and (kind not in KEEPOUT_LAYERS or box != obstruction):
            failures.append(f"blockage on {kind} at {um(box)} is not in release 1.0")
    summary.append(("keep-out", f"{um(keepout)}, placement blockage {'kept' if keepout in placement else 'changed'}, "
                                f"{blocked} of {len(KEEPOUT_LAYERS)} layers blocked to the die edge"))

    # Macros
    macros = read_roles(layout["macros"], failures)
    placed = 0
    for role, (x, y, orient) in sorted(outline["macros"].items()):
        if role not in macros:
            failures.append(f"macro {role} not found")
            continue
        name, macro = macros[role]
        wanted = to_dbu((x, y)) + (ORIENTS[orient],)
        if macro["place"] is None:
            failures.append(f"macro {role} {name} is not placed, released at {um(wanted[:2])} {wanted[2]}")
        elif macro["place"] != wanted:
            failures.append(f"macro {role} {name} at {um(macro['place'][:2])} {macro['place'][2]}, "
                            f"released at {um(wanted[:2])} {wanted[2]}")
        else:
            placed += 1
    for role in sorted(set(macros) - set(outline["macros"])):
        failures.append(f"macro {role} {macros[role][0]} is not in release 1.0")
    summary.append(("SRAMs", f"{placed} of {len(outline['macros'])} at their places and orientations"))

    # Pins
    pins = layout["PINS"]
    released = {name: pin for name, pin in abstract.items() if name not in SUPPLY_USES}
    missing = sorted(set(released) - set(pins))
    if missing:
        failures.append(f"{len(missing)} signal pins of release 1.0 missing, first {', '.join(missing[:4])}")
    kept = 0
    for name in sorted(set(released) & set(pins)):
        pin, reference = pins[name], released[name]
        wanted = sorted((layer, to_dbu(box)) for layer, box in reference["shapes"])
        if pin["shapes"] != wanted:
            failures.append(f"pin {name} at {shapes_text(pin['shapes'])}, released at {shapes_text(wanted)}")
        elif pin["direction"] != reference["direction"]:
            failures.append(f"pin {name} is {pin['direction']}, released {reference['direction']}")
        else:
            kept += 1
    for name in sorted(set(pins) - set(released) - set(SUPPLY_USES)):
        failures.append(f"pin {name} at {shapes_text(pins[name]['shapes'])} is not in release 1.0")
    summary.append(("signal pins", f"{kept} of {len(released)} at their released layer and shape"))

    supply = []
    for name, use in SUPPLY_USES.items():
        if name not in pins:
            failures.append(f"supply pin {name} missing")
            continue
        if pins[name]["use"] != use:
            failures.append(f"supply pin {name} is USE {pins[name]['use']}, released {use}")
        have = set(pins[name]["shapes"])
        wanted = {(layer, to_dbu(box)) for layer, box in abstract[name]["shapes"]}
        for layer, box in sorted(have - wanted)[:3]:
            failures.append(f"supply pin {name} has {layer} {um(box)}, not in release 1.0")
        for layer, box in sorted(wanted - have)[:3]:
            failures.append(f"supply pin {name} lacks its released {layer} {um(box)}")
        if len(have ^ wanted) > 6:
            failures.append(f"supply pin {name}: {len(have ^ wanted)} shapes differ in all")
        supply.append(f"{name} {len(have)} shapes on {SUPPLY_LAYER}")
    summary.append(("supply pins", ", ".join(supply) or "none"))
    return summary, failures


def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def read_roles(macros, failures):
    """SRAMs by role, found by master and instance name as the floorplan finds them."""
    roles = {}
    buffers = []
    for name, macro in macros.items():
        master = macro["master"]
        index = re.search(r"buf\D*(\d+)", name)
        if master == BUFFER_MASTER and index:
            buffers.append((int(index.group(1)), name))
        elif master == BUFFER_MASTER and "plan" in name:
            roles.setdefault("plan", []).append(name)
        elif master == UNIQUE_WORD_MASTER:
            roles.setdefault("unique_word", []).append(name)
        elif master == COEFFICIENT_MASTER:
            roles.setdefault("coefficient", []).append(name)
        else:
            failures.append(f"macro {name} of {master} has no role in release 1.0")
    for position, (_, name) in enumerate(sorted(buffers)):
        roles[f"buffer{position}"] = [name]
    found = {}
    for role, names in roles.items():
        if len(names) > 1:
            failures.append(f"macro {role}: {len(names)} instances, {', '.join(names)}")
        found[role] = (names[0], macros[names[0]])
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the die, core, keep-out, SRAM places and pins "
                                                 "of release 1.0.")
    parser.add_argument("def_file", help="DEF of any stage from the floorplan on")
    parser.add_argument("--abstract", default=ABSTRACT, help="released abstract (LEF)")
    parser.add_argument("--outline", default=OUTLINE, help="frozen outline file")
    args = parser.parse_args()

    try:
        outline = read_outline(args.outline)
        size, abstract = read_abstract(args.abstract)
        layout = read_def(args.def_file)
        layout["macros"] = read_components(layout["COMPONENTS"], args.def_file)
        layout["PINS"] = read_pins(layout["PINS"], args.def_file)
        layout["BLOCKAGES"] = read_blockages(layout["BLOCKAGES"], args.def_file)
        summary, failures = compare(layout, outline, size, abstract)
    except (FootprintError, OSError) as error:
        print(f"check_footprint: FAIL: {error}")
        return 1

    print(f"Footprint of {args.def_file} against release 1.0 ({args.abstract}, {args.outline}), um")
    for label, text in summary:
        print(f"{label:<14}{text}")
    for failure in failures:
        print(f"check_footprint: FAIL: {failure}")
    if failures:
        return 1
    print("check_footprint: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
