#!/usr/bin/env python3
# =============================================================================
# pending_scope.py
# Open BIST runs and TDO load hold only their miss
# =============================================================================

import argparse
import json
import os
import re
import sys

tdo_pin = "u_pad_jtag_tdo/pad"
rate_limit = 2000
starts = ["seed1", "seed2", "seed3", "ones"]
netlists = ["synth", "final"]

# Sign-off runs and the bench's name for each in its rate line
signoff_runs = {
    "test=mbist_reset": "mbist_reset",
    "test=mbist_tap_reset": "mbist_tap_reset",
    "test=mbist_power_up,verilator+rand+reset+2": "mbist_power_up",
    "test=mbist_scan_mode": "mbist_scan_mode",
}

# Own gate-level runs, by log name, and the name in their rate line
gate_runs = {
    "mbist_reset": "mbist_reset",
    "mbist_tap_reset": "mbist_tap_reset",
    "mbist_power_up": "mbist_power_up",
    "mbist_power_up_clk_stopped": "mbist_power_up with clk stopped",
    "mbist_scan_mode": "mbist_scan_mode",
}

# -----------------------------------------------------------------------------
# Log lines
# -----------------------------------------------------------------------------

note_line = re.compile(r"^\s*\d+\.\d ns  (?P<text>.*)$")
rate_text = re.compile(r"^(?P<where>.+): workload: (?P<cycles>\d+) cycles for 1,000 hits$")
figure_line = re.compile(r"^FIGURE \w+ -?\d+$")
bench_line = re.compile(r"^BENCH (PASS|FAIL)$")
macro_note = re.compile(r"^aberdovey_tb\.dut\.\S+\.u_macro: A_BIST_EN is [01xz] at the first clock edge$")
finish_line = re.compile(r"^- \S+:\d+: Verilog \$finish$")
probe_line = re.compile(r"^SIGNOFF (netlist|place \S+|clock \S+ \d+\.\d+ \d+|reset \d+\.\d+ \d+\.\d+)$")
report_line = re.compile(r"^- (S i m u l a t i o n   R e p o r t: |Verilator: (\$finish at |cpu ))")
message_line = re.compile(r"%(Error|Fatal|Warning)|^(ERROR|FATAL|WARNING):|[Aa]ssertion failed")
message_tail = re.compile(r"^\s+Time: \S+\s+Scope: ")
clock_line = re.compile(r"^SIGNOFF clock clk (?P<period>\d+\.\d+) \d+$")

results = []


def report(passed, item, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}")


def read_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        return error


def rate_of(text, where):
    match = rate_text.match(text)
    if match and match["where"] == where and int(match["cycles"]) > rate_limit:
        return int(match["cycles"])
    return None


# Every line must be one of the bench's or the simulator's known forms. The
# sign-off runs end with the simulator's $finish and report lines, the own
# runs with the bench's verdict.
def check_log(item, path, where, signoff_log, period):
    lines = read_lines(path)
    if isinstance(lines, Exception):
        report(False, item, f"log missing or unreadable ({lines})")
        return
    problems = []
    rates = []
    verdicts = []
    finish_after_verdict = False
    report_seen = False
    clock = None
    in_message = False
    for number, line in enumerate(lines, 1):
        stripped = line.rstrip()
        if not stripped:
            continue
        note = note_line.match(stripped)
        if in_message and message_tail.match(stripped):
            continue
        in_message = False
        if note:
            text = note["text"]
            if text.startswith("CHECK FAILED  "):
                cycles = rate_of(text[len("CHECK FAILED  "):], where)
                if cycles is None:
                    problems.append(f"line {number} is another failed check: {text[len('CHECK FAILED  '):]}")
                else:
                    rates.append(cycles)
        elif message_line.search(stripped):
            problems.append(f"line {number} is a simulator error or warning: {stripped}")
            in_message = True
        elif bench_line.match(stripped):
            verdicts.append(stripped)
        elif figure_line.match(stripped) or macro_note.match(stripped):
            pass
        elif signoff_log and finish_line.match(stripped):
            finish_after_verdict = bool(verdicts)
        elif signoff_log and probe_line.match(stripped):
            match = clock_line.match(stripped)
            if match:
                clock = float(match["period"])
        elif signoff_log and report_line.match(stripped):
            report_seen = report_seen or "$finish at" in stripped
        else:
            problems.append(f"line {number} not understood: {stripped}")

    # end of the run
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} BENCH verdict lines, one expected")
    if signoff_log:
        if not finish_after_verdict or not report_seen:
            problems.append("no $finish and simulator report after the verdict, so the log is cut short")
        if clock is None:
            problems.append("no clk period in the log")
        elif abs(clock - period) > 0.0005:
            problems.append(f"clk period {clock:g} ns, {period:g} ns expected")
    elif verdicts and [line for line in lines if line.strip()][-1].strip() != verdicts[-1]:
        problems.append("the verdict is not the last line, so the log runs on past it")

    # the row's miss
    if not rates:
        problems.append("no sustained-rate failure, so the row no longer has its miss and must be dropped")
    elif len(rates) > 1:
        problems.append(f"{len(rates)} sustained-rate failures, one expected")
    if verdicts and rates and verdicts[-1] != "BENCH FAIL":
        problems.append(f"{verdicts[-1]} beside a failed check")

    if problems:
        for problem in problems[:6]:
            report(False, item, problem)
        if len(problems) > 6:
            report(False, item, f"{len(problems) - 6} more problems in {path}")
    else:
        clock_text = f", clk {clock:g} ns" if clock is not None else ""
        report(True, item, f"only the sustained-rate line, {rates[0]} cycles for 1,000 hits{clock_text}")


