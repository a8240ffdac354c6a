#!/usr/bin/env python3
"""Which layers of a block's GDS a change touched, and whether the base layers stayed.

usage: compare_gds.py START.gds CHANGED.gds TOP REPORT

The top cell's placements of cells that hold more than wiring must be the same (cell, place and
orientation), and every cell drawn below the top too, so the transistors and their contacts are
unchanged. The wiring layers (local interconnect, metal 1 to 5, the contacts and vias between
them, their pins and labels) are compared flat, by the area of the XOR of their merged shapes,
vias placed as cells included; where they differ, the whole layer, cells' shapes included, is
compared there too. The run fails if a placement or a cell below the top differs.
"""
import sys

import klayout.db as db

# sky130 GDS layer numbers
NAMES = {
    (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1", (67, 44): "mcon", (67, 16): "li1.pin",
    (68, 20): "met1", (68, 44): "via", (68, 16): "met1.pin", (68, 5): "met1.label",
    (69, 20): "met2", (69, 44): "via2", (69, 16): "met2.pin", (69, 5): "met2.label",
    (70, 20): "met3", (70, 44): "via3", (70, 16): "met3.pin", (70, 5): "met3.label",
    (71, 20): "met4", (71, 44): "via4", (71, 16): "met4.pin", (71, 5): "met4.label",
    (72, 20): "met5", (72, 16): "met5.pin", (72, 5): "met5.label",
}
WIRING = {67, 68, 69, 70, 71, 72}


def wiring_cells(layout):
    """Cells whose shapes, with those below them, lie on wiring layers alone: the vias."""
    found = set()
    for cell in layout.each_cell():
        layers = [layout.get_info(index).layer for index in layout.layer_indexes()
                  if not cell.begin_shapes_rec(index).at_end()]
        if layers and all(layer in WIRING for layer in layers):
            found.add(cell.cell_index())
    return found


def placements(layout, top, skip):
    found = {}
    for instance in top.each_inst():
        if instance.cell_index in skip:
            continue
        key = (layout.cell(instance.cell_index).name, str(instance.dcplx_trans))
        found[key] = found.get(key, 0) + 1
    return found


def cell_shapes(layout, cell):
    shapes = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for shape in cell.shapes(layer_index).each():
            shapes.append((info.layer, info.datatype, str(shape)))
    return sorted(shapes)


def main():
    start_file, changed_file, top_name, report_file = sys.argv[1:5]
    layouts = []
    for path in (start_file, changed_file):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"compare_gds: no cell {top_name} in {path}")
        layouts.append((layout, top))
    (start, start_top), (changed, changed_top) = layouts

    faults = []
    lines = [f"GDS comparison of {changed_file} with {start_file}, cell {top_name}", ""]

    # BASE LAYERS
    start_wiring = wiring_cells(start)
    changed_wiring = wiring_cells(changed)
    start_places = placements(start, start_top, start_wiring)
    changed_places = placements(changed, changed_top, changed_wiring)
    missing = sum(count for key, count in start_places.items() if changed_places.get(key, 0) < count)
    added = sum(count for key, count in changed_places.items() if start_places.get(key, 0) < count)
    lines.append(f"cell placements: {sum(start_places.values())} in the start, {missing} missing or moved, "
                 f"{added} new or moved ({len(start_wiring)} via cells aside)")
    if missing or added:
        faults.append(f"{missing + added} placements differ")

    start_cells = {cell.name: cell for cell in start.each_cell()
                   if cell.name != top_name and cell.cell_index() not in start_wiring}
    changed_cells = {cell.name: cell for cell in changed.each_cell()
                     if cell.name != top_name and cell.cell_index() not in changed_wiring}
    differing = []
    for name in sorted(set(start_cells) | set(changed_cells)):
        if name not in start_cells or name not in changed_cells:
            differing.append(name)
        elif cell_shapes(start, start_cells[name]) != cell_shapes(changed, changed_cells[name]):
            differing.append(name)
    lines.append(f"cells below the top: {len(start_cells)} in the start, {len(differing)} differ"
                 + (f" (first {differing[0]})" if differing else ""))
    if differing:
        faults.append(f"{len(differing)} cells below the top differ")

    # WIRING LAYERS
    lines.append("")
    lines.append(f"{'layer':<12} {'wiring XOR':>12} {'layer XOR':>12}  changed (um2)")
    keys = set()
    for layout, top in layouts:
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.layer in WIRING and not top.begin_shapes_rec(layer_index).at_end():
                keys.add((info.layer, info.datatype))
    changed_layers = []
    wiring = {False: start_wiring, True: changed_wiring}
    for key in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
                continue
            # Shapes inside the placed cells are equal once the placements are, so only the top
            # cell's own shapes and its vias are taken.
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells([top.cell_index()] + sorted(wiring[layout is changed]))
            regions.append(db.Region(shapes))
        xor = regions[0] ^ regions[1]
        difference = xor.area() * start.dbu * start.dbu
        # Where the wiring changed, the same layer drawn inside the placed cells may already cover
        # it (a contact's landing pad on a cell's pin), so the whole layer is compared there.
        full = 0.0
        if difference > 0:
            drawn = []
            for layout, top in layouts:
                index = layout.find_layer(key[0], key[1])
                region = db.Region()
                for polygon in xor.each_merged():
                    box = polygon.bbox().enlarged(1000, 1000)
                    region.insert(top.begin_shapes_rec_touching(index, db.Box(box)))
                drawn.append(region)
            full = ((drawn[0] ^ drawn[1]) & xor).area() * start.dbu * start.dbu
        name = NAMES.get(key, f"{key[0]}/{key[1]}")
        lines.append(f"{name:<12} {difference:>12.3f} {full:>12.3f}  {'yes' if full > 0 else 'no'}")
        if full > 0:
            changed_layers.append(name)

    lines.append("")
    lines.append("changed layers: " + (", ".join(changed_layers) if changed_layers else "none"))
    lines.append("FAILED: " + "; ".join(faults) if faults else "PASSED: the base layers are unchanged")
    with open(report_file, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
