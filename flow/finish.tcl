# =============================================================================
# finish.tcl
# Final database, DEF, netlist and parasitics
# =============================================================================

set stage_input eco
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal: $message"
}
set antenna_count [check_antennas -report_file $out_dir/final_antenna.rpt]
puts "FINAL: [violation_count $out_dir/eco_drc.rpt] router violations, $antenna_count antenna violations"

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

# Fill cells and the pad ring's fillers and corners carry no logic
write_stage final
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner} $out_dir/final.v

extract_corners final
add_modes final

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set cell_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
  } elseif {[$master isCore]} {
    incr cell_count
  }
}
puts "FINAL: $cell_count cells, $fill_count fill cells"
report_design_area
report_corner_slack final
report_gating_slack final
report_clock_figures final
report_scan_enable_tree final
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3

# Limits of every mode at the slow corner, where slews are longest
foreach scene [sta::scenes] {
  if {[string match *slow [$scene name]]} {
    puts "FINAL: slew, capacitance and fanout in [$scene name]"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes [$scene name]
  }
}
