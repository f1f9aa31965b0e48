# =============================================================================
# add_shape.py
# Deliberate test fault: one rectangle added on one layer
# =============================================================================
"""usage: klayout -zz -r add_shape.py -rd input_file=CHIP.gds -rd output_file=OUT.gds
              -rd layer=LAYER/DATATYPE

This is a planted fault for testing the mask comparison, never a design
change. It writes a copy of the chip GDS with a 1 x 1 um rectangle added to
the top cell on the given layer (30/0 for Metal3, 126/0 for TopMetal1), at
the first spot right of the die centre where that layer is clear.
"""

import klayout.db as db

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
number, datatype = (int(part) for part in layer.split("/"))
index = layout.layer(number, datatype)

size = round(1.0 / layout.dbu)
step = round(10.0 / layout.dbu)
centre = top.bbox().center()
box = db.Box(centre.x, centre.y, centre.x + size, centre.y + size)
while not top.begin_shapes_rec_touching(index, box.enlarged(size, size)).at_end():
    box = box.moved(step, 0)
    if not top.bbox().contains(box.p2):
        raise SystemExit(f"FAULT-ERROR: no clear spot on {layer}")
top.shapes(index).insert(box)
print(f"FAULT: rectangle {box} (dbu) added on {layer}")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output_file, save)
