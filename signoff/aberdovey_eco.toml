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
