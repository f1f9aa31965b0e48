# =============================================================================
# congestion.tcl
# Global route of the placed design for its overflow
# =============================================================================

set stage_input place
source [file join [file dirname [file normalize [info script]]] setup.tcl]

apply_route_adjustments
set congestion_report $out_dir/congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose
set overflow_edges 0
if {[file exists $congestion_report]} {
  set overflow_edges [violation_count $congestion_report]
}
puts "CONGESTION: $overflow_edges gcell edges over capacity"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
