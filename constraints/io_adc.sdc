# =============================================================================
# io_adc.sdc
# ADC sample inputs on the forwarded clock
# =============================================================================

# The ADCs launch their samples on adc_clk, so the window counts from the
# adc_clk pin (pin timing, no latency credit).
set_input_delay -clock adc_clk -max 4.5 [get_ports adc*_data*]
set_input_delay -clock adc_clk -min 1.0 [get_ports adc*_data*]

# Scan data in
# Eight ADC pads also carry the chain inputs, which reach the scan data pin
# of each chain's first flip-flop once the chains are stitched. In the
# functional modes test_mode holds every scan enable low, so those pins are
# never selected there, and the paths from those pads into scan data pins
# are bounded by the tester's 40 ns clk period in place of the core period.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins] > 0} {
  set_max_delay 40.0 -ignore_clock_latency \
    -through [get_pins {g_pad_adc0_data[0].u_pad/p2c g_pad_adc0_data[1].u_pad/p2c
                        g_pad_adc1_data[0].u_pad/p2c g_pad_adc1_data[1].u_pad/p2c
                        g_pad_adc1_data[2].u_pad/p2c g_pad_adc3_data[0].u_pad/p2c
                        g_pad_adc3_data[1].u_pad/p2c g_pad_adc3_data[2].u_pad/p2c}] \
    -to $scan_data_pins
}
