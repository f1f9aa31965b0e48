# =============================================================================
# io_core.sdc
# SPI data out and status pads on clk
# =============================================================================

# SPI data out
# 12 ns from the clk pad over two cycles leaves 2 x 8.333 - 12 = 4.666 ns.
set_output_delay -clock clk -max 4.666 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0   [get_ports spi_miso]

# MISO is a plain register that changes at most once per SCLK half period of
# at least 40 ns, because the slave oversamples SCLK. Its path to the pad is
# therefore given two core cycles for setup.
set_multicycle_path 2 -setup -from [get_clocks clk] -to [get_ports spi_miso]
# Hold stays at the launching edge, as for a single-cycle path.
set_multicycle_path 1 -hold  -from [get_clocks clk] -to [get_ports spi_miso]

# Status levels
# The board reads the status bits as levels through its own synchronizers,
# so each needs only to settle within one core cycle of the clk pad edge.
# That whole cycle is left to the clock insertion, the register and the
# 16 mA pad, which alone takes about 4.4 ns into 10 pF.
set_output_delay -clock clk -max 0.0 [get_ports status*]
set_output_delay -clock clk -min 0.0 [get_ports status*]
