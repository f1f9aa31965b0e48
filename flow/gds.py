# =============================================================================
# gds.py
# Chip GDS from the final DEF and kit layouts
# =============================================================================

import os
import sys

import klayout.db as db

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
ref = os.path.join(kit, "libs.ref")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

lef_files = [
    f"{ref}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{ref}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{ref}/sg13g2_io/lef/sg13g2_io.lef",
    f"{ref}/sg13g2_sram/lef/{sram}.lef",
]
layout_files = [
    f"{ref}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{ref}/sg13g2_io/gds/sg13g2_io.gds",
    f"{ref}/sg13g2_sram/gds/{sram}.gds",
]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Every cell is taken from the kit's GDS, never drawn from its LEF view
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = layout_files
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The SRAM's layout holds empty bit-cell stubs, so only the cells that the
# design places itself are held to have a layout
placed = {layout.cell(index).name for index in top.each_child_cell()}
empty = [name for name in placed if layout.cell(name).is_empty()]
if empty:
    print(f"GDS-ERROR: cells without layout: {', '.join(sorted(empty)[:10])}")
    sys.exit(1)

# -----------------------------------------------------------------------------
# Seal ring
# -----------------------------------------------------------------------------

# The ring's shapes go into the design's own top cell, with no cell above it
seal = db.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_top.flatten(-1, True)
for index in seal.layer_indexes():
    info = seal.get_info(index)
    target = layout.layer(info)
    top.shapes(target).insert(seal_top.shapes(index))

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)

box = top.dbbox()
print(f"GDS: top cell {top.name}, {layout.cells()} cells, "
      f"{box.width():.2f} x {box.height():.2f} um")
