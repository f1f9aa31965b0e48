# =============================================================================
# io_adc.sdc
# ADC sample inputs on the forwarded clock
# =============================================================================

# The ADCs launch their samples on adc_clk, so the window counts from the
# adc_clk pin (pin timing, no latency credit).
set_input_delay -clock adc_clk -max 4.5 [get_ports adc*_data*]
set_input_delay -clock adc_clk -min 1.0 [get_ports adc*_data*]
