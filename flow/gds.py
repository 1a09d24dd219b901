"""Stream the routed DEF to GDS, with the layouts of the cells and macros merged in."""

import argparse
import os
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", default="harpy_tfm")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # absolute LEF paths, because the technology's own are taken from the DEF's
    # folder and a missing LEF costs the vias with only a warning
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    # placement blockages and regions have no mask layer
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def merge_cell_layouts(layout, gds_files, top_name):
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: no cell {top_name} in the DEF")
    # the LEF abstracts of the cells are dropped, the kit's layouts take their place
    abstracts = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_"):
            abstracts.add(cell.name)
            cell.clear()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds_files:
        layout.read(path, options)
    empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
    if empty:
        sys.exit("gds: no layout for " + ", ".join(empty))
    return len(abstracts)


def copy_pins_to_drawing(layout, top_name):
    # pin shapes come on datatype 16 only, and the routing above would stop
    # short of them, so the top's pins are drawn on datatype 20 as well
    top = layout.cell(top_name)
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 16 or top.shapes(index).is_empty():
            continue
        drawing = layout.layer(info.layer, 20)
        for shape in top.shapes(index).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    return copied


def main():
    args = parse_args()
    layout = read_def(args)
    cells = merge_cell_layouts(layout, args.gds, args.top)
    pins = copy_pins_to_drawing(layout, args.top)
    fills = [
        layout.get_info(index)
        for index in layout.layer_indexes()
        if layout.get_info(index).datatype == 28 and not layout.cell(args.top).shapes(index).is_empty()
    ]
    if fills:
        sys.exit("gds: metal fill shapes on " + ", ".join(str(info) for info in fills) + ", which no rule maps")
    for cell in layout.top_cells():
        if cell.name != args.top:
            layout.prune_cell(cell.cell_index(), -1)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    # no time stamps, so that the same layout gives the same file
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out}, {cells} cell layouts merged, {pins} pin shapes copied to datatype 20")


if __name__ == "__main__":
    main()
