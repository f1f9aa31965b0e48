# =============================================================================
# crossings_adc.sdc
# Bounds between clk and adc_clk in functional modes
# =============================================================================

# clk and adc_clk are asynchronous. Their crossings are the Gray FIFO
# pointers, the FIFO words that those pointers qualify, and the run enable
# and its acknowledge, each through a two-flop synchronizer. Every path is
# bounded to the shorter period, so that the bits of a Gray pointer arrive
# within one sample of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
# Hold between unrelated clocks has no meaning, so only the bound is kept.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
