# =============================================================================
# aberdovey_eco.toml
# Sign-off configuration of the chip from release 1.1 on
# =============================================================================

# Release 1.1 is release 1.0's routed database with a functional patch. Its
# figures are recorded under the chip's name, so that the record check
# compares them with those of the release before.
name    = "aberdovey"
include = ["signoff/aberdovey.limits.toml", "signoff/chip.toml"]
design  = "eco/design.json"

[vars]
bench_dir = "build/eco/tb"

[files]
synth = "build/eco/synth/aberdovey.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

# Nothing but the patched cone may differ from release 1.0's final layout
[frozen]
start  = "build/eco/flow/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes one register's reset pin of release 1.0's routed layout"

# The patch ties the asynchronous reset pin of the BIST port select register
# high: one tie cell and its net, and the reset net that loses the pin
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "nets_rerouted"
max    = 2
