#!/usr/bin/env python3
# =============================================================================
# test_enable_on_test_mode.py
# Deliberate test fault: one gate's test enable on test_mode
# =============================================================================
"""Usage: test_enable_on_test_mode.py NETLIST OUT [GATE]

This is a planted fault for testing the scan capture check, never a design
change. It writes a copy of NETLIST to OUT in which the SCE input of the
clock gate instance GATE (by default the gate of counter 3) is moved back
onto the test_mode net, as release 2.0 wired it, so that the gate stays open
in capture. The net is the select of the first scan-out mux, which must
trace back through buffers and an even number of inverters to the TAP's
test_mode register.
"""

import re
import sys

DEFAULT_GATE = "u_regs.g_counter[3].u_clock_gate.u_cell"
TEST_MODE_LOAD = ("g_scan_out[0].u_scan_mux.u_cell", "S")
TEST_MODE_REGISTER = "u_tap.test_mode_q"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"test_enable_on_test_mode: {message}")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_cells(text):
    cells = {}
    drivers = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        cell, name, body = match.groups()
        pins = {pin: net_name(value) for pin, value in PIN.findall(body)}
        cells[net_name(name)] = (cell, pins)
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = net_name(name)
    return cells, drivers


def source(net, cells, drivers):
    """Register behind a net through buffers and inverters, and the inversions."""
    inversions = 0
    for _ in range(50):
        name = drivers.get(net)
        if name is None:
            return None, inversions
        cell, pins = cells[name]
        if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv_"):
            inversions += 1
            net = pins["A"]
        else:
            return name.split("$")[0], inversions
    return None, inversions


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    netlist, out = sys.argv[1:3]
    gate = sys.argv[3] if len(sys.argv) == 4 else DEFAULT_GATE

    text = open(netlist).read()
    cells, drivers = read_cells(text)

    # test_mode net
    load, pin = TEST_MODE_LOAD
    if load not in cells or pin not in cells[load][1]:
        fail(f"no pin {pin} on {load} in {netlist}")
    test_mode = cells[load][1][pin]
    register, inversions = source(test_mode, cells, drivers)
    if register != TEST_MODE_REGISTER or inversions % 2:
        fail(f"{test_mode} on {load} comes from {register} with {inversions} inversions")

    # Gate
    instance = re.compile(r"(sg13g2_slgcp_1\s+\\" + re.escape(gate)
                          + r"\s+\([^;]*?\.SCE\()([^)]*)\)")
    matches = instance.findall(text)
    if len(matches) != 1:
        fail(f"{len(matches)} clock gates named {gate} in {netlist}")
    old = net_name(matches[0][1])
    if old == test_mode:
        fail(f"SCE of {gate} is already on {test_mode}")
    replacement = f"\\{test_mode} " if re.search(r"[^\w]", test_mode) else test_mode
    text = instance.sub(lambda match: match.group(1) + replacement + ")", text)

    with open(out, "w") as handle:
        handle.write(text)
    print(f"FAULT: {gate} SCE moved from {old} to {test_mode} "
          f"(from {TEST_MODE_REGISTER}, {inversions} inversions) in {out}")


if __name__ == "__main__":
    main()
