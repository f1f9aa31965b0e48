#!/usr/bin/env python3
# =============================================================================
# congestion_map.py
# PNG map of global-route usage against capacity
# =============================================================================
"""Usage: congestion_map.py GUIDES OUTLINE CONGESTION_REPORT OUTPUT.png"""

import re
import struct
import sys
import zlib

import numpy

PIXELS_PER_GCELL = 2


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_outline(path):
    outline = {"layers": {}, "macro": [], "region": [], "keepout": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "die":
                    outline["die"] = [int(value) for value in fields[1:5]]
                elif kind == "dbu":
                    outline["dbu"] = int(fields[1])
                elif kind == "layer" and len(fields) == 5:
                    direction = fields[2]
                    if direction not in ("horizontal", "vertical"):
                        raise ValueError(direction)
                    outline["layers"][fields[1]] = (direction, int(fields[3]), float(fields[4]))
                elif kind in ("macro", "region", "keepout") and len(fields) == 5:
                    outline[kind].append([int(value) for value in fields[1:5]])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    for key in ("die", "dbu"):
        if key not in outline:
            fail(f"{path}: no {key} line")
    if not outline["layers"]:
        fail(f"{path}: no layer lines")
    return outline


def read_guides(path, layers):
    """Return {layer: list of (x0, y0, x1, y1)} for the routing layers."""
    boxes = {layer: [] for layer in layers}
    box_line = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    nets = 0
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line == "(":
                if inside:
                    fail(f"{path}:{number}: '(' inside a net")
                inside = True
                nets += 1
            elif line == ")":
                inside = False
            elif inside:
                match = box_line.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read '{line}'")
                layer = match.group(5)
                if layer in boxes:
                    boxes[layer].append(tuple(int(match.group(index)) for index in range(1, 5)))
            elif line:
                continue
    if nets == 0:
        fail(f"{path}: no nets")
    return boxes, nets


def read_report(path):
    """Gcells of the router's congestion report, as dbu boxes."""
    cells = []
    box_line = re.compile(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(path) as handle:
        text = handle.read()
    entries = text.count("violation type:")
    for line in text.splitlines():
        match = box_line.match(line.strip())
        if match:
            cells.append(tuple(float(value) for value in match.groups()))
    if len(cells) != entries:
        fail(f"{path}: {entries} entries but {len(cells)} boxes")
    return cells


def usage_ratio(outline, boxes, gcell):
    x0, y0, x1, y1 = outline["die"]
    columns = (x1 - x0 + gcell - 1) // gcell
    rows = (y1 - y0 + gcell - 1) // gcell
    usage = {"horizontal": numpy.zeros((rows, columns)), "vertical": numpy.zeros((rows, columns))}
    capacity = {"horizontal": 0.0, "vertical": 0.0}
    for layer, (direction, pitch, adjustment) in outline["layers"].items():
        capacity[direction] += (gcell // pitch) * (1.0 - adjustment)
        # Edge r lies between gcells r and r + 1 along the layer's direction,
        # and a segment uses the edges between the gcells that it spans.
        edges = numpy.zeros((rows, columns))
        for bx0, by0, bx1, by1 in boxes[layer]:
            column0 = (bx0 - x0) // gcell
            column1 = (bx1 - x0 - 1) // gcell
            row0 = (by0 - y0) // gcell
            row1 = (by1 - y0 - 1) // gcell
            if direction == "vertical" and row1 > row0:
                edges[row0:row1, column0:column1 + 1] += 1
            elif direction == "horizontal" and column1 > column0:
                edges[row0:row1 + 1, column0:column1] += 1
        # A gcell is charged with the busier of its two edges on the layer
        if direction == "vertical":
            before = numpy.vstack([numpy.zeros((1, columns)), edges[:-1]])
        else:
            before = numpy.hstack([numpy.zeros((rows, 1)), edges[:, :-1]])
        usage[direction] += numpy.maximum(edges, before)
    ratio = numpy.zeros((rows, columns))
    for direction in ("horizontal", "vertical"):
        if capacity[direction] > 0:
            ratio = numpy.maximum(ratio, usage[direction] / capacity[direction])
    return ratio


def colour(ratio):
    """Dark blue at 0, through cyan and green to yellow at 0.9 and red at 1."""
    stops = numpy.array([0.0, 0.3, 0.6, 0.9, 1.0])
    red = numpy.interp(ratio, stops, [10, 20, 40, 240, 230])
    green = numpy.interp(ratio, stops, [15, 90, 190, 230, 30])
    blue = numpy.interp(ratio, stops, [40, 180, 80, 30, 30])
    return numpy.stack([red, green, blue], axis=-1).astype(numpy.uint8)


def outline_box(image, box, die, scale, rgb):
    height, width, _ = image.shape
    x0 = int((box[0] - die[0]) * scale)
    x1 = min(int((box[2] - die[0]) * scale), width - 1)
    y0 = int((box[1] - die[1]) * scale)
    y1 = min(int((box[3] - die[1]) * scale), height - 1)
    image[y0, x0:x1 + 1] = rgb
    image[y1, x0:x1 + 1] = rgb
    image[y0:y1 + 1, x0] = rgb
    image[y0:y1 + 1, x1] = rgb


def write_png(path, image):
    # Rows are stored from the top, so north comes first
    rows = image[::-1]
    raw = b"".join(b"\x00" + row.tobytes() for row in rows)
    height, width, _ = image.shape

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Software\x00generated by scripts/congestion_map.py"))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        fail("usage: congestion_map.py GUIDES OUTLINE CONGESTION_REPORT OUTPUT.png")
    guides, outline_path, report, output = sys.argv[1:]
    outline = read_outline(outline_path)
    boxes, nets = read_guides(guides, outline["layers"])

    # The gcell is the smallest guide box, the one a via or pin takes
    sizes = [box[2] - box[0] for layer_boxes in boxes.values() for box in layer_boxes]
    if not sizes:
        fail(f"{guides}: no boxes on {' '.join(outline['layers'])}")
    gcell = min(size for size in sizes if size > 0)

    # Each gcell takes the fuller of its two directions. Blockages are not
    # taken off the capacity, so gcells under straps and macros read low.
    ratio = usage_ratio(outline, boxes, gcell)
    image = colour(ratio).repeat(PIXELS_PER_GCELL, axis=0).repeat(PIXELS_PER_GCELL, axis=1)
    die = outline["die"]
    scale = PIXELS_PER_GCELL / gcell
    for box in outline["region"]:
        outline_box(image, box, die, scale, (150, 190, 255))
    for box in outline["macro"]:
        outline_box(image, box, die, scale, (160, 160, 160))
    for box in outline["keepout"]:
        outline_box(image, box, die, scale, (255, 150, 40))
    dbu = outline["dbu"]
    overflow = read_report(report)
    for x0, y0, x1, y1 in overflow:
        cell = [round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu)]
        row0 = int((cell[1] - die[1]) * scale)
        row1 = int((cell[3] - die[1]) * scale)
        column0 = int((cell[0] - die[0]) * scale)
        column1 = int((cell[2] - die[0]) * scale)
        image[row0:row1, column0:column1] = (255, 255, 255)
        # A ring around each reported gcell, which alone is too small to see
        ring = 4 * PIXELS_PER_GCELL
        outline_box(image, [cell[0] - ring / scale, cell[1] - ring / scale, cell[2] + ring / scale,
                            cell[3] + ring / scale], die, scale, (255, 255, 255))
    write_png(output, image)

    over_90 = int((ratio >= 0.9).sum())
    print(f"map {output}: {nets} nets, gcell {gcell / dbu:.2f} um, highest usage {100 * ratio.max():.0f}%, "
          f"{over_90} gcells at 90% or more, {len(overflow)} in the congestion report")


if __name__ == "__main__":
    main()
