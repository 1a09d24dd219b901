#!/usr/bin/env python3
"""Compare two GDS layouts of the block layer by layer, for a change in metal.

The routing of both lies in the top cell, as shapes and as instances of via cells; the standard
cells and macros are instances of their own layouts. A layer counts as changed where the top cell's
shapes on it differ (by XOR), or where an instance of a via cell that draws on it was added or
removed. Every instance of another cell must stand in both layouts with the same transformation,
and only the routing layers (li1 and its contacts up to met5) may change, or the check fails.
"""

import argparse
import collections
import sys

import klayout.db as db

# sky130 layer numbers of the routing stack and what lies below it
LAYERS = {
    (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1", (67, 44): "mcon",
    (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2",
    (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5",
}
# the routing stack: wires and vias, from the cells' li1 pins up
METAL_LAYERS = {"li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}


def layer_name(info):
    name = LAYERS.get((info.layer, info.datatype))
    if name:
        return name
    for (number, _), base in LAYERS.items():
        if number == info.layer and base in METAL_LAYERS and base not in ("mcon",) and not base.startswith("via"):
            # pins (16) and labels (5) of a metal layer
            return f"{base}.{info.datatype}"
    return f"{info.layer}/{info.datatype}"


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"compare: {path} has {len(top)} top cells")
    return layout, top[0]


def top_shapes(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(top.shapes(index))
        if not region.is_empty():
            shapes[layer_name(layout.get_info(index))] = region
    return shapes


def cell_layers(layout, cell):
    names = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            names.add(layer_name(layout.get_info(index)))
    return names


def instances(layout, top):
    placed = collections.Counter()
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        placed[(cell.name, str(inst.trans if not inst.is_complex() else inst.dcplx_trans))] += inst.size()
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS of the layout that the change starts from")
    parser.add_argument("changed", help="GDS of the changed layout")
    args = parser.parse_args()

    start, start_top = read(args.start)
    changed, changed_top = read(args.changed)

    changed_layers = collections.Counter()
    start_shapes = top_shapes(start, start_top)
    new_shapes = top_shapes(changed, changed_top)
    for name in sorted(set(start_shapes) | set(new_shapes)):
        a = start_shapes.get(name, db.Region())
        b = new_shapes.get(name, db.Region())
        difference = (a ^ b).count()
        if difference:
            changed_layers[name] += difference

    start_placed = instances(start, start_top)
    new_placed = instances(changed, changed_top)
    cells_changed = collections.Counter()
    vias_changed = 0
    for key in set(start_placed) | set(new_placed):
        delta = abs(start_placed[key] - new_placed[key])
        if not delta:
            continue
        name = key[0]
        layout = changed if new_placed[key] else start
        cell = layout.cell(name)
        drawn = cell_layers(layout, cell)
        if drawn and drawn <= METAL_LAYERS | {f"{m}.{d}" for m in METAL_LAYERS for d in (5, 16)}:
            vias_changed += delta
            for layer in drawn:
                changed_layers[layer] += delta
        else:
            cells_changed[name] += delta

    print(f"compare: {args.start} against {args.changed}")
    for name in sorted(changed_layers):
        print(f"compare: layer {name} changed, {changed_layers[name]} shapes or via instances")
    print(f"compare: {vias_changed} via instances added or removed, "
          f"{sum(cells_changed.values())} other instances added, removed or moved")
    for name, count in sorted(cells_changed.items())[:10]:
        print(f"compare: instance of {name} differs ({count})")
    below = sorted(name for name in changed_layers if name.split(".")[0] not in METAL_LAYERS)
    if cells_changed or below:
        print(f"FAIL compare: the base layers differ ({sum(cells_changed.values())} instances, layers {below})")
        return 1
    if not changed_layers:
        print("FAIL compare: no layer changed")
        return 1
    print("PASS compare: only routing layers changed: " + ", ".join(sorted(changed_layers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
