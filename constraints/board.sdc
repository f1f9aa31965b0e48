# =============================================================================
# board.sdc
# Board edges, loads and on-chip variation
# =============================================================================

# Board edges
# No driver cell is specified for the pads, so every input, clocks included,
# sees the 1 ns edge of an LVCMOS driver on the board.
set_input_transition 1.0 [all_inputs]

# Board loads, 10 pF on every output
set_load 10.0 [all_outputs]

# On-chip variation, 5% each way
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
