#!/usr/bin/env python3
# =============================================================================
# plant_scope.py
# Deliberate test fault: a second miss under an open row
# =============================================================================
"""usage: python3 plant_scope.py KIND SOURCE DESTINATION

This is a planted fault for testing the pending scope check, never a real
result. It copies what the check reads of KIND from the folder SOURCE into
DESTINATION (nothing when the two are the same) and plants one failure:

  bench       a failed status pin check in the bench log of mbist_reset
  gatesim     a failed status pin check in the mbist_scan_mode log of the
              synthesized netlist, from all ones
  gate        a failed MBIST_STATUS check in the own mbist_tap_reset log
  electrical  a second pin over its capacitance limit in the first failing
              capacitance item of report.json

SOURCE and DESTINATION are a sign-off folder, or for gate the folder of the
own gate-level BIST logs.
"""

import glob
import json
import os
import re
import shutil
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ("bench", "gatesim", "gate", "electrical"):
    raise SystemExit(__doc__)
kind, source, destination = sys.argv[1:4]

# Copy
patterns = {
    "bench": ["report.json", "bench/run.*.log"],
    "gatesim": ["report.json", "gatesim/*/run.*.log"],
    "gate": ["*.log"],
    "electrical": ["report.json"],
}[kind]
if os.path.realpath(source) != os.path.realpath(destination):
    for pattern in patterns:
        found = glob.glob(os.path.join(source, pattern))
        if not found:
            raise SystemExit(f"FAULT-ERROR: nothing matches {pattern} in {source}")
        for path in found:
            target = os.path.join(destination, os.path.relpath(path, source))
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)


def plant_line(path, text):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    notes = [index for index, line in enumerate(lines) if re.match(r"^\s*\d+\.\d ns  ", line)]
    if not notes:
        raise SystemExit(f"FAULT-ERROR: {path} holds no timed line")
    last = notes[-1]
    stamp = re.match(r"^(\s*\d+\.\d ns)  ", lines[last]).group(1)
    lines.insert(last + 1, f"{stamp}  CHECK FAILED  {text}\n")
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"planted in {path}: CHECK FAILED  {text}")


# Plant
if kind == "bench":
    plant_line(os.path.join(destination, "bench", "run.test=mbist_reset.log"),
               "rst_n in element 2 of background 0: status pins: 0x4, expected 0x0")
elif kind == "gatesim":
    plant_line(os.path.join(destination, "gatesim", "synth", "run.test=mbist_scan_mode.ones.log"),
               "SCAN_MODE left with rst_n low: status pins: 0x10, expected 0x0")
elif kind == "gate":
    plant_line(os.path.join(destination, "mbist_tap_reset.log"),
               "jtag_trst_n as the BIST starts: MBIST_STATUS: 0x3, expected 0x1")
else:
    path = os.path.join(destination, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    items = report.get("checks", {}).get("electrical", {}).get("items", [])
    failing = [item for item in items
               if str(item.get("name", "")).startswith("capacitance/") and item.get("status") == "fail"]
    if not failing:
        raise SystemExit(f"FAULT-ERROR: {path} has no failing capacitance item")
    text, count = re.subn(r"^(\d+) pins? over; ", lambda match: f"{int(match.group(1)) + 1} pins over; ",
                          failing[0]["text"])
    if not count:
        text = "2 pins over; worst " + failing[0]["text"]
    failing[0]["text"] = text
    with open(path, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"planted in {path}: {failing[0]['name']}: {text}")
