# =============================================================================
# laypnr_hooks.tcl
# Router options and command names for the flow
# =============================================================================

# The tree builder spends skew on timing unless a bound is given
set cts_options {-max_skew 0.3}

# The chip ports sit on the pads' bond pins with no wire between, which the
# extractor counts as open and would otherwise refuse
set extraction_options {-allow_connection_faults}

# OpenSTA's fan-in and fan-out queries go by other names here
proc all_fanout {args} {
  return [get_fanout {*}$args]
}
proc all_fanin {args} {
  return [get_fanin {*}$args]
}
