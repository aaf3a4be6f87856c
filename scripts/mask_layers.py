#!/usr/bin/env python3
# ==============================================================================
# mask_layers.py : GDS layers that differ between two layouts
# ==============================================================================
"""Write the list of GDS layers whose shapes differ between two layouts.

Every cell of both files is compared layer by layer as a sorted list of its
shapes, and the top cells' instances as a sorted list of cell and placement.
A layer differs where any cell that the top uses holds other shapes on it,
so two drawings of the same region in other pieces count as a difference.
The list gives no verdict. The script fails only when a file cannot be read,
has no single top cell, or a layer that differs has no name in the layer
table.

Usage: mask_layers.py BEFORE.gds AFTER.gds --names LAYERS.lyp --out LIST.txt
"""
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


def layer_names(path):
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, flags=re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source and name.group(1):
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def shapes_by_layer(layout, top):
    """Sorted shapes of each used cell on each layer, and the top's instances."""
    content = defaultdict(dict)
    used = [top.cell_index()] + list(top.called_cells())
    for index in used:
        cell = layout.cell(index)
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            shapes = sorted(str(shape) for shape in cell.shapes(layer_index).each())
            if shapes:
                content[(info.layer, info.datatype)][cell.name] = shapes
    instances = defaultdict(int)
    for inst in top.each_inst():
        instances[(layout.cell(inst.cell_index).name, str(inst.dcplx_trans))] += 1
    return content, instances


def cell_layers(layout, name):
    """Layers that a cell and the cells it calls draw on."""
    cell = layout.cell(name)
    layers = set()
    for index in [cell.cell_index()] + list(cell.called_cells()):
        for layer_index in layout.layer_indexes():
            if not layout.cell(index).shapes(layer_index).is_empty():
                info = layout.get_info(layer_index)
                layers.add((info.layer, info.datatype))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        names = layer_names(arguments.names)
        before, before_top = read_layout(arguments.before)
        after, after_top = read_layout(arguments.after)
    except (OSError, ValueError) as error:
        print(f"mask_layers: FAIL: {error}")
        return 1

    before_content, before_instances = shapes_by_layer(before, before_top)
    after_content, after_instances = shapes_by_layer(after, after_top)
    # Instances placed in one top and not the other, such as the via cells
    # of the router, change every layer their cells draw on.
    moved = defaultdict(set)
    for key in set(before_instances) | set(after_instances):
        if before_instances.get(key, 0) != after_instances.get(key, 0):
            name = key[0]
            layout = after if after.has_cell(name) else before
            for layer in cell_layers(layout, name):
                moved[layer].add(name)

    rows = []
    for layer in sorted(set(before_content) | set(after_content) | set(moved)):
        first = before_content.get(layer, {})
        second = after_content.get(layer, {})
        cells = sorted({name for name in set(first) | set(second) if first.get(name) != second.get(name)}
                       | {f"placements of {name}" for name in moved.get(layer, set())})
        count_before = sum(len(shapes) for shapes in first.values())
        count_after = sum(len(shapes) for shapes in second.values())
        if cells and layer not in names:
            print(f"mask_layers: FAIL: layer {layer[0]}/{layer[1]} differs and has no name in {arguments.names}")
            return 1
        rows.append((names.get(layer, "unnamed"), f"{layer[0]}/{layer[1]}", "differs" if cells else "same",
                     count_before, count_after, ", ".join(cells[:3]) + (" ..." if len(cells) > 3 else "")))

    with open(arguments.out, "w") as handle:
        handle.write(f"# GDS layers of {arguments.after} against {arguments.before}, written by scripts/mask_layers.py\n")
        handle.write(f"# top cell instances: {sum(before_instances.values())} and {sum(after_instances.values())}, "
                     f"{sum(1 for key in moved.values() for _ in key)} layer and cell pairs changed by placements\n")
        handle.write(f"{'layer':<22} {'gds':<8} {'state':<8} {'shapes before':>14} {'shapes after':>13}  cells\n")
        for row in rows:
            handle.write(f"{row[0]:<22} {row[1]:<8} {row[2]:<8} {row[3]:>14} {row[4]:>13}  {row[5]}\n")
    differing = [row[0] for row in rows if row[2] == "differs"]
    print(f"mask_layers: {len(differing)} of {len(rows)} layers differ: {', '.join(differing) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
