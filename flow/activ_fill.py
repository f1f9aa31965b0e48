# =============================================================================
# activ_fill.py
# Cut-down input for the kit's Activ and GatPoly fill
# =============================================================================

import json
import os

import klayout.db as db

# Read flat, the whole chip made the kit's Activ and GatPoly fill take 30 GB
# and more than half an hour, mostly in the SRAM bit cells. Its input is
# therefore cut down to the layers that its rules read, with every macro and
# pad replaced by a no-fill box. Only the fill that comes back is merged.
front_layers = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0),
                (28, 0), (31, 0), (39, 0), (46, 21), (1, 22), (5, 22)]
no_fill_layers = [(1, 23), (5, 23)]
blocked_prefixes = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler",
                    "bondpad")

# The fill keeps its spacing only from shapes that it sees, so each no-fill
# box reaches past its cell's outline by the widest filler spacing of the
# kit's rules. A cell's own shapes lie inside its outline, so no fill comes
# closer to them than any of these rules allows.
spacing_rules = ("AFil_c", "AFil_c1", "AFil_d", "AFil_e", "AFil_i", "GFil_d", "GFil_e", "GFil_f")
rules_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2",
                          "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")


def reduce(input_file, output_file):
    rules = json.load(open(rules_file))["drc_rules"]
    keep_out_um = max(float(rules[name]) for name in spacing_rules)
    layout = db.Layout()
    layout.read(input_file)
    top = layout.top_cell()
    keep_out = int(round(keep_out_um / layout.dbu))
    no_fill = [layout.layer(*pair) for pair in no_fill_layers]
    boxes = 0
    blocked = set()
    for inst in list(top.each_inst()):
        if inst.cell.name.startswith(blocked_prefixes):
            for index in no_fill:
                top.shapes(index).insert(inst.bbox().enlarged(keep_out, keep_out))
            blocked.add(inst.cell_index)
            inst.delete()
            boxes += 1
    for index in blocked:
        layout.prune_cell(index, -1)
    keep = {layout.find_layer(*pair) for pair in front_layers + no_fill_layers}
    for index in layout.layer_indexes():
        if index not in keep:
            layout.clear_layer(index)
    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(output_file, save)
    print(f"FILL: {boxes} macros and pads kept out of the front-end fill, "
          f"with {keep_out_um:.2f} um beyond their outlines")


reduce(input_file, output_file)
