# =============================================================================
# metal_fill.py
# Metal fill of one layer at the fill spacing
# =============================================================================

import sys

import klayout.db as db

# The kit's metal fill keeps 2 um between its squares, which left the routed
# hub windows at 21% against the 25% of rules M2Fil.h to M5Fil.h. This fill
# puts 1 um squares at the 0.42 um fill spacing (50% where the layer is free,
# below the 75% ceiling of the same rules) and writes the squares alone, so
# that the five layers run side by side and are merged afterwards.
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
drawing   = 0
pin       = 2
filler    = 22
no_fill   = 23
slit      = 24
trans     = (26, 0)
edge_seal = (39, 0)
no_filler = (160, 0)

square      = 1.0
spacing     = 0.42
trans_space = 1.0

if layer not in metal_layers:
    print(f"FILL-ERROR: {layer} is not a metal fill layer")
    sys.exit(1)
number = metal_layers[layer]

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def region(pair):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    shapes = db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    return shapes


def micron(value):
    return int(round(value / dbu))


# -----------------------------------------------------------------------------
# Squares, tile by tile
# -----------------------------------------------------------------------------

# The free area of a whole layer is one polygon with millions of holes, which
# the fill takes hours over. Tiles keep each piece small, and one grid from
# the origin keeps squares of neighbouring tiles at the fill spacing.
inside = region(edge_seal).holes()
if inside.is_empty():
    print("FILL-ERROR: no area inside a seal ring")
    sys.exit(1)

side = micron(square)
pitch = micron(square + spacing)
tile = 250 * pitch
margin = micron(trans_space + spacing)
cell = layout.create_cell(f"{layer}_fill_square")
cell.shapes(layout.layer(number, filler)).insert(db.Box(0, 0, side, side))
holder = layout.create_cell(f"{layer}_fill")

blocking = [((number, drawing), spacing), ((number, pin), spacing), ((number, filler), spacing),
            (trans, trans_space), (no_filler, 0.0), ((number, no_fill), 0.0), ((number, slit), 0.0)]
blocking = [(layout.find_layer(*pair), micron(space)) for pair, space in blocking]
blocking = [(index, space) for index, space in blocking if index is not None]

area = inside.bbox()
for x in range(area.left - area.left % tile, area.right, tile):
    for y in range(area.bottom - area.bottom % tile, area.top, tile):
        box = db.Box(x, y, x + tile, y + tile)
        room = inside & db.Region(box)
        if room.is_empty():
            continue
        reach = box.enlarged(margin, margin)
        for index, space in blocking:
            taken = db.Region(top.begin_shapes_rec_touching(index, reach))
            if not taken.is_empty():
                room -= taken.sized(space) if space else taken
        if not room.is_empty():
            holder.fill_region(room, cell.cell_index(), db.Box(0, 0, side, side),
                               db.Vector(pitch, 0), db.Vector(0, pitch), db.Point(0, 0),
                               None, db.Vector(0, 0), None)

# The squares stay as the fill tool's arrays of one square cell, which keeps
# the GDS small. Only the holder cell and its square go into the output.
squares = sum(inst.cell_inst.size() for inst in holder.each_inst())
if squares == 0:
    print(f"FILL-ERROR: no room for {layer} fill")
    sys.exit(1)

output = db.Layout()
output.dbu = dbu
output_top = output.create_cell(top.name)
output_holder = output.create_cell(holder.name)
output_holder.copy_tree(holder)
output_top.insert(db.CellInstArray(output_holder.cell_index(), db.Trans()))
output.write(output_file)
area = squares * side * side * dbu * dbu
print(f"FILL: {layer} {squares} squares in {holder.child_instances()} arrays, {area / 1e6:.3f} mm2")
