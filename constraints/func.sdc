# =============================================================================
# func.sdc
# Functional mode
# =============================================================================

set constraints [file dirname [info script]]

source $constraints/grade.sdc
source $constraints/clocks_func.sdc

# The TAP holds test_mode low in every instruction but SCAN_MODE and after
# its reset, so the test muxes, reset bypasses and clock gate test pins are
# timed in their functional position.
set_case_analysis 0 [get_pins {u_tap.test_mode_q*/Q}]

source $constraints/board.sdc
source $constraints/io_adc.sdc
source $constraints/io_core.sdc
source $constraints/io_spi_tap.sdc
source $constraints/crossings_adc.sdc
source $constraints/crossings_tck.sdc
source $constraints/exceptions.sdc
