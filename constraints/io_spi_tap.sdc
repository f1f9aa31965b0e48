# =============================================================================
# io_spi_tap.sdc
# TAP ports, SPI inputs and resets
# =============================================================================

# TAP inputs and TDO on tck
# TDO leaves on the falling edge of tck inside the TAP, so the output delay
# counts towards the next rising edge.
set_input_delay  -clock tck -max 40.0 [get_ports {jtag_tdi jtag_tms}]
set_input_delay  -clock tck -min 0.0  [get_ports {jtag_tdi jtag_tms}]
set_output_delay -clock tck -max 35.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0  [get_ports jtag_tdo]

# Asynchronous inputs
set async_inputs [get_ports {rst_n jtag_trst_n spi_sclk spi_cs_n spi_mosi}]

# These pins have no clock on the board. The SPI pins are oversampled through
# two-flop synchronizers and the resets are released through reset
# synchronizers, so each path only needs a bound of one core period, which
# also keeps SCLK, CS_N and MOSI within one sample of each other.
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
# Hold means nothing without a launching clock, so it is not checked.
set_false_path -hold -from $async_inputs
