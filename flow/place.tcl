# =============================================================================
# place.tcl
# Repair and legal placement after the scan enable tree
# =============================================================================

set stage_input scan_enable
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# -----------------------------------------------------------------------------
# Repair and legal placement
# -----------------------------------------------------------------------------

# The scan-out muxes keep their cell, which equivalence and scan tests name
set_dont_touch [get_cells $scan_out_prefix*]

source $flow_dir/spares.tcl

estimate_parasitics -placement
puts "PLACE: [unfenced {repair_design}] cells joined the region around them"
detailed_placement
improve_placement
optimize_mirroring

# Spares keep their legal places, so later legalization moves other cells
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
cover_after_legalization

if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal: $message"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {[to_um [expr {$x1 - $x0}]] * [to_um [expr {$y1 - $y0}]]}]
}

proc row_area_in {box} {
  set area 0.0
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    set cut [list [expr {max([$row_box xMin], [lindex $box 0])}] [expr {max([$row_box yMin], [lindex $box 1])}] \
                  [expr {min([$row_box xMax], [lindex $box 2])}] [expr {min([$row_box yMax], [lindex $box 3])}]]
    if {[lindex $cut 0] < [lindex $cut 2] && [lindex $cut 1] < [lindex $cut 3]} {
      set area [expr {$area + [box_area $cut]}]
    }
  }
  return $area
}

# Utilization over the core less the keep-out, macros included
set core [$block getCoreArea]
set core_area [box_area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout_area [expr {$keepout_area + [box_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
}
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
report_design_area
puts [format "PLACE: %d cells, cell area %.0f um2, macro area %.0f um2" $cell_count $cell_area $macro_area]
puts [format "PLACE: utilization %.1f%% of the core less the keep-out" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]

# Local density of each region: cell area over the row area in its box
puts "PLACE: region      density"
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    set box [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
    set area 0.0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isCore]} {
        continue
      }
      set inst_box [$inst getBBox]
      set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
      set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
      if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
        set area [expr {$area + [box_area [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]]}]
      }
    }
    set density [expr {$area / [row_area_in $box]}]
    puts [format "PLACE: %-10s %6.1f%%" [$region getName] [expr {100.0 * $density}]]
    if {[$region getName] eq "hub" && $density > $hub_density_limit} {
      puts [format "PLACE: hub density above %.0f%%" [expr {100.0 * $hub_density_limit}]]
    }
  }
}

# Setup at the slow corner, with the derates and uncertainty of the constraints
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage place
write_verilog $out_dir/place.v
