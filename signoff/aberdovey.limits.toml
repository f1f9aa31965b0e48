# =============================================================================
# aberdovey.limits.toml
# Sign-off limits of the Aberdovey-TDC chip
# =============================================================================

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

# Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

[[timing.clock]]
name           = ["tck"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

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
# 2 x 8.333 - 12 = 4.666 ns outside the chip.
[[timing.port]]
name      = ["spi_miso"]
modes     = ["func", "mbist"]
output_ns = [0.0, 4.666]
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
# is 1.6% at the workload power that the sign-off analysis uses.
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

# Sustained rate of one histogrammed hit every two cycles
[[goal]]
figure = "bench_hist_cycles_per_khit"
max    = 2000

# Memory BIST through the TAP in under 50,000 cycles
[[goal]]
figure = "bench_mbist_cycles"
max    = 49999

# Outline fixed at RTL freeze. The scan-inserted standard-cell area at the
# floorplan, 948,946 um2, and the ten SRAMs at 52% utilization of the core
# less the keep-out give a core side of 2,207.52 um on the 30.24 um step and
# a die side of 2,993.76 um.
[[goal]]
figure = "die_area_um2"
min    = 8962000
max    = 8963200

[[goal]]
figure = "core_area_um2"
min    = 4872600
max    = 4873700

# Power over the saturated window of the sustained workload, a fifth below
# the 95.0 mW of the first layout
[[goal]]
figure = "power_mw"
max    = 76.0
