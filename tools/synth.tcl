# =============================================================================
# synth.tcl
# Flat synthesis at the slow corner
# =============================================================================

# Words: top=NAME depth=N out=DIR sdc=FILE, then the RTL files in order
set rtl_files {}
foreach word $argv {
    if {[regexp {^(top|depth|out|sdc)=(.*)$} $word -> key value]} {
        set option($key) $value
    } else {
        lappend rtl_files $word
    }
}
foreach key {top out} {
    if {![info exists option($key)]} {
        error "synth.tcl needs $key=..."
    }
}
set top $option(top)
set out $option(out)
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Wires from the technology, in place of the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads, scan flops, latches and clock gates are placed by hand or added
# later, so mapping must never choose them. Delay cells are left to hold repair.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_dfrbp_2
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set_thread_count 4

# Registers keep their names, values and polarity, so that the sign-off RTL
# comparison and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The sorter's FIFO depth is set through a configuration, so that the RTL
# keeps its own default for simulation.
if {[info exists option(depth)] && $option(depth) ne ""} {
    set sizing $out/sizing.sv
    set file [open $sizing w]
    puts $file "config sizing;"
    puts $file "  design work.$top;"
    puts $file "  default liblist work;"
    puts $file "  instance $top.u_sorter use #(.SORT_FIFO_DEPTH($option(depth)));"
    puts $file "endconfig"
    close $file
    lappend rtl_files $sizing
    read_rtl -config sizing -top $top {*}$rtl_files
} else {
    read_rtl -top $top {*}$rtl_files
}
link_design

# Instantiated wrapper cells stay as written, even where their output looks
# constant (an open clock gate, a scan mux before stitching).
set placed {}
foreach cell [get_cells *] {
    if {[regexp {^(sg13g2_IOPad|sg13g2_slgcp_1$|sg13g2_mux2_1$|sg13g2_and2_1$|RM_IHPSG13_)} [get_property $cell ref_name]]} {
        lappend placed $cell
    }
}
if {[llength $placed]} {
    set_dont_touch $placed
}

if {[info exists option(sdc)]} {
    read_sdc -read_dir [file dirname $option(sdc)] $option(sdc)
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $out/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv

report_results                > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
report_cell_usage -flat       > $out/cell_usage.txt

# Cell counts with and without buffers
set counts [dict create all 0 buffers 0 ties 0 pads 0 macros 0 area 0.0 cell_area 0.0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts all
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {![string match sg13g2_IOPad* $name] && ![string match RM_IHPSG13_* $name]} {
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    }
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts ties
    } elseif {[string match sg13g2_IOPad* $name]} {
        dict incr counts pads
    } elseif {[string match RM_IHPSG13_* $name]} {
        dict incr counts macros
    }
}
set file [open $out/cell_counts.txt w]
if {[info exists option(depth)]} {
    puts $file [format "%-32s %s" "sort_fifo_depth" $option(depth)]
}
puts $file [format "%-32s %d" "cells" [dict get $counts all]]
puts $file [format "%-32s %d" "buffers" [dict get $counts buffers]]
puts $file [format "%-32s %d" "ties" [dict get $counts ties]]
puts $file [format "%-32s %d" "pads" [dict get $counts pads]]
puts $file [format "%-32s %d" "macros" [dict get $counts macros]]
puts $file [format "%-32s %d" "cells_without_buffers" [expr {[dict get $counts all] - [dict get $counts buffers]}]]
puts $file [format "%-32s %d" "standard_cells_without_buffers" [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts pads] - [dict get $counts macros]}]]
puts $file [format "%-32s %d" "logic_cells" [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $file [format "%-32s %.1f" "area_um2" [dict get $counts area]]
puts $file [format "%-32s %.1f" "standard_cell_area_um2" [dict get $counts cell_area]]
close $file
