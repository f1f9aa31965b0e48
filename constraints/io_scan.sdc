# =============================================================================
# io_scan.sdc
# Tester budgets for the scan pads
# =============================================================================

# Scan inputs and scan enable
# The tester drives every ADC pad within a quarter period of the clock edge
# and holds it for the same 1 ns as an ADC does.
set_input_delay -clock adc_clk -max 10.0 [get_ports adc*_data*]
set_input_delay -clock adc_clk -min 1.0  [get_ports adc*_data*]

# Scan outputs and MISO
# The tester strobes a quarter period before the next edge.
set_output_delay -clock clk -max 10.0 [get_ports {status* spi_miso}]
set_output_delay -clock clk -min 0.0  [get_ports {status* spi_miso}]
