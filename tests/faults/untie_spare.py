# =============================================================================
# untie_spare.py
# Deliberate test fault: one spare input taken off its tie
# =============================================================================
"""usage: python3 untie_spare.py INPUT.def OUTPUT.def [--open]

This is a planted fault for testing the spare cell check, never a design
change. It writes a copy of a placed or routed DEF in which the input pin of
the first spare tie net is moved onto the first signal net of the design,
or, with --open, left on no net at all.
"""

import re
import sys

if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--open"):
    raise SystemExit(__doc__)
input_file, output_file = sys.argv[1:3]
leave_open = len(sys.argv) == 4

with open(input_file) as handle:
    text = handle.read()

start = re.search(r"^NETS \d+ ;\n", text, re.M)
end = re.search(r"^END NETS", text, re.M)
if not start or not end:
    raise SystemExit(f"FAULT-ERROR: {input_file} has no NETS section")
statements = text[start.end():end.start()].split(";\n")

# A net is one statement from its dash to its semicolon
pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
tie_index = signal_index = None
for index, statement in enumerate(statements):
    head = statement.strip()
    if not head.startswith("- "):
        continue
    name = head.split()[1]
    pins = pin_pattern.findall(head.split("+")[0])
    if tie_index is None and name.startswith("spare_") and len(pins) == 2 \
            and any(pin in ("L_LO", "L_HI") for _, pin in pins):
        tie_index, tie_pins = index, pins
    elif signal_index is None and not name.startswith("spare_") and "USE SIGNAL" in head \
            and len(pins) >= 2 and all(inst != "PIN" for inst, _ in pins):
        signal_index, signal_name = index, name
    if tie_index is not None and signal_index is not None:
        break
if tie_index is None or signal_index is None:
    raise SystemExit("FAULT-ERROR: no spare tie net or no signal net found")

# The spare input is the tie net's pin that is not the tie's own output
inst, pin = next(entry for entry in tie_pins if entry[1] not in ("L_LO", "L_HI"))
connection = re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s*")
statements[tie_index] = connection.sub("", statements[tie_index], count=1)
if not leave_open:
    first = pin_pattern.search(statements[signal_index])
    statements[signal_index] = (statements[signal_index][:first.end()]
                                + f" ( {inst} {pin} )" + statements[signal_index][first.end():])

text = text[:start.end()] + ";\n".join(statements) + text[end.start():]
with open(output_file, "w") as handle:
    handle.write(text)
target = "no net" if leave_open else f"signal net {signal_name}"
print(f"FAULT: {inst}/{pin} moved from its tie to {target}")
