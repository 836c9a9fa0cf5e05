import argparse
import os
import sys

import klayout.db as db

# GDS layers of the metals, with pin shapes on datatype 16 and drawn metal on 20
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def read_layout(def_file, lef_files, technology_file):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1                # LEF geometry for every macro, black boxes included
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


# Every cell that a GDS shares by name with the layout, and that no earlier GDS has filled, is emptied and
# marked as a ghost, which a read always fills. Cells inside other cells count too: the kit's GDS uses some
# cells (inv_2, nand2_2) inside others, and these would otherwise keep their LEF geometry. A cell that an
# earlier GDS filled is skipped, so that a partition's standard cells stay the kit's.
def merge_gds(layout, path, top, filled):
    library = db.Layout()
    library.read(path)
    replaced = []
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index() or cell.name in filled:
            continue
        target.clear()
        target.ghost_cell = True
        replaced.append(cell.name)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, options)
    unfilled = [name for name in replaced if layout.cell(name).is_empty()]
    if unfilled:
        sys.exit(f"ERROR: {path} left {unfilled[:5]} empty")
    return {cell.name for cell in library.each_cell()}


# Every pin shape gets drawn metal under it, or the wires of the level above can stop short of it.
def copy_pins_to_drawing(layout, cell):
    copied = 0
    for number in METAL_LAYERS.values():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        for shape in cell.shapes(pin_layer).each():
            if shape.is_text():
                continue
            cell.shapes(drawing_layer).insert(shape)
            copied += 1
    return copied


# Smallest hole in each metal, in um2, from the kit's rules m1.7 to m5.7
HOLE_AREAS = {"met1": 0.14, "met2": 0.14, "met3": 0.2, "met4": 0.2, "met5": 0.14}


# The router can close a loop of one net around a hole smaller than the kit allows, as where a patch joins two
# parallel wires next to a via. A hole in the merged metal of the whole layout is bounded by one net, so it is
# filled with that metal in the top cell. The layout is merged hierarchically, as the kit's deck does.
def fill_small_holes(layout, cell):
    store = db.DeepShapeStore()
    filled = 0
    for name, area in HOLE_AREAS.items():
        layer = layout.find_layer(METAL_LAYERS[name], DRAWING_DATATYPE)
        if layer is None:
            continue
        limit = area / (layout.dbu * layout.dbu)
        metal = db.Region(cell.begin_shapes_rec(layer), store)
        for polygon in metal.merged().holes().with_area(0, limit, False).each():
            cell.shapes(layer).insert(polygon)
            filled += 1
    return filled


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layout of every cell.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = read_layout(arguments.def_file, arguments.lef, arguments.lyt)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"ERROR: no cell {arguments.top} in {arguments.def_file}")

    # CELL LAYOUTS
    known = set()
    for path in arguments.gds:
        known |= merge_gds(layout, path, top, known)

    # CELLS WITHOUT A LAYOUT
    # A cell that no GDS holds keeps the geometry of its LEF: the design itself and the black boxes.
    black_boxes = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in known or cell.name.startswith("VIA_"):
            continue
        black_boxes.append(cell)
    for cell in [top] + black_boxes:
        print(f"gds: {cell.name}: {copy_pins_to_drawing(layout, cell)} pin shapes copied to drawn metal")

    print(f"gds: {top.name}: {fill_small_holes(layout, top)} holes under the kit's least area filled")

    renamed = [layout.cell(index).name for index in top.called_cells() if "$" in layout.cell(index).name]
    if renamed:
        sys.exit(f"ERROR: {len(renamed)} cells renamed while merging, the first: {renamed[:5]}")

    # MERGED LAYOUT
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(arguments.output, save)
    print(f"gds: wrote {arguments.output}: {len(top.called_cells())} cells below {top.name}, "
          f"black boxes {[cell.name for cell in black_boxes] or 'none'}")


if __name__ == "__main__":
    main()
