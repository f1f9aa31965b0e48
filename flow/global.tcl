# =============================================================================
# global.tcl
# Global placement and scan stitch
# =============================================================================

set stage_input pdn
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Timing weights the nets, but the placer adds no buffers of its own, because
# a cell that belongs to no region could not stand beside its loads.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $placement_density

# -----------------------------------------------------------------------------
# Scan stitch
# -----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl
global_connect

write_stage global
