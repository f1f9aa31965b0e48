# =============================================================================
# route.tcl
# Global route, antenna repair, detailed route and fill
# =============================================================================

set stage_input cts
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl

add_modes

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

apply_route_adjustments

# Without -allow_congestion the stage stops where demand exceeds the tracks
# themselves. Demand over the adjusted capacity alone is only reported, in
# a file that the router writes only then, and stops the stage here.
set congestion_report $out_dir/route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
set overflow_edges 0
if {[file exists $congestion_report]} {
  set overflow_edges [violation_count $congestion_report]
}
puts "ROUTE: $overflow_edges gcell edges over capacity"
if {$overflow_edges > 0} {
  flow_fail "global route leaves overflow on $overflow_edges gcell edges, see $congestion_report"
}

# Setup reads pessimistic on global routes, so timing is only reported here
# and repaired once the routed wires are extracted.
estimate_parasitics -global_routing
report_corner_slack global

# -----------------------------------------------------------------------------
# Antenna repair
# -----------------------------------------------------------------------------

# Diodes keep 30% below the ratios, because the detailed route runs longer
# wires than the global route foretells.
set diode_master   sg13g2_antennanp
set antenna_margin 30
set saved_regions [open_regions]
set diodes [repair_antennas $diode_master -ratio_margin $antenna_margin]
puts "ROUTE: [llength $diodes] antenna diodes"
puts "ROUTE: [close_regions $saved_regions] cells joined the region around them"
detailed_placement
global_connect
puts "ROUTE: [check_antennas] antenna violations on the global routes"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Signals stay below TopMetal1, which carries only the grid
detailed_route \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer    [lindex $signal_layers end] \
  -output_drc           [file normalize $out_dir/route_drc.rpt] \
  -verbose 1

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break rule M1.b
filler_placement sg13g2_fill_*
global_connect
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after fill: $message"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

puts "ROUTE: [check_antennas -report_file $out_dir/route_antenna.rpt] antenna violations"
puts "ROUTE: [violation_count $out_dir/route_drc.rpt] router violations"
report_design_area

write_stage route

# Parasitics for the timing repair on the routed wires
extract_corners route
report_corner_slack routed
report_clock_figures routed
