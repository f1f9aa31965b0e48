#!/usr/bin/env python3
# =============================================================================
# tdo_pad_load.py
# Load ranges of the kit's tri-state and bidirectional pads
# =============================================================================

import glob
import os
import re
import sys

BOARD_LOAD_PF = 10.0
LOAD_VARIABLE = "total_output_net_capacitance"
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CAPACITANCE_UNITS_PF = {"ff": 1e-3, "pf": 1.0}


def fail(message):
    print(f"tdo_pad_load: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(tokens, path):
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}' at token {position}, found '{token}'")
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        return tokens[position]

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                words = []
                while peek() != ";":
                    words.append(take())
                take(";")
                group.attributes[name] = " ".join(words).strip('"')
                continue
            take("(")
            args = []
            while peek() != ")":
                token = take()
                if token != ",":
                    args.append(token.strip('"'))
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if peek() == ";":
                    take(";")
                group.complex[name] = args

    kind = take()
    take("(")
    name = take().strip('"')
    take(")")
    take("{")
    library = Group(kind, [name])
    body(library)
    take("}")
    return library


def numbers(values):
    return [float(value) for value in " ".join(values).replace(",", " ").split()]


# -----------------------------------------------------------------------------
# Tri-state pads of one library
# -----------------------------------------------------------------------------

def pad_rows(path):
    with open(path) as handle:
        library = parse(tokens_of(handle.read()), path)

    unit = library.complex.get("capacitive_load_unit")
    if not unit or len(unit) != 2 or unit[1].lower() not in CAPACITANCE_UNITS_PF:
        fail(f"{path}: no capacitive_load_unit")
    scale = float(unit[0]) * CAPACITANCE_UNITS_PF[unit[1].lower()]

    templates = {template.args[0]: template for template in library.children("lu_table_template")}

    rows = []
    for cell in library.children("cell"):
        for pin in cell.children("pin"):
            if "three_state" not in pin.attributes:
                continue
            direction = pin.attributes.get("direction", "").strip('"')
            capacitances = [float(pin.attributes[key]) for key in
                            ("capacitance", "rise_capacitance", "fall_capacitance")
                            if key in pin.attributes]
            for key in ("rise_capacitance_range", "fall_capacitance_range"):
                if key in pin.complex:
                    capacitances += numbers(pin.complex[key])
            if not capacitances:
                fail(f"{path}: {cell.args[0]}/{pin.args[0]} has no capacitance")

            ends = []
            for timing in pin.children("timing"):
                for table in timing.groups:
                    if table.kind not in DELAY_TABLES:
                        continue
                    template = templates.get(table.args[0])
                    if template is None:
                        fail(f"{path}: {cell.args[0]} uses unknown template {table.args[0]}")
                    variables = [template.attributes.get(f"variable_{index}") for index in (1, 2, 3)]
                    if LOAD_VARIABLE not in variables:
                        fail(f"{path}: {cell.args[0]} table {table.args[0]} has no load index")
                    index_name = f"index_{variables.index(LOAD_VARIABLE) + 1}"
                    index = table.complex.get(index_name, template.complex.get(index_name))
                    if index is None:
                        fail(f"{path}: {cell.args[0]} table {table.args[0]} lists no {index_name}")
                    ends.append(max(numbers(index)))
            if not ends:
                fail(f"{path}: {cell.args[0]}/{pin.args[0]} has no delay table on its load")

            max_capacitance = pin.attributes.get("max_capacitance")
            rows.append({
                "cell": cell.args[0],
                "direction": direction,
                "pin": max(capacitances) * scale,
                "end": min(ends) * scale,
                "max_capacitance": float(max_capacitance) * scale if max_capacitance else None,
            })
    return rows


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def corner_of(path):
    name = os.path.basename(path)[:-len(".lib")]
    return name[len("sg13g2_io_"):]


def main():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    lib_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib")
    # The dummy library holds constant placeholder tables and no corner.
    paths = sorted(path for path in glob.glob(os.path.join(lib_dir, "sg13g2_io_*.lib"))
                   if not path.endswith("_dummy.lib"))
    if not paths:
        fail(f"no corner libraries in {lib_dir}")

    lines = []
    carried = 0
    for path in paths:
        rows = pad_rows(path)
        if not rows:
            fail(f"{path}: no tri-state or bidirectional pad")
        for row in sorted(rows, key=lambda row: row["cell"]):
            total = BOARD_LOAD_PF + row["pin"]
            fits = total <= row["end"]
            carried += fits
            limit = "-" if row["max_capacitance"] is None else f"{row['max_capacitance']:.3f}"
            lines.append((row["cell"], corner_of(path), row["direction"],
                          f"{row['pin']:.4f}", f"{row['end']:.2f}", limit,
                          f"{row['end'] - row['pin']:.3f}", f"{total:.3f}",
                          "yes" if fits else "no"))

    header = ("cell", "corner", "pad pin", "pin C (pF)", "table end (pF)",
              "max_capacitance (pF)", "board load in range (pF)",
              "10 pF + pin (pF)", "within")
    widths = [max(len(header[column]), *(len(line[column]) for line in lines))
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print()
    print(f"{carried} of {len(lines)} pad and corner pairs carry {BOARD_LOAD_PF:g} pF "
          f"plus their own pin within their tables.")


if __name__ == "__main__":
    main()
