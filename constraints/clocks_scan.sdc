# =============================================================================
# clocks_scan.sdc
# Tester clocks for scan shift and capture
# =============================================================================

# The tester drives clk and adc_clk in phase at 25 MHz, so paths between the
# two domains, lockup latches included, are timed as ordinary paths.
create_clock -name clk     -period 40.0  [get_ports clk]
create_clock -name adc_clk -period 40.0  [get_ports adc_clk]
create_clock -name tck     -period 100.0 [get_ports jtag_tck]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 1.2  [get_clocks {clk adc_clk}]
set_clock_uncertainty -setup 3.0  [get_clocks tck]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The bounds that follow the core period take the tester's clk period here,
# since the functional rate plays no part in test.
set core_period 40.0
