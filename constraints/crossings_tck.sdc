# =============================================================================
# crossings_tck.sdc
# Bounds between tck and clk in every mode
# =============================================================================

# The TAP and the core exchange the BIST request, its acknowledge and the
# BIST status only through two-flop synchronizers and a four-phase
# handshake. Each path is bounded to one core period, so that the status bits
# settle within one core cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold between unrelated clocks has no meaning, so only the bound is kept.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
