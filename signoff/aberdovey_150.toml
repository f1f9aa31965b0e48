# =============================================================================
# aberdovey_150.toml
# Sign-off of the 150 MHz grade
# =============================================================================

include = ["signoff/aberdovey_150.limits.toml", "signoff/chip.toml"]
design  = "design.json"

[vars]
bench_dir = "tb"

[files]
synth = "build/synth/aberdovey.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# -----------------------------------------------------------------------------
# Benches beside the design's own
# -----------------------------------------------------------------------------

# Run for coverage and mutants
[[extra_bench]]
top      = "drop_tb"
files    = ["model/tdc_model_pkg.sv", "$bench_dir/adc_source.sv", "$bench_dir/spi_master.sv",
            "tests/drop/drop_tb.sv"]
plusargs = [""]

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# A clock gate whose enable input is stuck closed must fail the scan capture
# check, which drives the test enables from the scan enable
[[fault]]
name    = "gate_enable_tied_low"
build   = "python3 tests/faults/tie_gate_enable.py build/flow/final.v build/flow/final.v"
command = "make scan-capture NETLIST=build/flow/final.v CAPTURE_DIR=build/fault-capture"
says    = "CAPTURE FAIL"
needs   = ["build/flow/final.v"]

# A test enable left on test_mode opens its gate in capture
[[fault]]
name    = "test_enable_on_test_mode"
build   = "python3 tests/faults/test_enable_on_test_mode.py build/flow/final.v build/flow/final.v"
command = "make scan-capture NETLIST=build/flow/final.v CAPTURE_DIR=build/fault-capture"
says    = "CAPTURE FAIL"
needs   = ["build/flow/final.v"]

# A dispatcher that skips every third issue slot bins every hit, but at
# 3,000 cycles for 1,000 hits, which the drain bench must refuse
[[fault]]
name    = "histogram_slot_skipped"
build   = "python3 tests/faults/slow_histogram.py rtl/histogram.sv rtl/histogram.sv"
command = "make rate-drain"
says    = "cycles for 1,000 hits in the drain"

# A spare input moved off its tie onto a signal net, for the tie item alone
[[fault]]
name    = "spare_input_untied"
build   = "python3 tests/faults/untie_spare.py build/flow/final.def build/flow/final.def"
command = "make spares-check SPARES_ITEM=ties"
says    = "CHECK FAILED"
needs   = ["build/flow/final.def"]
