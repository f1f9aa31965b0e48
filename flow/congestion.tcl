# =============================================================================
# congestion.tcl
# Global route of a stage for its overflow and map
# =============================================================================

# CONGESTION_STAGE names the database (place by default, or cts for the
# route stage's own input), and ROUTE_MARGIN is capacity held back on every
# layer beyond the flow's adjustments, for a trial of the routing margin.
set stage_input place
if {[info exists ::env(CONGESTION_STAGE)] && $::env(CONGESTION_STAGE) ne ""} {
  set stage_input $::env(CONGESTION_STAGE)
}
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set route_margin 0.0
if {[info exists ::env(ROUTE_MARGIN)] && $::env(ROUTE_MARGIN) ne ""} {
  set route_margin $::env(ROUTE_MARGIN)
}
if {![string is double -strict $route_margin] || $route_margin < 0.0 || $route_margin >= 0.5} {
  flow_fail "ROUTE_MARGIN must be a number from 0 to 0.5, not '$route_margin'"
}

# After the tree the route stage times every mode, which weights the nets
# of its global route, so the trial does the same.
if {$stage_input ne "place"} {
  source $flow_dir/report.tcl
  add_modes
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set adjustments {}
dict for {layer adjustment} $route_adjustments {
  set adjusted [format %.2f [expr {$adjustment + $route_margin}]]
  set_global_routing_layer_adjustment $layer $adjusted
  dict set adjustments $layer $adjusted
}
puts "CONGESTION: $stage_input, adjustments $adjustments"

set stem [format "%s/congestion_%s_%.2f" $out_dir $stage_input $route_margin]
set congestion_report $stem.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose
set overflow_edges 0
set overflow_tracks 0
if {[file exists $congestion_report]} {
  set overflow_edges [violation_count $congestion_report]
  set handle [open $congestion_report]
  foreach {- over} [regexp -all -inline -line {congestion:([0-9]+)\s*$} [read $handle]] {
    incr overflow_tracks $over
  }
  close $handle
} else {
  set handle [open $congestion_report w]
  close $handle
}
puts "CONGESTION: $overflow_edges gcell edges over capacity, $overflow_tracks tracks"

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

# The guides give each net's gcells by layer. The outline file adds the die,
# the layers with their adjusted capacity, the macros, the regions and the
# keep-out, which the map script draws beneath them.
write_guides $stem.guide
set handle [open $stem.outline w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $handle "dbu $dbu"
dict for {layer adjusted} $adjustments {
  set tech_layer [$tech findLayer $layer]
  puts $handle "layer $layer [string tolower [$tech_layer getDirection]] [$tech_layer getPitch] $adjusted"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle "region [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle

if {[catch {exec python3 $flow_dir/../scripts/congestion_map.py $stem.guide $stem.outline \
              $congestion_report $stem.png} message]} {
  flow_fail "congestion map: $message"
}
puts "CONGESTION: $message"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
