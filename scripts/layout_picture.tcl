# =============================================================================
# layout_picture.tcl
# PNG picture of a placed or routed DEF
# =============================================================================

# Run in openroad with QT_QPA_PLATFORM=offscreen, LAYOUT_DEF and LAYOUT_PNG
# set. LAYOUT_AREA (x0 y0 x1 y1 in microns) shows a part of the die, and
# LAYOUT_HEATMAP names a heat map to draw over it, such as Placement Density.
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk_ref/sg13g2_io/lef/sg13g2_io.lef
read_lef $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

set width 1600
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}

set options {}
if {[info exists ::env(LAYOUT_AREA)]} {
  lappend options -area $::env(LAYOUT_AREA)
}
if {[info exists ::env(LAYOUT_HEATMAP)]} {
  lappend options -display_option [list "Heat Maps/$::env(LAYOUT_HEATMAP)" true]
}

# Supply wires drawn over the cells hide them, so the grid is left out
save_image -width $width {*}$options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(LAYOUT_PNG)
