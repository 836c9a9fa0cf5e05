import argparse
from collections import Counter

import klayout.db as db

# sky130 drawing and via layers by GDS number
LAYER_NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1", (67, 44): "mcon",
    (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2", (70, 20): "met3", (70, 44): "via3",
    (71, 20): "met4", (71, 44): "via4", (72, 20): "met5",
}


def layer_name(layout, index):
    info = layout.get_info(index)
    return LAYER_NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--top", required=True)
    parser.add_argument("--picture", help="PNG of the changed shapes, drawn over the top cell's placed cells")
    args = parser.parse_args()

    base = db.Layout()
    base.read(args.base)
    patched = db.Layout()
    patched.read(args.patched)
    base_top = base.cell(args.top)
    patched_top = patched.cell(args.top)
    if base_top is None or patched_top is None:
        raise SystemExit(f"ERROR: no cell {args.top} in both layouts")

    # Shapes drawn in the top cell itself
    changed = Counter()
    drawing = db.Layout()
    drawing.dbu = patched.dbu
    canvas = drawing.create_cell("changes")
    changed_shapes = db.Region()
    names = {layer_name(base, index): index for index in base.layer_indexes()}
    patched_names = {layer_name(patched, index): index for index in patched.layer_indexes()}
    for name in sorted(set(names) | set(patched_names)):
        before = db.Region(base_top.shapes(names[name])) if name in names else db.Region()
        after = db.Region(patched_top.shapes(patched_names[name])) if name in patched_names else db.Region()
        difference = before ^ after
        if not difference.is_empty():
            changed[name] += difference.count()
            canvas.shapes(drawing.layer(db.LayerInfo(name))).insert(difference)
            changed_shapes += difference

    # Cells and vias placed in the top cell, by the layers that each one draws
    def placements(cell):
        return Counter((instance.cell.name, str(instance.trans)) for instance in cell.each_inst())

    before = placements(base_top)
    after = placements(patched_top)
    moved = (before - after) + (after - before)
    for (name, _), count in moved.items():
        layout = patched if patched.cell(name) else base
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                changed[layer_name(layout, index)] += count

    if args.picture:
        draw(patched_top, drawing, canvas, changed_shapes, args.picture)

    print(f"placements removed {sum((before - after).values())}, added {sum((after - before).values())}")
    print("by cell: " + ", ".join(f"{name} {count}" for name, count in
                                  sorted(Counter(name for (name, _) in moved.elements()).items())))
    for name in sorted(changed):
        print(f"changed {name}: {changed[name]}")
    unchanged = sorted((set(names) | set(patched_names)) - set(changed))
    print("unchanged: " + ", ".join(unchanged))


def draw(top, drawing, canvas, changed_shapes, output):
    """The changed shapes over the outlines of the top's cells around them."""
    import klayout.lay as lay

    if changed_shapes.is_empty():
        raise SystemExit("ERROR: nothing changed, so there is nothing to draw")
    area = changed_shapes.bbox().enlarged(20000, 20000)
    outlines = drawing.layer(db.LayerInfo("cells"))
    for instance in top.each_inst():
        box = instance.bbox()
        if box.overlaps(area) and not instance.cell.name.startswith("VIA"):
            canvas.shapes(outlines).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    index = view.show_layout(drawing, False)
    view.clear_layers()
    colors = {"cells": 0x505050, "li1": 0xffa040, "met1": 0x4080ff, "met2": 0xff40ff, "met3": 0x40ffc0}
    for layer_index in drawing.layer_indexes():
        name = drawing.get_info(layer_index).name
        properties = lay.LayerProperties()
        properties.source = f"{name}@{index + 1}"
        properties.fill_color = colors.get(name, 0xffff00)
        properties.frame_color = colors.get(name, 0xffff00)
        properties.dither_pattern = 1 if name == "cells" else 0
        properties.width = 1 if name == "cells" else 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(area.left * drawing.dbu, area.bottom * drawing.dbu, area.right * drawing.dbu,
                          area.top * drawing.dbu))
    view.save_image(output, 1400, 1400)


if __name__ == "__main__":
    main()
