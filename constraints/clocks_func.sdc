# =============================================================================
# clocks_func.sdc
# Core, ADC and TAP clocks at their working rates
# =============================================================================

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name adc_clk -period 10.0  [get_ports adc_clk]
create_clock -name tck     -period 100.0 [get_ports jtag_tck]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup [format %.2f [expr {0.03 * $core_period}]] [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks adc_clk]
set_clock_uncertainty -setup 3.0  [get_clocks tck]
set_clock_uncertainty -hold  0.05 [all_clocks]
