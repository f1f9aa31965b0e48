# =============================================================================
# fill_layout.py
# Small die with an SRAM and pads for the fill test
# =============================================================================

import os

import klayout.db as db

ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Cell, origin in um and rotation in quarter turns. The SRAM stands in the
# open, as the chip's do, and one pad and a corner sit on the die's edge.
placements = [
    (sram, 180.0, 420.0, 0),
    ("sg13g2_IOPadIn", 600.0, 140.0, 0),
    ("sg13g2_Corner", 140.0, 140.0, 0),
]

layout = db.Layout()
for path in (f"{ref}/sg13g2_sram/gds/{sram}.gds", f"{ref}/sg13g2_io/gds/sg13g2_io.gds"):
    layout.read(path)
top = layout.create_cell("fill_test")
for name, x, y, rotation in placements:
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"FILL-TEST-ERROR: no cell {name} in the kit's layouts")
    trans = db.DCplxTrans(1.0, 90.0 * rotation, False, x, y)
    top.insert(db.DCellInstArray(cell.cell_index(), trans))

# The seal ring's shapes go into the top cell, as in the chip's GDS
seal = db.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_top.flatten(-1, True)
for index in seal.layer_indexes():
    top.shapes(layout.layer(seal.get_info(index))).insert(seal_top.shapes(index))

# Only the top cell and what it places are kept
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"FILL-TEST: {top.name}, {len(placements)} instances, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")
