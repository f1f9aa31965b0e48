# =============================================================================
# scan_capture.sdc
# Scan capture at the tester rate
# =============================================================================

set constraints [file dirname [info script]]

source $constraints/clocks_scan.sdc

# SCAN_MODE is the current instruction, so test_mode is high, the reset
# bypasses are selected and status carries scan_out. With the scan enable
# low at the capture pulse, each clock gate follows its own enable.
set_case_analysis 1 [get_pins {u_tap.test_mode_q*/Q}]
# The scan enable is left free here. The tester lowers it on adc0_data[9]
# within the budget of the other ADC pads before the capture pulse, so its
# paths through the enable tree to every scan flip-flop and SRAM enable gate
# are timed in this mode.

source $constraints/board.sdc
source $constraints/io_scan.sdc
source $constraints/io_spi_tap.sdc
source $constraints/crossings_tck.sdc
source $constraints/exceptions.sdc
