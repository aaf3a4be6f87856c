# ============================================================================
# gds.py : final GDS from the DEF and the kit's layouts
# ============================================================================
import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_masters = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# Placeholder cells inside the SRAM layouts, empty by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")

# Metal layers and their drawing, pin and text datatypes in the kit
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
drawing, pin, text = 0, 2, 25

lef_files = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
             os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram_dir, "lef", name + ".lef") for name in sram_masters]
gds_files = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram_dir, "gds", name + ".gds") for name in sram_masters]


def fail(message):
    print("gds: " + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------
# Paths are given in full, since the technology file would take them from
# the DEF's folder and drop the vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail("no top cell in " + def_file)

# ----------------------------------------------------------------------------
# Every placed cell must bring its layout
# ----------------------------------------------------------------------------
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() and not allowed_empty.match(cell.name):
        empty.append(cell.name)
if empty:
    fail("cells without layout: " + " ".join(sorted(empty)[:20]))

# ----------------------------------------------------------------------------
# Block pins on the pin datatype
# ----------------------------------------------------------------------------
# The pins' shapes are copied from the drawing datatype under each pin
# label of the top cell, so that they stand on the pin datatype too.
copied = 0
for name, number in metal_layers.items():
    drawn = layout.find_layer(number, drawing)
    labels = layout.find_layer(number, text)
    if drawn is None or labels is None:
        continue
    pins = layout.layer(number, pin)
    shapes = pya.Region(top.begin_shapes_rec(drawn))
    for label in top.shapes(labels).each():
        if not label.is_text():
            continue
        point = label.text.trans.disp
        marker = pya.Region(pya.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
        under = shapes.interacting(marker)
        existing = pya.Region(top.shapes(pins)).interacting(marker)
        if under.is_empty() or not existing.is_empty():
            continue
        top.shapes(pins).insert(under)
        copied += 1
print("gds: %d pin shapes copied to the pin datatype" % copied)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
layout.write(gds_file)
print("gds: wrote %s, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
