# =============================================================================
# io_core.sdc
# SPI data out and status pads on clk
# =============================================================================

# SPI data out
# 12 ns from the clk pad over two cycles leaves 2 x 6.666 - 12 = 1.332 ns.
set_output_delay -clock clk -max [expr {2 * $core_period - 12.0}] [get_ports spi_miso]
set_output_delay -clock clk -min 0.0   [get_ports spi_miso]

# MISO is a plain register that changes at most once per SCLK half period of
# at least 40 ns, because the slave oversamples SCLK. Its path to the pad is
# therefore given two core cycles for setup.
set_multicycle_path 2 -setup -from [get_clocks clk] -to [get_ports spi_miso]
# Hold stays at the launching edge, as for a single-cycle path.
set_multicycle_path 1 -hold  -from [get_clocks clk] -to [get_ports spi_miso]

# Status levels
# The board reads the status bits as levels through its own synchronizers.
# The 16 mA pad alone takes about 4.4 ns into 10 pF, which with the tree and
# the register leaves no room in one 6.666 ns cycle, so each bit is given
# two core cycles from the clk pad edge to settle. The register file holds
# every status bit for at least two cycles after it changes, which an
# assertion in its RTL checks in every bench run.
set_output_delay -clock clk -max 0.0 [get_ports status*]
set_output_delay -clock clk -min 0.0 [get_ports status*]
set_multicycle_path 2 -setup -from [get_clocks clk] -to [get_ports status*]
# Hold stays at the launching edge.
set_multicycle_path 1 -hold  -from [get_clocks clk] -to [get_ports status*]
