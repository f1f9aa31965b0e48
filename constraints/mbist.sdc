# =============================================================================
# mbist.sdc
# Memory BIST mode at the functional rates
# =============================================================================

set constraints [file dirname [info script]]

source $constraints/grade.sdc
source $constraints/clocks_func.sdc

# The TAP holds test_mode low while MBIST_RUN is the current instruction, so
# the test muxes and reset bypasses stay in their functional position.
set_case_analysis 0 [get_pins {u_tap.test_mode_q*/Q}]
# The BIST controller is running, which refuses runs, clears and readouts, so
# only the paths that a BIST uses are timed through its status.
set_case_analysis 1 [get_pins {u_mbist.active*/Q}]

source $constraints/board.sdc
source $constraints/io_adc.sdc
source $constraints/io_core.sdc
source $constraints/io_spi_tap.sdc
source $constraints/crossings_adc.sdc
source $constraints/crossings_tck.sdc
source $constraints/exceptions.sdc
