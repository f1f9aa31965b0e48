#!/usr/bin/env python3
# =============================================================================
# register_activity.py
# Register load shares and clock gate duties from a dump
# =============================================================================
"""Reads a VCD of the chip over one window and the register list that
synthesis writes, and counts for every register the clk cycles in which it
takes a new value. A cycle counts as a load when any bit of the register
changes at that edge, so a register that takes its own value again counts as
idle, which is what a clock gate can save.

Registers are ranked by group: an RTL register with its channel, tile, stage
and entry numbers replaced by N. For each group the table gives the bits, the
share of cycles in which its registers load (bit-weighted), the idle
bit-cycles that a gate for each register could save, and the share of cycles
in which any register of the group loads, which one gate for the whole group
would have to pass.

With --gates the enable of every clock gate instance (a scope with the
ports clk, enable, scan_en and gclk) is sampled at each rising clk edge,
and its duty, the share of edges with the enable high, is written out.
"""

import argparse
import collections
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--registers", required=True, help="register list from synthesis")
    parser.add_argument("--scope", default="activity_tb.bench.dut")
    parser.add_argument("--clock", default="clk_core", help="clk net in the scope")
    parser.add_argument("--top", type=int, default=40, help="groups in the ranking")
    parser.add_argument("--gates", action="store_true", help="also write clock gate duties")
    parser.add_argument("--csv", help="write every group as CSV")
    return parser.parse_args()


def group_name(register):
    return re.sub(r"\[\d+\]", "[N]", register)


def read_registers(path):
    """RTL register name -> bits, from the kept register bits of synthesis."""
    bits = collections.Counter()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or fields[1] != "kept":
                continue
            register = re.sub(r"\[\d+\]$", "", fields[0])
            bits[register] += 1
    if not bits:
        sys.exit("register_activity: no kept registers in %s" % path)
    return bits


def read_vcd(path, scope, clock, wanted, with_gates):
    """Cycle counts of every wanted register, and gate enables by scope."""
    stack = []
    code_names = collections.defaultdict(list)
    scope_vars = collections.defaultdict(dict)
    clock_code = None
    prefix = scope.split(".")

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                code, name = words[3], words[4]
                if stack[:len(prefix)] != prefix:
                    continue
                below = stack[len(prefix):]
                path_below = ".".join(below + [name])
                if path_below == clock:
                    clock_code = code
                elif path_below in wanted:
                    code_names[code].append(path_below)
                if with_gates and below:
                    scope_vars[".".join(below)][name] = code
            elif words[0] == "$enddefinitions":
                break

        if clock_code is None:
            sys.exit("register_activity: no clock %s in scope %s" % (clock, scope))

        # A clock gate instance is a scope with exactly the wrapper's ports
        gate_ports = {"clk", "enable", "scan_en", "gclk"}
        gates = {name: names["enable"] for name, names in scope_vars.items()
                 if gate_ports <= set(names) and len(set(names) - gate_ports) <= 1}

        edges = 0
        clock_value = "x"
        changed = collections.defaultdict(set)
        values = {}
        enable_high = collections.Counter()
        enable_codes = set(gates.values())

        for line in handle:
            if not line:
                continue
            head = line[0]
            if head == "#":
                continue
            if head in "01xzXZ":
                value, code = head, line[1:].strip()
            elif head in "bBrR":
                value, code = line[1:].split()
            else:
                continue
            if code == clock_code:
                if clock_value == "0" and value == "1":
                    edges += 1
                    for enable in enable_codes:
                        if values.get(enable) == "1":
                            enable_high[enable] += 1
                clock_value = value
                continue
            if code in code_names:
                if code in values and values[code] != value:
                    changed[code].add(edges)
                values[code] = value
            elif code in enable_codes:
                values[code] = value

    if edges == 0:
        sys.exit("register_activity: the clock never rose in the dump")

    loads = {}
    for code, names in code_names.items():
        for name in names:
            loads[name] = changed.get(code, set())
    duties = {gate: enable_high[code] / edges for gate, code in gates.items()}
    return edges, loads, duties


def main():
    args = parse_args()
    bits = read_registers(args.registers)

    edges, loads, duties = read_vcd(args.vcd, args.scope, args.clock, bits, args.gates)

    missing = [register for register in bits if register not in loads]
    groups = collections.defaultdict(lambda: {"bits": 0, "load_bits": 0.0, "cycles": set(), "registers": 0})
    for register, count in bits.items():
        if register not in loads:
            continue
        group = groups[group_name(register)]
        group["bits"] += count
        group["registers"] += 1
        group["load_bits"] += count * len(loads[register]) / edges
        group["cycles"] |= loads[register]

    rows = []
    for name, group in groups.items():
        load_share = group["load_bits"] / group["bits"]
        any_share = len(group["cycles"]) / edges
        rows.append((group["bits"] * (1 - load_share), name, group["bits"], group["registers"],
                     load_share, any_share))
    rows.sort(reverse=True)

    total_bits = sum(row[2] for row in rows)
    idle_bits = sum(row[0] for row in rows)
    print("ACTIVITY clk edges %d, registers %d of %d found (%d bits), idle bit-cycles %.1f %%"
          % (edges, len(bits) - len(missing), len(bits), total_bits, 100 * idle_bits / total_bits))
    print("%-64s %6s %5s %7s %7s %8s" % ("group", "bits", "regs", "load", "any", "idle"))
    for idle, name, count, registers, load_share, any_share in rows[:args.top]:
        print("%-64s %6d %5d %6.1f%% %6.1f%% %8.0f"
              % (name, count, registers, 100 * load_share, 100 * any_share, idle))

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("group,bits,registers,load_share,any_share,idle_bits\n")
            for idle, name, count, registers, load_share, any_share in rows:
                handle.write("%s,%d,%d,%.4f,%.4f,%.1f\n" % (name, count, registers, load_share, any_share, idle))

    if args.gates:
        if not duties:
            sys.exit("register_activity: --gates, but the dump holds no clock gate")
        print("GATES %d" % len(duties))
        for gate in sorted(duties):
            print("GATE %-64s duty %5.1f %%" % (gate, 100 * duties[gate]))

    if missing:
        print("MISSING %d registers, for example %s" % (len(missing), ", ".join(sorted(missing)[:5])))


if __name__ == "__main__":
    main()
