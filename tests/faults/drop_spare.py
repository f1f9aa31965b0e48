# =============================================================================
# drop_spare.py
# Deliberate test fault: one spare cluster taken out
# =============================================================================
"""usage: python3 drop_spare.py INPUT.def OUTPUT.def CLUSTER

This is a planted fault for testing the spare cell check, never a design
change. It writes a copy of a placed or routed DEF without the cells of the
named spare cluster (for example spare_889_2037), their tie nets, their
pins on other nets and their group entries, so that the row area around it
loses its spares.
"""

import re
import sys

if len(sys.argv) != 4:
    raise SystemExit(__doc__)
input_file, output_file, cluster = sys.argv[1:4]
prefix = cluster + "_"

with open(input_file) as handle:
    text = handle.read()


def section(text, name):
    start = re.search(rf"^\s*{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^\s*END {name}", text, re.M)
    if not start or not end:
        raise SystemExit(f"FAULT-ERROR: {input_file} has no {name} section")
    return start, end


# Components and nets are statements from a dash to a semicolon
start, end = section(text, "COMPONENTS")
statements = text[start.end():end.start()].split(";\n")
kept = [statement for statement in statements
        if not (statement.strip().startswith("- ") and statement.split()[1].startswith(prefix))]
removed_cells = len(statements) - len(kept)
if removed_cells == 0:
    raise SystemExit(f"FAULT-ERROR: no cell of cluster {cluster} in {input_file}")
count = int(start.group(1)) - removed_cells
text = (text[:start.start()] + start.group(0).replace(start.group(1), str(count))
        + ";\n".join(kept) + text[end.start():])

start, end = section(text, "NETS")
statements = text[start.end():end.start()].split(";\n")
connection = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)\s*")
kept = []
removed_nets = 0
removed_pins = 0
for statement in statements:
    if statement.strip().startswith("- ") and statement.split()[1].startswith(prefix):
        removed_nets += 1
        continue
    statement, pins = connection.subn("", statement)
    removed_pins += pins
    kept.append(statement)
count = int(start.group(1)) - removed_nets
text = (text[:start.start()] + start.group(0).replace(start.group(1), str(count))
        + ";\n".join(kept) + text[end.start():])

# Region groups list their members by name
start, end = section(text, "GROUPS")
member = re.compile(r"[ \t]" + re.escape(prefix) + r"\S+")
groups, removed_members = member.subn("", text[start.end():end.start()])
text = text[:start.end()] + groups + text[end.start():]

with open(output_file, "w") as handle:
    handle.write(text)
print(f"FAULT: cluster {cluster} dropped, {removed_cells} cells, {removed_nets} tie nets "
      f"and {removed_pins} pins on other nets, {removed_members} group members")
