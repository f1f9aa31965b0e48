# =============================================================================
# aberdovey.toml
# Design and bench checks of the 120 MHz grade
# =============================================================================

# Release 2.1, the 120 MHz grade, is laid out and signed off from its own
# commit. Here the current RTL runs the locked bench at that grade's core
# period, from a copy of the design description that make writes with the
# 8.333 ns clock, so only the lock, design and bench checks apply.
include = ["signoff/aberdovey.limits.toml", "signoff/chip.toml"]
design  = "build/grade-120/design.json"

[vars]
bench_dir = "tb"
