# =============================================================================
# aberdovey.toml
# Design and bench checks of the 120 MHz grade
# =============================================================================

# Release 2.1, the 120 MHz grade, is laid out and signed off from its own
# commit. Here the current RTL, release 3.1's patched copy, runs the locked
# bench at that grade's core period, from a copy of the design description
# that make writes with the 8.333 ns clock, so only the lock, design and
# bench checks apply, with the mutants and coverage of both benches.
include = ["signoff/aberdovey.limits.toml", "signoff/chip.toml"]
design  = "build/grade-120/design.json"

[vars]
bench_dir = "tb"

# The dropped-muon bench, for coverage and mutants. It fails on release
# 3.0's RTL by design.
[[extra_bench]]
top      = "drop_tb"
files    = ["model/tdc_model_pkg.sv", "$bench_dir/adc_source.sv", "$bench_dir/spi_master.sv",
            "tests/drop/drop_tb.sv"]
plusargs = [""]
