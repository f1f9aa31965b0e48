#!/usr/bin/env python3
# =============================================================================
# tie_gate_enable.py
# Deliberate test fault: one clock gate's enable tied low
# =============================================================================
"""Usage: tie_gate_enable.py NETLIST OUT [GATE]

This is a planted fault for testing the scan capture check, never a design
change. It writes a copy of NETLIST to OUT in which the GATE input of the
clock gate instance GATE (by default the gate of counter 3) is tied to
1'b0, so that the group behind it never takes a clock edge while the test
enable is low.
"""

import re
import sys

DEFAULT_GATE = "u_regs.g_counter[3].u_clock_gate.u_cell"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    netlist, out = sys.argv[1:3]
    gate = sys.argv[3] if len(sys.argv) == 4 else DEFAULT_GATE

    text = open(netlist).read()
    instance = re.compile(r"(sg13g2_slgcp_1\s+\\" + re.escape(gate)
                          + r"\s+\([^;]*?\.GATE\()([^)]*)\)")
    matches = instance.findall(text)
    if len(matches) != 1:
        sys.exit(f"tie_gate_enable: {len(matches)} clock gates named {gate} in {netlist}")
    text = instance.sub(lambda match: match.group(1) + "1'b0)", text)

    with open(out, "w") as handle:
        handle.write(text)
    print(f"FAULT: {gate} GATE {matches[0][1].strip()} tied to 1'b0 in {out}")


if __name__ == "__main__":
    main()
