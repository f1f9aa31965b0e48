#!/usr/bin/env python3
# =============================================================================
# eco_cones.py
# Changed register cones between two synthesized netlists
# =============================================================================
"""Compare two flat gate-level netlists and write the functional patch.

usage: eco_cones.py BASE.v NEW.v LIBERTY OUT.tcl [--patterns N] [--seed S]

Every register, macro, pad and clock gate is a box whose outputs are the
inputs of the logic and whose inputs, with the output ports, are the points
that are compared. Boxes pair by name, with the suffix that synthesis adds to
a register's name taken off. Each point's logic is simulated on the same
random words in both netlists. A point whose values differ is changed, and
the new netlist's cone in front of it, back to box outputs, ports and
constants, is written to OUT.tcl for the layout's patch stage.

The script fails if a box or a port exists in one netlist only, because the
patch stage only rewires the pins of boxes that both netlists hold.
"""

import random
import re
import sys

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------


def read_liberty(path):
    """Combinational output functions and sequential cells of a library."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 1
        index = match.end()
        while depth:
            next_open = text.find("{", index)
            next_close = text.find("}", index)
            if next_open != -1 and next_open < next_close:
                depth += 1
                index = next_open + 1
            else:
                depth -= 1
                index = next_close + 1
        body = text[match.end():index]
        sequential = re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) is not None
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            start = pin.end()
            segment = body[start:start + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment.split("timing")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(function):
    """A Liberty function as a Python expression over a dict named v."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!~'&*+|^()]|\s+", function)
    out = []
    previous_operand = False
    for token in tokens:
        if token.isspace():
            continue
        operand = token[0].isalnum() or token[0] == "_" or token == "("
        if operand and previous_operand:
            out.append("&")
        if token in ("!", "~"):
            out.append("~")
            previous_operand = False
        elif token in ("&", "*"):
            out.append("&")
            previous_operand = False
        elif token in ("+", "|"):
            out.append("|")
            previous_operand = False
        elif token == "^":
            out.append("^")
            previous_operand = False
        elif token == "'":
            raise ValueError(f"postfix complement in {function!r}")
        elif token == "(":
            out.append("(")
            previous_operand = False
        elif token == ")":
            out.append(")")
            previous_operand = True
        elif token == "0":
            out.append("0")
            previous_operand = True
        elif token == "1":
            out.append("M")
            previous_operand = True
        else:
            out.append(f"v[{token!r}]")
            previous_operand = True
    return compile("(" + " ".join(out) + ") & M", function, "eval")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

IDENT = r"\\\S+|[A-Za-z_][\w$]*"


