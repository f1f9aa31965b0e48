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

# Nothing but the patched cones may differ from the released final layout.
# Each patch adds its own goals on the cells it adds and the nets it
# reroutes.
[frozen]
start  = "build/eco/flow/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional patch changes only its own cones of the released routed layout"
