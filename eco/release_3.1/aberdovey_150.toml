# =============================================================================
# aberdovey_150.toml
# Sign-off of the 150 MHz grade, release 3.1
# =============================================================================

# Release 3.1 is release 3.0's routed layout with the patch of eco/ made in
# metal through spare cells. make signoff rebuilds release 3.0 from the
# committed files, patches its routed database and signs off the result.
include = ["signoff/aberdovey_150.limits.toml", "signoff/chip.toml"]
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

# The plan connects spare cells and moves pins of released cells. Every
# cell keeps its master, place and orientation, so the base layers and the
# clock tree's cells stay as they are.
[frozen]
start  = "build/eco/flow/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 3.1 changes release 3.0's routed layout in metal alone"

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

# The 40 nets whose pins the plan changes, the 41 tie nets that lose their
# load and the 28 nets that ran over a spare output and were routed again
[[goal]]
figure = "nets_rerouted"
max    = 109

# The dropped-muon bench, beside the design's own bench for coverage and
# mutants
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

# A dispatcher that skips every third issue slot bins every hit, but at
# 3,000 cycles for 1,000 hits, which the drain bench must refuse
[[fault]]
name    = "histogram_slot_skipped"
build   = "python3 tests/faults/slow_histogram.py rtl/histogram.sv rtl/histogram.sv"
command = "make rate-drain"
says    = "cycles for 1,000 hits in the drain"

# A spare cell taken into use outside the plan
[[fault]]
name    = "spare_used_off_plan"
build   = "python3 tests/faults/use_spare.py build/eco/flow/final.def build/eco/flow/final.def --plan eco/drop_mark.tcl"
command = "make eco-spares-check"
says    = "CHECK FAILED"
needs   = ["build/eco/flow/final.def"]

# A standard cell moved by one site, and one cell added, change the base
# layers, which the mask comparison must show
[[fault]]
name    = "cell_moved_in_gds"
build   = "klayout -zz -r tests/faults/move_cell.py -rd input_file=build/eco/flow/final.gds -rd output_file=build/eco/flow/final.gds"
command = "make mask-compare"
says    = "MASKS FAIL"
needs   = ["build/flow/final.gds", "build/eco/flow/final.gds"]

[[fault]]
name    = "cell_added_in_gds"
build   = "klayout -zz -r tests/faults/add_cell.py -rd input_file=build/eco/flow/final.gds -rd output_file=build/eco/flow/final.gds"
command = "make mask-compare"
says    = "MASKS FAIL"
needs   = ["build/flow/final.gds", "build/eco/flow/final.gds"]
