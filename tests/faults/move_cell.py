# =============================================================================
# move_cell.py
# Deliberate test fault: one standard cell moved by a site
# =============================================================================
"""usage: klayout -zz -r move_cell.py -rd input_file=CHIP.gds -rd output_file=OUT.gds

This is a planted fault for testing the mask comparison, never a design
change. It writes a copy of the chip GDS in which the lowest logic cell
placed in the top cell is moved right by one site (0.48 um), which changes
the base layers under it.
"""

import klayout.db as db

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()

# Pad cells of the same library have capitals in their names
logic = [inst for inst in top.each_inst()
         if inst.cell.name.startswith("sg13g2_") and inst.cell.name[7:].islower()
         and not inst.cell.name.startswith(("sg13g2_fill", "sg13g2_decap")) and inst.size() == 1]
inst = min(logic, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
site = round(0.48 / layout.dbu)
before = inst.trans.disp
inst.transform(db.Trans(site, 0))
print(f"FAULT: {inst.cell.name} moved from {before} to {inst.trans.disp} (dbu)")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output_file, save)
