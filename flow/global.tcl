# =============================================================================
# global.tcl
# Global placement and scan stitch
# =============================================================================

set stage_input pdn
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# -----------------------------------------------------------------------------
# Synthesis buffers
# -----------------------------------------------------------------------------

# Synthesis splits wide nets such as the run start and the resets with buffers
# chosen before any cell has a place, so the loads of one buffer lie all over
# the hub. They are taken out here, and repair buffers these nets by location
# once the cells are placed. An empty list would strip every buffer.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [regexp {^_[0-9]+_$} [$inst getName]]} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}
puts "PLACE: [llength $synthesis_buffers] synthesis buffers taken out"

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
