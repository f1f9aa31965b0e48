# =============================================================================
# exceptions.sdc
# SRAM BIST port select bound
# =============================================================================

# The kit's Liberty has no timing arc on A_BIST_EN, so nothing else times its
# nets. They are bounded to half a core period from the launching edge. The
# BIST controller switches A_BIST_EN only with every memory enable low for one
# cycle before and after, which leaves that half period to spare.
set_max_delay 4.166 -to [get_pins {*u_macro/A_BIST_EN}]