def split_expression(text):
    """Net names of one port expression, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        parts = []
        depth = 0
        current = ""
        for char in inner:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        nets = []
        for part in parts:
            nets.extend(split_expression(part))
        return nets
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", text)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return [f"const:{(value >> bit) & 1}" for bit in reversed(range(width))]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\s*(\d+)\s*(:\s*(\d+)\s*)?\])?", text)
    if not match:
        raise ValueError(f"cannot read port expression {text!r}")
    name = match.group(1)
    if match.group(2) is None:
        return [name]
    high = int(match.group(3))
    low = int(match.group(5)) if match.group(5) is not None else high
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports, bus widths, instances and assignments of a flat netlist."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if module is None:
        raise ValueError(f"{path}: no module")
    body = module.group(3)
    widths = {}
    ports = {"input": [], "output": []}
    instances = []
    assigns = []
    for raw in body.split(";"):
        statement = raw.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$",
                               statement, re.S)
        if declaration:
            kind = declaration.group(1)
            names = [plain(part.strip()) for part in declaration.group(5).split(",") if part.strip()]
            for name in names:
                if declaration.group(2):
                    widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if kind in ports:
                    ports[kind].append(name)
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            assigns.append((assign.group(1), assign.group(2)))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if instance is None:
            raise ValueError(f"{path}: cannot read statement {statement[:80]!r}")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", instance.group(3)):
            depth = 1
            index = pin.end()
            while depth:
                if instance.group(3)[index] == "(":
                    depth += 1
                elif instance.group(3)[index] == ")":
                    depth -= 1
                index += 1
            connections[pin.group(1)] = instance.group(3)[pin.end():index - 1]
        instances.append((instance.group(1), plain(instance.group(2)), connections))
    return widths, ports, instances, assigns


def bits(expression, widths):
    """Single-bit net names of an expression, most significant first."""
    nets = []
    for net in split_expression(expression):
        name = plain(net)
        if name.startswith("const:") or name.endswith("]") or name not in widths:
            nets.append(name)
        else:
            high, low = widths[name]
            step = -1 if high >= low else 1
            nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
    return nets


REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")


def box_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


class Design:
    """Drivers, boxes and compare points of one netlist."""

    def __init__(self, path, library):
        widths, ports, instances, assigns = read_netlist(path)
        self.library = library
        self.drivers = {}
        self.cells = {}
        self.boxes = {}
        self.points = {}
        for port in ports["input"]:
            for net in bits(port, widths):
                self.drivers[net] = ("leaf", f"port:{net}")
        for master, name, connections in instances:
            cell = library.get(master)
            box = cell is None or cell["sequential"]
            pins = {}
            for pin, expression in connections.items():
                nets = bits(expression, widths)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.cells[name] = (master, pins)
            if box:
                key = box_name(name)
                if key in self.boxes:
                    raise ValueError(f"{path}: two boxes named {key}")
                self.boxes[key] = name
                for pin, net in pins.items():
                    direction = self.direction(master, pin)
                    if direction == "output":
                        self.drivers[net] = ("leaf", f"{key}/{pin}")
                    elif direction == "input" and net is not None:
                        self.points[f"{key}/{pin}"] = net
            else:
                for pin, net in pins.items():
                    if self.direction(master, pin) == "output":
                        self.drivers[net] = ("gate", name, pin)
        for left, right in assigns:
            for target, source in zip(bits(left, widths), bits(right, widths)):
                self.drivers[target] = ("alias", source)
        for port in ports["output"]:
            for net in bits(port, widths):
                self.points[f"port:{net}"] = net

    def direction(self, master, pin):
        cell = self.library.get(master)
        base = pin.split("[")[0]
        if cell is not None:
            entry = cell["pins"].get(pin) or cell["pins"].get(base)
            if entry:
                return entry[0]
        return BOX_DIRECTIONS.get(master, {}).get(base, "input")


# Pins of cells outside the standard-cell library that drive nets
BOX_DIRECTIONS = {}


def box_outputs(path):
    """Output pin names of every cell in a Liberty or LEF file."""
    text = open(path).read()
    outputs = {}
    if path.endswith(".lef"):
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                if direction:
                    outputs.setdefault(macro.group(1), {})[re.sub(r"\[\d+\]$", "", pin.group(1))] = \
                        direction.group(1).lower()
    return outputs


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------


def simulate(design, leaves, mask, compiled):
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current is None or current.startswith("const:"):
                values[current] = mask if current == "const:1" else 0
                stack.pop()
                continue
            driver = design.drivers.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            if driver[0] == "leaf":
                values[current] = leaves.setdefault(driver[1], random.getrandbits(mask.bit_length()))
                stack.pop()
                continue
            if driver[0] == "alias":
                if driver[1] in values:
                    values[current] = values[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            master, pins = design.cells[driver[1]]
            inputs = [net for pin, net in pins.items() if design.direction(master, pin) == "input"]
            missing = [net for net in inputs if net not in values]
            if missing:
                stack.extend(missing)
                continue
            function = compiled[(master, driver[2])]
            named = {pin: values[net] for pin, net in pins.items()
                     if design.direction(master, pin) == "input"}
            values[current] = eval(function, {"M": mask}, {"v": named, "M": mask})
            stack.pop()
        return values[net]

    return {point: value(net) for point, net in design.points.items()}


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------


def cone(design, net, cells, nets):
    """Gates in front of a net, back to leaves, ports and constants."""
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets or current is None or current.startswith("const:"):
            continue
        nets.add(current)
        driver = design.drivers.get(current)
        if driver is None:
            raise ValueError(f"net {current} has no driver in the new netlist")
        if driver[0] == "alias":
            stack.append(driver[1])
        elif driver[0] == "gate" and driver[1] not in cells:
            cells.append(driver[1])
            master, pins = design.cells[driver[1]]
            stack.extend(net for pin, net in pins.items() if design.direction(master, pin) == "input")


def reference(design, net, local):
    """A net of the patch as the layout stage finds it."""
    while net is not None and design.drivers.get(net, ("",))[0] == "alias":
        net = design.drivers[net][1]
    if net is None or net.startswith("const:"):
        return ["const", net[-1] if net else "0"]
    driver = design.drivers[net]
    if driver[0] == "leaf":
        where = driver[1]
        if where.startswith("port:"):
            return ["port", where[5:]]
        box, pin = where.rsplit("/", 1)
        return ["pin", box, pin]
    return ["net", local[net]]


def tcl_word(text):
    return "{" + text + "}"


def main():
    arguments = sys.argv[1:]
    patterns = 512
    seed = 1
    options = {}
    while "--patterns" in arguments or "--seed" in arguments or "--lef" in arguments:
        for option in ("--patterns", "--seed", "--lef"):
            if option in arguments:
                index = arguments.index(option)
                options.setdefault(option, []).append(arguments[index + 1])
                del arguments[index:index + 2]
    if len(arguments) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    base_path, new_path, liberty_path, out_path = arguments
    patterns = int(options.get("--patterns", [patterns])[0])
    seed = int(options.get("--seed", [seed])[0])
    for lef in options.get("--lef", []):
        BOX_DIRECTIONS.update(box_outputs(lef))

    library = read_liberty(liberty_path)
    base = Design(base_path, library)
    new = Design(new_path, library)

    only_base = sorted(set(base.boxes) - set(new.boxes))
    only_new = sorted(set(new.boxes) - set(base.boxes))
    point_only = sorted(set(base.points) ^ set(new.points))
    if only_base or only_new or point_only:
        for name in only_base:
            print(f"ECO-CONES FAIL: box {name} is in the base netlist only")
        for name in only_new:
            print(f"ECO-CONES FAIL: box {name} is in the new netlist only")
        for name in point_only:
            print(f"ECO-CONES FAIL: point {name} is in one netlist only")
        return 1

    compiled = {}
    for design in (base, new):
        for master, pins in design.cells.values():
            cell = library.get(master)
            if cell is None or cell["sequential"]:
                continue
            for pin, (direction, function) in cell["pins"].items():
                if direction == "output" and (master, pin) not in compiled:
                    if function is None:
                        raise ValueError(f"{master}/{pin} has no function")
                    compiled[(master, pin)] = compile_function(function)

    random.seed(seed)
    mask = (1 << patterns) - 1
    leaves = {}
    base_values = simulate(base, leaves, mask, compiled)
    new_values = simulate(new, leaves, mask, compiled)
    changed = sorted(point for point in base.points if base_values[point] != new_values[point])

    lines = ["# Generated by scripts/eco_cones.py from",
             f"#   base {base_path}",
             f"#   new  {new_path}",
             f"# {len(base.points)} points compared on {patterns} random words, {len(changed)} changed",
             "set eco_patch {"]
    added = 0
    for point in changed:
        if point.startswith("port:"):
            print(f"ECO-CONES FAIL: output port {point[5:]} changed, which the patch stage does not rewire")
            return 1
        box, pin = point.rsplit("/", 1)
        cells = []
        nets = set()
        cone(new, new.points[point], cells, nets)
        local = {net: f"n{index}" for index, net in enumerate(sorted(nets))}
        gates = []
        for name in cells:
            master, pins = new.cells[name]
            connections = " ".join(
                f"{pin} {{{' '.join(reference(new, net, local))}}}" for pin, net in sorted(pins.items())
                if net is not None)
            gates.append(f"      {{{master} {{{connections}}}}}")
        added += len(cells)
        source = " ".join(reference(new, new.points[point], local))
        lines.append(f"  {{{tcl_word(box)} {pin} {{{source}}} {{")
        lines.extend(gates)
        lines.append("  }}")
        print(f"ECO-CONES: {box}/{pin} changed, {len(cells)} cells in its new cone")
    lines.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ECO-CONES: {len(base.points)} points compared on {patterns} random words, "
          f"{len(changed)} changed, {added} cells to add")
    return 0


if __name__ == "__main__":
    sys.exit(main())
