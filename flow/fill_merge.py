# =============================================================================
# fill_merge.py
# Fill cells placed into the chip GDS
# =============================================================================

import sys

import klayout.db as db

filler = 22

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
design = {cell.name for cell in layout.each_cell()}


def fill_count(cell):
    """Fill shapes in one cell and everything below it"""
    count = 0
    for index in cell.layout().layer_indexes():
        if cell.layout().get_info(index).datatype == filler:
            shapes = cell.begin_shapes_rec(index)
            shapes.shape_flags = db.Shapes.SAll
            count += sum(1 for _ in shapes)
    return count


# -----------------------------------------------------------------------------
# Fill parts
# -----------------------------------------------------------------------------

# Each fill run writes the chip's top cell with the input's cells below it,
# which the chip already holds, and its own fill cells. Only the fill cells
# are copied, and they are placed by the same instances and arrays as in the
# fill run, so the GDS carries references where the runs wrote them.
total_shapes = 0
total_references = 0
for name in fill_files.split():
    fill = db.Layout()
    fill.read(name)
    fill_top = fill.cell(top.name)
    if fill_top is None:
        print(f"FILL-ERROR: {name} has no cell {top.name}")
        sys.exit(1)
    if abs(fill.dbu - layout.dbu) > 1e-9:
        print(f"FILL-ERROR: {name} has a database unit of {fill.dbu}, not {layout.dbu}")
        sys.exit(1)

    copies = {}
    shapes = 0
    placed = 0
    references = 0
    for inst in fill_top.each_inst():
        source = inst.cell
        if source.name in design:
            continue
        if inst.cell_index not in copies:
            target = layout.create_cell(source.name)
            target.copy_tree(source)
            copies[inst.cell_index] = (target, fill_count(source))
        target, count = copies[inst.cell_index]
        placement = inst.cell_inst.dup()
        placement.cell_index = target.cell_index()
        top.insert(placement)
        shapes += count * placement.size()
        placed += 1

    # Loose fill shapes in the top cell itself
    for index in fill.layer_indexes():
        info = fill.get_info(index)
        if info.datatype != filler:
            continue
        loose = fill_top.shapes(index)
        if loose.size() > 0:
            top.shapes(layout.layer(info.layer, info.datatype)).insert(loose)
            shapes += loose.size()

    if shapes == 0:
        print(f"FILL-ERROR: {name} holds no fill")
        sys.exit(1)
    for target, count in copies.values():
        for index in target.called_cells():
            references += layout.cell(index).child_instances()
        references += target.child_instances()
    references += placed
    total_shapes += shapes
    total_references += references
    print(f"FILL: {shapes} shapes in {references} references from {name}")

# -----------------------------------------------------------------------------
# Fill cell names
# -----------------------------------------------------------------------------

# Fill cells take the design's name as a prefix, so that the chip GDS can sit
# beside other blocks' fill of the same kit without a clash of cell names.
for cell in layout.each_cell():
    if cell.name not in design and not cell.name.startswith(f"{top.name}_"):
        cell.name = layout.unique_cell_name(f"{top.name}_{cell.name}")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output_file, save)
print(f"FILL: {total_shapes} fill shapes in {total_references} references")
