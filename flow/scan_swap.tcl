# =============================================================================
# scan_swap.tcl
# Replace clk and adc_clk flip-flops by scan flip-flops
# =============================================================================

set stage_input floorplan
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set scan_enable [scan_enable_net]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# A flip-flop whose inverted output is used keeps it through the scan
# variant with Q_N, and a stronger one keeps its drive.
set scan_masters [dict create \
  sg13g2_dfrbpq_1 $scan_master \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]
set plain_outputs [dict create sg13g2_sdfrbp_1 $scan_master sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2]

set swapped    [dict create]
set scan_ready 0
foreach inst [scan_registers] {
  set old_master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $old_master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_ready
    continue
  }
  if {![dict exists $scan_masters $old_master]} {
    flow_fail "no scan variant for [$inst getName] ($old_master)"
  }
  set new_master [dict get $scan_masters $old_master]
  set inverted [$inst findITerm Q_N]
  if {($inverted eq "NULL" || [$inverted getNet] eq "NULL") && [dict exists $plain_outputs $new_master]} {
    set new_master [dict get $plain_outputs $new_master]
  }

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $new_master] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict incr swapped "$old_master -> $new_master"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
dict for {change count} $swapped {
  puts [format "SCAN: %-36s %6d" $change $count]
}
puts [format "SCAN: %-36s %6d" "already scan flip-flops" $scan_ready]
puts [format "SCAN: scan-inserted cell area %.0f um2" $cell_area]

write_stage scan
