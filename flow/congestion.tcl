# =============================================================================
# congestion.tcl
# Global route of the placed design for its overflow
# =============================================================================

set stage_input place
source [file join [file dirname [file normalize [info script]]] setup.tcl]

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
