#!/usr/bin/env python3
# =============================================================================
# scan_order.py
# Scan chain order and clock gates from a netlist
# =============================================================================
"""Usage: scan_order.py NETLIST OUT_DIR

Traces every chain of a stitched flat netlist from its scan-in pad through
the scan data pins and lockup latches to its scan-out pad, and every scan
flip-flop's clock back through the tree to a clock gate or a clock pad.
Writes OUT_DIR/scan_order.svh for the capture testbench and
OUT_DIR/scan_order.f, which puts OUT_DIR on the include path.
"""

import os
import re
import sys

SCAN_IN = ["adc0_data[0]", "adc0_data[1]",
           "adc1_data[0]", "adc1_data[1]", "adc1_data[2]",
           "adc3_data[0]", "adc3_data[1]", "adc3_data[2]"]
SCAN_OUT = [f"status[{chain}]" for chain in range(8)]
CLOCK_PINS = ["clk", "adc_clk"]

OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO", "A_DOUT"}


def fail(message):
    sys.exit(f"SCAN ORDER FAIL: {message}")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find(");")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        fail(f"no module in {path}")

    instances = {}
    drivers = {}
    for statement in text[start + 2:end].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "assign"):
            if statement.startswith("assign"):
                fail(f"assign statements are not traced: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        name = net_name(name)
        pins = {}
        for pin, value in PIN.findall(body):
            if value.startswith("{"):
                continue
            pins[pin] = net_name(value)
            if pin in OUTPUT_PINS:
                drivers[pins[pin]] = name
        instances[name] = (cell, pins)
    return instances, drivers


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

def is_flop(cell):
    return cell.startswith("sg13g2_sdfrbpq_")


def trace_back(net, instances, drivers, through_latches):
    """Source of a net through buffers: (kind, name, inversions, latches)."""
    inversions = 0
    latches = []
    for _ in range(200):
        if net in CLOCK_PINS or net in SCAN_IN:
            return "port", net, inversions, latches
        name = drivers.get(net)
        if name is None:
            return "undriven", net, inversions, latches
        cell, pins = instances[name]
        if is_flop(cell):
            return "flop", name, inversions, latches
        if cell == "sg13g2_slgcp_1":
            return "gate", name, inversions, latches
        if cell == "sg13g2_IOPadIn":
            net = pins["pad"]
        elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv_"):
            inversions += 1
            net = pins["A"]
        elif cell == "sg13g2_dllrq_1" and through_latches:
            latches.append(name)
            net = pins["D"]
        else:
            return "cell", f"{name} ({cell})", inversions, latches
    fail(f"no source within 200 cells of {net}")


def trace_chains(instances, drivers):
    flops = {name for name, (cell, _) in instances.items() if is_flop(cell)}
    predecessor = {}
    for name in flops:
        kind, source, inversions, latches = trace_back(instances[name][1]["SCD"], instances,
                                                       drivers, True)
        if kind not in ("flop", "port") or inversions % 2:
            fail(f"scan data of {name} comes from {kind} {source} with {inversions} inversions")
        predecessor[name] = (source, len(latches))

    chains = []
    placed = set()
    for chain, (scan_in, scan_out) in enumerate(zip(SCAN_IN, SCAN_OUT)):
        pad = next((name for name, (cell, pins) in instances.items()
                    if cell.startswith("sg13g2_IOPadOut") and pins.get("pad") == scan_out), None)
        if pad is None:
            fail(f"no output pad on {scan_out}")
        kind, mux, inversions, _ = trace_back(instances[pad][1]["c2p"], instances, drivers, False)
        expected_mux = f"g_scan_out[{chain}].u_scan_mux.u_cell"
        if kind != "cell" or not mux.startswith(expected_mux + " ") or inversions % 2:
            fail(f"{scan_out} is driven by {kind} {mux}, not by {expected_mux}")
        kind, last, inversions, latches = trace_back(instances[expected_mux][1]["A1"], instances,
                                                     drivers, True)
        if kind != "flop" or inversions % 2:
            fail(f"scan-out mux of chain {chain} is fed by {kind} {last}")

        order = []
        lockups = len(latches)
        cell = last
        while cell not in SCAN_IN:
            if cell in placed or cell not in flops:
                fail(f"chain {chain} meets {cell} twice or off the flip-flops")
            placed.add(cell)
            order.append(cell)
            cell, latch_count = predecessor[cell]
            lockups += latch_count
        if cell != scan_in:
            fail(f"chain {chain} starts at {cell}, not at {scan_in}")
        order.reverse()
        chains.append((order, lockups))

    missing = flops - placed
    if missing:
        fail(f"{len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")
    return chains


def trace_clocks(instances, drivers, chains):
    gates = sorted(name for name, (cell, _) in instances.items() if cell == "sg13g2_slgcp_1")
    gate_index = {name: index for index, name in enumerate(gates)}
    gate_roots = {}
    for name in gates:
        kind, root, inversions, _ = trace_back(instances[name][1]["CLK"], instances, drivers, False)
        if kind != "port" or inversions % 2:
            fail(f"clock of gate {name} comes from {kind} {root}")
        gate_roots[name] = root

    clocks = {}
    for order, _ in chains:
        for name in order:
            kind, source, inversions, _ = trace_back(instances[name][1]["CLK"], instances,
                                                     drivers, False)
            if inversions % 2:
                fail(f"clock of {name} is inverted")
            if kind == "port":
                clocks[name] = (source, -1)
            elif kind == "gate":
                clocks[name] = (gate_roots[source], gate_index[source])
            else:
                fail(f"clock of {name} comes from {kind} {source}")
    return gates, clocks


# -----------------------------------------------------------------------------
# Include file
# -----------------------------------------------------------------------------

def register_name(instance):
    return instance.split("$")[0]


def escaped(name):
    return f"\\{name} "


def write_include(path, chains, gates, clocks):
    flops = [name for order, _ in chains for name in order]
    lines = [
        "// =============================================================================",
        "// scan_order.svh",
        "// Scan chain order written by scan_order.py",
        "// =============================================================================",
        "",
        f"localparam int FLOPS = {len(flops)};",
        f"localparam int GATES = {len(gates)};",
        "localparam int CHAIN_LENGTH [8] = '{" + ", ".join(str(len(o)) for o, _ in chains) + "};",
        "localparam int CHAIN_START [8] = '{"
        + ", ".join(str(sum(len(o) for o, _ in chains[:c])) for c in range(8)) + "};",
        "",
        "function automatic void describe_flops(ref string name [FLOPS], ref int gate [FLOPS]);",
    ]
    for index, flop in enumerate(flops):
        lines.append(f'  name[{index}] = "{register_name(flop)}"; gate[{index}] = {clocks[flop][1]};')
    lines += ["endfunction", "",
              "function automatic void describe_gates(ref string name [GATES]);"]
    for index, gate in enumerate(gates):
        lines.append(f'  name[{index}] = "{gate}";')
    lines += ["endfunction", "",
              "task automatic read_flops(ref logic data [FLOPS], ref logic state [FLOPS]);"]
    for index, flop in enumerate(flops):
        lines.append(f"  data[{index}] = dut.{escaped(flop)}.D; "
                     f"state[{index}] = dut.{escaped(flop)}.Q;")
    lines += ["endtask", "",
              "task automatic read_gates(ref logic enable [GATES], ref logic test [GATES]);"]
    for index, gate in enumerate(gates):
        lines.append(f"  enable[{index}] = dut.{escaped(gate)}.GATE; "
                     f"test[{index}] = dut.{escaped(gate)}.SCE;")
    lines += ["endtask", "",
              "task automatic read_clocks(ref logic clock [GATES]);"]
    for index, gate in enumerate(gates):
        lines.append(f"  clock[{index}] = dut.{escaped(gate)}.GCLK;")
    lines += ["endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, out_dir = sys.argv[1:]
    instances, drivers = read_netlist(netlist)
    chains = trace_chains(instances, drivers)
    gates, clocks = trace_clocks(instances, drivers, chains)

    os.makedirs(out_dir, exist_ok=True)
    write_include(os.path.join(out_dir, "scan_order.svh"), chains, gates, clocks)
    with open(os.path.join(out_dir, "scan_order.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(out_dir)}\n")

    for chain, (order, lockups) in enumerate(chains):
        gated = sum(1 for name in order if clocks[name][1] >= 0)
        adc = sum(1 for name in order if clocks[name][0] == "adc_clk")
        print(f"SCAN ORDER: chain {chain}  {len(order):5d} flops  {adc:4d} on adc_clk  "
              f"{gated:5d} gated  {lockups:3d} lockup latches  {SCAN_IN[chain]} to {SCAN_OUT[chain]}")
    print(f"SCAN ORDER: {len(gates)} clock gates, {sum(len(o) for o, _ in chains)} flops")


if __name__ == "__main__":
    main()
