# =============================================================================
# edge_drc.py
# Kit DRC decks around the kit's macros and pads
# =============================================================================
"""usage: klayout -zz -r edge_drc.py -rd gds=CHIP.gds -rd out=DIR
              [-rd cells=PATTERN] [-rd count=N] [-rd plant=1] [-rd threads=4]

The sign-off DRC reads the kit's SRAM and I/O cells as black boxes, so it
cannot see our shapes break a rule against the front-end shapes inside them.
This cuts a band around the outline of every such instance out of the chip,
with the cells' own layout, runs the kit's main and extra rule decks on it,
and fails on any marker that is not wholly inside a kit cell or on the cut.
With reuse=1 it reads the reports of an earlier run in the same folder.
"""

import glob
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

# Cells whose layout the sign-off DRC does not read
kit_prefixes = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")

# The band reaches 8 um to either side of an outline and is cut into tiles.
# Each tile is taken with 6 um of its surroundings and placed apart from
# the others, so that no shape is split between two tiles. Markers within
# 3 um of a tile's own cut come from the cut and are not counted, and a
# marker is counted in the tile whose own area holds its centre.
band_um = 8.0
margin_um = 6.0
cut_um = 3.0
tile_um = 400.0

gds = globals()["gds"]
out = globals()["out"]
cells = re.compile(globals().get("cells", ".*"))
count = int(globals().get("count", "0"))
plant = globals().get("plant") == "1"
threads = int(globals().get("threads", "4"))
reuse = globals().get("reuse") == "1"
deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc")
start = time.time()
lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def finish(reason=None):
    say("EDGE DRC PASS" if reason is None else f"EDGE DRC FAIL: {reason}")
    with open(os.path.join(out, "edge_drc.txt"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(0 if reason is None else 1)


if not reuse:
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

# -----------------------------------------------------------------------------
# Outlines of the kit's cells
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

outlines = db.Region()
counted = 0
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(kit_prefixes) and cells.search(name) and (count == 0 or counted < count):
        outlines.insert(inst.bbox())
        counted += 1
if counted == 0:
    finish("no instance of a kit macro or pad in the top cell")
outlines.merge()
say(f"{counted} instances of the kit's macros and pads in {top.name}")

# A planted fault: Activ and GatPoly filler shapes 0.3 um outside the first
# outline, closer than the filler rules allow to the cell's own shapes
if plant:
    first = next(outlines.each()).bbox()
    left = first.left - int(round(0.3 / dbu))
    y = first.center().y
    top.shapes(layout.layer(1, 22)).insert(db.Box(left - int(3.4 / dbu), y, left, y + int(3.4 / dbu)))
    top.shapes(layout.layer(5, 22)).insert(db.Box(left - int(5.0 / dbu), y + int(5.0 / dbu),
                                                  left, y + int(6.4 / dbu)))
    say(f"planted Activ and GatPoly filler 0.3 um left of the outline at ({first.left * dbu:.3f}, {y * dbu:.3f})")

band = int(round(band_um / dbu))
margin = int(round(margin_um / dbu))
cut = int(round(cut_um / dbu))
zone = outlines.sized(band) - outlines.sized(-band)

# -----------------------------------------------------------------------------
# Band cut out of the chip
# -----------------------------------------------------------------------------

# The tiles go round robin into one file a thread, each shifted to a slot of
# its own to the right of the chip. Each part runs on one thread (the
# runner's density thread count sets every deck's), because the extra rules
# stopped with a segmentation fault in a worker thread on 15 threads.
tile = int(round(tile_um / dbu))
boxes = []
for piece in zone.decompose_convex():
    box = piece.bbox()
    for x in range(box.left, box.right, tile):
        for y in range(box.bottom, box.top, tile):
            boxes.append(db.Box(x, y, min(x + tile, box.right), min(y + tile, box.top)))
groups = [list(range(index, len(boxes), threads)) for index in range(min(threads, len(boxes)))]
pitch = top.bbox().right + 2 * margin + int(round(100.0 / dbu))
band_files = []
for part, group in enumerate(groups if not reuse else []):
    band_layout = db.Layout()
    band_layout.dbu = dbu
    band_top = band_layout.create_cell("EDGE_BAND")
    for layer in layout.layer_indexes():
        band_layout.insert_layer_at(layer, layout.get_info(layer))
    frames = [boxes[index].enlarged(margin, margin) for index in group]
    for slot, clipped in enumerate(layout.multi_clip_into(top.cell_index(), band_layout, frames)):
        band_top.insert(db.CellInstArray(clipped, db.Trans((slot + 1) * pitch, 0)))
    band_files.append(os.path.join(out, f"band{part}", "edge_band.gds"))
    os.makedirs(os.path.dirname(band_files[-1]), exist_ok=True)
    band_layout.write(band_files[-1])
if reuse:
    band_files = [os.path.join(out, f"band{part}", "edge_band.gds") for part in range(len(groups))]
    missing = [path for path in band_files if not os.path.exists(path)]
    if missing:
        finish(f"{len(missing)} parts missing in {out} to read again")
area = zone.area() * dbu * dbu / 1.0e6
say(f"band of {band_um:.0f} um either side of the outlines: {len(boxes)} tiles in {len(groups)} parts, "
    f"{area:.3f} mm2")

# -----------------------------------------------------------------------------
# Kit decks
# -----------------------------------------------------------------------------

# With reuse=1 the reports of an earlier run in the same folder are read
# again, with the exit status that it kept
runs = []
for band_file in band_files:
    run_dir = os.path.dirname(band_file)
    command = [os.environ.get("PYTHON_EXE", "python3"), os.path.join(deck_dir, "run_drc.py"),
               f"--path={band_file}", "--topcell=EDGE_BAND", f"--run_dir={run_dir}",
               "--mp=1", "--density_thr=1", "--no_density"]
    if reuse:
        runs.append((run_dir, None))
        continue
    log = open(os.path.join(run_dir, "run_drc.out"), "w")
    runs.append((run_dir, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
    log.close()
say(("read again: " if reuse else "run: ") + " ".join(command[1:2] + command[3:])
    + f", {len(runs)} parts side by side")

# The kit's runner exits 1 when it finds markers, and with 1 on a crash too,
# so each part must show both decks' ends and the total
reports = []
for part, (run_dir, process) in enumerate(runs):
    status_file = os.path.join(run_dir, "exit_status")
    if process is not None:
        status = process.wait()
        with open(status_file, "w") as handle:
            handle.write(f"{status}\n")
    elif os.path.exists(status_file):
        status = int(open(status_file).read())
    else:
        finish(f"no exit status kept in {run_dir}")
    # The runner writes UTF-8 whatever the locale, which may be plain ASCII
    with open(os.path.join(run_dir, "run_drc.out"), encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    ends = {"main rules": "KLayout DRC run for tables" in text,
            "extra rules": "KLayout DRC run for maximum ruleSet completed" in text,
            "total": "Total DRC Run time" in text}
    for name, seen in ends.items():
        if not seen:
            finish(f"no end of the {name} in {run_dir}/run_drc.out (exit {status})")
    if status not in (0, 1) or (status == 1) != ("Violated rules are" in text):
        finish(f"the kit's DRC run in {run_dir} ended with exit {status}")
    found = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
    if len(found) != 1:
        finish(f"no merged report in {run_dir}")
    reports.append((part, found[0]))

# -----------------------------------------------------------------------------
# Markers
# -----------------------------------------------------------------------------

def placements(database, cell_id):
    """Transformations of a report cell into the top cell"""
    cell = database.cell_by_id(cell_id)
    references = list(cell.each_reference())
    if not references:
        return [db.DCplxTrans()]
    return [above * reference.trans for reference in references
            for above in placements(database, reference.parent_cell_id)]


inside = 0
on_cut = 0
elsewhere = 0
faults = {}
for part, path in reports:
    database = rdb.ReportDatabase("")
    database.load(path)
    categories = {category.rdb_id(): category.name() for category in database.each_category()}
    for item in database.each_item():
        rule = categories[item.category_id()]
        shapes = []
        for value in item.each_value():
            if value.is_box():
                shapes.append(value.box())
            elif value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
            elif value.is_edge():
                shapes.append(value.edge().bbox())
            elif value.is_path():
                shapes.append(value.path().bbox())
            else:
                finish(f"a marker of {rule} in {os.path.basename(path)} holds a value of no known kind")
        if not shapes:
            finish(f"a marker of {rule} in {os.path.basename(path)} holds no shape")

        # A marker found in a cell below the top stands for each of its
        # places. Its boxes are grown by one database unit, so that a marker
        # of no area still covers the place that it names.
        for trans in placements(database, item.cell_id()):
            marker = db.Region()
            for shape in shapes:
                marker.insert((trans * shape).to_itype(dbu).enlarged(1, 1))
            centre = marker.bbox().center()
            slot = centre.x // pitch - 1
            if slot < 0 or slot >= len(groups[part]):
                finish(f"a marker of {rule} at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) lies in no tile")
            index = groups[part][slot]
            marker.move(-(slot + 1) * pitch, 0)
            centre = marker.bbox().center()
            frame = boxes[index].enlarged(margin, margin)
            if (marker - outlines).is_empty():
                inside += 1
            elif not (marker - db.Region(frame.enlarged(-cut, -cut))).is_empty():
                on_cut += 1
            elif not boxes[index].contains(centre):
                elsewhere += 1
            else:
                faults.setdefault(rule, []).append(f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f})")

say(f"reports read: {len(reports)}, main and extra rules in each")
say(f"markers wholly inside kit cells, not counted: {inside}")
say(f"markers on the cut, not counted: {on_cut}")
say(f"markers centred outside their tile's own area, counted in the next tile or beyond the band: {elsewhere}")
for rule in sorted(faults):
    places = faults[rule]
    say(f"  {rule}: {len(places)} at {'; '.join(places[:5])}{' ...' if len(places) > 5 else ''}")
say(f"time {time.time() - start:.0f} s")
if faults:
    finish(f"{sum(len(places) for places in faults.values())} markers of {len(faults)} rules at the kit's cells")
finish()
