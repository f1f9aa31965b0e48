# =============================================================================
# mask_compare.py
# Layer XOR of two chip GDS releases for a metal ECO
# =============================================================================
"""usage: klayout -zz -r mask_compare.py -rd base=BASE.gds -rd patched=PATCHED.gds
              [-rd report=REPORT.txt]

Exits 0 only when every layer that differs is one of Metal1 to Metal5 or the
vias between them, on any datatype.
"""

import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only ECO may change, on any datatype
eco_layers = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
              49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5"}

report = globals().get("report")
lines = []
start = time.time()


def say(text):
    print(text, flush=True)
    lines.append(text)


def finish(reason=None):
    say("MASKS PASS" if reason is None else f"MASKS FAIL: {reason}")
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(0 if reason is None else 1)


# -----------------------------------------------------------------------------
# Kit layer names
# -----------------------------------------------------------------------------

names = {}
try:
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
    for entry in ElementTree.parse(f"{kit}/sg13g2.lyp").iter("properties"):
        source = entry.findtext("source", "").split("@")[0]
        if source and entry.findtext("name"):
            names[source] = entry.findtext("name")
except (KeyError, OSError, ElementTree.ParseError) as error:
    finish(f"cannot read the kit's layer table ({error})")
for number, name in eco_layers.items():
    if not names.get(f"{number}/0", "").startswith(f"{name}."):
        finish(f"the kit does not name layer {number}/0 {name}")

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------

layouts = []
for role, path in (("base", base), ("patched", patched)):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        finish(f"cannot read the {role} GDS {path} ({error})")
    if len(layout.top_cells()) != 1:
        finish(f"the {role} GDS has {len(layout.top_cells())} top cells")
    layouts.append(layout)
base_layout, patched_layout = layouts
base_top, patched_top = base_layout.top_cell(), patched_layout.top_cell()
say(f"MASK: base {base}, top cell {base_top.name}")
say(f"MASK: patched {patched}, top cell {patched_top.name}")

if base_top.name != patched_top.name:
    finish(f"top cells differ ({base_top.name}, {patched_top.name})")
if abs(base_layout.dbu - patched_layout.dbu) > 1e-12:
    finish(f"database units differ ({base_layout.dbu}, {patched_layout.dbu} um)")
dbu = base_layout.dbu

# -----------------------------------------------------------------------------
# Cell lists
# -----------------------------------------------------------------------------


def layers_below(layout, cell):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.bbox(index).empty()}


# The router makes a cell for each kind of via it uses, so a new or unused
# via or metal fill cell is allowed. Any other cell added or removed fails.
base_cells = {base_layout.cell(index).name for index in base_top.called_cells()}
patched_cells = {patched_layout.cell(index).name for index in patched_top.called_cells()}
say(f"MASK: {len(base_cells)} cells below the top, {len(patched_cells - base_cells)} added, "
    f"{len(base_cells - patched_cells)} removed")
foreign = []
for change, layout, names_only in (("added", patched_layout, patched_cells - base_cells),
                                   ("removed", base_layout, base_cells - patched_cells)):
    for name in sorted(names_only):
        outside = sorted(pair for pair in layers_below(layout, layout.cell(name))
                         if pair[0] not in eco_layers)
        say(f"MASK: cell {change} {name}" + (" with base layers" if outside else ""))
        if outside:
            foreign.append(name)
if foreign:
    finish(f"cells with base layers added or removed: {' '.join(foreign[:10])}")

# -----------------------------------------------------------------------------
# Hierarchy differences
# -----------------------------------------------------------------------------

# Cells are paired by name and their own shapes and instances compared. Only
# a layer with a shape difference, or under a placement that differs, or in
# one file only, can differ once flattened, so only those layers are XORed.
base_pairs = layers_below(base_layout, base_top)
patched_pairs = layers_below(patched_layout, patched_top)
suspects = base_pairs ^ patched_pairs

# LayoutDiff turns an error in a handler into a warning and goes on, so the
# handlers only log the events, which are read once the comparison is done.
events = []
diff = db.LayoutDiff()
diff.on_begin_layer(lambda info, index_a, index_b: events.append(("layer", (info.layer, info.datatype))))
for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
    getattr(diff, f"on_begin_{kind}_differences")(lambda: events.append(("shapes", None)))
diff.on_begin_inst_differences(lambda: events.append(("instances", None)))
diff.on_instance_in_a_only(lambda instance, properties: events.append(("placed", (0, instance.cell_index))))
diff.on_instance_in_b_only(lambda instance, properties: events.append(("placed", (1, instance.cell_index))))
identical = diff.compare(base_top, patched_top, db.LayoutDiff.Verbose)

layer = None
placed = set()
instance_differences = 0
for kind, value in events:
    if kind == "layer":
        layer = value
    elif kind == "shapes" and layer is None:
        finish("shape differences found on no layer")
    elif kind == "shapes":
        suspects.add(layer)
    elif kind == "instances":
        instance_differences += 1
    else:
        placed.add(value)
if instance_differences and not placed:
    finish("instance differences found but not listed")
for side, index in placed:
    suspects |= layers_below(layouts[side], layouts[side].cell(index))

# A difference that names no layer, such as in properties, leaves every
# layer to the XOR.
if not identical and not suspects:
    suspects = base_pairs | patched_pairs
say(f"MASK: hierarchies {'identical' if identical else 'differ'}, "
    f"{len(suspects)} of {len(base_pairs | patched_pairs)} layers to XOR")

# -----------------------------------------------------------------------------
# Layer XOR
# -----------------------------------------------------------------------------

# Regions are kept hierarchical, so cells that the releases share cost little.
# Texts are taken as 2 x 2 dbu boxes, so a moved or added label counts too.
store = db.DeepShapeStore()
store.threads = 4
store.text_enlargement = 1


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


changed = []
failed = []
for layer, datatype in sorted(suspects):
    label = names.get(f"{layer}/{datatype}", f"{layer}/{datatype}")
    try:
        difference = (region(base_layout, base_top, layer, datatype)
                      ^ region(patched_layout, patched_top, layer, datatype))
        if difference.is_empty():
            continue
        area = difference.area() * dbu * dbu
        count = difference.count()
    except Exception as error:
        say(f"MASK: {label} ({layer}/{datatype}) not compared: {error}")
        failed.append(f"{layer}/{datatype}")
        continue
    say(f"MASK: {label:<20} {layer:>3}/{datatype:<3} xor {area:14.6f} um2 {count:8d} shapes")
    changed.append((layer, label.split(".")[0]))

masks = list(dict.fromkeys(name for _, name in changed))
say(f"MASKS CHANGED: {' '.join(masks) if masks else 'none'}")
say(f"MASK: compared in {time.time() - start:.0f} s")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

outside = list(dict.fromkeys(name for layer, name in changed if layer not in eco_layers))
if failed:
    finish(f"layers not compared: {' '.join(failed)}")
if outside:
    finish(f"layers outside the metal ECO changed: {' '.join(outside)}")
finish()
