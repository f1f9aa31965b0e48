# =============================================================================
# views.tcl
# Abstract and timing views for one corner
# =============================================================================

# One corner a session, because with both loaded the fast view takes the slow
# clock-to-output times and hides hold at the next level up.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set out_dir  $::env(FLOW_OUT)
set pdk_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $view_dir

set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

set liberty [dict create \
  slow [list \
    $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pdk_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $pdk_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ [list \
    $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $pdk_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $pdk_ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list \
    $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $pdk_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $pdk_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

define_corners $corner
foreach file [dict get $liberty $corner] {
  read_liberty -corner $corner $file
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The functional constraints name no driving cell, whose delay the model
# would otherwise count into every input arc.
read_db $out_dir/final.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $view_dir/${design_name}_$corner.spef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_timing_model -corner $corner -library_name ${design_name}_$corner \
  -cell_name $design_name $view_dir/${design_name}_$corner.lib

# The abstract and the physical netlist do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$design_name.lef

  # Every instance with its supply pins, fill and the pad ring included
  write_verilog -include_pwr_gnd $view_dir/${design_name}_physical.v
}
