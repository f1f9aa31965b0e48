# =============================================================================
# eco.tcl
# Timing repair on the routed database
# =============================================================================

set stage_input route
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl

read_corner_spef route
add_modes route
report_corner_slack before

# -----------------------------------------------------------------------------
# Netlist before the edits
# -----------------------------------------------------------------------------

# A net is rerouted when a cell on it was added, moved or resized, or when
# its set of pins changed
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
apply_route_adjustments
global_route -start_incremental

# The setup margin covers the small difference from the sign-off extraction.
# Hold cells in front of the SRAM pins leave slow edges. The second round of
# design repair that mends them also strings buffers along the reset nets,
# which the setup repair after it takes out again.
set setup_margin 0.05
set hold_margin  0.1
puts "ECO: [unfenced {repair_design}] cells joined the region around them"
repair_timing -setup -setup_margin $setup_margin
puts "ECO: [unfenced {repair_timing -hold -hold_margin $hold_margin}] cells joined the region around them"
puts "ECO: [unfenced {repair_design}] cells joined the region around them"
repair_timing -setup -setup_margin $setup_margin
puts "ECO: [unfenced {repair_timing -hold -hold_margin $hold_margin}] cells joined the region around them"

detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after the repair: $message"
}

# -----------------------------------------------------------------------------
# Touched nets
# -----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "ECO: [dict size $touched] nets touched, $rewired wires taken up"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

global_route -end_incremental

set route_options [list \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer    [lindex $signal_layers end] \
  -output_drc           [file normalize $out_dir/eco_drc.rpt] \
  -verbose 1]
detailed_route {*}$route_options

# Rerouted long nets can break the antenna rules again
set antenna_count [check_antennas]
if {$antenna_count > 0} {
  puts "ECO: $antenna_count antenna violations after the reroute"
  set saved_regions [open_regions]
  repair_antennas sg13g2_antennanp -ratio_margin 30
  puts "ECO: [close_regions $saved_regions] cells joined the region around them"
  detailed_placement
  detailed_route {*}$route_options
}

filler_placement sg13g2_fill_*
global_connect
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after fill: $message"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

puts "ECO: [check_antennas -report_file $out_dir/eco_antenna.rpt] antenna violations"
puts "ECO: [violation_count $out_dir/eco_drc.rpt] router violations"
report_design_area

write_stage eco

extract_corners eco
report_corner_slack eco
report_gating_slack eco
report_clock_figures eco
report_scan_enable_tree eco
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
