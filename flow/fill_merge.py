# =============================================================================
# fill_merge.py
# Fill shapes merged into the chip GDS
# =============================================================================

import sys

import klayout.db as db

filler = 22

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()

for name in fill_files.split():
    fill = db.Layout()
    fill.read(name)
    fill_top = fill.cell(top.name)
    if fill_top is None:
        print(f"FILL-ERROR: {name} has no cell {top.name}")
        sys.exit(1)
    found = 0

    # Only the fill's own cells: the design's cells in a fill run's output
    # are the input's, whose shapes the chip already holds
    design_cells = [cell.cell_index() for cell in fill.each_cell()
                    if cell.name != top.name and layout.has_cell(cell.name)]
    for index in fill.layer_indexes():
        info = fill.get_info(index)
        if info.datatype != filler:
            continue
        shapes_in = fill_top.begin_shapes_rec(index)
        shapes_in.unselect_cells(design_cells)
        shapes = db.Region(shapes_in)
        shapes.transform(db.ICplxTrans(fill.dbu / layout.dbu))
        top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
        found += shapes.count()
        print(f"FILL: {shapes.count()} shapes on {info.layer}/{info.datatype} from {name}")
    if found == 0:
        print(f"FILL-ERROR: {name} holds no fill")
        sys.exit(1)

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output_file, save)
