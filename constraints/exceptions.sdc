# =============================================================================
# exceptions.sdc
# SRAM BIST port select bound
# =============================================================================

# The kit's Liberty has no timing arc on A_BIST_EN, so nothing else times its
# nets. They are bounded to half a core period from the clock pin of the
# select register, whose tree arrival is close to that of the other core
# registers and later than the macros' own, which are clocked early. The
# BIST controller switches A_BIST_EN only with every memory enable low for one
# cycle before and after, which the bench's macro model checks at every
# change, so the select has settled for more than a period when the next
# access starts.
set_max_delay [expr {$core_period / 2}] -ignore_clock_latency -to [get_pins {*u_macro/A_BIST_EN}]
