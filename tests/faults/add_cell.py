# =============================================================================
# add_cell.py
# Deliberate test fault: one standard cell added
# =============================================================================
"""usage: klayout -zz -r add_cell.py -rd input_file=CHIP.gds -rd output_file=OUT.gds

This is a planted fault for testing the mask comparison, never a design
change. It writes a copy of the chip GDS with one more sg13g2_inv_1 placed
in the top cell, at the first spot right of the die centre, row by row
upwards, where no drawn shape of its layers lies within 1 um, which adds
its base layers there.
"""

import klayout.db as db

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
cell = layout.cell("sg13g2_inv_1")
if cell is None:
    raise SystemExit("FAULT-ERROR: the GDS holds no sg13g2_inv_1")

# Drawn layers only, since the boundary layer of the top cell covers the die
layers = [index for index in layout.layer_indexes()
          if not cell.bbox(index).empty() and layout.get_info(index).datatype == 0]
margin = round(1.0 / layout.dbu)
step = round(10.0 / layout.dbu)
die = top.bbox()
centre = die.center()


def clear(box):
    return all(top.begin_shapes_rec_touching(index, box).at_end() for index in layers)


spot = None
for y in range(centre.y, die.top - cell.bbox().height(), step):
    for x in range(centre.x, die.right - cell.bbox().width(), step):
        if clear(cell.bbox().moved(x, y).enlarged(margin, margin)):
            spot = db.Trans(x, y)
            break
    if spot:
        break
if spot is None:
    raise SystemExit("FAULT-ERROR: no clear spot for sg13g2_inv_1")

top.insert(db.CellInstArray(cell.cell_index(), spot))
names = [f"{info.layer}/{info.datatype}" for info in
         sorted((layout.get_info(index) for index in layers), key=lambda info: info.layer)]
print(f"FAULT: sg13g2_inv_1 added at {spot.disp} (dbu) on layers {' '.join(names)}")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output_file, save)
