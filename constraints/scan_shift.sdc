# =============================================================================
# scan_shift.sdc
# Scan shift at the tester rate
# =============================================================================

set constraints [file dirname [info script]]

source $constraints/clocks_scan.sdc

# SCAN_MODE is the current instruction, so test_mode is high, the reset
# bypasses are selected and status carries scan_out. The scan enable also
# opens every clock gate while the chains shift.
set_case_analysis 1 [get_pins {u_tap.test_mode_q*/Q}]
# The tester holds scan_en high on adc0_data[9] while it shifts.
set_case_analysis 1 [get_pins {u_scan_en.u_cell/X}]

source $constraints/board.sdc
source $constraints/io_scan.sdc
source $constraints/io_spi_tap.sdc
source $constraints/crossings_tck.sdc
source $constraints/exceptions.sdc
