# =============================================================================
# use_spare.py
# Deliberate test fault: one spare cell used outside the plan
# =============================================================================
"""usage: python3 use_spare.py INPUT.def OUTPUT.def [--plan PLAN.tcl] [--output]

This is a planted fault for testing the spare cell check with a metal fix
plan, never a design change. It writes a copy of a placed or routed DEF in
which the first spare logic cell that is still wholly unused, and that the
plan does not name, is taken into use: its first tied input is moved from
its tie onto the first signal net of the design that carries no scan pin,
or, with --output, its output takes over one input pin of that net on a new
net.
"""

import re
import sys

arguments = sys.argv[1:]
use_output = "--output" in arguments
if use_output:
    arguments.remove("--output")
plan_file = None
if "--plan" in arguments:
    position = arguments.index("--plan")
    if position + 1 >= len(arguments):
        raise SystemExit(__doc__)
    plan_file = arguments.pop(position + 1)
    arguments.pop(position)
if len(arguments) != 2:
    raise SystemExit(__doc__)
input_file, output_file = arguments

with open(input_file) as handle:
    text = handle.read()

start = re.search(r"^NETS \d+ ;\n", text, re.M)
end = re.search(r"^END NETS", text, re.M)
if not start or not end:
    raise SystemExit(f"FAULT-ERROR: {input_file} has no NETS section")
statements = text[start.end():end.start()].split(";\n")

# Spare cells named in the plan
spare_name = re.compile(r"\bspare_\d+_\d+_[a-z0-9]+_\d+\b")
planned = set()
if plan_file:
    with open(plan_file) as handle:
        planned = set(spare_name.findall(handle.read()))
    if not planned:
        raise SystemExit(f"FAULT-ERROR: {plan_file} names no spare cell")

# A net is one statement from its dash to its semicolon. A spare logic cell
# is in use once one of its pins other than the clock is on a net that is
# not its own tie net. The signal net carries no SCD or SCE pin, so that the
# fault does not also put the spare on a scan chain.
pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
tie_nets = {}
in_use = set()
signal_index = None
for index, statement in enumerate(statements):
    head = statement.strip()
    if not head.startswith("- "):
        continue
    name = head.split()[1]
    pins = pin_pattern.findall(head.split("+")[0])
    tie_pins = [inst for inst, pin in pins if pin in ("L_LO", "L_HI")]
    if name.startswith("spare_") and len(pins) == 2 and len(tie_pins) == 1:
        inst, pin = next(entry for entry in pins if entry[1] not in ("L_LO", "L_HI"))
        tie_nets.setdefault(inst, []).append((index, pin))
        continue
    for inst, pin in pins:
        if spare_name.fullmatch(inst) and pin != "CLK":
            in_use.add(inst)
    if signal_index is None and not name.startswith("spare_") and "USE SIGNAL" in head \
            and len(pins) >= 2 and all(inst != "PIN" and pin not in ("SCD", "SCE") for inst, pin in pins):
        signal_index, signal_name = index, name

free = [inst for inst in tie_nets if inst not in in_use and inst not in planned]
if not free or signal_index is None:
    raise SystemExit("FAULT-ERROR: no unused spare cell outside the plan, or no signal net")
inst = free[0]

if use_output:
    # Output and input pins by the library's pin names
    kind = inst.split("_")[3]
    output_pin = {"mux2": "X", "buf": "X", "dfrbpq": "Q"}.get(kind, "Y")
    loads = [entry for entry in pin_pattern.findall(statements[signal_index].split("+")[0])
             if re.fullmatch(r"[A-D][0-9]?(_N)?", entry[1])]
    if not loads:
        raise SystemExit(f"FAULT-ERROR: no input pin on signal net {signal_name}")
    load_inst, load_pin = loads[0]
    connection = re.compile(r"\(\s*" + re.escape(load_inst) + r"\s+" + re.escape(load_pin) + r"\s*\)\s*")
    statements[signal_index] = connection.sub("", statements[signal_index], count=1)
    new_net = f"    - fault_{inst}_{output_pin} ( {inst} {output_pin} ) ( {load_inst} {load_pin} ) + USE SIGNAL "
    statements.insert(signal_index + 1, new_net)
    text = text[:start.end()] + ";\n".join(statements) + text[end.start():]
    count = re.search(r"^NETS (\d+) ;", text, re.M)
    text = text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;" + text[count.end():]
    change = f"{inst}/{output_pin} drives {load_inst}/{load_pin}, taken from signal net {signal_name}"
else:
    tie_index, pin = tie_nets[inst][0]
    connection = re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s*")
    statements[tie_index] = connection.sub("", statements[tie_index], count=1)
    first = pin_pattern.search(statements[signal_index])
    statements[signal_index] = (statements[signal_index][:first.end()]
                                + f" ( {inst} {pin} )" + statements[signal_index][first.end():])
    text = text[:start.end()] + ";\n".join(statements) + text[end.start():]
    change = f"{inst}/{pin} moved from its tie to signal net {signal_name}"

with open(output_file, "w") as handle:
    handle.write(text)
print(f"FAULT: {change}")
