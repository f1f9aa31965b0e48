# =============================================================================
# aberdovey_eco.toml
# Sign-off configuration of a functional patch
# =============================================================================

# A functional patch changes the released routed database. Its figures are
# recorded under the chip's name, so that the record check compares them
# with those of the release before.
name    = "aberdovey"
include = ["signoff/aberdovey.limits.toml", "signoff/chip.toml"]
design  = "build/eco/design.json"

[vars]
bench_dir = "build/eco/tb"

[files]
synth = "build/eco/synth/aberdovey.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

# Release 2.1 moves the test enables of the clock gates onto the scan enable
# in metal alone: five pins reconnected on six nets of release 2.0's routed
# layout, with every cell, its place and its size, the fill cells and the
# base layers unchanged.
[frozen]
start  = "build/eco/flow/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 2.1 reconnects pins of release 2.0's routed layout in metal alone"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The plan reconnects five pins, which changes the pins of six nets
[[goal]]
figure = "nets_rerouted"
max    = 6

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# A clock gate whose enable input is stuck closed must fail the scan capture
# check, which drives the test enables from the scan enable
[[fault]]
name    = "gate_enable_tied_low"
build   = "python3 tests/faults/tie_gate_enable.py build/eco/flow/final.v build/eco/flow/final.v"
command = "make scan-capture NETLIST=build/eco/flow/final.v CAPTURE_DIR=build/eco/fault-capture"
says    = "CAPTURE FAIL"
needs   = ["build/eco/flow/final.v"]

# A test enable left on test_mode opens its gate in capture
[[fault]]
name    = "test_enable_on_test_mode"
build   = "python3 tests/faults/test_enable_on_test_mode.py build/eco/flow/final.v build/eco/flow/final.v"
command = "make scan-capture NETLIST=build/eco/flow/final.v CAPTURE_DIR=build/eco/fault-capture"
says    = "CAPTURE FAIL"
needs   = ["build/eco/flow/final.v"]

# A standard cell moved by one site changes the base layers
[[fault]]
name    = "cell_moved_in_gds"
build   = "klayout -zz -r tests/faults/move_cell.py -rd input_file=build/eco/flow/final.gds -rd output_file=build/eco/flow/final.gds"
command = "make mask-compare"
says    = "MASKS FAIL"
needs   = ["build/flow/final.gds", "build/eco/flow/final.gds"]
