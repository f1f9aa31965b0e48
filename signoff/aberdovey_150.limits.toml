# =============================================================================
# aberdovey_150.limits.toml
# Sign-off limits of the Aberdovey-TDC 150 MHz speed grade
# =============================================================================

# The 150 MHz grade is the same chip on the same die, core and pad ring, with
# the core clock, and so memory BIST, at 150 MHz. Every other clock, budget
# and bar is that of the 120 MHz chip.

kind  = "block"
kit   = "ihp-sg13g2"

# The planned size is 31,000 cells. Synthesis settings alone move the count
# by half, so the ceiling is set at twice the plan.
cells = 62000

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The core
# period is rounded down, so the grade runs at 150 MHz or above.

[[timing.clock]]
name           = ["tck"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["adc_clk"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift and capture at 25 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["scan_shift", "scan_capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# ADC data against the forwarded clock pin
[[timing.port]]
name     = ["adc*_data*"]
modes    = ["func", "mbist"]
input_ns = [1.0, 4.5]
against  = "pin"

# MISO is a two-cycle path with 12 ns from the clk pad, which leaves
# 2 x 6.666 - 12 = 1.332 ns outside the chip.
[[timing.port]]
name      = ["spi_miso"]
modes     = ["func", "mbist"]
output_ns = [0.0, 1.332]
against   = "pin"

# TAP on tck in every mode
[[timing.port]]
name     = ["jtag_tdi", "jtag_tms"]
modes    = ["func", "mbist", "scan_shift", "scan_capture"]
input_ns = [0.0, 40.0]
against  = "pin"

[[timing.port]]
name      = ["jtag_tdo"]
modes     = ["func", "mbist", "scan_shift", "scan_capture"]
output_ns = [0.0, 35.0]
against   = "pin"

# Board load
[[timing.port]]
name    = ["*"]
load_ff = 10000

# -----------------------------------------------------------------------------
# Power, routing and decks
# -----------------------------------------------------------------------------

# Static drop is linear in current, so 2% at 1.25 times the workload power
# is 1.6% at the workload power that the sign-off analysis uses, here with the
# core at 150 MHz.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# One histogrammed hit every two cycles. At 150 MHz the histogram takes
# 75 hits a microsecond, more than the four positron channels deliver at the
# full pulse rate, so the rate is measured while the pending-hit ring drains
# after a long gate (FIGURE hist_drain_cycles_per_khit).
[[goal]]
figure = "bench_hist_drain_cycles_per_khit"
max    = 2000

# Memory BIST through the TAP in under 50,000 cycles
[[goal]]
figure = "bench_mbist_cycles"
max    = 49999

# The die and core of the 120 MHz chip, so that a board takes either grade
[[goal]]
figure = "die_area_um2"
min    = 8962000
max    = 8963200

[[goal]]
figure = "core_area_um2"
min    = 4872600
max    = 4873700

# Power over the full-rate window of the sustained workload at 150 MHz: the
# 120 MHz chip's 76.0 mW scaled by 150 / 120, the same energy per cycle
[[goal]]
figure = "power_mw"
max    = 95.0