# -----------------------------------------------------------------------------
# Report items
# -----------------------------------------------------------------------------

def load_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        return error


def check_items(folder, check):
    path = os.path.join(folder, "report.json")
    data = load_report(path)
    if isinstance(data, Exception):
        report(False, f"{check} report", f"{path} missing or unreadable ({data})")
        return {}
    items = data.get("checks", {}).get(check)
    if not isinstance(items, dict) or not isinstance(items.get("items"), list):
        report(False, f"{check} report", f"{path} holds no {check} check")
        return {}
    return {item.get("name"): item for item in items["items"] if isinstance(item, dict)}


def check_run_item(check, items, name, where, with_starts):
    label = f"{check}/{name} report"
    item = items.get(name)
    if item is None:
        report(False, label, "no such item in the report")
        return
    status = item.get("status")
    text = item.get("text", "")
    if status == "pass":
        report(False, label, "passes, so the row no longer has its miss and must be dropped")
        return
    if status != "fail" or "pending" not in item:
        report(False, label, f"status {status}{'' if 'pending' in item else ', not open'}: {text}")
        return
    pattern = r"^BENCH FAIL, after: \d+\.\d ns  CHECK FAILED  (?P<line>.+); see \S+$"
    if with_starts:
        pattern = r"^fails from (?P<starts>[^:]+): " + pattern[1:]
    match = re.match(pattern, text)
    if not match:
        report(False, label, f"text not understood: {text}")
        return
    cycles = rate_of(match["line"], where)
    if cycles is None:
        report(False, label, f"first failure is not the sustained-rate line: {match['line']}")
    elif with_starts and match["starts"] != ", ".join(starts):
        report(False, label, f"fails from {match['starts']} alone, {', '.join(starts)} expected")
    else:
        report(True, label, f"open on the sustained-rate line, {cycles} cycles for 1,000 hits")


# -----------------------------------------------------------------------------
# Capacitance items
# -----------------------------------------------------------------------------

capacitance_text = re.compile(r"^(?:(?P<count>\d+) pins? over; worst )?(?P<pin>\S+) (?P<value>[-+.\deE]+) fF "
                              r"\(at most (?P<limit>[-+.\deE]+)\)$")


