#!/usr/bin/env python3
# =============================================================================
# slow_histogram.py
# Deliberate test fault: histogram issue slot skipped
# =============================================================================
"""Usage: slow_histogram.py HISTOGRAM_SV OUT

This is a planted fault for testing the histogram drain bench, never a design
change. It writes a copy of the histogram RTL to OUT in which the dispatcher
skips every third issue slot, so that it issues two hits in six cycles
instead of three. The slots keep their parity, so the banks still never see
a read and a write in one cycle, and every hit is still binned, only more
slowly.
"""

import sys

EDITS = [
    (
        "    logic        slot;\n",
        "    logic        slot;\n"
        "    logic        slot_cycle;\n"
        "    logic [1:0]  slot_count;\n",
    ),
    (
        "            slot        <= 1'b0;\n",
        "            slot_cycle  <= 1'b0;\n"
        "            slot_count  <= 2'd0;\n",
    ),
    (
        "            slot <= ~slot;\n",
        "            slot_cycle <= ~slot_cycle;\n"
        "            if (slot_cycle) begin\n"
        "                slot_count <= (slot_count == 2'd2) ? 2'd0 : slot_count + 2'd1;\n"
        "            end\n",
    ),
    (
        "    assign hit_ready = ",
        "    assign slot = slot_cycle && slot_count != 2'd2;\n\n"
        "    assign hit_ready = ",
    ),
]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out = sys.argv[1:3]

    text = open(source).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"slow_histogram: {count} matches of {old.strip()!r} in {source}")
        text = text.replace(old, new)

    with open(out, "w") as handle:
        handle.write(text)
    print(f"FAULT: dispatcher of {source} skips every third issue slot in {out}")


if __name__ == "__main__":
    main()
