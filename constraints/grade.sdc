# =============================================================================
# grade.sdc
# Core clock period of the speed grade
# =============================================================================

# Every bound that follows the core clock is derived from this period, 150
# MHz rounded down to the picosecond. A sign-off configuration may set the
# variable first. Release 2.1, the 120 MHz grade, is built from its own
# commit.
if {![info exists core_period]} {
  set core_period 6.666
}