# An item names only its worst pin, so a count above one fails even when the
# worst pin is the TDO pad.
def check_capacitance(folder):
    path = os.path.join(folder, "report.json")
    data = load_report(path)
    if isinstance(data, Exception):
        report(False, "electrical report", f"{path} missing or unreadable ({data})")
        return
    check = data.get("checks", {}).get("electrical")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        report(False, "electrical report", f"{path} holds no electrical check")
        return
    items = [item for item in check["items"]
             if isinstance(item, dict) and str(item.get("name", "")).startswith("capacitance/")]
    if not items:
        report(False, "electrical report", f"{path} holds no capacitance item")
        return
    failing = 0
    for item in items:
        label = f"electrical/{item['name']}"
        status = item.get("status")
        text = item.get("text", "")
        if status == "pass":
            report(True, label, f"passes: {text}")
            continue
        if status != "fail":
            report(False, label, f"status {status}: {text}")
            continue
        failing += 1
        match = capacitance_text.match(text)
        if not match:
            report(False, label, f"text not understood: {text}")
            continue
        count = int(match["count"] or 1)
        value = float(match["value"]) / 1000.0
        limit = float(match["limit"]) / 1000.0
        if match["pin"] != tdo_pin:
            report(False, label, f"{match['pin']} over its limit, {value:.2f} pF against {limit:.2f} pF")
        elif count != 1:
            report(False, label, f"{count} pins over, {tdo_pin} the worst at {value:.2f} pF; "
                                 f"only {tdo_pin} may be")
        elif "pending" not in item:
            report(False, label, f"{tdo_pin} at {value:.2f} pF, not open")
        else:
            report(True, label, f"{tdo_pin} alone, {value:.2f} pF against {limit:.2f} pF")
    if not failing:
        report(False, "electrical report", "no capacitance item fails, so the row no longer has its miss "
                                           "and must be dropped")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Holds the open BIST runs and TDO load rows to their miss.")
parser.add_argument("--bench", default="build/signoff/aberdovey_150",
                    help="sign-off folder with the bench check")
parser.add_argument("--gatesim", default="build/signoff/aberdovey_150",
                    help="sign-off folder with the gatesim check")
parser.add_argument("--electrical", default="build/signoff/aberdovey_150",
                    help="sign-off folder with the electrical check")
parser.add_argument("--gate", default="build/gate", help="folder of the own gate-level BIST logs")
parser.add_argument("--design", default="design.json", help="design description with the clk period")
parser.add_argument("--only", default="bench,gatesim,gate,electrical",
                    help="kinds to read, of bench, gatesim, gate and electrical")
arguments = parser.parse_args()
kinds = arguments.only.split(",")
unknown = set(kinds) - {"bench", "gatesim", "gate", "electrical"}
if unknown or not kinds:
    print(f"FAIL  options: unknown kind in --only {arguments.only}")
    print("PENDING SCOPE FAILED")
    sys.exit(1)

try:
    with open(arguments.design) as handle:
        period = float(json.load(handle)["clocks"][0]["period_ns"])
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    print(f"FAIL  design: no clk period in {arguments.design} ({error})")
    print("PENDING SCOPE FAILED")
    sys.exit(1)

# bench on the RTL
if "bench" in kinds:
    items = check_items(arguments.bench, "bench")
    for run, where in signoff_runs.items():
        if items:
            check_run_item("bench", items, f"run/{run}", where, False)
        check_log(f"bench/{run}", os.path.join(arguments.bench, "bench", f"run.{run}.log"), where, True, period)

# gatesim on both netlists
if "gatesim" in kinds:
    items = check_items(arguments.gatesim, "gatesim")
    for netlist in netlists:
        build = items.get(f"{netlist}/build")
        if build is not None and build.get("status") != "pass":
            report(False, f"gatesim/{netlist}/build report",
                   f"status {build.get('status')}: {build.get('text', '')}")
        for run, where in signoff_runs.items():
            if items:
                check_run_item("gatesim", items, f"{netlist}/{run}", where, True)
            for start in starts:
                check_log(f"gatesim/{netlist}/{run}/{start}",
                          os.path.join(arguments.gatesim, "gatesim", netlist, f"run.{run}.{start}.log"),
                          where, True, period)

# own gate-level runs on the final netlist
if "gate" in kinds:
    for run, where in gate_runs.items():
        check_log(f"gate/{run}", os.path.join(arguments.gate, f"{run}.log"), where, False, period)

# capacitance
if "electrical" in kinds:
    check_capacitance(arguments.electrical)

passed = all(results) and bool(results)
print(f"{sum(results)} of {len(results)} items passed, of {', '.join(kinds)}")
print("PENDING SCOPE PASSED" if passed else "PENDING SCOPE FAILED")
sys.exit(0 if passed else 1)
